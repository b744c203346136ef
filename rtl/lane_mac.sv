// One MAC lane: 16 x 24 multiplier, eight accumulator slots and the tap update datapath.
module lane_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_parity,         // tied: half of a shared word this lane takes
  input  logic        adjoint_lane,        // tied: lane takes part in the adjoint filter
  input  logic [63:0] tap_word,
  input  logic [15:0] model_tap,
  input  logic [31:0] rf_word,
  input  logic        coef_load,
  input  logic        coef_from_model,
  input  logic        coef_half_common,
  input  logic        coef_half,
  input  logic        a_load,
  input  logic        b_coef_load,
  input  logic        b_rf_load,
  input  logic        sample_half_common,
  input  logic        sample_half,
  input  logic        mul_en,
  input  logic        acc_en,
  input  logic [2:0]  acc_slot,
  input  logic        acc_first,
  input  logic        acc_last,
  input  logic        upd_en,
  input  logic        adjoint,
  input  logic [4:0]  mu,
  input  logic [4:0]  lambda,
  input  logic        leak_en,
  output logic [47:0] slot_out,
  output logic [31:0] upd_result
);

  logic               coef_active;
  logic               op_active;
  logic               coef_high;
  logic               sample_high;
  logic [15:0]        sample;

  logic [31:0]        coef_pipe;
  logic [31:0]        coef_next;
  logic               coef_clk;

  logic signed [15:0] a_op;
  logic signed [23:0] b_op;
  logic [23:0]        b_next;
  logic               a_clk;
  logic               b_clk;
  logic [31:0]        w_hold;
  logic [4:0]         mu_held;
  logic [4:0]         lambda_held;
  logic               leak_held;
  logic               w_clk;

  logic               mul1;
  logic               acc1;
  logic [2:0]         slot1;
  logic               first1;
  logic               last1;
  logic               upd1;
  logic               acc2;
  logic [2:0]         slot2;
  logic               last2;
  logic               upd2;
  logic               upd3;

  logic signed [39:0] product;
  logic               product_clk;

  logic [7:0][47:0]   slot;
  logic [47:0]        slot_read;
  logic               read_clk;
  logic signed [47:0] product_wide;
  logic signed [47:0] acc_sum;
  logic               out_clk;

  logic signed [32:0] gradient;
  logic signed [32:0] step;
  logic signed [31:0] leak_term;
  logic signed [31:0] w_stage;
  logic               stage_clk;
  logic signed [34:0] update_sum;
  logic [31:0]        update_sat;
  logic               result_clk;

  // ENABLES
  // Lanes outside the adjoint group stay still during the adjoint filter
  assign coef_active = ~coef_from_model | adjoint_lane;
  assign op_active   = ~adjoint | adjoint_lane;
  assign coef_high   = coef_half_common ? coef_half : lane_parity;
  assign sample_high = sample_half_common ? sample_half : lane_parity;
  assign sample      = sample_high ? rf_word[31:16] : rf_word[15:0];

  // COEFFICIENT PIPELINE
  always_comb begin
    coef_next = coef_high ? tap_word[63:32] : tap_word[31:0];
    if (coef_from_model) begin
      coef_next = {model_tap, 16'b0};
    end
  end

  cg_gate u_coef_gate (
    .clk       (clk),
    .enable    (coef_load & coef_active),
    .scan_en   (scan_en),
    .clk_gated (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_pipe <= coef_next;
  end

  // OPERANDS
  assign b_next = b_rf_load ? {sample, 8'b0} : coef_pipe[31:8];

  cg_gate u_a_gate (
    .clk       (clk),
    .enable    (a_load & op_active),
    .scan_en   (scan_en),
    .clk_gated (a_clk)
  );

  cg_gate u_b_gate (
    .clk       (clk),
    .enable    ((b_coef_load | b_rf_load) & op_active),
    .scan_en   (scan_en),
    .clk_gated (b_clk)
  );

  cg_gate u_w_gate (
    .clk       (clk),
    .enable    (a_load & upd_en),
    .scan_en   (scan_en),
    .clk_gated (w_clk)
  );

  always_ff @(posedge a_clk) begin
    a_op <= sample;
  end

  always_ff @(posedge b_clk) begin
    b_op <= b_next;
  end

  // The shifts are held with the tap, so each configuration register of the ingress drives
  // sixteen copies instead of every shifter; the configuration changes only while idle.
  always_ff @(posedge w_clk) begin
    w_hold      <= coef_pipe;
    mu_held     <= mu;
    lambda_held <= lambda;
    leak_held   <= leak_en;
  end

  // CONTROL PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul1   <= 1'b0;
      acc1   <= 1'b0;
      slot1  <= 3'd0;
      first1 <= 1'b0;
      last1  <= 1'b0;
      upd1   <= 1'b0;
      acc2   <= 1'b0;
      slot2  <= 3'd0;
      last2  <= 1'b0;
      upd2   <= 1'b0;
      upd3   <= 1'b0;
    end else begin
      mul1   <= mul_en & op_active;
      acc1   <= acc_en & op_active;
      slot1  <= acc_slot;
      first1 <= acc_first;
      last1  <= acc_last;
      upd1   <= upd_en;
      acc2   <= acc1;
      slot2  <= slot1;
      last2  <= last1;
      upd2   <= upd1;
      upd3   <= upd2;
    end
  end

  // MULTIPLIER
  cg_gate u_product_gate (
    .clk       (clk),
    .enable    (mul1),
    .scan_en   (scan_en),
    .clk_gated (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= a_op * b_op;
  end

  // ACCUMULATOR SLOTS
  // A slot is read one cycle ahead of its add, and read as zero for the first product,
  // which leaves the select out of the single-cycle add loop; every pass returns to a
  // slot no sooner than eight cycles later.
  cg_gate u_read_gate (
    .clk       (clk),
    .enable    (acc1),
    .scan_en   (scan_en),
    .clk_gated (read_clk)
  );

  always_ff @(posedge read_clk) begin
    slot_read <= first1 ? 48'd0 : slot[slot1];
  end

  assign product_wide = 48'(product);
  assign acc_sum      = $signed(slot_read) + product_wide;

  for (genvar s = 0; s < 8; s++) begin : gen_slot
    logic        slot_clk;
    logic [47:0] slot_q;

    cg_gate u_slot_gate (
      .clk       (clk),
      .enable    (acc2 & (slot2 == 3'(s))),
      .scan_en   (scan_en),
      .clk_gated (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= acc_sum;
    end

    assign slot[s] = slot_q;
  end

  // The finished sum of a slot goes out with its last product
  cg_gate u_out_gate (
    .clk       (clk),
    .enable    (acc2 & last2),
    .scan_en   (scan_en),
    .clk_gated (out_clk)
  );

  always_ff @(posedge out_clk) begin
    slot_out <= acc_sum;
  end

  // TAP UPDATE
  // product = f * {x, 8'b0}, so product >>> 7 is the 33-bit gradient 2 * f * x
  assign gradient = product[39:7];

  cg_gate u_stage_gate (
    .clk       (clk),
    .enable    (upd2),
    .scan_en   (scan_en),
    .clk_gated (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    step      <= gradient >>> mu_held;
    leak_term <= leak_held ? ($signed(w_hold) >>> lambda_held) : 32'sd0;
    w_stage   <= w_hold;
  end

  assign update_sum = 35'(w_stage) + 35'(step) - 35'(leak_term);

  always_comb begin
    update_sat = update_sum[31:0];
    if (update_sum > 35'sh07fffffff) begin
      update_sat = 32'h7fffffff;
    end
    if (update_sum < -35'sh080000000) begin
      update_sat = 32'h80000000;
    end
  end

  cg_gate u_result_gate (
    .clk       (clk),
    .enable    (upd3),
    .scan_en   (scan_en),
    .clk_gated (result_clk)
  );

  always_ff @(posedge result_clk) begin
    upd_result <= update_sat;
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n) !(acc1 && !first1 && acc2 && slot1 == slot2));
  assert property (@(posedge clk) disable iff (!rst_n) upd2 |-> (mu_held == mu && lambda_held == lambda && leak_held == leak_en));

endmodule
