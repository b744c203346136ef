// Property top: the ingress and the sequencer keep the mic history's two rules.
module fp_mich_rule (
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
  logic hist_busy;
  logic s_axis_tready;
  logic commit;
  logic clear_start;
  logic readback_start;
  logic [1:0] readback_space;
  logic [12:0] readback_addr;
  logic load_write;
  logic load_is_tap;
  logic [12:0] load_addr;
  logic ref_write;
  logic [1:0] ref_word_index;
  logic rf_beat_write;
  logic [2:0] rf_beat_entry;
  logic mic_write;
  logic [1:0] mic_word_index;
  logic mic_zero;
  logic mic_done;
  logic mic_ok;
  logic [31:0] beat_data;
  logic [63:0] word_data;
  logic [15:0] frame_tag;
  logic adapt_en;
  logic leak_en;
  logic [4:0] mu;
  logic [4:0] lambda;
  logic reply_request;
  logic reply_immediate;
  logic [31:0] reply_immediate_word;
  logic busy;
  logic [63:0] load_word;
  logic [31:0] rf_beat_data;
  logic [7:0] tap_men;
  logic [7:0] tap_wen;
  logic [7:0] tap_ren;
  logic [7:0][9:0] tap_addr;
  logic model_men;
  logic model_wen;
  logic model_ren;
  logic [9:0] model_addr;
  logic [63:0] model_din;
  logic [1:0] refh_men;
  logic [1:0] refh_wen;
  logic [1:0] refh_ren;
  logic [1:0][8:0] refh_addr;
  logic [1:0][63:0] refh_din;
  logic mich_men;
  logic mich_wen;
  logic mich_ren;
  logic [7:0] mich_addr;
  logic [31:0] mich_din;
  logic [7:0] tapwrite_load_bank;
  logic [7:0] tapwrite_zero;
  logic [7:0] tapwrite_lane_low;
  logic [7:0] tapwrite_lane_high;
  logic [3:0] rf_write_en;
  logic [3:0][4:0] rf_write_entry;
  logic [1:0] rf_port0_source;
  logic [7:0] rf_read_en;
  logic [7:0][4:0] rf_read_entry;
  logic coef_load;
  logic coef_from_model;
  logic coef_half_common;
  logic coef_half;
  logic a_load;
  logic b_coef_load;
  logic [7:0] b_rf_load;
  logic sample_half_common;
  logic sample_half;
  logic mul_en;
  logic acc_en;
  logic [2:0] acc_slot;
  logic acc_first;
  logic acc_last;
  logic upd_en;
  logic adjoint;
  logic reduce_valid;
  logic [2:0] reduce_slot;
  logic [7:0] reduce_adjoint;
  logic reply_capture;
  logic [3:0] reply_source;

  fp_clock u_clock (.clk (clk));

  assign hist_busy = busy;

  ing_stream u_ing (.*);

  hist_sequencer #(
    .LANES (16)
  ) u_hist (.*);

  logic read_1;
  logic read_2;

  // Reads one and two cycles ago, since the last reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      read_1 <= mich_men & mich_ren & ~mich_wen;
      read_2 <= read_1;
    end
  end

  assign bad = (mich_men & mich_wen & mich_ren)
             | (rf_write_en[0] & (rf_port0_source == 2'd2) & ~(read_2 & rst_n));

endmodule
