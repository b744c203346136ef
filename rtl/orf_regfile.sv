// Operand register file: 32 entries of 32 bits, eight registered read ports, four write ports.
module orf_regfile (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       wr_en,
  input  logic [3:0][4:0]  wr_addr,
  input  logic [3:0][31:0] wr_data,
  input  logic [7:0]       rd_en,
  input  logic [7:0][4:0]  rd_entry,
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
  // A read's entry is given in the cycle before the read and registered as a one-hot select.
  // In the read cycle an AND-OR of the storage on that select is registered in read_q, which
  // the lanes see in the cycle after. A write in cycle t is read by a read whose entry is given
  // in cycle t and whose data are read in cycle t + 1.
  for (genvar r = 0; r < 8; r++) begin : gen_read
    logic        select_clk;
    logic [31:0] select_next;
    logic [31:0] select_q;
    logic        read_en_q;
    logic        read_clk;
    logic [31:0] read_word;
    logic [31:0] read_q;

    // SELECT
    always_comb begin
      for (int e = 0; e < 32; e++) begin
        select_next[e] = (rd_entry[r] == 5'(e));
      end
    end

    cg_gate u_select_gate (
      .clk       (clk),
      .enable    (rd_en[r]),
      .scan_en   (scan_en),
      .clk_gated (select_clk)
    );

    always_ff @(posedge select_clk) begin
      select_q <= select_next;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_en_q <= 1'b0;
      end else begin
        read_en_q <= rd_en[r];
      end
    end

    // READ
    always_comb begin
      read_word = 32'd0;
      for (int e = 0; e < 32; e++) begin
        read_word = read_word | ({32{select_q[e]}} & storage[e]);
      end
    end

    cg_gate u_read_gate (
      .clk       (clk),
      .enable    (read_en_q),
      .scan_en   (scan_en),
      .clk_gated (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_q <= read_word;
    end

    assign rd_data[r] = read_q;
  end

endmodule
