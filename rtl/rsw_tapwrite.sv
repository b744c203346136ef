// Write-data registers of the eight tap banks: updated taps, loaded words or zeros.
module rsw_tapwrite #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0][31:0] lane_result,
  input  logic [63:0]            load_word,
  input  logic [7:0]             load_bank,
  input  logic [7:0]             load_zero,          // one copy a bank
  input  logic [7:0]             lane_load_low,      // one copy a bank
  input  logic [7:0]             lane_load_high,     // one copy a bank
  output logic [7:0][63:0]       tap_din
);

  localparam int PER_SLICE = LANES / 8;

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    logic [31:0] lane_low;
    logic [31:0] lane_high;
    logic [31:0] low_next;
    logic [31:0] high_next;
    logic        low_clk;
    logic        high_clk;
    logic [31:0] low_q;
    logic [31:0] high_q;

    // At 8 lanes one lane gives the low half, then the high half
    assign lane_low  = lane_result[b * PER_SLICE];
    assign lane_high = lane_result[b * PER_SLICE + PER_SLICE - 1];

    always_comb begin
      low_next  = load_zero[b] ? 32'd0 : load_word[31:0];
      high_next = load_zero[b] ? 32'd0 : load_word[63:32];
      if (lane_load_low[b]) begin
        low_next = lane_low;
      end
      if (lane_load_high[b]) begin
        high_next = lane_high;
      end
    end

    cg_gate u_low_gate (
      .clk       (clk),
      .enable    (load_bank[b] | lane_load_low[b]),
      .scan_en   (scan_en),
      .clk_gated (low_clk)
    );

    cg_gate u_high_gate (
      .clk       (clk),
      .enable    (load_bank[b] | lane_load_high[b]),
      .scan_en   (scan_en),
      .clk_gated (high_clk)
    );

    // Zero from reset on, for the first write of the clear
    always_ff @(posedge low_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_q <= 32'd0;
      end else begin
        low_q <= low_next;
      end
    end

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        high_q <= 32'd0;
      end else begin
        high_q <= high_next;
      end
    end

    assign tap_din[b] = {high_q, low_q};
  end

endmodule
