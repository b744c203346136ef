// Write stage of the register file: sources and entries of its four write ports, the cycle before the write.
module orf_writestage (
  input  logic             clk,
  input  logic             rst_n,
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
  output logic [3:0][4:0]  rf_wr_entry,
  output logic [3:0][31:0] rf_wr_data
);

  localparam logic [1:0] SOURCE_INGRESS = 2'd0;
  localparam logic [1:0] SOURCE_REFH    = 2'd1;
  localparam logic [1:0] SOURCE_MICH    = 2'd2;

  // SOURCES
  // The register file registers the write ports' entries and data at the end of this cycle.
  always_comb begin
    rf_wr_en      = write_en;
    rf_wr_entry   = write_entry;
    rf_wr_data[1] = refh0_word[63:32];
    rf_wr_data[2] = refh1_word[31:0];
    rf_wr_data[3] = refh1_word[63:32];
    case (port0_source)
      SOURCE_REFH: rf_wr_data[0] = refh0_word[31:0];
      SOURCE_MICH: rf_wr_data[0] = mich_word;
      default:     rf_wr_data[0] = ingress_beat;
    endcase
    if (f_pair_valid) begin
      rf_wr_en[0]    = 1'b1;
      rf_wr_entry[0] = f_pair_entry;
      rf_wr_data[0]  = f_pair_data;
    end
  end

  // The sequencer keeps port 0 free while filtered errors come out of the reduction
  assert property (@(posedge clk) disable iff (!rst_n) !(write_en[0] && f_pair_valid));

endmodule
