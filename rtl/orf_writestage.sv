// Staging registers of the register file's four write ports, with the sources of port 0.
module orf_writestage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       write_en,
  input  logic [3:0][4:0]  write_entry,
  input  logic [1:0]       port0_source,
  input  logic [31:0]      ingress_beat,
  input  logic [63:0]      refh0_word,
  input  logic [63:0]      refh1_word,
  input  logic [31:0]      mich_word,
  input  logic             f_pair_valid,
  input  logic [4:0]       f_pair_entry,
  input  logic [31:0]      f_pair_data,
  output logic [3:0]       rf_wr_en,
  output logic [3:0][4:0]  rf_wr_addr,
  output logic [3:0][31:0] rf_wr_data
);

  localparam logic [1:0] SOURCE_INGRESS = 2'd0;
  localparam logic [1:0] SOURCE_REFH    = 2'd1;
  localparam logic [1:0] SOURCE_MICH    = 2'd2;

  logic [3:0]       port_load;
  logic [3:0][4:0]  entry_next;
  logic [3:0][31:0] data_next;

  // SOURCES
  always_comb begin
    port_load  = write_en;
    entry_next = write_entry;
    data_next[1] = refh0_word[63:32];
    data_next[2] = refh1_word[31:0];
    data_next[3] = refh1_word[63:32];
    case (port0_source)
      SOURCE_REFH: data_next[0] = refh0_word[31:0];
      SOURCE_MICH: data_next[0] = mich_word;
      default:     data_next[0] = ingress_beat;
    endcase
    if (f_pair_valid) begin
      port_load[0]  = 1'b1;
      entry_next[0] = f_pair_entry;
      data_next[0]  = f_pair_data;
    end
  end

  // STAGE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rf_wr_en <= 4'd0;
    end else begin
      rf_wr_en <= port_load;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : gen_port
    logic        port_clk;
    logic [4:0]  addr_q;
    logic [31:0] data_q;

    cg_gate u_port_gate (
      .clk       (clk),
      .enable    (port_load[p]),
      .scan_en   (scan_en),
      .clk_gated (port_clk)
    );

    always_ff @(posedge port_clk) begin
      addr_q <= entry_next[p];
      data_q <= data_next[p];
    end

    assign rf_wr_addr[p] = addr_q;
    assign rf_wr_data[p] = data_q;
  end

  // The sequencer keeps port 0 free while filtered errors come out of the reduction
  assert property (@(posedge clk) disable iff (!rst_n) !(write_en[0] && f_pair_valid));

endmodule
