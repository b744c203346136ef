// Operand register file: 32 entries of 32 bits, eight registered read ports, four write ports.
module orf_regfile (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       wr_en,
  input  logic [3:0][4:0]  wr_entry,
  input  logic [3:0][31:0] wr_data,
  input  logic [7:0]       rd_en,
  input  logic [7:0][4:0]  rd_entry,
  output logic [7:0][31:0] rd_data
);

  logic [3:0][31:0]  write_hit;
  logic [3:0][31:0]  write_select_next;
  logic [3:0]        write_select_set;
  logic [3:0][31:0]  write_select;
  logic [3:0][31:0]  write_data;
  logic [31:0][31:0] storage;

  // WRITE PORTS
  // A write's entry and data are given in the cycle before the write and registered here, the
  // entry as a one-hot select per port. Where ports meet on one entry, the higher-numbered
  // ports' select bits of it are cleared before the register, so the lowest-numbered port's
  // data are stored.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < 32; e++) begin
        write_hit[p][e] = wr_en[p] & (wr_entry[p] == 5'(e));
      end
    end

    write_select_next = write_hit;
    for (int p = 1; p < 4; p++) begin
      for (int lower = 0; lower < p; lower++) begin
        write_select_next[p] = write_select_next[p] & ~write_hit[lower];
      end
    end
  end

  // A port's select register loads with each write and in the cycle after, which clears it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select_set <= 4'd0;
    end else begin
      write_select_set <= wr_en;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : gen_write
    logic        select_clk;
    logic [31:0] select_q;
    logic        data_clk;
    logic [31:0] data_q;

    cg_gate u_select_gate (
      .clk       (clk),
      .enable    (wr_en[p] | write_select_set[p]),
      .scan_en   (scan_en),
      .clk_gated (select_clk)
    );

    always_ff @(posedge select_clk or negedge rst_n) begin
      if (!rst_n) begin
        select_q <= 32'd0;
      end else begin
        select_q <= write_select_next[p];
      end
    end

    cg_gate u_data_gate (
      .clk       (clk),
      .enable    (wr_en[p]),
      .scan_en   (scan_en),
      .clk_gated (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= wr_data[p];
    end

    assign write_select[p] = select_q;
    assign write_data[p]   = data_q;
  end

  // STORAGE
  // An entry's four select bits are exclusive, so its data are an AND-OR of the ports' data.
  for (genvar e = 0; e < 32; e++) begin : gen_entry
    logic [3:0]  select;
    logic        entry_write;
    logic [31:0] entry_data;
    logic        entry_clk;
    logic [31:0] entry_q;

    always_comb begin
      entry_data = 32'd0;
      for (int p = 0; p < 4; p++) begin
        select[p]  = write_select[p][e];
        entry_data = entry_data | ({32{select[p]}} & write_data[p]);
      end
    end

    assign entry_write = |select;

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

    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(select));
  end

  // READ PORTS
  // A read's entry is given in the cycle before the read and registered as a one-hot select.
  // In the read cycle an AND-OR of the storage on that select is registered in read_q, which
  // the lanes see in the cycle after. A write in cycle t, loaded into its entry at the end of t,
  // is read by a read whose entry is given in cycle t and whose data are read in cycle t + 1.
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
