// Clock gate around the kit's latch-based gating cell.
module cg_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic clk_gated
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (clk_gated),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (scan_en)
  );

endmodule
