// Egress: anti-noise buffer, one-reply buffer, packet arbitration and the output register.
module egr_stream (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              result_valid,
  input  logic [2:0]        result_slot,
  input  logic              result_adjoint,
  input  logic [15:0]       result_value,
  input  logic [15:0]       frame_tag,
  input  logic              reply_request,
  input  logic [1:0]        reply_space,
  input  logic [12:0]       reply_addr,
  input  logic              reply_immediate,
  input  logic [31:0]       reply_immediate_word,
  input  logic              reply_capture,
  input  logic [3:0]        reply_source,
  input  logic [7:0][63:0]  tap_capture,
  input  logic [63:0]       model_capture,
  input  logic              m_axis_tready,
  output logic [31:0]       m_axis_tdata,
  output logic              m_axis_tvalid,
  output logic              m_axis_tlast,
  output logic              antinoise_drop,
  output logic              reply_empty
);

  localparam logic [1:0] SEND_NONE  = 2'd0;
  localparam logic [1:0] SEND_ANTI  = 2'd1;
  localparam logic [1:0] SEND_REPLY = 2'd2;

  localparam logic [1:0] REPLY_EMPTY = 2'd0;
  localparam logic [1:0] REPLY_WAIT  = 2'd1;
  localparam logic [1:0] REPLY_FULL  = 2'd2;

  logic [6:0][15:0] y_shift;
  logic             y_clk;
  logic             y_shift_load;
  logic             push;

  logic [3:0][31:0] anti_beats;
  logic [15:0]      anti_tag;
  logic             anti_valid;
  logic             anti_started;
  logic             anti_clk;
  logic             anti_load;

  logic [1:0]       reply_state;
  logic             reply_started;
  logic [1:0]       reply_space_held;
  logic [12:0]      reply_addr_held;
  logic [63:0]      reply_word;
  logic [63:0]      reply_word_next;
  logic             reply_header_clk;
  logic             reply_word_clk;
  logic             reply_word_load;

  logic [1:0]       sending;
  logic [2:0]       beat_index;
  logic             advance;
  logic             at_boundary;
  logic             finishing;
  logic             anti_candidate;
  logic             reply_candidate;
  logic             anti_starting;
  logic             reply_starting;
  logic             anti_held_started;

  logic [31:0]      next_data;
  logic             next_valid;
  logic             next_last;
  logic [1:0]       next_sending;
  logic [2:0]       next_index;

  // ANTI-NOISE ASSEMBLY
  // Speakers 0 to 6 arrive on consecutive cycles ahead of speaker 7
  assign y_shift_load = result_valid & ~result_adjoint & (result_slot != 3'd7);
  assign push         = result_valid & ~result_adjoint & (result_slot == 3'd7);

  cg_gate u_y_gate (
    .clk       (clk),
    .enable    (y_shift_load),
    .scan_en   (scan_en),
    .clk_gated (y_clk)
  );

  always_ff @(posedge y_clk) begin
    y_shift <= {result_value, y_shift[6:1]};
  end

  // ARBITRATION
  assign advance         = ~m_axis_tvalid | m_axis_tready;
  assign at_boundary     = ~m_axis_tvalid | m_axis_tlast;
  assign finishing       = m_axis_tvalid & m_axis_tready & m_axis_tlast;
  assign anti_candidate  = anti_valid & ~anti_started;
  assign reply_candidate = (reply_state == REPLY_FULL) & ~reply_started;
  assign anti_starting   = advance & at_boundary & anti_candidate;
  assign reply_starting  = advance & at_boundary & ~anti_candidate & reply_candidate;

  always_comb begin
    next_data    = m_axis_tdata;
    next_valid   = m_axis_tvalid;
    next_last    = m_axis_tlast;
    next_sending = sending;
    next_index   = beat_index;
    if (advance) begin
      if (!at_boundary) begin
        next_index = beat_index + 3'd1;
        if (sending == SEND_ANTI) begin
          next_data = anti_beats[beat_index[1:0]];
          next_last = (beat_index == 3'd3);
        end else begin
          next_data = beat_index[0] ? reply_word[63:32] : reply_word[31:0];
          next_last = (beat_index == 3'd1);
        end
      end else if (anti_candidate) begin
        next_data    = {4'h8, 12'd0, anti_tag};
        next_valid   = 1'b1;
        next_last    = 1'b0;
        next_sending = SEND_ANTI;
        next_index   = 3'd0;
      end else if (reply_candidate) begin
        next_data    = {4'h9, 2'd0, reply_space_held, 11'd0, reply_addr_held};
        next_valid   = 1'b1;
        next_last    = 1'b0;
        next_sending = SEND_REPLY;
        next_index   = 3'd0;
      end else begin
        next_valid   = 1'b0;
        next_last    = 1'b0;
        next_sending = SEND_NONE;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata  <= 32'd0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      sending       <= SEND_NONE;
      beat_index    <= 3'd0;
    end else begin
      m_axis_tdata  <= next_data;
      m_axis_tvalid <= next_valid;
      m_axis_tlast  <= next_last;
      sending       <= next_sending;
      beat_index    <= next_index;
    end
  end

  // ANTI-NOISE BUFFER
  // A packet stays in the buffer until its last beat is accepted
  assign anti_held_started = anti_valid & (anti_started | anti_starting) & ~(finishing & (sending == SEND_ANTI));
  assign anti_load         = push & ~anti_held_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anti_valid     <= 1'b0;
      anti_started   <= 1'b0;
      antinoise_drop <= 1'b0;
    end else begin
      antinoise_drop <= push & anti_valid & ~(finishing & (sending == SEND_ANTI));
      if (anti_load) begin
        anti_valid   <= 1'b1;
        anti_started <= 1'b0;
      end else if (finishing && (sending == SEND_ANTI)) begin
        anti_valid   <= 1'b0;
        anti_started <= 1'b0;
      end else if (anti_starting) begin
        anti_started <= 1'b1;
      end
    end
  end

  cg_gate u_anti_gate (
    .clk       (clk),
    .enable    (anti_load),
    .scan_en   (scan_en),
    .clk_gated (anti_clk)
  );

  always_ff @(posedge anti_clk) begin
    anti_beats[0] <= {y_shift[1], y_shift[0]};
    anti_beats[1] <= {y_shift[3], y_shift[2]};
    anti_beats[2] <= {y_shift[5], y_shift[4]};
    anti_beats[3] <= {result_value, y_shift[6]};
    anti_tag      <= frame_tag;
  end

  // REPLY BUFFER
  assign reply_word_load = (reply_request & reply_immediate) | reply_capture;

  always_comb begin
    reply_word_next = {32'd0, reply_immediate_word};
    if (reply_capture) begin
      reply_word_next = model_capture;
      if (!reply_source[3]) begin
        reply_word_next = tap_capture[reply_source[2:0]];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_state   <= REPLY_EMPTY;
      reply_started <= 1'b0;
    end else begin
      if (reply_request) begin
        reply_state   <= reply_immediate ? REPLY_FULL : REPLY_WAIT;
        reply_started <= 1'b0;
      end else if (reply_capture) begin
        reply_state <= REPLY_FULL;
      end else if (finishing && (sending == SEND_REPLY)) begin
        reply_state   <= REPLY_EMPTY;
        reply_started <= 1'b0;
      end else if (reply_starting) begin
        reply_started <= 1'b1;
      end
    end
  end

  cg_gate u_reply_header_gate (
    .clk       (clk),
    .enable    (reply_request),
    .scan_en   (scan_en),
    .clk_gated (reply_header_clk)
  );

  always_ff @(posedge reply_header_clk) begin
    reply_space_held <= reply_space;
    reply_addr_held  <= reply_addr;
  end

  cg_gate u_reply_word_gate (
    .clk       (clk),
    .enable    (reply_word_load),
    .scan_en   (scan_en),
    .clk_gated (reply_word_clk)
  );

  always_ff @(posedge reply_word_clk) begin
    reply_word <= reply_word_next;
  end

  assign reply_empty = (reply_state == REPLY_EMPTY);

endmodule
