// Proof top: the pass sequencer, lane LANE and the tap write-data registers.
module fp_lane #(
  parameter int LANE = 12
) (
  input  logic                   rst_n,
  input  logic                   scan_en,

  // ingress requests
  input  logic                   commit,
  input  logic                   clear_start,
  input  logic                   readback_start,
  input  logic [1:0]             readback_space,
  input  logic [12:0]            readback_addr,
  input  logic                   load_write,
  input  logic                   load_is_tap,
  input  logic [12:0]            load_addr,
  input  logic                   ref_write,
  input  logic [1:0]             ref_word_index,
  input  logic                   rf_beat_write,
  input  logic [2:0]             rf_beat_entry,
  input  logic                   mic_write,
  input  logic [1:0]             mic_word_index,
  input  logic                   mic_zero,
  input  logic                   mic_done,
  input  logic                   mic_ok,
  input  logic                   adapt_en,
  input  logic [31:0]            beat_data,
  input  logic [63:0]            word_data,
  output logic                   busy,
  output logic [63:0]            load_word,
  output logic [31:0]            rf_beat_data,

  // memory commands
  output logic [7:0]             tap_men,
  output logic [7:0]             tap_wen,
  output logic [7:0]             tap_ren,
  output logic [7:0][9:0]        tap_addr,
  output logic                   model_men,
  output logic                   model_wen,
  output logic                   model_ren,
  output logic [9:0]             model_addr,
  output logic [63:0]            model_din,
  output logic [1:0]             refh_men,
  output logic [1:0]             refh_wen,
  output logic [1:0]             refh_ren,
  output logic [1:0][8:0]        refh_addr,
  output logic [1:0][63:0]       refh_din,
  output logic                   mich_men,
  output logic                   mich_wen,
  output logic                   mich_ren,
  output logic [7:0]             mich_addr,
  output logic [31:0]            mich_din,

  // tap write data
  output logic [7:0]             tapwrite_load_bank,
  output logic [7:0]             tapwrite_zero,
  output logic [7:0]             tapwrite_lane_low,
  output logic [7:0]             tapwrite_lane_high,

  // register file
  output logic [3:0]             rf_write_en,
  output logic [3:0][4:0]        rf_write_entry,
  output logic [1:0]             rf_port0_source,
  output logic [7:0]             rf_read_en,        // the cycle before the read
  output logic [7:0][4:0]        rf_read_entry,

  // lane controls
  output logic                   coef_load,
  output logic                   coef_from_model,
  output logic                   coef_half_common,
  output logic                   coef_half,
  output logic                   a_load,
  output logic                   b_coef_load,
  output logic [7:0]             b_rf_load,
  output logic                   sample_half_common,
  output logic                   sample_half,
  output logic                   mul_en,
  output logic                   acc_en,
  output logic [2:0]             acc_slot,
  output logic                   acc_first,
  output logic                   acc_last,
  output logic                   upd_en,
  output logic                   adjoint,

  // reduction and reply
  output logic                   reduce_valid,
  output logic [2:0]             reduce_slot,
  output logic [7:0]             reduce_adjoint,
  output logic                   reply_capture,
  output logic [3:0]             reply_source,

  // lane inputs that come from outside the sequencer
  input  logic                   lane_parity,
  input  logic                   adjoint_lane,
  input  logic [63:0]            tap_word,
  input  logic [15:0]            model_tap,
  input  logic [31:0]            rf_word,
  input  logic [4:0]             mu,
  input  logic [4:0]             lambda,
  input  logic                   leak_en,
  input  logic [15:0][31:0]      other_results,
  output logic [47:0]            lane_slot_out,
  output logic [7:0][63:0]       tap_din
);

  logic              clk;
  logic [31:0]       lane_upd_result;
  logic [15:0][31:0] lane_result;

  fp_clock u_clock (.clk (clk));

  hist_sequencer #(
    .LANES (16)
  ) u_hist (.*);

  lane_mac u_lane (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .lane_parity        (lane_parity),
    .adjoint_lane       (adjoint_lane),
    .tap_word           (tap_word),
    .model_tap          (model_tap),
    .rf_word            (rf_word),
    .coef_load          (coef_load),
    .coef_from_model    (coef_from_model),
    .coef_half_common   (coef_half_common),
    .coef_half          (coef_half),
    .a_load             (a_load),
    .b_coef_load        (b_coef_load),
    .b_rf_load          (b_rf_load[LANE / 2]),
    .sample_half_common (sample_half_common),
    .sample_half        (sample_half),
    .mul_en             (mul_en),
    .acc_en             (acc_en),
    .acc_slot           (acc_slot),
    .acc_first          (acc_first),
    .acc_last           (acc_last),
    .upd_en             (upd_en),
    .adjoint            (adjoint),
    .mu                 (mu),
    .lambda             (lambda),
    .leak_en            (leak_en),
    .slot_out           (lane_slot_out),
    .upd_result         (lane_upd_result)
  );

  always_comb begin
    lane_result       = other_results;
    lane_result[LANE] = lane_upd_result;
  end

  rsw_tapwrite #(
    .LANES (16)
  ) u_tapwrite (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lane_result    (lane_result),
    .load_word      (load_word),
    .load_bank      (tapwrite_load_bank),
    .load_zero      (tapwrite_zero),
    .lane_load_low  (tapwrite_lane_low),
    .lane_load_high (tapwrite_lane_high),
    .tap_din        (tap_din)
  );

endmodule
