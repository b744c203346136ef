// Proof top: the pass sequencer at 16 lanes.
module fp_seq (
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
  output logic [3:0]             reply_source
);

  logic clk;

  fp_clock u_clock (.clk (clk));

  hist_sequencer #(
    .LANES (16)
  ) u_hist (.*);

endmodule
