// Property top: the extra writes that fp_refh_pair allows leave the read data unchanged.
module fp_refh_mem (
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic        extra_in,
  input  logic [8:0]  extra_addr,
  input  logic [63:0] extra_din,
  input  logic [8:0]  track_addr,
  output logic        bad
);

  logic        clk;
  logic        extra;
  logic        m_men;
  logic        m_wen;
  logic        m_ren;
  logic [8:0]  m_addr;
  logic [63:0] m_din;
  logic [63:0] g_dout;
  logic [63:0] m_dout;

  fp_clock u_clock (.clk (clk));

  fp_hold9 u_track (
    .clk (clk),
    .d   (track_addr),
    .q   ()
  );

  // COMMANDS
  // The mutant's side takes the same commands, and a write of its own where the original is idle
  assign extra  = extra_in & !men;
  assign m_men  = men | extra;
  assign m_wen  = extra ? 1'b1 : wen;
  assign m_ren  = extra ? 1'b0 : ren;
  assign m_addr = extra ? extra_addr : addr;
  assign m_din  = extra ? extra_din : din;

  mem_sram512x64 u_gold (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .men     (men),
    .wen     (wen),
    .ren     (ren),
    .addr    (addr),
    .din     (din),
    .dout    (g_dout)
  );

  mem_sram512x64 u_mutant (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .men     (m_men),
    .wen     (m_wen),
    .ren     (m_ren),
    .addr    (m_addr),
    .din     (m_din),
    .dout    (m_dout)
  );

  // RULES OF FP_REFH_PAIR
  // An extra write leaves a pending address, written over by both before either reads it
  logic       pending;
  logic [8:0] pending_addr;
  logic       rule_broken;
  logic       broken_before;

  assign rule_broken = (pending & extra & (extra_addr != pending_addr))
                     | (pending & men & ren & (addr == pending_addr));

  always_ff @(posedge clk) begin
    if (extra) begin
      pending      <= 1'b1;
      pending_addr <= extra_addr;
    end else if (men & wen & (addr == pending_addr)) begin
      pending <= 1'b0;
    end
    if (rule_broken) begin
      broken_before <= 1'b1;
    end
  end

  assign bad = (g_dout != m_dout) & !broken_before & !rule_broken;

endmodule
