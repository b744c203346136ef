// Proof top: the mic history wrapper under the two rules that fp_mich_rule proves.
module fp_mich_wrap (
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren_in,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  input  logic [8:0]  track_addr,
  input  logic        use_in,
  output logic [31:0] dout_used
);

  logic        clk;
  logic        ren;
  logic [31:0] dout;
  logic        read_1;
  logic        read_2;

  fp_clock u_clock (.clk (clk));

  // The upward reference of the memory's model finds this instance
  fp_hold9 u_track (
    .clk (clk),
    .d   (track_addr),
    .q   ()
  );

  // Never a read together with a write
  assign ren = ren_in & ~(men & wen);

  mem_sram256x32 u_mich (.*);

  // Reads one and two cycles ago, since the last reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      read_1 <= men & ren & ~wen;
      read_2 <= read_1;
    end
  end

  // The register file takes the read data only two cycles after a read, with no reset since
  assign dout_used = (use_in & read_2 & rst_n) ? dout : 32'd0;

endmodule
