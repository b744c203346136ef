// Cross-lane reduction of one accumulator slot a cycle, then rounding and saturation to 16 bits.
module rsw_reduce #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0][47:0] lane_value,
  input  logic                   reduce_valid,
  input  logic [2:0]             reduce_slot,
  input  logic [7:0]             reduce_adjoint,     // one copy a slice; unmasked slices leave theirs unread
  output logic                   result_valid,
  output logic [2:0]             result_slot,
  output logic                   result_adjoint,
  output logic [15:0]            result_value,
  output logic                   f_pair_valid,
  output logic [4:0]             f_pair_entry,
  output logic [31:0]            f_pair_data
);

  localparam int PER_SLICE = LANES / 8;

  logic             pair_valid;
  logic             tree1_valid;
  logic             tree2_valid;
  logic             sum_valid;
  logic [2:0]       pair_slot;
  logic [2:0]       tree1_slot;
  logic [2:0]       tree2_slot;
  logic [2:0]       sum_slot;
  logic             pair_adjoint;
  logic             tree1_adjoint;
  logic             tree2_adjoint;
  logic             sum_adjoint;

  logic [7:0][51:0] pair_sum;
  logic [3:0][51:0] tree1_sum;
  logic [1:0][51:0] tree2_sum;
  logic [51:0]      total;
  logic             pair_clk;
  logic             tree1_clk;
  logic             tree2_clk;
  logic             sum_clk;
  logic             result_clk;

  logic signed [51:0] rounded;
  logic [15:0]        saturated;
  logic [15:0]        f_low;
  logic               f_low_clk;

  // VALID PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid     <= 1'b0;
      tree1_valid    <= 1'b0;
      tree2_valid    <= 1'b0;
      sum_valid      <= 1'b0;
      result_valid   <= 1'b0;
      pair_slot      <= 3'd0;
      tree1_slot     <= 3'd0;
      tree2_slot     <= 3'd0;
      sum_slot       <= 3'd0;
      result_slot    <= 3'd0;
      pair_adjoint   <= 1'b0;
      tree1_adjoint  <= 1'b0;
      tree2_adjoint  <= 1'b0;
      sum_adjoint    <= 1'b0;
      result_adjoint <= 1'b0;
    end else begin
      pair_valid     <= reduce_valid;
      tree1_valid    <= pair_valid;
      tree2_valid    <= tree1_valid;
      sum_valid      <= tree2_valid;
      result_valid   <= sum_valid;
      pair_slot      <= reduce_slot;
      tree1_slot     <= pair_slot;
      tree2_slot     <= tree1_slot;
      sum_slot       <= tree2_slot;
      result_slot    <= sum_slot;
      pair_adjoint   <= reduce_adjoint[0];
      tree1_adjoint  <= pair_adjoint;
      tree2_adjoint  <= tree1_adjoint;
      sum_adjoint    <= tree2_adjoint;
      result_adjoint <= sum_adjoint;
    end
  end

  // SLICE PAIRS
  // The adjoint filter runs on lanes 0 to 3 only; the other lanes still hold FIR sums
  cg_gate u_pair_gate (
    .clk       (clk),
    .enable    (reduce_valid),
    .scan_en   (scan_en),
    .clk_gated (pair_clk)
  );

  for (genvar b = 0; b < 8; b++) begin : gen_pair
    logic [51:0] slice_sum;

    always_comb begin
      slice_sum = 52'd0;
      for (int i = 0; i < PER_SLICE; i++) begin
        if (!(reduce_adjoint[b] && (b * PER_SLICE + i >= 4))) begin
          slice_sum = slice_sum + {{4{lane_value[b * PER_SLICE + i][47]}}, lane_value[b * PER_SLICE + i]};
        end
      end
    end

    always_ff @(posedge pair_clk) begin
      pair_sum[b] <= slice_sum;
    end
  end

  // ADDER TREE
  cg_gate u_tree1_gate (
    .clk       (clk),
    .enable    (pair_valid),
    .scan_en   (scan_en),
    .clk_gated (tree1_clk)
  );

  cg_gate u_tree2_gate (
    .clk       (clk),
    .enable    (tree1_valid),
    .scan_en   (scan_en),
    .clk_gated (tree2_clk)
  );

  cg_gate u_sum_gate (
    .clk       (clk),
    .enable    (tree2_valid),
    .scan_en   (scan_en),
    .clk_gated (sum_clk)
  );

  always_ff @(posedge tree1_clk) begin
    for (int i = 0; i < 4; i++) begin
      tree1_sum[i] <= pair_sum[2 * i] + pair_sum[2 * i + 1];
    end
  end

  always_ff @(posedge tree2_clk) begin
    for (int i = 0; i < 2; i++) begin
      tree2_sum[i] <= tree1_sum[2 * i] + tree1_sum[2 * i + 1];
    end
  end

  always_ff @(posedge sum_clk) begin
    total <= tree2_sum[0] + tree2_sum[1];
  end

  // ROUND AND SATURATE
  // Half up at bit 23; the result needs 29 bits before saturation
  assign rounded = ($signed(total) + 52'sd4194304) >>> 23;

  always_comb begin
    saturated = rounded[15:0];
    if (rounded > 52'sd32767) begin
      saturated = 16'h7fff;
    end
    if (rounded < -52'sd32768) begin
      saturated = 16'h8000;
    end
  end

  cg_gate u_result_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .clk_gated (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_value <= saturated;
  end

  // FILTERED ERROR PAIRS
  cg_gate u_f_low_gate (
    .clk       (clk),
    .enable    (result_valid & result_adjoint & ~result_slot[0]),
    .scan_en   (scan_en),
    .clk_gated (f_low_clk)
  );

  always_ff @(posedge f_low_clk) begin
    f_low <= result_value;
  end

  assign f_pair_valid = result_valid & result_adjoint & result_slot[0];
  assign f_pair_entry = {3'b101, result_slot[2:1]};
  assign f_pair_data  = {result_value, f_low};

endmodule
