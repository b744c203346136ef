// Property top: survivor 14 adds only reference history writes that are written over unread.
module fp_refh_pair (
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        reply_empty,
  input  logic        antinoise_drop,
  output logic        bad
);

  logic clk;

  logic g_s_axis_tready;
  logic g_commit;
  logic g_clear_start;
  logic g_readback_start;
  logic [1:0] g_readback_space;
  logic [12:0] g_readback_addr;
  logic g_load_write;
  logic g_load_is_tap;
  logic [12:0] g_load_addr;
  logic g_ref_write;
  logic [1:0] g_ref_word_index;
  logic g_rf_beat_write;
  logic [2:0] g_rf_beat_entry;
  logic g_mic_write;
  logic [1:0] g_mic_word_index;
  logic g_mic_zero;
  logic g_mic_done;
  logic g_mic_ok;
  logic [31:0] g_beat_data;
  logic [63:0] g_word_data;
  logic [15:0] g_frame_tag;
  logic g_adapt_en;
  logic g_leak_en;
  logic [4:0] g_mu;
  logic [4:0] g_lambda;
  logic g_reply_request;
  logic g_reply_immediate;
  logic [31:0] g_reply_immediate_word;
  logic g_busy;
  logic [63:0] g_load_word;
  logic [31:0] g_rf_beat_data;
  logic [7:0] g_tap_men;
  logic [7:0] g_tap_wen;
  logic [7:0] g_tap_ren;
  logic [7:0][9:0] g_tap_addr;
  logic g_model_men;
  logic g_model_wen;
  logic g_model_ren;
  logic [9:0] g_model_addr;
  logic [63:0] g_model_din;
  logic [1:0] g_refh_men;
  logic [1:0] g_refh_wen;
  logic [1:0] g_refh_ren;
  logic [1:0][8:0] g_refh_addr;
  logic [1:0][63:0] g_refh_din;
  logic g_mich_men;
  logic g_mich_wen;
  logic g_mich_ren;
  logic [7:0] g_mich_addr;
  logic [31:0] g_mich_din;
  logic [7:0] g_tapwrite_load_bank;
  logic [7:0] g_tapwrite_zero;
  logic [7:0] g_tapwrite_lane_low;
  logic [7:0] g_tapwrite_lane_high;
  logic [3:0] g_rf_write_en;
  logic [3:0][4:0] g_rf_write_entry;
  logic [1:0] g_rf_port0_source;
  logic [7:0] g_rf_read_en;
  logic [7:0][4:0] g_rf_read_entry;
  logic g_coef_load;
  logic g_coef_from_model;
  logic g_coef_half_common;
  logic g_coef_half;
  logic g_a_load;
  logic g_b_coef_load;
  logic [7:0] g_b_rf_load;
  logic g_sample_half_common;
  logic g_sample_half;
  logic g_mul_en;
  logic g_acc_en;
  logic [2:0] g_acc_slot;
  logic g_acc_first;
  logic g_acc_last;
  logic g_upd_en;
  logic g_adjoint;
  logic g_reduce_valid;
  logic [2:0] g_reduce_slot;
  logic [7:0] g_reduce_adjoint;
  logic g_reply_capture;
  logic [3:0] g_reply_source;

  logic m_s_axis_tready;
  logic m_commit;
  logic m_clear_start;
  logic m_readback_start;
  logic [1:0] m_readback_space;
  logic [12:0] m_readback_addr;
  logic m_load_write;
  logic m_load_is_tap;
  logic [12:0] m_load_addr;
  logic m_ref_write;
  logic [1:0] m_ref_word_index;
  logic m_rf_beat_write;
  logic [2:0] m_rf_beat_entry;
  logic m_mic_write;
  logic [1:0] m_mic_word_index;
  logic m_mic_zero;
  logic m_mic_done;
  logic m_mic_ok;
  logic [31:0] m_beat_data;
  logic [63:0] m_word_data;
  logic [15:0] m_frame_tag;
  logic m_adapt_en;
  logic m_leak_en;
  logic [4:0] m_mu;
  logic [4:0] m_lambda;
  logic m_reply_request;
  logic m_reply_immediate;
  logic [31:0] m_reply_immediate_word;
  logic m_busy;
  logic [63:0] m_load_word;
  logic [31:0] m_rf_beat_data;
  logic [7:0] m_tap_men;
  logic [7:0] m_tap_wen;
  logic [7:0] m_tap_ren;
  logic [7:0][9:0] m_tap_addr;
  logic m_model_men;
  logic m_model_wen;
  logic m_model_ren;
  logic [9:0] m_model_addr;
  logic [63:0] m_model_din;
  logic [1:0] m_refh_men;
  logic [1:0] m_refh_wen;
  logic [1:0] m_refh_ren;
  logic [1:0][8:0] m_refh_addr;
  logic [1:0][63:0] m_refh_din;
  logic m_mich_men;
  logic m_mich_wen;
  logic m_mich_ren;
  logic [7:0] m_mich_addr;
  logic [31:0] m_mich_din;
  logic [7:0] m_tapwrite_load_bank;
  logic [7:0] m_tapwrite_zero;
  logic [7:0] m_tapwrite_lane_low;
  logic [7:0] m_tapwrite_lane_high;
  logic [3:0] m_rf_write_en;
  logic [3:0][4:0] m_rf_write_entry;
  logic [1:0] m_rf_port0_source;
  logic [7:0] m_rf_read_en;
  logic [7:0][4:0] m_rf_read_entry;
  logic m_coef_load;
  logic m_coef_from_model;
  logic m_coef_half_common;
  logic m_coef_half;
  logic m_a_load;
  logic m_b_coef_load;
  logic [7:0] m_b_rf_load;
  logic m_sample_half_common;
  logic m_sample_half;
  logic m_mul_en;
  logic m_acc_en;
  logic [2:0] m_acc_slot;
  logic m_acc_first;
  logic m_acc_last;
  logic m_upd_en;
  logic m_adjoint;
  logic m_reduce_valid;
  logic [2:0] m_reduce_slot;
  logic [7:0] m_reduce_adjoint;
  logic m_reply_capture;
  logic [3:0] m_reply_source;

  fp_clock u_clock (.clk (clk));

  fp_refh_side u_gold (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .reply_empty    (reply_empty),
    .antinoise_drop (antinoise_drop),
    .s_axis_tready        (g_s_axis_tready),
    .commit               (g_commit),
    .clear_start          (g_clear_start),
    .readback_start       (g_readback_start),
    .readback_space       (g_readback_space),
    .readback_addr        (g_readback_addr),
    .load_write           (g_load_write),
    .load_is_tap          (g_load_is_tap),
    .load_addr            (g_load_addr),
    .ref_write            (g_ref_write),
    .ref_word_index       (g_ref_word_index),
    .rf_beat_write        (g_rf_beat_write),
    .rf_beat_entry        (g_rf_beat_entry),
    .mic_write            (g_mic_write),
    .mic_word_index       (g_mic_word_index),
    .mic_zero             (g_mic_zero),
    .mic_done             (g_mic_done),
    .mic_ok               (g_mic_ok),
    .beat_data            (g_beat_data),
    .word_data            (g_word_data),
    .frame_tag            (g_frame_tag),
    .adapt_en             (g_adapt_en),
    .leak_en              (g_leak_en),
    .mu                   (g_mu),
    .lambda               (g_lambda),
    .reply_request        (g_reply_request),
    .reply_immediate      (g_reply_immediate),
    .reply_immediate_word (g_reply_immediate_word),
    .busy                 (g_busy),
    .load_word            (g_load_word),
    .rf_beat_data         (g_rf_beat_data),
    .tap_men              (g_tap_men),
    .tap_wen              (g_tap_wen),
    .tap_ren              (g_tap_ren),
    .tap_addr             (g_tap_addr),
    .model_men            (g_model_men),
    .model_wen            (g_model_wen),
    .model_ren            (g_model_ren),
    .model_addr           (g_model_addr),
    .model_din            (g_model_din),
    .refh_men             (g_refh_men),
    .refh_wen             (g_refh_wen),
    .refh_ren             (g_refh_ren),
    .refh_addr            (g_refh_addr),
    .refh_din             (g_refh_din),
    .mich_men             (g_mich_men),
    .mich_wen             (g_mich_wen),
    .mich_ren             (g_mich_ren),
    .mich_addr            (g_mich_addr),
    .mich_din             (g_mich_din),
    .tapwrite_load_bank   (g_tapwrite_load_bank),
    .tapwrite_zero        (g_tapwrite_zero),
    .tapwrite_lane_low    (g_tapwrite_lane_low),
    .tapwrite_lane_high   (g_tapwrite_lane_high),
    .rf_write_en          (g_rf_write_en),
    .rf_write_entry       (g_rf_write_entry),
    .rf_port0_source      (g_rf_port0_source),
    .rf_read_en           (g_rf_read_en),
    .rf_read_entry        (g_rf_read_entry),
    .coef_load            (g_coef_load),
    .coef_from_model      (g_coef_from_model),
    .coef_half_common     (g_coef_half_common),
    .coef_half            (g_coef_half),
    .a_load               (g_a_load),
    .b_coef_load          (g_b_coef_load),
    .b_rf_load            (g_b_rf_load),
    .sample_half_common   (g_sample_half_common),
    .sample_half          (g_sample_half),
    .mul_en               (g_mul_en),
    .acc_en               (g_acc_en),
    .acc_slot             (g_acc_slot),
    .acc_first            (g_acc_first),
    .acc_last             (g_acc_last),
    .upd_en               (g_upd_en),
    .adjoint              (g_adjoint),
    .reduce_valid         (g_reduce_valid),
    .reduce_slot          (g_reduce_slot),
    .reduce_adjoint       (g_reduce_adjoint),
    .reply_capture        (g_reply_capture),
    .reply_source         (g_reply_source)
  );

  fp_refh_side_mut u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .reply_empty    (reply_empty),
    .antinoise_drop (antinoise_drop),
    .s_axis_tready        (m_s_axis_tready),
    .commit               (m_commit),
    .clear_start          (m_clear_start),
    .readback_start       (m_readback_start),
    .readback_space       (m_readback_space),
    .readback_addr        (m_readback_addr),
    .load_write           (m_load_write),
    .load_is_tap          (m_load_is_tap),
    .load_addr            (m_load_addr),
    .ref_write            (m_ref_write),
    .ref_word_index       (m_ref_word_index),
    .rf_beat_write        (m_rf_beat_write),
    .rf_beat_entry        (m_rf_beat_entry),
    .mic_write            (m_mic_write),
    .mic_word_index       (m_mic_word_index),
    .mic_zero             (m_mic_zero),
    .mic_done             (m_mic_done),
    .mic_ok               (m_mic_ok),
    .beat_data            (m_beat_data),
    .word_data            (m_word_data),
    .frame_tag            (m_frame_tag),
    .adapt_en             (m_adapt_en),
    .leak_en              (m_leak_en),
    .mu                   (m_mu),
    .lambda               (m_lambda),
    .reply_request        (m_reply_request),
    .reply_immediate      (m_reply_immediate),
    .reply_immediate_word (m_reply_immediate_word),
    .busy                 (m_busy),
    .load_word            (m_load_word),
    .rf_beat_data         (m_rf_beat_data),
    .tap_men              (m_tap_men),
    .tap_wen              (m_tap_wen),
    .tap_ren              (m_tap_ren),
    .tap_addr             (m_tap_addr),
    .model_men            (m_model_men),
    .model_wen            (m_model_wen),
    .model_ren            (m_model_ren),
    .model_addr           (m_model_addr),
    .model_din            (m_model_din),
    .refh_men             (m_refh_men),
    .refh_wen             (m_refh_wen),
    .refh_ren             (m_refh_ren),
    .refh_addr            (m_refh_addr),
    .refh_din             (m_refh_din),
    .mich_men             (m_mich_men),
    .mich_wen             (m_mich_wen),
    .mich_ren             (m_mich_ren),
    .mich_addr            (m_mich_addr),
    .mich_din             (m_mich_din),
    .tapwrite_load_bank   (m_tapwrite_load_bank),
    .tapwrite_zero        (m_tapwrite_zero),
    .tapwrite_lane_low    (m_tapwrite_lane_low),
    .tapwrite_lane_high   (m_tapwrite_lane_high),
    .rf_write_en          (m_rf_write_en),
    .rf_write_entry       (m_rf_write_entry),
    .rf_port0_source      (m_rf_port0_source),
    .rf_read_en           (m_rf_read_en),
    .rf_read_entry        (m_rf_read_entry),
    .coef_load            (m_coef_load),
    .coef_from_model      (m_coef_from_model),
    .coef_half_common     (m_coef_half_common),
    .coef_half            (m_coef_half),
    .a_load               (m_a_load),
    .b_coef_load          (m_b_coef_load),
    .b_rf_load            (m_b_rf_load),
    .sample_half_common   (m_sample_half_common),
    .sample_half          (m_sample_half),
    .mul_en               (m_mul_en),
    .acc_en               (m_acc_en),
    .acc_slot             (m_acc_slot),
    .acc_first            (m_acc_first),
    .acc_last             (m_acc_last),
    .upd_en               (m_upd_en),
    .adjoint              (m_adjoint),
    .reduce_valid         (m_reduce_valid),
    .reduce_slot          (m_reduce_slot),
    .reduce_adjoint       (m_reduce_adjoint),
    .reply_capture        (m_reply_capture),
    .reply_source         (m_reply_source)
  );

  // OTHER OUTPUTS
  logic others_differ;

  assign others_differ =
    (g_s_axis_tready != m_s_axis_tready) |
    (g_commit != m_commit) |
    (g_clear_start != m_clear_start) |
    (g_readback_start != m_readback_start) |
    (g_readback_space != m_readback_space) |
    (g_readback_addr != m_readback_addr) |
    (g_load_write != m_load_write) |
    (g_load_is_tap != m_load_is_tap) |
    (g_load_addr != m_load_addr) |
    (g_ref_word_index != m_ref_word_index) |
    (g_rf_beat_write != m_rf_beat_write) |
    (g_rf_beat_entry != m_rf_beat_entry) |
    (g_mic_write != m_mic_write) |
    (g_mic_word_index != m_mic_word_index) |
    (g_mic_zero != m_mic_zero) |
    (g_mic_done != m_mic_done) |
    (g_mic_ok != m_mic_ok) |
    (g_beat_data != m_beat_data) |
    (g_word_data != m_word_data) |
    (g_frame_tag != m_frame_tag) |
    (g_adapt_en != m_adapt_en) |
    (g_leak_en != m_leak_en) |
    (g_mu != m_mu) |
    (g_lambda != m_lambda) |
    (g_reply_request != m_reply_request) |
    (g_reply_immediate != m_reply_immediate) |
    (g_reply_immediate_word != m_reply_immediate_word) |
    (g_busy != m_busy) |
    (g_load_word != m_load_word) |
    (g_rf_beat_data != m_rf_beat_data) |
    (g_tap_men != m_tap_men) |
    (g_tap_wen != m_tap_wen) |
    (g_tap_ren != m_tap_ren) |
    (g_tap_addr != m_tap_addr) |
    (g_model_men != m_model_men) |
    (g_model_wen != m_model_wen) |
    (g_model_ren != m_model_ren) |
    (g_model_addr != m_model_addr) |
    (g_model_din != m_model_din) |
    (g_mich_men != m_mich_men) |
    (g_mich_wen != m_mich_wen) |
    (g_mich_ren != m_mich_ren) |
    (g_mich_addr != m_mich_addr) |
    (g_mich_din != m_mich_din) |
    (g_tapwrite_load_bank != m_tapwrite_load_bank) |
    (g_tapwrite_zero != m_tapwrite_zero) |
    (g_tapwrite_lane_low != m_tapwrite_lane_low) |
    (g_tapwrite_lane_high != m_tapwrite_lane_high) |
    (g_rf_write_en != m_rf_write_en) |
    (g_rf_write_entry != m_rf_write_entry) |
    (g_rf_port0_source != m_rf_port0_source) |
    (g_rf_read_en != m_rf_read_en) |
    (g_rf_read_entry != m_rf_read_entry) |
    (g_coef_load != m_coef_load) |
    (g_coef_from_model != m_coef_from_model) |
    (g_coef_half_common != m_coef_half_common) |
    (g_coef_half != m_coef_half) |
    (g_a_load != m_a_load) |
    (g_b_coef_load != m_b_coef_load) |
    (g_b_rf_load != m_b_rf_load) |
    (g_sample_half_common != m_sample_half_common) |
    (g_sample_half != m_sample_half) |
    (g_mul_en != m_mul_en) |
    (g_acc_en != m_acc_en) |
    (g_acc_slot != m_acc_slot) |
    (g_acc_first != m_acc_first) |
    (g_acc_last != m_acc_last) |
    (g_upd_en != m_upd_en) |
    (g_adjoint != m_adjoint) |
    (g_reduce_valid != m_reduce_valid) |
    (g_reduce_slot != m_reduce_slot) |
    (g_reduce_adjoint != m_reduce_adjoint) |
    (g_reply_capture != m_reply_capture) |
    (g_reply_source != m_reply_source);

  // REFERENCE HISTORY COMMANDS
  // Per memory, the commands are the same, or the original is idle and the mutant writes
  // without a read. Such an extra write leaves a pending address, which must be written by
  // both before either reads it; the memories are not reset, so neither is the pending state.
  logic [1:0]      same;
  logic [1:0]      extra;
  logic [1:0]      pending;
  logic [1:0][8:0] pending_addr;
  logic [1:0]      rule_broken;

  for (genvar h = 0; h < 2; h++) begin : gen_memory
    logic write_over;

    assign same[h] = (g_refh_men[h] == m_refh_men[h])
                   & (!g_refh_men[h] | ((g_refh_wen[h] == m_refh_wen[h]) & (g_refh_ren[h] == m_refh_ren[h])
                                        & (g_refh_addr[h] == m_refh_addr[h])
                                        & (!g_refh_wen[h] | (g_refh_din[h] == m_refh_din[h]))));
    assign extra[h] = !g_refh_men[h] & m_refh_men[h] & m_refh_wen[h] & !m_refh_ren[h];
    assign write_over = g_refh_men[h] & g_refh_wen[h] & (g_refh_addr[h] == pending_addr[h]);

    assign rule_broken[h] = !(same[h] | extra[h])
                          | (pending[h] & extra[h] & (m_refh_addr[h] != pending_addr[h]))
                          | (pending[h] & g_refh_men[h] & g_refh_ren[h] & (g_refh_addr[h] == pending_addr[h]));

    always_ff @(posedge clk) begin
      if (extra[h]) begin
        pending[h]      <= 1'b1;
        pending_addr[h] <= m_refh_addr[h];
      end else if (write_over) begin
        pending[h] <= 1'b0;
      end
    end
  end

  // INVARIANT
  // Where a pending address can be, so that the proof closes by induction: in a gap of the
  // reference beats, in the odd beat's write on its way through the sequencer, or ahead of the
  // clear that a reset starts. A state outside these is reported too.
  logic       in_gap;
  logic [2:0] index;
  logic [7:0] frame_index;
  logic [12:0] count;
  logic       idle;
  logic       clearing;
  logic [1:0] invariant_broken;

  assign index       = u_gold.u_ing.index;
  assign frame_index = u_gold.u_hist.frame_index;
  assign count       = u_gold.u_hist.count;
  assign in_gap      = (u_gold.u_ing.state == 3'd1) & index[0];
  assign idle        = (u_gold.u_hist.phase == 3'd0);
  assign clearing    = (u_gold.u_hist.phase == 3'd1);

  for (genvar h = 0; h < 2; h++) begin : gen_invariant
    logic gap_write;
    logic sequencer_write;
    logic command_write;
    logic clear_ahead;

    assign gap_write       = in_gap & idle & (index[2] == 1'(h)) & (pending_addr[h] == {frame_index + 8'd1, index[1]});
    assign sequencer_write = u_gold.u_hist.req_ref & (u_gold.u_hist.req_ref_index[1] == 1'(h))
                           & (pending_addr[h] == {frame_index + 8'd1, u_gold.u_hist.req_ref_index[0]});
    assign command_write   = g_refh_men[h] & g_refh_wen[h] & (g_refh_addr[h] == pending_addr[h]);
    assign clear_ahead     = clearing & (count >= 13'd1) & (count <= 13'd512) & ((count - 13'd1) <= 13'(pending_addr[h]));

    assign invariant_broken[h] = pending[h] & !(gap_write | sequencer_write | command_write | clear_ahead);
  end

  assign bad = others_differ | (|rule_broken) | (|invariant_broken);

endmodule
