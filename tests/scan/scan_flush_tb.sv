// Gate-level shift test of every scan chain of the stitched netlist.
`timescale 1ns / 1ps
module scan_flush_tb;

  // Chain lengths, polarities and output ports traced from the layout
  `include "chains.svh"

  // Shift mode clock: 50 ns
  localparam realtime PERIOD = 50ns;
  localparam int MARKER_BITS = 8;
  localparam int PATTERN_BITS = MARKER_BITS + 64;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  anc_engine dut (.*);

  always #(PERIOD / 2) clk_core = ~clk_core;

  // PATTERN
  // Bit t of chain c: a marker of 1110 and the chain's number, then 0011 repeated.
  function automatic logic pattern_bit(int chain, int t);
    logic [MARKER_BITS-1:0] marker;
    marker = {4'b1110, 4'(chain)};
    if (t < MARKER_BITS) begin
      return marker[MARKER_BITS - 1 - t];
    end
    return ((t - MARKER_BITS) % 4) >= 2;
  endfunction

  int longest;
  int failures;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int chained;

  initial begin
    longest = 0;
    chained = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = (CHAIN_LENGTH[c] > longest) ? CHAIN_LENGTH[c] : longest;
      chained += CHAIN_LENGTH[c];
      compared[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
    end

    // SHIFT
    // Bit t enters before edge t + 1; after edge k, chain c shows bit k - length.
    for (int k = 1; k <= longest + PATTERN_BITS; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = (k - 1 < PATTERN_BITS) ? pattern_bit(c, k - 1) : 1'b0;
      end
      @(posedge clk_core);
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        int t;
        logic expected;
        t = k - CHAIN_LENGTH[c];
        if (t < 0 || t >= PATTERN_BITS || CHAIN_OUTPUT[c] < 0) continue;
        expected = pattern_bit(c, t) ^ CHAIN_INVERTS[c];
        compared[c]++;
        if (scan_out[CHAIN_OUTPUT[c]] !== expected) begin
          mismatches[c]++;
          if (first_mismatch[c] < 0) first_mismatch[c] = t;
        end
      end
      #(PERIOD / 4);
    end

    // VERDICT
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (CHAIN_OUTPUT[c] != c) begin
        $display("FAIL port chain %0d: scan_in[%0d] reaches scan_out[%0d]", c, c, CHAIN_OUTPUT[c]);
        failures++;
      end
      if (compared[c] != PATTERN_BITS || mismatches[c] != 0) begin
        $display("FAIL shift chain %0d: %0d of %0d bits wrong at scan_out[%0d] after %0d cycles, first at bit %0d",
                 c, mismatches[c] + PATTERN_BITS - compared[c], PATTERN_BITS, CHAIN_OUTPUT[c], CHAIN_LENGTH[c],
                 first_mismatch[c]);
        failures++;
      end else begin
        $display("PASS shift chain %0d: %0d bits at scan_out[%0d] after exactly %0d cycles", c, PATTERN_BITS,
                 CHAIN_OUTPUT[c], CHAIN_LENGTH[c]);
      end
    end
    if (chained != FLOP_COUNT) begin
      $display("FAIL count: chains hold %0d flip-flops, the netlist %0d", chained, FLOP_COUNT);
      failures++;
    end else begin
      $display("PASS count: chains hold all %0d flip-flops", FLOP_COUNT);
    end

    if (failures > 0) begin
      $error("SCAN FLUSH FAIL: %0d findings", failures);
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end

endmodule
