// Proof top: the ingress, the pass sequencer and both reference history memories.
module fp_refh (
  input  logic rst_n,
  input  logic scan_en,

  // ingress stream and the egress status that the ingress reads
  input  logic [31:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  input  logic reply_empty,
  input  logic antinoise_drop,

  // the word that the memories' models track, held from the first clock edge on
  input  logic [8:0] track_addr,

  // outputs of the ingress (ref_write, which the mutant changes, goes only to the sequencer)
  output logic s_axis_tready,
  output logic commit,
  output logic clear_start,
  output logic readback_start,
  output logic [1:0] readback_space,
  output logic [12:0] readback_addr,
  output logic load_write,
  output logic load_is_tap,
  output logic [12:0] load_addr,
  output logic [1:0] ref_word_index,
  output logic rf_beat_write,
  output logic [2:0] rf_beat_entry,
  output logic mic_write,
  output logic [1:0] mic_word_index,
  output logic mic_zero,
  output logic mic_done,
  output logic mic_ok,
  output logic [31:0] beat_data,
  output logic [63:0] word_data,
  output logic [15:0] frame_tag,
  output logic adapt_en,
  output logic leak_en,
  output logic [4:0] mu,
  output logic [4:0] lambda,
  output logic reply_request,
  output logic reply_immediate,
  output logic [31:0] reply_immediate_word,

  // outputs of the sequencer, but for the reference history's commands, which go to the memories
  output logic busy,
  output logic [63:0] load_word,
  output logic [31:0] rf_beat_data,
  output logic [7:0] tap_men,
  output logic [7:0] tap_wen,
  output logic [7:0] tap_ren,
  output logic [7:0][9:0] tap_addr,
  output logic model_men,
  output logic model_wen,
  output logic model_ren,
  output logic [9:0] model_addr,
  output logic [63:0] model_din,
  output logic mich_men,
  output logic mich_wen,
  output logic mich_ren,
  output logic [7:0] mich_addr,
  output logic [31:0] mich_din,
  output logic [7:0] tapwrite_load_bank,
  output logic [7:0] tapwrite_zero,
  output logic [7:0] tapwrite_lane_low,
  output logic [7:0] tapwrite_lane_high,
  output logic [3:0] rf_write_en,
  output logic [3:0][4:0] rf_write_entry,
  output logic [1:0] rf_port0_source,
  output logic [7:0] rf_read_en,
  output logic [7:0][4:0] rf_read_entry,
  output logic coef_load,
  output logic coef_from_model,
  output logic coef_half_common,
  output logic coef_half,
  output logic a_load,
  output logic b_coef_load,
  output logic [7:0] b_rf_load,
  output logic sample_half_common,
  output logic sample_half,
  output logic mul_en,
  output logic acc_en,
  output logic [2:0] acc_slot,
  output logic acc_first,
  output logic acc_last,
  output logic upd_en,
  output logic adjoint,
  output logic reduce_valid,
  output logic [2:0] reduce_slot,
  output logic [7:0] reduce_adjoint,
  output logic reply_capture,
  output logic [3:0] reply_source,

  // reads of the reference history memories and their read data
  output logic [1:0] refh_read,
  output logic [1:0][8:0] refh_read_addr,
  output logic [1:0][63:0] refh_word
);

  logic clk;
  logic hist_busy;

  logic  ref_write;
  logic [1:0] refh_men;
  logic [1:0] refh_wen;
  logic [1:0] refh_ren;
  logic [1:0][8:0] refh_addr;
  logic [1:0][63:0] refh_din;

  fp_clock u_clock (.clk (clk));

  // Upward references of the memories' models find this instance
  fp_hold9 u_track (
    .clk (clk),
    .d   (track_addr),
    .q   ()
  );

  assign hist_busy = busy;

  ing_stream u_ing (.*);

  hist_sequencer #(
    .LANES (16)
  ) u_hist (.*);

  for (genvar h = 0; h < 2; h++) begin : gen_refh
    mem_sram512x64 u_refh (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .men     (refh_men[h]),
      .wen     (refh_wen[h]),
      .ren     (refh_ren[h]),
      .addr    (refh_addr[h]),
      .din     (refh_din[h]),
      .dout    (refh_word[h])
    );

    assign refh_read[h]      = refh_men[h] & refh_ren[h];
    assign refh_read_addr[h] = refh_read[h] ? refh_addr[h] : 9'd0;
  end

endmodule
