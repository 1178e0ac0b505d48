// Frame control and pipeline advance
//
// Each cycle this unit predicts the state after the coming edge and decides whether the edge
// after it moves the pipeline, with an input beat, a virtual beat of the frame-end drain or a
// tail slot past a line end. The decision is registered as the advance enable and copied to
// each region. The unit also opens and closes frames, checks the framing marks, paces the
// drain's five virtual lines by the measured line period and sequences the memory test mode.
// The settings load one edge before a frame's first beat moves, and the next slot's line and
// pair are compared on the registered counters for both outcomes of the coming edge, which
// keeps the decision shallow.

module jsf_ctrl
  import jsf_pkg::*;
  import jsf_video_pkg::*;
#(
  parameter int TRACE_REACH = 16,
  parameter int ADVANCE_COPIES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // Settings from the crossing
  input  settings_t                 settings,
  input  logic                      settings_valid,

  // Input skid buffer
  input  logic                      accepted,
  input  logic [1:0]                count_next,
  input  logic                      next_valid,
  input  logic                      next_sof,
  input  logic                      head_sof,
  input  logic                      head_eol,
  output logic                      pop,
  output logic                      accept_allowed,

  // Output buffer
  input  logic [2:0]                out_count,
  input  logic                      out_push,

  // Memory test request
  input  logic                      bist_en,
  input  logic                      scan_mode,

  // Advance
  output logic [ADVANCE_COPIES-1:0] advance,
  output logic                      advance_next,
  output slot_tag_t                 tag,
  output slot_tag_t                 tag_next,
  output logic [2:0]                line_mod6_next,
  output logic                      opening_next,
  output logic                      frame_opening,
  output logic                      frame_active_next,

  // Frame constants
  output logic                      frame_enable,
  output logic [7:0]                frame_threshold,
  output logic [5:0]                frame_run_min,
  output logic [9:0]                frame_pairs,
  output logic [8:0]                frame_words,
  output logic [6:0]                frame_code_words,

  // Memory test
  output logic                      bist_mode,
  output logic                      bist_macro_enable_next,
  output logic                      pipe_clear,
  output logic                      framing_error
);

  localparam int HALF_REACH = (TRACE_REACH + 1) / 2;
  localparam int LOOKAHEAD = HALF_REACH + 1;
  localparam int TAIL_SLOTS = LOOKAHEAD + 15;
  localparam int VIRTUAL_LINES = 5;

  // Frame state
  logic        frame_open;
  logic        draining;
  logic        input_closed;
  logic [10:0] frame_rows;
  logic [11:0] line;
  logic [2:0]  line_mod6;
  logic [9:0]  pair;
  logic [2:0]  virtual_done;
  logic [5:0]  tail;
  logic [18:0] line_clock;
  logic [15:0] period;
  logic [18:0] virtual_start;
  logic [9:0]  accept_pair;
  logic [10:0] accept_line;

  // Registered decision: the kind of slot that moves at the coming edge
  logic        move_beat;
  logic        move_virtual;
  logic        move_tail;
  logic        pop_q;
  logic        early;
  logic        closing;

  // Memory test sequence
  logic        bist_request;
  logic        bist_delay_1;
  logic        bist_delay_2;
  logic        bist_delay_3;
  logic        bist_block;

  // Next state
  logic        frame_open_n;
  logic        draining_n;
  logic        input_closed_n;
  logic        framing_error_n;
  logic [10:0] frame_rows_n;
  logic [11:0] line_n;
  logic [2:0]  line_mod6_n;
  logic [9:0]  pair_n;
  logic [2:0]  virtual_done_n;
  logic [5:0]  tail_n;
  logic [18:0] line_clock_n;
  logic [15:0] period_n;
  logic [18:0] virtual_start_n;
  logic [9:0]  accept_pair_n;
  logic [10:0] accept_line_n;

  // Settings after the limits
  logic [10:0] width_even;
  logic [9:0]  setting_pairs;
  logic [10:0] setting_rows;

  // Events at the coming edge
  logic        consume;
  logic        consume_virtual;
  logic        consume_tail;
  logic        consume_pair;
  logic        opening;
  logic        slot_last;
  logic        line_ends;

  // Flags of the registered counters, and of the counters one step on
  logic        pair_zero;
  logic        pair_before_last;
  logic        line_zero;
  logic        line_last_row;
  logic [2:0]  line_flags;
  logic [2:0]  line_flags_next;
  logic        line_bottom;
  logic        line_bottom_next;
  logic [3:0]  line_sat;
  logic [3:0]  line_sat_next;
  logic        tail_full;
  logic        tail_nearly_full;
  logic        due_same_line;
  logic        due_after_line;
  logic        due_first_line;

  // Next slot
  logic        pair_zero_n;
  logic        line_zero_n;
  logic        tail_full_n;
  logic        virtual_due;
  slot_kind_t  kind_d;
  logic        room;
  logic        early_d;
  logic        closing_d;
  logic        drop_d;
  logic        advance_d;

  assign bist_block = bist_request || bist_delay_1 || bist_delay_2 || bist_delay_3;

  // Limits of the settings
  always_comb begin
    width_even = {settings.frame_width[10:1], 1'b0};
    if (width_even < 11'd16) begin
      setting_pairs = 10'd8;
    end else if (width_even > 11'd1920) begin
      setting_pairs = 10'd960;
    end else begin
      setting_pairs = width_even[10:1];
    end
    if (settings.frame_height == 11'd0) begin
      setting_rows = 11'd1;
    end else begin
      setting_rows = settings.frame_height;
    end
  end

  // Slot that moves at the coming edge. Pair and line are 0 while no frame is open.
  assign consume = move_beat;
  assign consume_virtual = move_virtual;
  assign consume_tail = move_tail;
  assign consume_pair = consume || consume_virtual;
  assign opening = consume && !frame_open;
  assign slot_last = pair == frame_pairs - 10'd1;
  assign line_ends = consume_pair && slot_last;

  // Counter flags, for this line and for the next one
  always_comb begin
    pair_zero = pair == 10'd0;
    pair_before_last = pair == frame_pairs - 10'd2;
    line_zero = line == 12'd0;
    line_last_row = line == 12'(frame_rows) - 12'd1;
    // {zero_row, out_row, out_top} and the saturated line, for line and line+1
    line_flags = {line <= 12'd1 || line >= 12'(frame_rows), line >= 12'd5, line == 12'd5};
    line_flags_next = {line == 12'd0 || line + 12'd1 >= 12'(frame_rows), line >= 12'd4, line == 12'd4};
    line_bottom = line == 12'(frame_rows) + 12'd4;
    line_bottom_next = line == 12'(frame_rows) + 12'd3;
    line_sat = (line > 12'd9) ? 4'd9 : line[3:0];
    line_sat_next = (line > 12'd8) ? 4'd9 : line[3:0] + 4'd1;
    tail_full = tail == 6'(TAIL_SLOTS);
    tail_nearly_full = tail == 6'(TAIL_SLOTS - 1);
    // Virtual line due at the edge after next, with or without a virtual line ending now
    due_same_line = line_clock + 19'd2 >= virtual_start;
    due_after_line = line_clock + 19'd2 >= virtual_start + 19'(period);
    due_first_line = line_clock + 19'd2 >= 19'(period);
  end

  // State after the coming edge
  always_comb begin
    frame_open_n = frame_open;
    draining_n = draining;
    input_closed_n = input_closed;
    framing_error_n = framing_error;
    frame_rows_n = frame_rows;
    line_n = line;
    line_mod6_n = line_mod6;
    pair_n = pair;
    virtual_done_n = virtual_done;
    tail_n = tail;
    period_n = period;
    virtual_start_n = virtual_start;
    accept_pair_n = accept_pair;
    accept_line_n = accept_line;
    line_clock_n = (line_clock == '1) ? line_clock : line_clock + 19'd1;

    // Frame start
    if (opening) begin
      frame_open_n = 1'b1;
      framing_error_n = 1'b0;
      accept_pair_n = 10'd1 + 10'(count_next);
      accept_line_n = 11'd0;
    end

    // Framing marks of a consumed beat
    if (consume) begin
      if (head_sof && !(pair_zero && line_zero)) begin
        framing_error_n = 1'b1;
      end
      if (head_eol != slot_last) begin
        framing_error_n = 1'b1;
      end
    end

    // Line period from the first beats of the rows
    if (consume && pair_zero) begin
      if (line_zero) begin
        period_n = 16'(frame_pairs);
      end else if (line_clock[18:16] != 3'd0 || line_clock[15:0] == '1) begin
        period_n = '1;
      end else begin
        period_n = line_clock[15:0] + 16'd1;
      end
      line_clock_n = 19'd0;
    end

    // Pair and line counters
    if (consume_pair) begin
      if (pair_zero) begin
        tail_n = 6'd0;
      end
      if (slot_last) begin
        pair_n = 10'd0;
        line_n = line + 12'd1;
        line_mod6_n = (line_mod6 == 3'd5) ? 3'd0 : line_mod6 + 3'd1;
        if (consume && line_last_row) begin
          draining_n = 1'b1;
          virtual_done_n = 3'd0;
          virtual_start_n = 19'(period_n);
        end
        if (consume_virtual) begin
          virtual_done_n = virtual_done + 3'd1;
          virtual_start_n = virtual_start + 19'(period);
        end
      end else begin
        pair_n = pair + 10'd1;
      end
    end
    if (consume_tail && !tail_full) begin
      tail_n = tail + 6'd1;
    end

    // Acceptance count, so that pix_in_ready drops after the last beat of the frame
    if (frame_open && !input_closed && accepted) begin
      if (accept_line == frame_rows - 11'd1 && accept_pair == frame_pairs - 10'd1) begin
        input_closed_n = 1'b1;
      end
      if (accept_pair == frame_pairs - 10'd1) begin
        accept_pair_n = 10'd0;
        accept_line_n = accept_line + 11'd1;
      end else begin
        accept_pair_n = accept_pair + 10'd1;
      end
    end

    // Early frame end: the rows so far make the frame
    if (early) begin
      draining_n = 1'b1;
      input_closed_n = 1'b1;
      framing_error_n = 1'b1;
      frame_rows_n = line[10:0];
      virtual_done_n = 3'd0;
      virtual_start_n = 19'(period);
    end

    // Drain done, or the memory test drops the frame in flight
    if (closing || bist_request) begin
      frame_open_n = 1'b0;
      draining_n = 1'b0;
      input_closed_n = 1'b0;
      pair_n = 10'd0;
      line_n = 12'd0;
      line_mod6_n = 3'd0;
      tail_n = 6'(TAIL_SLOTS);
    end

    // The settings of a frame load with the decision to take its first beat
    if (opening_next) begin
      frame_rows_n = setting_rows;
    end
  end

  // Flags of the state after the coming edge, from the flags above
  always_comb begin
    pair_zero_n = (consume_pair ? slot_last : pair_zero) || closing || bist_request;
    line_zero_n = (line_ends ? 1'b0 : line_zero) || closing || bist_request;
    if (closing || bist_request) begin
      tail_full_n = 1'b1;
    end else if (consume_pair && pair_zero) begin
      tail_full_n = 1'b0;
    end else if (consume_tail) begin
      tail_full_n = tail_full || tail_nearly_full;
    end else begin
      tail_full_n = tail_full;
    end
    if (early || (line_ends && consume && line_last_row)) begin
      virtual_due = due_first_line;
    end else if (line_ends && consume_virtual) begin
      virtual_due = due_after_line;
    end else begin
      virtual_due = due_same_line;
    end
  end

  // Decision for the edge after the coming one
  assign room = ({1'b0, out_count} + {3'd0, out_push}) <= 4'd3;

  // The decision is made for each state of the input head, and the head, which can be a beat
  // accepted at the coming edge, picks one at the end, so that the input ports meet the advance
  // registers through a few gates only.
  typedef struct packed {
    slot_kind_t kind;
    logic       early;
    logic       closing;
    logic       drop;
  } decision_t;

  decision_t decision_empty;
  decision_t decision_beat;
  decision_t decision_sof;
  decision_t decision;

  function automatic decision_t decide(input logic head_valid, input logic head_first);
    decision_t choice;
    choice = '{kind: SLOT_NONE, early: 1'b0, closing: 1'b0, drop: 1'b0};
    if (!bist_block) begin
      if (!frame_open_n) begin
        if (head_valid) begin
          if (!head_first) begin
            choice.drop = 1'b1;
          end else if (settings_valid) begin
            choice.kind = SLOT_BEAT;
          end
        end
      end else if (!draining_n) begin
        if (!pair_zero_n) begin
          if (head_valid) begin
            choice.kind = SLOT_BEAT;
          end
        end else if (head_valid) begin
          if (head_first && !line_zero_n) begin
            choice.early = 1'b1;
          end else begin
            choice.kind = SLOT_BEAT;
          end
        end else if (!tail_full_n) begin
          choice.kind = SLOT_TAIL;
        end
      end else begin
        if (!pair_zero_n || (virtual_done_n != 3'(VIRTUAL_LINES) && virtual_due)) begin
          choice.kind = SLOT_VIRTUAL;
        end else if (!tail_full_n) begin
          choice.kind = SLOT_TAIL;
        end else if (virtual_done_n == 3'(VIRTUAL_LINES)) begin
          choice.closing = 1'b1;
        end
      end
    end
    return choice;
  endfunction

  always_comb begin
    decision_empty = decide(1'b0, 1'b0);
    decision_beat = decide(1'b1, 1'b0);
    decision_sof = decide(1'b1, 1'b1);
    if (!next_valid) begin
      decision = decision_empty;
    end else if (!next_sof) begin
      decision = decision_beat;
    end else begin
      decision = decision_sof;
    end
    kind_d = decision.kind;
    early_d = decision.early;
    closing_d = decision.closing;
    drop_d = decision.drop;
    advance_d = kind_d != SLOT_NONE && room;
  end

  // Tag of the decided slot
  always_comb begin
    logic [2:0] flags;
    logic       bottom;
    logic       step_line;
    step_line = line_ends && !(closing || bist_request);
    flags = step_line ? line_flags_next : line_flags;
    bottom = step_line ? line_bottom_next : line_bottom;
    if (early) begin
      flags[2] = 1'b1;
      bottom = 1'b0;
    end
    tag_next.valid = kind_d == SLOT_BEAT || kind_d == SLOT_VIRTUAL;
    tag_next.first = tag_next.valid && pair_zero_n;
    tag_next.last = tag_next.valid && (consume_pair ? (!slot_last && pair_before_last) : slot_last)
                    && !(closing || bist_request);
    tag_next.pair = pair_n;
    tag_next.line_low = line_n[3:0];
    tag_next.line_sat = step_line ? line_sat_next : ((closing || bist_request) ? 4'd0 : line_sat);
    tag_next.zero_row = flags[2] || closing || bist_request;
    tag_next.out_row = flags[1] && !(closing || bist_request);
    tag_next.out_top = flags[0] && !(closing || bist_request);
    tag_next.out_bottom = bottom && !(closing || bist_request);
  end

  assign advance_next = advance_d;
  assign line_mod6_next = line_mod6_n;
  assign opening_next = advance_d && kind_d == SLOT_BEAT && !frame_open_n;
  assign frame_opening = opening;
  assign frame_active_next = frame_open_n;
  assign pop = pop_q;

  // pix_in_ready after the coming edge
  assign accept_allowed = !bist_block && settings_valid && !input_closed_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      draining <= 1'b0;
      input_closed <= 1'b0;
      framing_error <= 1'b0;
      frame_rows <= 11'd1;
      line <= 12'd0;
      line_mod6 <= 3'd0;
      pair <= 10'd0;
      virtual_done <= 3'd0;
      tail <= 6'(TAIL_SLOTS);
      line_clock <= 19'd0;
      period <= 16'd8;
      virtual_start <= 19'd0;
      accept_pair <= 10'd0;
      accept_line <= 11'd0;
      move_beat <= 1'b0;
      move_virtual <= 1'b0;
      move_tail <= 1'b0;
      pop_q <= 1'b0;
      early <= 1'b0;
      closing <= 1'b0;
      tag <= '0;
    end else begin
      frame_open <= frame_open_n;
      draining <= draining_n;
      input_closed <= input_closed_n;
      framing_error <= framing_error_n;
      frame_rows <= frame_rows_n;
      line <= line_n;
      line_mod6 <= line_mod6_n;
      pair <= pair_n;
      virtual_done <= virtual_done_n;
      tail <= tail_n;
      line_clock <= line_clock_n;
      period <= period_n;
      virtual_start <= virtual_start_n;
      accept_pair <= accept_pair_n;
      accept_line <= accept_line_n;
      move_beat <= advance_d && kind_d == SLOT_BEAT;
      move_virtual <= advance_d && kind_d == SLOT_VIRTUAL;
      move_tail <= advance_d && kind_d == SLOT_TAIL;
      pop_q <= drop_d || (advance_d && kind_d == SLOT_BEAT);
      early <= early_d;
      closing <= closing_d;
      tag <= tag_next;
    end
  end

  // Settings of the frame about to open
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pairs <= 10'd8;
      frame_words <= 9'd4;
      frame_code_words <= 7'd1;
      frame_enable <= 1'b0;
      frame_threshold <= 8'd0;
      frame_run_min <= 6'd0;
    end else if (opening_next) begin
      frame_pairs <= setting_pairs;
      frame_words <= 9'((setting_pairs + 10'd1) >> 1);
      frame_code_words <= 7'((setting_pairs + 10'd7) >> 3);
      frame_enable <= settings.enable;
      frame_threshold <= settings.edge_threshold;
      frame_run_min <= settings.run_min;
    end
  end

  // Regional copies of the advance enable, each placed beside the registers it gates.
  // They are kept apart, so that synthesis does not merge them into one register.
  logic [ADVANCE_COPIES-1:0] advance_copy;

  for (genvar c = 0; c < ADVANCE_COPIES; c++) begin : g_advance
    (* keep *) logic copy;

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy <= 1'b0;
      end else begin
        copy <= advance_d;
      end
    end

    assign advance_copy[c] = copy;
  end

  assign advance = advance_copy;

  // Memory test mode: A_BIST_EN rises three edges after the request is seen and falls one
  // edge after it goes; video stays blocked until three edges after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
      bist_delay_1 <= 1'b0;
      bist_delay_2 <= 1'b0;
      bist_delay_3 <= 1'b0;
    end else begin
      bist_request <= bist_en && !scan_mode;
      bist_delay_1 <= bist_request;
      bist_delay_2 <= bist_delay_1;
      bist_delay_3 <= bist_delay_2;
    end
  end

  assign bist_mode = bist_block;
  assign bist_macro_enable_next = bist_request && bist_delay_2;
  assign pipe_clear = bist_block;

endmodule
