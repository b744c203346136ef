// Top of the filtered-error LMS road-noise cancellation engine.
module anc_engine #(
  parameter int LANES = 16
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int PER_SLICE = LANES / 8;

  logic rst_sync_n;

  // ingress to sequencer
  logic        commit;
  logic        clear_start;
  logic        readback_start;
  logic [1:0]  readback_space;
  logic [12:0] readback_addr;
  logic        load_write;
  logic        load_is_tap;
  logic [12:0] load_addr;
  logic        ref_write;
  logic [1:0]  ref_word_index;
  logic        rf_beat_write;
  logic [2:0]  rf_beat_entry;
  logic        mic_write;
  logic [1:0]  mic_word_index;
  logic        mic_zero;
  logic        mic_done;
  logic        mic_ok;
  logic [31:0] beat_data;
  logic [63:0] word_data;
  logic [63:0] load_word;
  logic [31:0] rf_beat_data;
  logic [15:0] frame_tag;
  logic        adapt_en;
  logic        leak_en;
  logic [4:0]  mu;
  logic [4:0]  lambda;
  logic        reply_request;
  logic        reply_immediate;
  logic [31:0] reply_immediate_word;
  logic        hist_busy;
  logic        reply_empty;
  logic        antinoise_drop;

  // memory commands and captured words
  logic [7:0]       tap_men;
  logic [7:0]       tap_wen;
  logic [7:0]       tap_ren;
  logic [7:0][9:0]  tap_addr;
  logic [7:0][63:0] tap_din;
  logic [7:0][63:0] tap_word;
  logic             model_men;
  logic             model_wen;
  logic             model_ren;
  logic [9:0]       model_addr;
  logic [63:0]      model_din;
  logic [63:0]      model_word;
  logic [1:0]       refh_men;
  logic [1:0]       refh_wen;
  logic [1:0]       refh_ren;
  logic [1:0][8:0]  refh_addr;
  logic [1:0][63:0] refh_din;
  logic [1:0][63:0] refh_word;
  logic             mich_men;
  logic             mich_wen;
  logic             mich_ren;
  logic [7:0]       mich_addr;
  logic [31:0]      mich_din;
  logic [31:0]      mich_word;

  // tap write data
  logic [7:0] tapwrite_load_bank;
  logic [7:0] tapwrite_zero;
  logic [7:0] tapwrite_lane_low;
  logic [7:0] tapwrite_lane_high;

  // register file
  logic [3:0]       rf_write_en;
  logic [3:0][4:0]  rf_write_entry;
  logic [1:0]       rf_port0_source;
  logic [3:0]       rf_wr_en;
  logic [3:0][4:0]  rf_wr_entry;
  logic [3:0][31:0] rf_wr_data;
  logic [7:0]       rf_read_en;
  logic [7:0][4:0]  rf_read_entry;
  logic [7:0][31:0] rf_read_data;

  // lane controls
  logic       coef_load;
  logic       coef_from_model;
  logic       coef_half_common;
  logic       coef_half;
  logic       a_load;
  logic       b_coef_load;
  logic [7:0] b_rf_load;
  logic       sample_half_common;
  logic       sample_half;
  logic       mul_en;
  logic       acc_en;
  logic [2:0] acc_slot;
  logic       acc_first;
  logic       acc_last;
  logic       upd_en;
  logic       adjoint;

  // lanes, reduction and reply
  logic [LANES-1:0][47:0] lane_value;
  logic [LANES-1:0][31:0] lane_result;
  logic        reduce_valid;
  logic [2:0]  reduce_slot;
  logic [7:0]  reduce_adjoint;
  logic        result_valid;
  logic [2:0]  result_slot;
  logic        result_adjoint;
  logic [15:0] result_value;
  logic        f_pair_valid;
  logic [4:0]  f_pair_entry;
  logic [31:0] f_pair_data;
  logic        reply_capture;
  logic [3:0]  reply_source;

  // Scan chains are stitched in the layout
  assign scan_out = 16'd0;

  // RESET
  sync_reset u_sync (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // INGRESS
  ing_stream u_ing (
    .clk                  (clk_core),
    .rst_n                (rst_sync_n),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tready        (s_axis_tready),
    .hist_busy            (hist_busy),
    .reply_empty          (reply_empty),
    .antinoise_drop       (antinoise_drop),
    .commit               (commit),
    .clear_start          (clear_start),
    .readback_start       (readback_start),
    .readback_space       (readback_space),
    .readback_addr        (readback_addr),
    .load_write           (load_write),
    .load_is_tap          (load_is_tap),
    .load_addr            (load_addr),
    .ref_write            (ref_write),
    .ref_word_index       (ref_word_index),
    .rf_beat_write        (rf_beat_write),
    .rf_beat_entry        (rf_beat_entry),
    .mic_write            (mic_write),
    .mic_word_index       (mic_word_index),
    .mic_zero             (mic_zero),
    .mic_done             (mic_done),
    .mic_ok               (mic_ok),
    .beat_data            (beat_data),
    .word_data            (word_data),
    .frame_tag            (frame_tag),
    .adapt_en             (adapt_en),
    .leak_en              (leak_en),
    .mu                   (mu),
    .lambda               (lambda),
    .reply_request        (reply_request),
    .reply_immediate      (reply_immediate),
    .reply_immediate_word (reply_immediate_word)
  );

  // SEQUENCER
  hist_sequencer #(
    .LANES (LANES)
  ) u_hist (
    .clk                (clk_core),
    .rst_n              (rst_sync_n),
    .scan_en            (scan_en),
    .commit             (commit),
    .clear_start        (clear_start),
    .readback_start     (readback_start),
    .readback_space     (readback_space),
    .readback_addr      (readback_addr),
    .load_write         (load_write),
    .load_is_tap        (load_is_tap),
    .load_addr          (load_addr),
    .ref_write          (ref_write),
    .ref_word_index     (ref_word_index),
    .rf_beat_write      (rf_beat_write),
    .rf_beat_entry      (rf_beat_entry),
    .mic_write          (mic_write),
    .mic_word_index     (mic_word_index),
    .mic_zero           (mic_zero),
    .mic_done           (mic_done),
    .mic_ok             (mic_ok),
    .adapt_en           (adapt_en),
    .beat_data          (beat_data),
    .word_data          (word_data),
    .busy               (hist_busy),
    .load_word          (load_word),
    .rf_beat_data       (rf_beat_data),
    .tap_men            (tap_men),
    .tap_wen            (tap_wen),
    .tap_ren            (tap_ren),
    .tap_addr           (tap_addr),
    .model_men          (model_men),
    .model_wen          (model_wen),
    .model_ren          (model_ren),
    .model_addr         (model_addr),
    .model_din          (model_din),
    .refh_men           (refh_men),
    .refh_wen           (refh_wen),
    .refh_ren           (refh_ren),
    .refh_addr          (refh_addr),
    .refh_din           (refh_din),
    .mich_men           (mich_men),
    .mich_wen           (mich_wen),
    .mich_ren           (mich_ren),
    .mich_addr          (mich_addr),
    .mich_din           (mich_din),
    .tapwrite_load_bank (tapwrite_load_bank),
    .tapwrite_zero      (tapwrite_zero),
    .tapwrite_lane_low  (tapwrite_lane_low),
    .tapwrite_lane_high (tapwrite_lane_high),
    .rf_write_en        (rf_write_en),
    .rf_write_entry     (rf_write_entry),
    .rf_port0_source    (rf_port0_source),
    .rf_read_en         (rf_read_en),
    .rf_read_entry      (rf_read_entry),
    .coef_load          (coef_load),
    .coef_from_model    (coef_from_model),
    .coef_half_common   (coef_half_common),
    .coef_half          (coef_half),
    .a_load             (a_load),
    .b_coef_load        (b_coef_load),
    .b_rf_load          (b_rf_load),
    .sample_half_common (sample_half_common),
    .sample_half        (sample_half),
    .mul_en             (mul_en),
    .acc_en             (acc_en),
    .acc_slot           (acc_slot),
    .acc_first          (acc_first),
    .acc_last           (acc_last),
    .upd_en             (upd_en),
    .adjoint            (adjoint),
    .reduce_valid       (reduce_valid),
    .reduce_slot        (reduce_slot),
    .reduce_adjoint     (reduce_adjoint),
    .reply_capture      (reply_capture),
    .reply_source       (reply_source)
  );

  // MEMORIES
  mem_sram1024x64 u_tap0 (
    .clk     (clk_core),
    .rst_n   (rst_sync_n),
    .scan_en (scan_en),
    .men     (tap_men[0]),
    .wen     (tap_wen[0]),
    .ren     (tap_ren[0]),
    .addr    (tap_addr[0]),
    .din     (tap_din[0]),
    .dout    (tap_word[0])
  );

  mem_sram1024x64 u_tap1 (
    .clk     (clk_core),
    .rst_n   (rst_sync_n),
    .scan_en (scan_en),
    .men     (tap_men[1]),
    .wen     (tap_wen[1]),
    .ren     (tap_ren[1]),
    .addr    (tap_addr[1]),
    .din     (tap_din[1]),
    .dout    (tap_word[1])
  );

  mem_sram1024x64 u_tap2 (
    .clk     (clk_core),
    .rst_n   (rst_sync_n),
    .scan_en (scan_en),
    .men     (tap_men[2]),
    .wen     (tap_wen[2]),
    .ren     (tap_ren[2]),
    .addr    (tap_addr[2]),
    .din     (tap_din[2]),
    .dout    (tap_word[2])
  );

  mem_sram1024x64 u_tap3 (
    .clk     (clk_core),
    .rst_n   (rst_sync_n),
    .scan_en (scan_en),
    .men     (tap_men[3]),
    .wen     (tap_wen[3]),
    .ren     (tap_ren[3]),
    .addr    (tap_addr[3]),
    .din     (tap_din[3]),
    .dout    (tap_word[3])
  );

  mem_sram1024x64 u_tap4 (
    .clk     (clk_core),
    .rst_n   (rst_sync_n),
    .scan_en (scan_en),
    .men     (tap_men[4]),
    .wen     (tap_wen[4]),
    .ren     (tap_ren[4]),
    .addr    (tap_addr[4]),
    .din     (tap_din[4]),
    .dout    (tap_word[4])
  );

  mem_sram1024x64 u_tap5 (
    .clk     (clk_core),
    .rst_n   (rst_sync_n),
    .scan_en (scan_en),
    .men     (tap_men[5]),
    .wen     (tap_wen[5]),
    .ren     (tap_ren[5]),
    .addr    (tap_addr[5]),
    .din     (tap_din[5]),
    .dout    (tap_word[5])
  );

  mem_sram1024x64 u_tap6 (
    .clk     (clk_core),
    .rst_n   (rst_sync_n),
    .scan_en (scan_en),
    .men     (tap_men[6]),
    .wen     (tap_wen[6]),
    .ren     (tap_ren[6]),
    .addr    (tap_addr[6]),
    .din     (tap_din[6]),
    .dout    (tap_word[6])
  );

  mem_sram1024x64 u_tap7 (
    .clk     (clk_core),
    .rst_n   (rst_sync_n),
    .scan_en (scan_en),
    .men     (tap_men[7]),
    .wen     (tap_wen[7]),
    .ren     (tap_ren[7]),
    .addr    (tap_addr[7]),
    .din     (tap_din[7]),
    .dout    (tap_word[7])
  );

  mem_sram1024x64 u_model (
    .clk     (clk_core),
    .rst_n   (rst_sync_n),
    .scan_en (scan_en),
    .men     (model_men),
    .wen     (model_wen),
    .ren     (model_ren),
    .addr    (model_addr),
    .din     (model_din),
    .dout    (model_word)
  );

  mem_sram512x64 u_refh0 (
    .clk     (clk_core),
    .rst_n   (rst_sync_n),
    .scan_en (scan_en),
    .men     (refh_men[0]),
    .wen     (refh_wen[0]),
    .ren     (refh_ren[0]),
    .addr    (refh_addr[0]),
    .din     (refh_din[0]),
    .dout    (refh_word[0])
  );

  mem_sram512x64 u_refh1 (
    .clk     (clk_core),
    .rst_n   (rst_sync_n),
    .scan_en (scan_en),
    .men     (refh_men[1]),
    .wen     (refh_wen[1]),
    .ren     (refh_ren[1]),
    .addr    (refh_addr[1]),
    .din     (refh_din[1]),
    .dout    (refh_word[1])
  );

  mem_sram256x32 u_mich (
    .clk     (clk_core),
    .rst_n   (rst_sync_n),
    .scan_en (scan_en),
    .men     (mich_men),
    .wen     (mich_wen),
    .ren     (mich_ren),
    .addr    (mich_addr),
    .din     (mich_din),
    .dout    (mich_word)
  );

  // REGISTER FILE
  orf_writestage u_orf_stage (
    .clk          (clk_core),
    .rst_n        (rst_sync_n),
    .write_en     (rf_write_en),
    .write_entry  (rf_write_entry),
    .port0_source (rf_port0_source),
    .ingress_beat (rf_beat_data),
    .refh0_word   (refh_word[0]),
    .refh1_word   (refh_word[1]),
    .mich_word    (mich_word),
    .f_pair_valid (f_pair_valid),
    .f_pair_entry (f_pair_entry),
    .f_pair_data  (f_pair_data),
    .rf_wr_en     (rf_wr_en),
    .rf_wr_entry  (rf_wr_entry),
    .rf_wr_data   (rf_wr_data)
  );

  orf_regfile u_orf (
    .clk      (clk_core),
    .rst_n    (rst_sync_n),
    .scan_en  (scan_en),
    .wr_en    (rf_wr_en),
    .wr_entry (rf_wr_entry),
    .wr_data  (rf_wr_data),
    .rd_en    (rf_read_en),
    .rd_entry (rf_read_entry),
    .rd_data  (rf_read_data)
  );

  // LANES
  // Lane r sits in slice r / PER_SLICE with its tap bank and register-file read port
  for (genvar r = 0; r < LANES; r++) begin : gen_lane
    lane_mac u_lane (
      .clk                (clk_core),
      .rst_n              (rst_sync_n),
      .scan_en            (scan_en),
      .lane_parity        (1'(r % 2)),
      .adjoint_lane       (1'(r < 4)),
      .tap_word           (tap_word[r / PER_SLICE]),
      .model_tap          ((r < 4) ? model_word[16 * (r % 4) +: 16] : 16'd0),
      .rf_word            (rf_read_data[r / PER_SLICE]),
      .coef_load          (coef_load),
      .coef_from_model    (coef_from_model),
      .coef_half_common   (coef_half_common),
      .coef_half          (coef_half),
      .a_load             (a_load),
      .b_coef_load        (b_coef_load),
      .b_rf_load          (b_rf_load[r / PER_SLICE]),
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
      .slot_out           (lane_value[r]),
      .upd_result         (lane_result[r])
    );
  end

  // REDUCTION AND WRITE-BACK
  rsw_reduce #(
    .LANES (LANES)
  ) u_rsw (
    .clk            (clk_core),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .lane_value     (lane_value),
    .reduce_valid   (reduce_valid),
    .reduce_slot    (reduce_slot),
    .reduce_adjoint (reduce_adjoint),
    .result_valid   (result_valid),
    .result_slot    (result_slot),
    .result_adjoint (result_adjoint),
    .result_value   (result_value),
    .f_pair_valid   (f_pair_valid),
    .f_pair_entry   (f_pair_entry),
    .f_pair_data    (f_pair_data)
  );

  rsw_tapwrite #(
    .LANES (LANES)
  ) u_tapwrite (
    .clk            (clk_core),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .lane_result    (lane_result),
    .load_word      (load_word),
    .load_bank      (tapwrite_load_bank),
    .load_zero      (tapwrite_zero),
    .lane_load_low  (tapwrite_lane_low),
    .lane_load_high (tapwrite_lane_high),
    .tap_din        (tap_din)
  );

  // EGRESS
  egr_stream u_egr (
    .clk                  (clk_core),
    .rst_n                (rst_sync_n),
    .scan_en              (scan_en),
    .result_valid         (result_valid),
    .result_slot          (result_slot),
    .result_adjoint       (result_adjoint),
    .result_value         (result_value),
    .frame_tag            (frame_tag),
    .reply_request        (reply_request),
    .reply_space          (readback_space),
    .reply_addr           (readback_addr),
    .reply_immediate      (reply_immediate),
    .reply_immediate_word (reply_immediate_word),
    .reply_capture        (reply_capture),
    .reply_source         (reply_source),
    .tap_capture          (tap_word),
    .model_capture        (model_word),
    .m_axis_tready        (m_axis_tready),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tlast         (m_axis_tlast),
    .antinoise_drop       (antinoise_drop),
    .reply_empty          (reply_empty)
  );

endmodule
