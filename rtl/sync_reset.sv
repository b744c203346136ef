// Two-stage reset synchronizer: asynchronous assertion, synchronous release.
module sync_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan test drives the reset tree straight from the port, through one kit cell so that
  // the selected reset cannot glitch as gates built by synthesis could
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

endmodule
