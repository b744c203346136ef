// Proof top: the ingress behind the reset synchronizer, test_mode held at 0.
module fp_ing (
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  input  logic        hist_busy,
  input  logic        reply_empty,
  input  logic        antinoise_drop,
  output logic        commit,
  output logic        clear_start,
  output logic        readback_start,
  output logic [1:0]  readback_space,
  output logic [12:0] readback_addr,
  output logic        load_write,
  output logic        load_is_tap,
  output logic [12:0] load_addr,
  output logic        ref_write,
  output logic [1:0]  ref_word_index,
  output logic        rf_beat_write,
  output logic [2:0]  rf_beat_entry,
  output logic        mic_write,
  output logic [1:0]  mic_word_index,
  output logic        mic_zero,
  output logic        mic_done,
  output logic        mic_ok,
  output logic [31:0] beat_data,
  output logic [63:0] word_data,
  output logic [15:0] frame_tag,
  output logic        adapt_en,
  output logic        leak_en,
  output logic [4:0]  mu,
  output logic [4:0]  lambda,
  output logic        reply_request,
  output logic        reply_immediate,
  output logic [31:0] reply_immediate_word
);

  logic clk;
  logic rst_sync_n;

  fp_clock u_clock (.clk (clk));

  sync_reset u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_sync_n)
  );

  ing_stream u_ing (
    .rst_n (rst_sync_n),
    .*
  );

endmodule
