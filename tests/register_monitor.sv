// Trace of the registers that the low-power patch puts behind gates, at 16 lanes, where they change.
module register_monitor (
  input logic clk_core,
  input logic [31:0] ing_beat_data,
  input logic [31:0] ing_hold,
  input logic [15:0] ing_frame_tag,
  input logic [12:0] ing_load_addr,
  input logic [9:0] ing_load_remaining,
  input logic ing_load_is_tap,
  input logic [1:0] ing_ctrl,
  input logic [4:0] ing_mu,
  input logic [4:0] ing_lambda,
  input logic [15:0] ing_frames,
  input logic [15:0] ing_frame_drops,
  input logic [15:0] ing_mic_errors,
  input logic [15:0] ing_load_errors,
  input logic [15:0] ing_malformed,
  input logic [15:0] ing_egress_drops,
  input logic [7:0] hist_frame_index,
  input logic [3:0] hist_readback_source,
  input logic [9:0] hist_readback_word,
  input logic hist_req_load_tap,
  input logic [12:0] hist_req_load_addr,
  input logic [1:0] hist_req_ref_index,
  input logic [1:0] hist_req_mic_index,
  input logic hist_req_mic_zero,
  input logic [3:0] hist_reply_source,
  input logic [79:0] hist_tap_addr,
  input logic [9:0] hist_model_addr,
  input logic [17:0] hist_refh_addr,
  input logic [7:0] hist_mich_addr,
  input logic [39:0] hist_rf_read_entry,
  input logic [19:0] hist_rf_write_entry,
  input logic [1:0] hist_rf_port0_source,
  input logic [31:0] egr_m_axis_tdata,
  input logic [14:0] lane0_control,
  input logic [14:0] lane1_control,
  input logic [14:0] lane2_control,
  input logic [14:0] lane3_control,
  input logic [14:0] lane4_control,
  input logic [14:0] lane5_control,
  input logic [14:0] lane6_control,
  input logic [14:0] lane7_control,
  input logic [14:0] lane8_control,
  input logic [14:0] lane9_control,
  input logic [14:0] lane10_control,
  input logic [14:0] lane11_control,
  input logic [14:0] lane12_control,
  input logic [14:0] lane13_control,
  input logic [14:0] lane14_control,
  input logic [14:0] lane15_control
);

  int                file = 0;
  string             path;
  longint            cycle = 0;
  logic [706:0] sample;
  logic [706:0] last_sample;

  initial begin
    if ($value$plusargs("register_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) $fatal(1, "register trace: cannot write %s", path);
    end
  end

  always @(negedge clk_core) begin
    sample = {ing_beat_data, ing_hold, ing_frame_tag, ing_load_addr, ing_load_remaining, ing_load_is_tap,
              ing_ctrl, ing_mu, ing_lambda, ing_frames, ing_frame_drops, ing_mic_errors, ing_load_errors,
              ing_malformed, ing_egress_drops, hist_frame_index, hist_readback_source, hist_readback_word,
              hist_req_load_tap, hist_req_load_addr, hist_req_ref_index, hist_req_mic_index, hist_req_mic_zero,
              hist_reply_source, hist_tap_addr, hist_model_addr, hist_refh_addr, hist_mich_addr,
              hist_rf_read_entry, hist_rf_write_entry, hist_rf_port0_source, egr_m_axis_tdata, lane0_control,
              lane1_control, lane2_control, lane3_control, lane4_control, lane5_control, lane6_control,
              lane7_control, lane8_control, lane9_control, lane10_control, lane11_control, lane12_control,
              lane13_control, lane14_control, lane15_control};
    if (file != 0 && (cycle == 0 || sample !== last_sample)) begin
      $fwrite(file, "%0d", cycle);
      $fwrite(file, " ing_beat_data=%h", ing_beat_data);
      $fwrite(file, " ing_hold=%h", ing_hold);
      $fwrite(file, " ing_frame_tag=%h", ing_frame_tag);
      $fwrite(file, " ing_load_addr=%h", ing_load_addr);
      $fwrite(file, " ing_load_remaining=%h", ing_load_remaining);
      $fwrite(file, " ing_load_is_tap=%h", ing_load_is_tap);
      $fwrite(file, " ing_ctrl=%h", ing_ctrl);
      $fwrite(file, " ing_mu=%h", ing_mu);
      $fwrite(file, " ing_lambda=%h", ing_lambda);
      $fwrite(file, " ing_frames=%h", ing_frames);
      $fwrite(file, " ing_frame_drops=%h", ing_frame_drops);
      $fwrite(file, " ing_mic_errors=%h", ing_mic_errors);
      $fwrite(file, " ing_load_errors=%h", ing_load_errors);
      $fwrite(file, " ing_malformed=%h", ing_malformed);
      $fwrite(file, " ing_egress_drops=%h", ing_egress_drops);
      $fwrite(file, " hist_frame_index=%h", hist_frame_index);
      $fwrite(file, " hist_readback_source=%h", hist_readback_source);
      $fwrite(file, " hist_readback_word=%h", hist_readback_word);
      $fwrite(file, " hist_req_load_tap=%h", hist_req_load_tap);
      $fwrite(file, " hist_req_load_addr=%h", hist_req_load_addr);
      $fwrite(file, " hist_req_ref_index=%h", hist_req_ref_index);
      $fwrite(file, " hist_req_mic_index=%h", hist_req_mic_index);
      $fwrite(file, " hist_req_mic_zero=%h", hist_req_mic_zero);
      $fwrite(file, " hist_reply_source=%h", hist_reply_source);
      $fwrite(file, " hist_tap_addr=%h", hist_tap_addr);
      $fwrite(file, " hist_model_addr=%h", hist_model_addr);
      $fwrite(file, " hist_refh_addr=%h", hist_refh_addr);
      $fwrite(file, " hist_mich_addr=%h", hist_mich_addr);
      $fwrite(file, " hist_rf_read_entry=%h", hist_rf_read_entry);
      $fwrite(file, " hist_rf_write_entry=%h", hist_rf_write_entry);
      $fwrite(file, " hist_rf_port0_source=%h", hist_rf_port0_source);
      $fwrite(file, " egr_m_axis_tdata=%h", egr_m_axis_tdata);
      $fwrite(file, " lane0_control=%h", lane0_control);
      $fwrite(file, " lane1_control=%h", lane1_control);
      $fwrite(file, " lane2_control=%h", lane2_control);
      $fwrite(file, " lane3_control=%h", lane3_control);
      $fwrite(file, " lane4_control=%h", lane4_control);
      $fwrite(file, " lane5_control=%h", lane5_control);
      $fwrite(file, " lane6_control=%h", lane6_control);
      $fwrite(file, " lane7_control=%h", lane7_control);
      $fwrite(file, " lane8_control=%h", lane8_control);
      $fwrite(file, " lane9_control=%h", lane9_control);
      $fwrite(file, " lane10_control=%h", lane10_control);
      $fwrite(file, " lane11_control=%h", lane11_control);
      $fwrite(file, " lane12_control=%h", lane12_control);
      $fwrite(file, " lane13_control=%h", lane13_control);
      $fwrite(file, " lane14_control=%h", lane14_control);
      $fwrite(file, " lane15_control=%h", lane15_control);
      $fwrite(file, "\n");
    end
    last_sample = sample;
    cycle++;
  end

  final begin
    if (file != 0) begin
      $fwrite(file, "end %0d\n", cycle);
      $fclose(file);
    end
  end

endmodule

bind anc_engine register_monitor u_register_monitor (
  .clk_core (clk_core),
  .ing_beat_data (u_ing.beat_data),
  .ing_hold (u_ing.hold),
  .ing_frame_tag (u_ing.frame_tag),
  .ing_load_addr (u_ing.load_addr),
  .ing_load_remaining (u_ing.load_remaining),
  .ing_load_is_tap (u_ing.load_is_tap),
  .ing_ctrl (u_ing.ctrl),
  .ing_mu (u_ing.mu),
  .ing_lambda (u_ing.lambda),
  .ing_frames (u_ing.frames),
  .ing_frame_drops (u_ing.frame_drops),
  .ing_mic_errors (u_ing.mic_errors),
  .ing_load_errors (u_ing.load_errors),
  .ing_malformed (u_ing.malformed),
  .ing_egress_drops (u_ing.egress_drops),
  .hist_frame_index (u_hist.frame_index),
  .hist_readback_source (u_hist.readback_source),
  .hist_readback_word (u_hist.readback_word),
  .hist_req_load_tap (u_hist.req_load_tap),
  .hist_req_load_addr (u_hist.req_load_addr),
  .hist_req_ref_index (u_hist.req_ref_index),
  .hist_req_mic_index (u_hist.req_mic_index),
  .hist_req_mic_zero (u_hist.req_mic_zero),
  .hist_reply_source (u_hist.reply_source),
  .hist_tap_addr (u_hist.tap_addr),
  .hist_model_addr (u_hist.model_addr),
  .hist_refh_addr (u_hist.refh_addr),
  .hist_mich_addr (u_hist.mich_addr),
  .hist_rf_read_entry (u_hist.rf_read_entry),
  .hist_rf_write_entry (u_hist.rf_write_entry),
  .hist_rf_port0_source (u_hist.rf_port0_source),
  .egr_m_axis_tdata (u_egr.m_axis_tdata),
  .lane0_control ({gen_lane[0].u_lane.mul1, gen_lane[0].u_lane.acc1, gen_lane[0].u_lane.slot1, gen_lane[0].u_lane.first1,
                     gen_lane[0].u_lane.last1, gen_lane[0].u_lane.upd1, gen_lane[0].u_lane.acc2, gen_lane[0].u_lane.slot2,
                     gen_lane[0].u_lane.last2, gen_lane[0].u_lane.upd2, gen_lane[0].u_lane.upd3}),
  .lane1_control ({gen_lane[1].u_lane.mul1, gen_lane[1].u_lane.acc1, gen_lane[1].u_lane.slot1, gen_lane[1].u_lane.first1,
                     gen_lane[1].u_lane.last1, gen_lane[1].u_lane.upd1, gen_lane[1].u_lane.acc2, gen_lane[1].u_lane.slot2,
                     gen_lane[1].u_lane.last2, gen_lane[1].u_lane.upd2, gen_lane[1].u_lane.upd3}),
  .lane2_control ({gen_lane[2].u_lane.mul1, gen_lane[2].u_lane.acc1, gen_lane[2].u_lane.slot1, gen_lane[2].u_lane.first1,
                     gen_lane[2].u_lane.last1, gen_lane[2].u_lane.upd1, gen_lane[2].u_lane.acc2, gen_lane[2].u_lane.slot2,
                     gen_lane[2].u_lane.last2, gen_lane[2].u_lane.upd2, gen_lane[2].u_lane.upd3}),
  .lane3_control ({gen_lane[3].u_lane.mul1, gen_lane[3].u_lane.acc1, gen_lane[3].u_lane.slot1, gen_lane[3].u_lane.first1,
                     gen_lane[3].u_lane.last1, gen_lane[3].u_lane.upd1, gen_lane[3].u_lane.acc2, gen_lane[3].u_lane.slot2,
                     gen_lane[3].u_lane.last2, gen_lane[3].u_lane.upd2, gen_lane[3].u_lane.upd3}),
  .lane4_control ({gen_lane[4].u_lane.mul1, gen_lane[4].u_lane.acc1, gen_lane[4].u_lane.slot1, gen_lane[4].u_lane.first1,
                     gen_lane[4].u_lane.last1, gen_lane[4].u_lane.upd1, gen_lane[4].u_lane.acc2, gen_lane[4].u_lane.slot2,
                     gen_lane[4].u_lane.last2, gen_lane[4].u_lane.upd2, gen_lane[4].u_lane.upd3}),
  .lane5_control ({gen_lane[5].u_lane.mul1, gen_lane[5].u_lane.acc1, gen_lane[5].u_lane.slot1, gen_lane[5].u_lane.first1,
                     gen_lane[5].u_lane.last1, gen_lane[5].u_lane.upd1, gen_lane[5].u_lane.acc2, gen_lane[5].u_lane.slot2,
                     gen_lane[5].u_lane.last2, gen_lane[5].u_lane.upd2, gen_lane[5].u_lane.upd3}),
  .lane6_control ({gen_lane[6].u_lane.mul1, gen_lane[6].u_lane.acc1, gen_lane[6].u_lane.slot1, gen_lane[6].u_lane.first1,
                     gen_lane[6].u_lane.last1, gen_lane[6].u_lane.upd1, gen_lane[6].u_lane.acc2, gen_lane[6].u_lane.slot2,
                     gen_lane[6].u_lane.last2, gen_lane[6].u_lane.upd2, gen_lane[6].u_lane.upd3}),
  .lane7_control ({gen_lane[7].u_lane.mul1, gen_lane[7].u_lane.acc1, gen_lane[7].u_lane.slot1, gen_lane[7].u_lane.first1,
                     gen_lane[7].u_lane.last1, gen_lane[7].u_lane.upd1, gen_lane[7].u_lane.acc2, gen_lane[7].u_lane.slot2,
                     gen_lane[7].u_lane.last2, gen_lane[7].u_lane.upd2, gen_lane[7].u_lane.upd3}),
  .lane8_control ({gen_lane[8].u_lane.mul1, gen_lane[8].u_lane.acc1, gen_lane[8].u_lane.slot1, gen_lane[8].u_lane.first1,
                     gen_lane[8].u_lane.last1, gen_lane[8].u_lane.upd1, gen_lane[8].u_lane.acc2, gen_lane[8].u_lane.slot2,
                     gen_lane[8].u_lane.last2, gen_lane[8].u_lane.upd2, gen_lane[8].u_lane.upd3}),
  .lane9_control ({gen_lane[9].u_lane.mul1, gen_lane[9].u_lane.acc1, gen_lane[9].u_lane.slot1, gen_lane[9].u_lane.first1,
                     gen_lane[9].u_lane.last1, gen_lane[9].u_lane.upd1, gen_lane[9].u_lane.acc2, gen_lane[9].u_lane.slot2,
                     gen_lane[9].u_lane.last2, gen_lane[9].u_lane.upd2, gen_lane[9].u_lane.upd3}),
  .lane10_control ({gen_lane[10].u_lane.mul1, gen_lane[10].u_lane.acc1, gen_lane[10].u_lane.slot1, gen_lane[10].u_lane.first1,
                     gen_lane[10].u_lane.last1, gen_lane[10].u_lane.upd1, gen_lane[10].u_lane.acc2, gen_lane[10].u_lane.slot2,
                     gen_lane[10].u_lane.last2, gen_lane[10].u_lane.upd2, gen_lane[10].u_lane.upd3}),
  .lane11_control ({gen_lane[11].u_lane.mul1, gen_lane[11].u_lane.acc1, gen_lane[11].u_lane.slot1, gen_lane[11].u_lane.first1,
                     gen_lane[11].u_lane.last1, gen_lane[11].u_lane.upd1, gen_lane[11].u_lane.acc2, gen_lane[11].u_lane.slot2,
                     gen_lane[11].u_lane.last2, gen_lane[11].u_lane.upd2, gen_lane[11].u_lane.upd3}),
  .lane12_control ({gen_lane[12].u_lane.mul1, gen_lane[12].u_lane.acc1, gen_lane[12].u_lane.slot1, gen_lane[12].u_lane.first1,
                     gen_lane[12].u_lane.last1, gen_lane[12].u_lane.upd1, gen_lane[12].u_lane.acc2, gen_lane[12].u_lane.slot2,
                     gen_lane[12].u_lane.last2, gen_lane[12].u_lane.upd2, gen_lane[12].u_lane.upd3}),
  .lane13_control ({gen_lane[13].u_lane.mul1, gen_lane[13].u_lane.acc1, gen_lane[13].u_lane.slot1, gen_lane[13].u_lane.first1,
                     gen_lane[13].u_lane.last1, gen_lane[13].u_lane.upd1, gen_lane[13].u_lane.acc2, gen_lane[13].u_lane.slot2,
                     gen_lane[13].u_lane.last2, gen_lane[13].u_lane.upd2, gen_lane[13].u_lane.upd3}),
  .lane14_control ({gen_lane[14].u_lane.mul1, gen_lane[14].u_lane.acc1, gen_lane[14].u_lane.slot1, gen_lane[14].u_lane.first1,
                     gen_lane[14].u_lane.last1, gen_lane[14].u_lane.upd1, gen_lane[14].u_lane.acc2, gen_lane[14].u_lane.slot2,
                     gen_lane[14].u_lane.last2, gen_lane[14].u_lane.upd2, gen_lane[14].u_lane.upd3}),
  .lane15_control ({gen_lane[15].u_lane.mul1, gen_lane[15].u_lane.acc1, gen_lane[15].u_lane.slot1, gen_lane[15].u_lane.first1,
                     gen_lane[15].u_lane.last1, gen_lane[15].u_lane.upd1, gen_lane[15].u_lane.acc2, gen_lane[15].u_lane.slot2,
                     gen_lane[15].u_lane.last2, gen_lane[15].u_lane.upd2, gen_lane[15].u_lane.upd3})
);
