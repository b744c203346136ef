// Operand register file: 32 entries of 32 bits, eight registered read ports, four write ports.
module orf_regfile (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [3:0]       wr_en,
  input  logic [3:0][4:0]  wr_addr,
  input  logic [3:0][31:0] wr_data,
  input  logic [7:0]       rd_en,
  input  logic [7:0][4:0]  rd_addr,
  output logic [7:0][31:0] rd_data
);

  logic [31:0][31:0] storage;

  // STORAGE
  // Two ports writing one entry in one cycle store the lowest-numbered port's data.
  for (genvar e = 0; e < 32; e++) begin : gen_entry
    logic [3:0]  hit;
    logic        entry_write;
    logic [31:0] entry_data;
    logic        entry_clk;
    logic [31:0] entry_q;

    for (genvar p = 0; p < 4; p++) begin : gen_hit
      assign hit[p] = wr_en[p] & (wr_addr[p] == 5'(e));
    end

    assign entry_write = |hit;

    always_comb begin
      entry_data = wr_data[3];
      if (hit[2]) begin
        entry_data = wr_data[2];
      end
      if (hit[1]) begin
        entry_data = wr_data[1];
      end
      if (hit[0]) begin
        entry_data = wr_data[0];
      end
    end

    cg_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .clk_gated (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_data;
    end

    assign storage[e] = entry_q;
  end

  // READ PORTS
  for (genvar r = 0; r < 8; r++) begin : gen_read
    logic        read_clk;
    logic [31:0] read_q;

    cg_gate u_read_gate (
      .clk       (clk),
      .enable    (rd_en[r]),
      .scan_en   (scan_en),
      .clk_gated (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_q <= storage[rd_addr[r]];
    end

    assign rd_data[r] = read_q;
  end

endmodule
