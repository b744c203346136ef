// Ingress: input register, packet decode, configuration registers and status counters.
module ing_stream (
  input  logic        clk,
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

  localparam logic [3:0] TYPE_FRAME     = 4'h1;
  localparam logic [3:0] TYPE_REG_WRITE = 4'h2;
  localparam logic [3:0] TYPE_MODEL     = 4'h3;
  localparam logic [3:0] TYPE_TAP       = 4'h4;
  localparam logic [3:0] TYPE_CLEAR     = 4'h5;
  localparam logic [3:0] TYPE_READBACK  = 4'h6;

  typedef enum logic [2:0] {
    ST_HEADER,
    ST_REF,
    ST_MIC,
    ST_FILL,
    ST_LOAD,
    ST_DISCARD
  } packet_state_t;

  logic          accept;
  logic          at_header;
  logic          at_header_next;
  logic          ready_next;
  logic          header_free;
  logic          readback_ok;
  logic          starts_work;

  logic          beat_valid;
  logic          beat_last;
  logic [3:0]    beat_type;
  logic [31:0]   hold;
  logic          hold_load;

  packet_state_t state;
  packet_state_t state_next;
  logic [2:0]    index;
  logic [2:0]    index_next;
  logic [12:0]   load_addr_next;
  logic [9:0]    load_remaining;
  logic [9:0]    load_remaining_next;
  logic          load_half;
  logic          load_half_next;
  logic          load_is_tap_next;
  logic          frame_tag_load;
  logic          mic_done_next;
  logic          mic_ok_next;

  logic          register_write;
  logic          count_frame;
  logic          count_drop;
  logic          count_mic_error;
  logic          count_load_error;
  logic          count_malformed;

  logic [1:0]    ctrl;
  logic [15:0]   frames;
  logic [15:0]   frame_drops;
  logic [15:0]   mic_errors;
  logic [15:0]   load_errors;
  logic [15:0]   malformed;
  logic [15:0]   egress_drops;
  logic [15:0]   register_value;

  // INPUT REGISTER
  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
    end else begin
      beat_valid <= accept;
      beat_last  <= s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= s_axis_tdata;
    end
  end

  assign beat_type = beat_data[31:28];
  assign word_data = {beat_data, hold};

  // READY
  // A header waits for the idle engine; payload beats are always taken
  assign at_header_next = accept ? s_axis_tlast : at_header;
  assign header_free    = ~hist_busy & ~starts_work & ~(accept & s_axis_tlast);
  assign readback_ok    = reply_empty | (s_axis_tvalid & ~accept & (s_axis_tdata[31:28] != TYPE_READBACK));
  assign ready_next     = ~at_header_next | (header_free & readback_ok);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_header     <= 1'b1;
      s_axis_tready <= 1'b0;
    end else begin
      at_header     <= at_header_next;
      s_axis_tready <= ready_next;
    end
  end

  // PACKET DECODE
  always_comb begin
    state_next           = state;
    index_next           = index;
    load_addr_next       = load_addr;
    load_remaining_next  = load_remaining;
    load_half_next       = load_half;
    load_is_tap_next     = load_is_tap;
    frame_tag_load       = 1'b0;
    hold_load            = 1'b0;
    mic_done_next        = mic_done;
    mic_ok_next          = mic_ok;
    starts_work          = 1'b0;
    commit               = 1'b0;
    clear_start          = 1'b0;
    readback_start       = 1'b0;
    reply_request        = 1'b0;
    reply_immediate      = 1'b0;
    load_write           = 1'b0;
    ref_write            = 1'b0;
    rf_beat_write        = 1'b0;
    mic_write            = 1'b0;
    mic_zero             = 1'b0;
    register_write       = 1'b0;
    count_frame          = 1'b0;
    count_drop           = 1'b0;
    count_mic_error      = 1'b0;
    count_load_error     = 1'b0;
    count_malformed      = 1'b0;

    case (state)
      ST_HEADER: begin
        if (beat_valid) begin
          case (beat_type)
            TYPE_FRAME: begin
              if (beat_last) begin
                count_drop = 1'b1;
              end else begin
                frame_tag_load = 1'b1;
                state_next     = ST_REF;
                index_next     = 3'd0;
              end
            end
            TYPE_REG_WRITE: begin
              if (beat_last) begin
                register_write = 1'b1;
              end else begin
                count_malformed = 1'b1;
                state_next      = ST_DISCARD;
              end
            end
            TYPE_MODEL, TYPE_TAP: begin
              load_addr_next      = beat_data[12:0];
              load_remaining_next = beat_data[25:16];
              load_half_next      = 1'b0;
              load_is_tap_next    = (beat_type == TYPE_TAP);
              if (beat_last) begin
                count_load_error = 1'b1;
              end else begin
                state_next = ST_LOAD;
              end
            end
            TYPE_CLEAR: begin
              if (beat_last) begin
                clear_start = 1'b1;
                starts_work = 1'b1;
              end else begin
                count_malformed = 1'b1;
                state_next      = ST_DISCARD;
              end
            end
            TYPE_READBACK: begin
              if (beat_last) begin
                reply_request   = 1'b1;
                reply_immediate = (beat_data[25:24] == 2'd0) | (beat_data[25:24] == 2'd3);
                readback_start  = ~reply_immediate;
                starts_work     = readback_start;
              end else begin
                count_malformed = 1'b1;
                state_next      = ST_DISCARD;
              end
            end
            default: begin
              count_malformed = 1'b1;
              if (!beat_last) begin
                state_next = ST_DISCARD;
              end
            end
          endcase
        end
      end

      ST_REF: begin
        if (beat_valid) begin
          rf_beat_write = 1'b1;
          hold_load     = ~index[0];
          ref_write     = index[0];
          if (index == 3'd7) begin
            commit        = 1'b1;
            count_frame   = 1'b1;
            mic_done_next = 1'b0;
            mic_ok_next   = 1'b1;
            index_next    = 3'd0;
            state_next    = ST_MIC;
            if (beat_last) begin
              count_mic_error = 1'b1;
              mic_ok_next     = 1'b0;
              state_next      = ST_FILL;
              starts_work     = 1'b1;
            end
          end else if (beat_last) begin
            count_drop = 1'b1;
            state_next = ST_HEADER;
          end else begin
            index_next = index + 3'd1;
          end
        end
      end

      ST_MIC: begin
        if (beat_valid) begin
          mic_write   = 1'b1;
          starts_work = beat_last;
          index_next  = index + 3'd1;
          if (index == 3'd3) begin
            mic_done_next = 1'b1;
            state_next    = ST_HEADER;
            if (!beat_last) begin
              count_malformed = 1'b1;
              state_next      = ST_DISCARD;
            end
          end else if (beat_last) begin
            count_mic_error = 1'b1;
            mic_ok_next     = 1'b0;
            state_next      = ST_FILL;
          end
        end
      end

      // Missing mic words of a committed frame are written as zero
      ST_FILL: begin
        mic_write   = 1'b1;
        mic_zero    = 1'b1;
        starts_work = 1'b1;
        index_next  = index + 3'd1;
        if (index == 3'd3) begin
          mic_done_next = 1'b1;
          state_next    = ST_HEADER;
        end
      end

      ST_LOAD: begin
        if (beat_valid) begin
          if (!load_half) begin
            hold_load      = 1'b1;
            load_half_next = 1'b1;
            if (beat_last) begin
              count_load_error = 1'b1;
              state_next       = ST_HEADER;
            end
          end else begin
            load_write          = 1'b1;
            starts_work         = beat_last;
            load_addr_next      = load_addr + 13'd1;
            load_remaining_next = load_remaining - 10'd1;
            load_half_next      = 1'b0;
            if (load_remaining == 10'd0) begin
              state_next = ST_HEADER;
              if (!beat_last) begin
                count_malformed = 1'b1;
                state_next      = ST_DISCARD;
              end
            end else if (beat_last) begin
              count_load_error = 1'b1;
              state_next       = ST_HEADER;
            end
          end
        end
      end

      default: begin
        if (beat_valid && beat_last) begin
          state_next = ST_HEADER;
        end
      end
    endcase
  end

  assign readback_space = beat_data[25:24];
  assign readback_addr  = beat_data[12:0];
  assign ref_word_index = index[2:1];
  assign rf_beat_entry  = index;
  assign mic_word_index = index[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= ST_HEADER;
      index          <= 3'd0;
      load_addr      <= 13'd0;
      load_remaining <= 10'd0;
      load_half      <= 1'b0;
      load_is_tap    <= 1'b0;
      mic_done       <= 1'b1;
      mic_ok         <= 1'b0;
    end else begin
      state          <= state_next;
      index          <= index_next;
      load_addr      <= load_addr_next;
      load_remaining <= load_remaining_next;
      load_half      <= load_half_next;
      load_is_tap    <= load_is_tap_next;
      mic_done       <= mic_done_next;
      mic_ok         <= mic_ok_next;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold <= beat_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_tag <= 16'd0;
    end else if (frame_tag_load) begin
      frame_tag <= beat_data[15:0];
    end
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl   <= 2'd0;
      mu     <= 5'd0;
      lambda <= 5'd0;
    end else if (register_write) begin
      case (beat_data[23:16])
        8'h00: ctrl <= beat_data[1:0];
        8'h01: mu <= beat_data[4:0];
        8'h02: lambda <= beat_data[4:0];
        default: ;
      endcase
    end
  end

  assign adapt_en = ctrl[0];
  assign leak_en  = ctrl[1];

  // STATUS COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames       <= 16'd0;
      frame_drops  <= 16'd0;
      mic_errors   <= 16'd0;
      load_errors  <= 16'd0;
      malformed    <= 16'd0;
      egress_drops <= 16'd0;
    end else begin
      frames       <= frames + 16'(count_frame);
      frame_drops  <= frame_drops + 16'(count_drop);
      mic_errors   <= mic_errors + 16'(count_mic_error);
      load_errors  <= load_errors + 16'(count_load_error);
      malformed    <= malformed + 16'(count_malformed);
      egress_drops <= egress_drops + 16'(antinoise_drop);
    end
  end

  // REGISTER READBACK
  always_comb begin
    case (beat_data[7:0])
      8'h00: register_value = {14'd0, ctrl};
      8'h01: register_value = {11'd0, mu};
      8'h02: register_value = {11'd0, lambda};
      8'h10: register_value = frames;
      8'h11: register_value = frame_drops;
      8'h12: register_value = mic_errors;
      8'h13: register_value = load_errors;
      8'h14: register_value = malformed;
      8'h15: register_value = egress_drops;
      default: register_value = 16'd0;
    endcase
  end

  assign reply_immediate_word = (beat_data[25:24] == 2'd0) ? {16'd0, register_value} : 32'd0;

endmodule
