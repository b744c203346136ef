// Pass sequencer: frame index, memory commands, register-file addresses and lane controls.
module hist_sequencer #(
  parameter int LANES = 16
) (
  input  logic                   clk,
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

  // SCHEDULE
  // Every command decoded at count q acts in the following cycle, called position q.
  localparam bit         WIDE      = (LANES == 16);
  localparam int         NARROW    = WIDE ? 0 : 1;          // a lane takes both halves of a word
  localparam int         FIR_WORDS = 1024 << NARROW;
  localparam int         UPD_WORDS = 2048 << NARROW;        // lane words of the update
  localparam logic [12:0] UPD_PAIR  = 13'((2 << NARROW) - 1);
  localparam int         FIR_LEN   = FIR_WORDS + 11;         // anti-noise in the egress buffer at the last position
  localparam int         ADJ_LEN   = 1040;                   // filtered errors written by position 1042
  localparam int         UPD_LEN   = WIDE ? 2064 : 4111;     // last tap write at the last position
  localparam int         READ_LEN  = 3;
  localparam logic [1:0] SOURCE_INGRESS = 2'd0;
  localparam logic [1:0] SOURCE_REFH    = 2'd1;
  localparam logic [1:0] SOURCE_MICH    = 2'd2;

  typedef enum logic [2:0] {
    PH_IDLE,
    PH_CLEAR,
    PH_FIR,
    PH_WAIT,
    PH_ADJ,
    PH_UPD,
    PH_READ
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;
  logic [12:0] count;
  logic [12:0] count_next;
  logic [7:0]  frame_index;
  logic        adapt;
  logic [3:0]  readback_source;
  logic [9:0]  readback_word;

  logic        req_commit;
  logic        req_load;
  logic        req_load_tap;
  logic [12:0] req_load_addr;
  logic        req_ref;
  logic [1:0]  req_ref_index;
  logic        req_mic;
  logic [1:0]  req_mic_index;
  logic        req_mic_zero;
  logic [31:0] req_beat;
  logic        req_beat_clk;

  logic [7:0]       tap_men_d;
  logic [7:0]       tap_wen_d;
  logic [7:0]       tap_ren_d;
  logic [7:0][9:0]  tap_addr_d;
  logic             model_men_d;
  logic             model_wen_d;
  logic             model_ren_d;
  logic [9:0]       model_addr_d;
  logic [63:0]      model_din_d;
  logic [1:0]       refh_men_d;
  logic [1:0]       refh_wen_d;
  logic [1:0]       refh_ren_d;
  logic [1:0][8:0]  refh_addr_d;
  logic [1:0][63:0] refh_din_d;
  logic             mich_men_d;
  logic             mich_wen_d;
  logic             mich_ren_d;
  logic [7:0]       mich_addr_d;
  logic [31:0]      mich_din_d;
  logic             tapwrite_lane_low_d;
  logic             tapwrite_lane_high_d;
  logic [3:0]       rf_write_en_d;
  logic [3:0][4:0]  rf_write_entry_d;
  logic [1:0]       rf_port0_source_d;
  logic [7:0]       rf_read_en_d;
  logic [7:0][4:0]  rf_read_entry_d;
  logic             coef_load_d;
  logic             coef_from_model_d;
  logic             coef_half_common_d;
  logic             coef_half_d;
  logic             a_load_d;
  logic             b_coef_load_d;
  logic             b_rf_load_d;
  logic             sample_half_common_d;
  logic             sample_half_d;
  logic             mul_en_d;
  logic             acc_en_d;
  logic [2:0]       acc_slot_d;
  logic             acc_first_d;
  logic             acc_last_d;
  logic             upd_en_d;
  logic             adjoint_d;
  logic             reduce_valid_d;
  logic [2:0]       reduce_slot_d;
  logic             reduce_adjoint_d;
  logic             reply_capture_d;
  logic             pass_tap;
  logic             pass_model;
  logic [1:0]       pass_refh;
  logic             pass_mich;
  logic             pass_port0;
  logic             model_din_clk;
  logic             mich_din_clk;

  // PHASE
  // A start from the ingress sets the phase and count, so the pass begins in the next cycle
  assign adapt = adapt_en & mic_ok;

  always_comb begin
    phase_next = phase;
    count_next = count + 13'd1;
    case (phase)
      PH_CLEAR: begin
        if (count == 13'd1023) begin
          phase_next = PH_IDLE;
          count_next = 13'd0;
        end
      end
      PH_FIR: begin
        if (count == 13'(FIR_LEN - 1)) begin
          count_next = 13'd0;
          phase_next = PH_WAIT;
          if (mic_done) begin
            phase_next = adapt ? PH_ADJ : PH_IDLE;
          end
        end
      end
      PH_WAIT: begin
        count_next = 13'd0;
        if (mic_done) begin
          phase_next = adapt ? PH_ADJ : PH_IDLE;
        end
      end
      PH_ADJ: begin
        if (count == 13'(ADJ_LEN - 1)) begin
          phase_next = PH_UPD;
          count_next = 13'd0;
        end
      end
      PH_UPD: begin
        if (count == 13'(UPD_LEN - 1)) begin
          phase_next = PH_IDLE;
          count_next = 13'd0;
        end
      end
      PH_READ: begin
        if (count == 13'(READ_LEN - 1)) begin
          phase_next = PH_IDLE;
          count_next = 13'd0;
        end
      end
      default: begin
        count_next = 13'd0;
      end
    endcase

    if (clear_start) begin
      phase_next = PH_CLEAR;
      count_next = 13'd0;
    end else if (commit) begin
      phase_next = PH_FIR;
      count_next = 13'd0;
    end else if (readback_start) begin
      phase_next = PH_READ;
      count_next = 13'd0;
    end
  end

  // Reset starts the clear of every memory: the reset state of the command registers is
  // the write of word 0, so the count resumes at 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase           <= PH_CLEAR;
      count           <= 13'd1;
      frame_index     <= 8'd0;
      readback_source <= 4'd0;
      readback_word   <= 10'd0;
    end else begin
      phase <= phase_next;
      count <= count_next;
      if (req_commit) begin
        frame_index <= frame_index + 8'd1;
      end
      if (readback_start) begin
        readback_source <= (readback_space == 2'd1) ? 4'd8 : {1'b0, readback_addr[12:10]};
        readback_word   <= readback_addr[9:0];
      end
    end
  end

  // The header that follows a clear may be taken at the edge that makes its last write
  assign busy = ((phase != PH_IDLE) && !((phase == PH_CLEAR) && (count == 13'd1023))) || req_load;

  // REQUEST REGISTERS
  // Packet writes of the ingress act one cycle after they are seen, as the passes do, so
  // every memory command is decoded from registers of this unit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_commit  <= 1'b0;
      req_load    <= 1'b0;
      req_ref     <= 1'b0;
      req_mic     <= 1'b0;
    end else begin
      req_commit  <= commit;
      req_load    <= load_write;
      req_ref     <= ref_write;
      req_mic     <= mic_write;
    end
  end

  always_ff @(posedge clk) begin
    req_load_tap  <= load_is_tap;
    req_load_addr <= load_addr;
    req_ref_index <= ref_word_index;
    req_mic_index <= mic_word_index;
    req_mic_zero  <= mic_zero;
  end

  cg_gate u_req_beat_gate (
    .clk       (clk),
    .enable    (load_write | ref_write | mic_write | rf_beat_write),
    .scan_en   (scan_en),
    .clk_gated (req_beat_clk)
  );

  always_ff @(posedge req_beat_clk) begin
    req_beat <= beat_data;
  end

  // The low half of a word stays in the ingress hold register for the cycle after its write,
  // since the next word's low half is held one cycle later at the earliest.
  assign load_word    = {req_beat, word_data[31:0]};
  assign rf_beat_data = req_beat;

  // COMMAND DECODE
  // The register file takes a read's entry at the position before the read, so each read entry
  // is decoded one count ahead of its read.
  always_comb begin
    logic [12:0] q;
    logic [12:0] rel;
    logic [12:0] word;
    logic [6:0]  window;
    logic [7:0]  slot;
    logic        parity;
    logic [2:0]  speaker;
    logic        half;

    q       = count;
    rel     = 13'd0;
    word    = 13'd0;
    window  = 7'd0;
    slot    = 8'd0;
    parity  = 1'b0;
    speaker = 3'd0;
    half    = 1'b0;

    tap_men_d            = 8'd0;
    tap_wen_d            = 8'd0;
    tap_ren_d            = 8'd0;
    tap_addr_d           = tap_addr;
    model_men_d          = 1'b0;
    model_wen_d          = 1'b0;
    model_ren_d          = 1'b0;
    model_addr_d         = model_addr;
    model_din_d          = model_din;
    refh_men_d           = 2'd0;
    refh_wen_d           = 2'd0;
    refh_ren_d           = 2'd0;
    refh_addr_d          = refh_addr;
    refh_din_d           = refh_din;
    mich_men_d           = 1'b0;
    mich_wen_d           = 1'b0;
    mich_ren_d           = 1'b0;
    mich_addr_d          = mich_addr;
    mich_din_d           = mich_din;
    tapwrite_load_bank   = 8'd0;
    tapwrite_lane_low_d  = 1'b0;
    tapwrite_lane_high_d = 1'b0;
    rf_write_en_d        = 4'd0;
    rf_write_entry_d     = '0;
    rf_port0_source_d    = SOURCE_INGRESS;
    rf_read_en_d         = 8'd0;
    rf_read_entry_d      = rf_read_entry;
    coef_load_d          = 1'b0;
    coef_from_model_d    = 1'b0;
    coef_half_common_d   = 1'b0;
    coef_half_d          = 1'b0;
    a_load_d             = 1'b0;
    b_coef_load_d        = 1'b0;
    b_rf_load_d          = 1'b0;
    sample_half_common_d = 1'b0;
    sample_half_d        = 1'b0;
    mul_en_d             = 1'b0;
    acc_en_d             = 1'b0;
    acc_slot_d           = 3'd0;
    acc_first_d          = 1'b0;
    acc_last_d           = 1'b0;
    upd_en_d             = 1'b0;
    adjoint_d            = 1'b0;
    reduce_valid_d       = 1'b0;
    reduce_slot_d        = 3'd0;
    reduce_adjoint_d     = 1'b0;
    reply_capture_d      = 1'b0;

    case (phase)
      // CLEAR: zero to every word, all macros in parallel
      PH_CLEAR: begin
        for (int b = 0; b < 8; b++) begin
          tap_men_d[b]  = 1'b1;
          tap_wen_d[b]  = 1'b1;
          tap_addr_d[b] = q[9:0];
        end
        tapwrite_load_bank = 8'hff;
        model_men_d        = 1'b1;
        model_wen_d        = 1'b1;
        model_addr_d       = q[9:0];
        model_din_d        = 64'd0;
        for (int h = 0; h < 2; h++) begin
          refh_men_d[h]  = (q < 13'd512);
          refh_wen_d[h]  = (q < 13'd512);
          refh_addr_d[h] = q[8:0];
          refh_din_d[h]  = 64'd0;
        end
        mich_men_d  = (q < 13'd256);
        mich_wen_d  = (q < 13'd256);
        mich_addr_d = q[7:0];
        mich_din_d  = 32'd0;
      end

      // FIR: word c at position c, RF read and coefficient at c+2, operands at c+3
      PH_FIR: begin
        if (q < 13'(FIR_WORDS)) begin
          for (int b = 0; b < 8; b++) begin
            tap_men_d[b]  = 1'b1;
            tap_ren_d[b]  = 1'b1;
            tap_addr_d[b] = 10'(((q >> (3 + NARROW)) << 3) | (q & 13'd7));
          end
        end

        rel = q - 13'd1;
        if (q >= 13'd1 && rel < 13'(FIR_WORDS)) begin
          parity = rel[3 + NARROW];
          for (int p = 0; p < 8; p++) begin
            rf_read_en_d[p]    = 1'b1;
            rf_read_entry_d[p] = {1'b0, parity, 3'(p)};
          end
        end

        rel = q - 13'd2;
        if (q >= 13'd2 && rel < 13'(FIR_WORDS)) begin
          coef_load_d        = 1'b1;
          coef_half_common_d = !WIDE;
          coef_half_d        = rel[3];
        end

        rel = q - 13'd3;
        if (q >= 13'd3 && rel < 13'(FIR_WORDS)) begin
          a_load_d             = 1'b1;
          b_coef_load_d        = 1'b1;
          sample_half_common_d = !WIDE;
          sample_half_d        = rel[3];
          mul_en_d             = 1'b1;
          acc_en_d             = 1'b1;
          acc_slot_d           = rel[2:0];
          acc_first_d          = (rel < 13'd8);
          acc_last_d           = (rel >= 13'(FIR_WORDS - 8));
        end

        rel = q - 13'd6;
        if (q >= 13'd6 && rel < 13'(FIR_WORDS) && rel >= 13'(FIR_WORDS - 8)) begin
          reduce_valid_d = 1'b1;
          reduce_slot_d  = rel[2:0];
        end

        // Window k + 1 comes from history slot n - k - 1 while window k is read
        window = 7'(q >> (3 + NARROW));
        word   = q & 13'((8 << NARROW) - 1);
        if (q < 13'(FIR_WORDS) && window != 7'd127 && (word == 13'd3 || word == 13'd4)) begin
          slot = frame_index - 8'(window) - 8'd1;
          for (int h = 0; h < 2; h++) begin
            refh_men_d[h]  = 1'b1;
            refh_ren_d[h]  = 1'b1;
            refh_addr_d[h] = {slot, word[0] ? 1'b0 : 1'b1};
          end
        end

        // The write stage takes a register-file write in the cycle it is due, so it is decoded
        // one count early and registered
        rel    = q - 13'd2;
        window = 7'(rel >> (3 + NARROW));
        word   = rel & 13'((8 << NARROW) - 1);
        if (q >= 13'd2 && rel < 13'(FIR_WORDS) && window != 7'd127 && (word == 13'd3 || word == 13'd4)) begin
          parity              = ~window[0];
          half                = (word == 13'd4);
          rf_write_en_d       = 4'hf;
          rf_port0_source_d   = SOURCE_REFH;
          rf_write_entry_d[0] = {1'b0, parity, 1'b0, half, 1'b0};
          rf_write_entry_d[1] = {1'b0, parity, 1'b0, half, 1'b1};
          rf_write_entry_d[2] = {1'b0, parity, 1'b1, half, 1'b0};
          rf_write_entry_d[3] = {1'b0, parity, 1'b1, half, 1'b1};
        end
      end

      // ADJOINT: mic pairs at positions 8m and 8m+1, model word c at position c+7
      PH_ADJ: begin
        if (q < 13'd1024 && q[2:1] == 2'd0) begin
          slot        = frame_index - 8'd63 + {2'd0, q[9:4]};
          mich_men_d  = 1'b1;
          mich_ren_d  = 1'b1;
          mich_addr_d = {slot[5:0], q[3], q[0]};
        end

        rel = q - 13'd2;
        if (q >= 13'd2 && rel < 13'd1024 && rel[2:1] == 2'd0) begin
          rf_write_en_d[0]    = 1'b1;
          rf_port0_source_d   = SOURCE_MICH;
          rf_write_entry_d[0] = {3'b100, rel[3], rel[0]};
        end

        rel = q - 13'd7;
        if (q >= 13'd7 && rel < 13'd1024) begin
          model_men_d  = 1'b1;
          model_ren_d  = 1'b1;
          model_addr_d = {rel[2:0], rel[3], rel[9:4]};
        end

        // Ports 0 and 1 take mics 4g to 4g+3 at 16 lanes; at 8 lanes each pair is read twice
        rel = q - 13'd8;
        if (q >= 13'd8 && rel < 13'd1024) begin
          for (int p = 0; p < 4; p++) begin
            rf_read_en_d[p]    = (p < (2 << NARROW));
            rf_read_entry_d[p] = {3'b100, rel[3], 1'(p >> NARROW)};
          end
        end

        rel = q - 13'd9;
        if (q >= 13'd9 && rel < 13'd1024) begin
          coef_load_d       = 1'b1;
          coef_from_model_d = 1'b1;
        end

        rel = q - 13'd10;
        if (q >= 13'd10 && rel < 13'd1024) begin
          a_load_d      = 1'b1;
          b_coef_load_d = 1'b1;
          mul_en_d      = 1'b1;
          acc_en_d      = 1'b1;
          acc_slot_d    = rel[2:0];
          acc_first_d   = (rel < 13'd8);
          acc_last_d    = (rel >= 13'd1016);
          adjoint_d     = 1'b1;
        end

        rel = q - 13'd13;
        if (q >= 13'd13 && rel < 13'd1024 && rel >= 13'd1016) begin
          reduce_valid_d   = 1'b1;
          reduce_slot_d    = rel[2:0];
          reduce_adjoint_d = 1'b1;
        end
      end

      // UPDATE: tap word every two cycles (four at 8 lanes), read and write-back alternating
      PH_UPD: begin
        // x window w from history slot n - 64 - w, two cycles per window
        window = 7'(q >> (4 + NARROW));
        word   = q & 13'((16 << NARROW) - 1);
        if (q < 13'(UPD_WORDS) && word < 13'd2) begin
          slot = frame_index - 8'd64 - 8'(window);
          for (int h = 0; h < 2; h++) begin
            refh_men_d[h]  = 1'b1;
            refh_ren_d[h]  = 1'b1;
            refh_addr_d[h] = {slot, word[0]};
          end
        end

        rel    = q - 13'd2;
        window = 7'(rel >> (4 + NARROW));
        word   = rel & 13'((16 << NARROW) - 1);
        if (q >= 13'd2 && rel < 13'(UPD_WORDS) && word < 13'd2) begin
          parity              = window[0];
          half                = word[0];
          rf_write_en_d       = 4'hf;
          rf_port0_source_d   = SOURCE_REFH;
          rf_write_entry_d[0] = {1'b0, parity, 1'b0, half, 1'b0};
          rf_write_entry_d[1] = {1'b0, parity, 1'b0, half, 1'b1};
          rf_write_entry_d[2] = {1'b0, parity, 1'b1, half, 1'b0};
          rf_write_entry_d[3] = {1'b0, parity, 1'b1, half, 1'b1};
        end

        // lane word v: tap read at 8 + 2v, x read at +1, f read and coefficient at +2
        rel = q - 13'd8;
        if (q >= 13'd8 && rel < 13'(UPD_WORDS) && (rel & UPD_PAIR) == 13'd0) begin
          word = rel >> (1 + NARROW);
          for (int b = 0; b < 8; b++) begin
            tap_men_d[b]  = 1'b1;
            tap_ren_d[b]  = 1'b1;
            tap_addr_d[b] = word[9:0];
          end
        end

        rel = q - 13'd8;
        if (q >= 13'd8 && rel < 13'(UPD_WORDS) && rel[0] == 1'b0) begin
          word   = rel >> 1;
          parity = word[3 + NARROW];
          for (int p = 0; p < 8; p++) begin
            rf_read_en_d[p]    = 1'b1;
            rf_read_entry_d[p] = {1'b0, parity, 3'(p)};
          end
        end

        rel = q - 13'd9;
        if (q >= 13'd9 && rel < 13'(UPD_WORDS) && rel[0] == 1'b0) begin
          word    = rel >> 1;
          speaker = 3'(word >> NARROW);
          for (int p = 0; p < 8; p++) begin
            rf_read_en_d[p]    = 1'b1;
            rf_read_entry_d[p] = {3'b101, speaker[2:1]};
          end
        end

        rel = q - 13'd10;
        if (q >= 13'd10 && rel < 13'(UPD_WORDS) && rel[0] == 1'b0) begin
          word = rel >> 1;
          coef_load_d          = 1'b1;
          coef_half_common_d   = !WIDE;
          coef_half_d          = word[0];
          b_rf_load_d          = 1'b1;
          sample_half_common_d = !WIDE;
          sample_half_d        = word[0];
        end

        rel = q - 13'd11;
        if (q >= 13'd11 && rel < 13'(UPD_WORDS) && rel[0] == 1'b0) begin
          word    = rel >> 1;
          speaker = 3'(word >> NARROW);
          a_load_d             = 1'b1;
          sample_half_common_d = 1'b1;
          sample_half_d        = speaker[0];
          mul_en_d             = 1'b1;
          upd_en_d             = 1'b1;
        end

        rel = q - 13'd15;
        if (q >= 13'd15 && rel < 13'(UPD_WORDS) && rel[0] == 1'b0) begin
          tapwrite_lane_low_d  = WIDE | ~rel[1];
          tapwrite_lane_high_d = WIDE | rel[1];
        end

        // write-back four words behind the read (two lane words at 8 lanes)
        rel = q - 13'd17;
        if (q >= 13'd17 && rel < 13'(UPD_WORDS) && (rel & UPD_PAIR) == 13'(NARROW)) begin
          word = rel >> (1 + NARROW);
          for (int b = 0; b < 8; b++) begin
            tap_men_d[b]  = 1'b1;
            tap_wen_d[b]  = 1'b1;
            tap_addr_d[b] = word[9:0];
          end
        end
      end

      // READBACK: one model or tap word into the reply buffer
      PH_READ: begin
        if (q == 13'd0) begin
          if (readback_source[3]) begin
            model_men_d  = 1'b1;
            model_ren_d  = 1'b1;
            model_addr_d = readback_word;
          end else begin
            tap_men_d[readback_source[2:0]]  = 1'b1;
            tap_ren_d[readback_source[2:0]]  = 1'b1;
            tap_addr_d[readback_source[2:0]] = readback_word;
          end
        end
        reply_capture_d = (q == 13'd2);
      end

      default: begin
      end
    endcase

    pass_tap   = |tap_men_d;
    pass_model = model_men_d;
    pass_refh  = refh_men_d;
    pass_mich  = mich_men_d;
    pass_port0 = rf_write_en_d[0];

    // INGRESS WRITES
    // Loads arrive only while idle, reference beats before the commit, mic beats during the FIR
    if (req_load) begin
      if (req_load_tap) begin
        tap_men_d[req_load_addr[12:10]]          = 1'b1;
        tap_wen_d[req_load_addr[12:10]]          = 1'b1;
        tap_addr_d[req_load_addr[12:10]]         = req_load_addr[9:0];
        tapwrite_load_bank[req_load_addr[12:10]] = 1'b1;
      end else begin
        model_men_d  = 1'b1;
        model_wen_d  = 1'b1;
        model_addr_d = req_load_addr[9:0];
        model_din_d  = load_word;
      end
    end

    // References of the frame after n go to slot n + 1; the index advances with their last write
    if (req_ref) begin
      refh_men_d[req_ref_index[1]]  = 1'b1;
      refh_wen_d[req_ref_index[1]]  = 1'b1;
      refh_addr_d[req_ref_index[1]] = {frame_index + 8'd1, req_ref_index[0]};
      refh_din_d[req_ref_index[1]]  = load_word;
    end

    if (req_mic) begin
      mich_men_d  = 1'b1;
      mich_wen_d  = 1'b1;
      mich_addr_d = {frame_index[5:0], req_mic_index};
      mich_din_d  = req_mic_zero ? 32'd0 : req_beat;
    end

    // A reference beat's register-file write is registered with the pass's, one cycle after it is seen
    if (rf_beat_write) begin
      rf_write_en_d[0]    = 1'b1;
      rf_port0_source_d   = SOURCE_INGRESS;
      rf_write_entry_d[0] = {2'b00, rf_beat_entry};
    end
  end

  // COMMAND REGISTERS
  // Controls with several hundred loads have one register a slice or tap bank, placed by
  // their loads: b_rf_load, reduce_adjoint and the tap write-data selects. The zero select
  // of the tap write data is high in every cycle of the clear, so it follows the next phase.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_men            <= 8'hff;
      tap_wen            <= 8'hff;
      tap_ren            <= 8'd0;
      model_men          <= 1'b1;
      model_wen          <= 1'b1;
      model_ren          <= 1'b0;
      refh_men           <= 2'b11;
      refh_wen           <= 2'b11;
      refh_ren           <= 2'd0;
      mich_men           <= 1'b1;
      mich_wen           <= 1'b1;
      mich_ren           <= 1'b0;
      tapwrite_zero      <= 8'hff;
      tapwrite_lane_low  <= 8'd0;
      tapwrite_lane_high <= 8'd0;
      rf_write_en        <= 4'd0;
      rf_port0_source    <= SOURCE_INGRESS;
      rf_read_en         <= 8'd0;
      coef_load          <= 1'b0;
      coef_from_model    <= 1'b0;
      coef_half_common   <= 1'b0;
      coef_half          <= 1'b0;
      a_load             <= 1'b0;
      b_coef_load        <= 1'b0;
      b_rf_load          <= 8'd0;
      sample_half_common <= 1'b0;
      sample_half        <= 1'b0;
      mul_en             <= 1'b0;
      acc_en             <= 1'b0;
      acc_slot           <= 3'd0;
      acc_first          <= 1'b0;
      acc_last           <= 1'b0;
      upd_en             <= 1'b0;
      adjoint            <= 1'b0;
      reduce_valid       <= 1'b0;
      reduce_slot        <= 3'd0;
      reduce_adjoint     <= 8'd0;
      reply_capture      <= 1'b0;
      reply_source       <= 4'd0;
    end else begin
      tap_men            <= tap_men_d;
      tap_wen            <= tap_wen_d;
      tap_ren            <= tap_ren_d;
      model_men          <= model_men_d;
      model_wen          <= model_wen_d;
      model_ren          <= model_ren_d;
      refh_men           <= refh_men_d;
      refh_wen           <= refh_wen_d;
      refh_ren           <= refh_ren_d;
      mich_men           <= mich_men_d;
      mich_wen           <= mich_wen_d;
      mich_ren           <= mich_ren_d;
      tapwrite_zero      <= {8{phase_next == PH_CLEAR}};
      tapwrite_lane_low  <= {8{tapwrite_lane_low_d}};
      tapwrite_lane_high <= {8{tapwrite_lane_high_d}};
      rf_write_en        <= rf_write_en_d;
      rf_port0_source    <= rf_port0_source_d;
      rf_read_en         <= rf_read_en_d;
      coef_load          <= coef_load_d;
      coef_from_model    <= coef_from_model_d;
      coef_half_common   <= coef_half_common_d;
      coef_half          <= coef_half_d;
      a_load             <= a_load_d;
      b_coef_load        <= b_coef_load_d;
      b_rf_load          <= {8{b_rf_load_d}};
      sample_half_common <= sample_half_common_d;
      sample_half        <= sample_half_d;
      mul_en             <= mul_en_d;
      acc_en             <= acc_en_d;
      acc_slot           <= acc_slot_d;
      acc_first          <= acc_first_d;
      acc_last           <= acc_last_d;
      upd_en             <= upd_en_d;
      adjoint            <= adjoint_d;
      reduce_valid       <= reduce_valid_d;
      reduce_slot        <= reduce_slot_d;
      reduce_adjoint     <= {8{reduce_adjoint_d}};
      reply_capture      <= reply_capture_d;
      reply_source       <= readback_source;
    end
  end

  // Memory addresses and write data reset to word 0 and zero for the first write of the clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_addr   <= '0;
      model_addr <= 10'd0;
      refh_addr  <= '0;
      mich_addr  <= 8'd0;
    end else begin
      tap_addr   <= tap_addr_d;
      model_addr <= model_addr_d;
      refh_addr  <= refh_addr_d;
      mich_addr  <= mich_addr_d;
    end
  end

  // WRITE DATA
  cg_gate u_model_din_gate (
    .clk       (clk),
    .enable    (model_wen_d),
    .scan_en   (scan_en),
    .clk_gated (model_din_clk)
  );

  always_ff @(posedge model_din_clk or negedge rst_n) begin
    if (!rst_n) begin
      model_din <= 64'd0;
    end else begin
      model_din <= model_din_d;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : gen_refh_din
    logic        din_clk;
    logic [63:0] din_q;

    cg_gate u_din_gate (
      .clk       (clk),
      .enable    (refh_wen_d[h]),
      .scan_en   (scan_en),
      .clk_gated (din_clk)
    );

    always_ff @(posedge din_clk or negedge rst_n) begin
      if (!rst_n) begin
        din_q <= 64'd0;
      end else begin
        din_q <= refh_din_d[h];
      end
    end

    assign refh_din[h] = din_q;
  end

  cg_gate u_mich_din_gate (
    .clk       (clk),
    .enable    (mich_wen_d),
    .scan_en   (scan_en),
    .clk_gated (mich_din_clk)
  );

  always_ff @(posedge mich_din_clk or negedge rst_n) begin
    if (!rst_n) begin
      mich_din <= 32'd0;
    end else begin
      mich_din <= mich_din_d;
    end
  end

  always_ff @(posedge clk) begin
    rf_read_entry  <= rf_read_entry_d;
    rf_write_entry <= rf_write_entry_d;
  end

  // INVARIANTS
  for (genvar b = 0; b < 8; b++) begin : gen_tap_check
    assert property (@(posedge clk) disable iff (!rst_n) !(tap_wen[b] && tap_ren[b]));
  end

  assert property (@(posedge clk) disable iff (!rst_n) (commit || clear_start || readback_start) |-> (phase == PH_IDLE));
  assert property (@(posedge clk) disable iff (!rst_n) !(req_load && phase != PH_IDLE));

  // A packet's write never meets a pass on one memory or write port
  assert property (@(posedge clk) disable iff (!rst_n) !(req_load && (pass_tap || pass_model)));
  assert property (@(posedge clk) disable iff (!rst_n) !(req_ref && pass_refh[req_ref_index[1]]));
  assert property (@(posedge clk) disable iff (!rst_n) !(req_mic && pass_mich));
  assert property (@(posedge clk) disable iff (!rst_n) !(rf_beat_write && pass_port0));

  // The low half of a load or reference word is unchanged when its write is decoded
  assert property (@(posedge clk) disable iff (!rst_n) (load_write || ref_write) |=> $stable(word_data[31:0]));

endmodule
