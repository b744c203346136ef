// Wrapper of the 256x32 single-port SRAM with its read-data capture register.
module mem_sram256x32 (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic men,
  input  logic wen,
  input  logic ren,
  input  logic [7:0] addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic read_issued;
  logic capture_clk;
  logic [31:0] macro_dout;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({8{1'b0}}),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b0}})
  );

  // CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= men & ren & ~wen;
    end
  end

  cg_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_issued),
    .scan_en   (scan_en),
    .clk_gated (capture_clk)
  );

  // No logic between the macro output and this register
  always_ff @(posedge capture_clk) begin
    dout <= macro_dout;
  end

endmodule
