// Four-state run of the RTL from an unknown start: no control output is unknown after reset.
`timescale 1ns / 1ps
module xcheck_tb;

  localparam realtime PERIOD = 9.0422ns;
  // Longest wait: a header held through a frame with adaptation and a clear, 5,224 cycles
  localparam int WAIT_LIMIT = 8000;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  anc_engine dut (.*);

  always #(PERIOD / 2) clk_core = ~clk_core;

  // MONITOR
  // Outputs are read at the falling edge, half a cycle after they change.
  logic checking = 1'b0;
  logic stall_egress = 1'b0;
  int cycles = 0;
  int unknown_cycles = 0;
  int egress_headers [16];
  int egress_beats = 0;
  logic egress_at_header = 1'b1;

  always @(negedge clk_core) begin
    m_axis_tready <= !(stall_egress && (cycles % 3 == 0));
    if (checking) begin
      cycles++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})
          || (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))) begin
        if (unknown_cycles < 10) begin
          $display("FAIL cycle %0d after reset: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b, m_axis_tdata %h",
                   cycles, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdata);
        end
        unknown_cycles++;
      end
    end
  end

  // Beats accepted at the next rising edge, from the values held since this falling edge
  always @(posedge clk_core) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      egress_beats++;
      if (egress_at_header) begin
        egress_headers[m_axis_tdata[31:28]]++;
        $display("egress header %h in cycle %0d", m_axis_tdata, cycles);
      end
      egress_at_header = (m_axis_tlast === 1'b1);
    end
  end

  // VERDICT
  int failures = 0;

  task automatic finish_run();
    if (egress_headers[8] != 1 || egress_headers[9] != 2) begin
      $display("FAIL egress: %0d anti-noise and %0d reply packets, 1 and 2 expected", egress_headers[8],
               egress_headers[9]);
      failures++;
    end
    if (unknown_cycles > 0) begin
      $display("FAIL %0d of %0d cycles with an unknown control output or valid data", unknown_cycles, cycles);
      failures++;
    end else begin
      $display("PASS %0d cycles after reset with known control outputs and valid data", cycles);
    end
    if (failures > 0) begin
      $error("XCHECK FAIL: %0d findings", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  endtask

  // INGRESS
  task automatic send_beat(input logic [31:0] data, input logic last);
    int waited;
    s_axis_tdata = data;
    s_axis_tvalid = 1'b1;
    s_axis_tlast = last;
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= WAIT_LIMIT) begin
      $display("FAIL no s_axis_tready for %0d cycles, beat %h", WAIT_LIMIT, data);
      failures++;
      finish_run();
    end
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic send_load(input logic [3:0] kind, input logic [12:0] address, input int words);
    send_beat({kind, 2'b00, 10'(words - 1), 3'b000, address}, 1'b0);
    for (int i = 0; i < words; i++) begin
      send_beat(32'h0123_4567 * (i + 3) + address, 1'b0);
      send_beat(32'h89ab_cdef ^ (i * 32'h1111_0101), i == words - 1);
    end
  endtask

  task automatic wait_egress(input int beats);
    int waited = 0;
    while (egress_beats < beats && waited < WAIT_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (egress_beats < beats) begin
      $display("FAIL egress: %0d beats of %0d after %0d cycles", egress_beats, beats, WAIT_LIMIT);
      failures++;
      finish_run();
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(negedge clk_core);
    rst_n = 1'b1;
    checking = 1'b1;

    // Clear, load, registers, frame, readback
    send_beat(32'h5000_0000, 1'b1);
    send_load(4'h3, 13'd0, 4);
    send_load(4'h4, 13'd0, 4);
    send_load(4'h4, 13'd1030, 2);
    send_beat(32'h2000_0001, 1'b1);
    send_beat(32'h2001_0006, 1'b1);
    stall_egress = 1'b1;
    send_beat(32'h1000_00a5, 1'b0);
    for (int i = 0; i < 8; i++) begin
      send_beat(32'h1357_0000 + 32'h0101_0203 * i, 1'b0);
    end
    for (int i = 0; i < 4; i++) begin
      send_beat(32'h0400_fc00 + 32'h0020_0010 * i, i == 3);
    end
    wait_egress(5);
    send_beat({4'h6, 2'b00, 2'd2, 11'd0, 13'd1030}, 1'b1);
    wait_egress(8);
    send_beat({4'h6, 2'b00, 2'd0, 11'd0, 13'h010}, 1'b1);
    wait_egress(11);
    stall_egress = 1'b0;
    repeat (20) @(negedge clk_core);

    finish_run();
  end

endmodule
