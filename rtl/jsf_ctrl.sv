// Frame control and pipeline advance
//
// Each cycle this unit predicts the state after the coming edge and decides whether the edge
// after it moves the pipeline, with an input beat, a virtual beat of the frame-end drain or a
// tail slot past a line end. The decision is registered as the advance enable and copied to
// each region. The unit also opens and closes frames, checks the framing marks, paces the
// drain's five virtual lines by the measured line period and sequences the memory test mode.
// Every registered outcome is worked out from registered state for each state that the input
// head can take at the coming edge, and the input ports pick one through two multiplexers
// before the register, so that they meet no deeper logic. The settings track the crossing
// while no frame is open and hold from the edge before a frame's first beat moves.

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

  // Input skid buffer and input ports
  input  logic                      pix_in_valid,
  input  logic                      pix_in_sof,
  input  logic                      pix_in_ready,
  input  logic                      kept_valid,
  input  logic                      kept_sof,
  input  logic                      can_take,
  input  logic                      head_sof,
  input  logic                      head_eol,
  output logic                      pop,
  output logic                      allowed_taken,
  output logic                      allowed_idle,

  // Output buffer
  input  logic [2:0]                out_count,
  input  logic                      out_push,

  // Memory test request
  input  logic                      bist_en,
  input  logic                      scan_mode,

  // Advance
  output logic [ADVANCE_COPIES-1:0] advance,
  output slot_tag_t                 tag,
  output logic [2:0]                line_mod6,
  output logic [2:0]                line_mod6_next,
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
  logic [10:0] frame_rows;
  logic [11:0] line;
  logic [9:0]  pair;
  logic [2:0]  virtual_done;
  logic [5:0]  tail;
  logic [18:0] line_clock;
  logic [15:0] period;
  logic [18:0] virtual_start;

  // Comparisons of the counters, registered with them, and the start of the virtual line after
  // the next one, kept in the drain
  logic        slot_last;
  logic        pair_before_last;
  logic        line_last_row;
  logic [18:0] clock_ahead;
  logic [18:0] virtual_after;

  // Acceptance count
  typedef struct packed {
    logic        closed;
    logic [9:0]  pair;
    logic [10:0] line;
  } accept_t;

  accept_t     accept;
  accept_t     accept_idle;
  accept_t     accept_taken;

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
  logic [9:0]  frame_pairs_n;
  logic        slot_last_n;
  logic        pair_before_last_n;
  logic        line_last_row_n;
  logic [18:0] clock_ahead_n;
  logic [18:0] virtual_after_n;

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
  logic        line_ends;
  logic        stop;

  // Flags of the registered counters, and of the counters one step on
  logic        pair_zero;
  logic        line_zero;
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
  logic        room;
  logic        last_position;
  slot_tag_t   tag_next;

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
  assign line_ends = consume_pair && slot_last;
  assign stop = closing || bist_request;

  // Counter flags, for this line and for the next one
  always_comb begin
    pair_zero = pair == 10'd0;
    line_zero = line == 12'd0;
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
    due_same_line = clock_ahead >= virtual_start;
    due_after_line = clock_ahead >= virtual_after;
    due_first_line = clock_ahead >= 19'(period);
  end

  // The comparisons on the state after the coming edge, for their registers: the slot's pair
  // against the line end, the line against the last row, and the line clock two edges on
  always_comb begin
    frame_pairs_n = frame_open_n ? frame_pairs : setting_pairs;
    slot_last_n = pair_n == frame_pairs_n - 10'd1;
    pair_before_last_n = pair_n == frame_pairs_n - 10'd2;
    line_last_row_n = line_n == 12'(frame_rows_n) - 12'd1;
    clock_ahead_n = line_clock_n + 19'd2;
  end

  // State after the coming edge
  always_comb begin
    frame_open_n = frame_open;
    draining_n = draining;
    framing_error_n = framing_error;
    frame_rows_n = frame_rows;
    line_n = line;
    line_mod6_n = line_mod6;
    pair_n = pair;
    virtual_done_n = virtual_done;
    tail_n = tail;
    period_n = period;
    virtual_start_n = virtual_start;
    virtual_after_n = virtual_after;
    line_clock_n = (line_clock == '1) ? line_clock : line_clock + 19'd1;

    // Frame start
    if (opening) begin
      frame_open_n = 1'b1;
      framing_error_n = 1'b0;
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
          virtual_after_n = 19'(period_n) << 1;
        end
        if (consume_virtual) begin
          virtual_done_n = virtual_done + 3'd1;
          virtual_start_n = virtual_after;
          virtual_after_n = virtual_after + 19'(period);
        end
      end else begin
        pair_n = pair + 10'd1;
      end
    end
    if (consume_tail && !tail_full) begin
      tail_n = tail + 6'd1;
    end

    // Early frame end: the rows so far make the frame
    if (early) begin
      draining_n = 1'b1;
      framing_error_n = 1'b1;
      frame_rows_n = line[10:0];
      virtual_done_n = 3'd0;
      virtual_start_n = 19'(period);
      virtual_after_n = 19'(period) << 1;
    end

    // Drain done, or the memory test drops the frame in flight
    if (stop) begin
      frame_open_n = 1'b0;
      draining_n = 1'b0;
      pair_n = 10'd0;
      line_n = 12'd0;
      line_mod6_n = 3'd0;
      tail_n = 6'(TAIL_SLOTS);
    end

    // The settings track the crossing until the edge before a frame's first beat moves
    if (!frame_open_n) begin
      frame_rows_n = setting_rows;
    end
  end

  // Acceptance count after the coming edge, without and with a beat accepted at it, so that
  // pix_in_ready drops after the last beat of the frame
  function automatic accept_t accept_step(input logic taken);
    accept_t next;
    next = accept;
    if (opening) begin
      // The first beat leaves the buffer at the coming edge; the beats behind it stay
      next.pair = 10'd1 + 10'(kept_valid) + 10'(taken);
      next.line = 11'd0;
    end else if (frame_open && !accept.closed && taken) begin
      if (accept.line == frame_rows - 11'd1 && accept.pair == frame_pairs - 10'd1) begin
        next.closed = 1'b1;
      end
      if (accept.pair == frame_pairs - 10'd1) begin
        next.pair = 10'd0;
        next.line = accept.line + 11'd1;
      end else begin
        next.pair = accept.pair + 10'd1;
      end
    end
    if (early) begin
      next.closed = 1'b1;
    end
    if (stop) begin
      next.closed = 1'b0;
    end
    return next;
  endfunction

  assign accept_idle = accept_step(1'b0);
  assign accept_taken = accept_step(pix_in_ready);

  // pix_in_ready after the coming edge
  assign allowed_idle = !bist_block && settings_valid && !accept_idle.closed;
  assign allowed_taken = !bist_block && settings_valid && !accept_taken.closed;

  // Flags of the state after the coming edge, from the flags above
  always_comb begin
    pair_zero_n = (consume_pair ? slot_last : pair_zero) || stop;
    line_zero_n = (line_ends ? 1'b0 : line_zero) || stop;
    if (stop) begin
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
  logic zero_row_next;

  assign room = ({1'b0, out_count} + {3'd0, out_push}) <= 4'd3;
  assign last_position = (consume_pair ? (!slot_last && pair_before_last) : slot_last) && !stop;

  typedef struct packed {
    slot_kind_t kind;
    logic       early;
    logic       closing;
    logic       drop;
  } decision_t;

  // Registered outcome of a decision: the advance, which the regional copies take, and the rest
  typedef struct packed {
    logic move_beat;
    logic move_virtual;
    logic move_tail;
    logic pop;
    logic early;
    logic closing;
    logic valid;
    logic first;
    logic last;
    logic zero_row;
  } slot_outcome_t;

  typedef struct packed {
    logic          advance;
    slot_outcome_t slot;
  } outcome_t;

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

            // The first virtual line takes the slot of the next row's first beat when it is due
            if (due_first_line) begin
              choice.kind = SLOT_VIRTUAL;
            end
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

  function automatic outcome_t outcome(input decision_t choice);
    outcome_t result;
    result.advance = choice.kind != SLOT_NONE && room;
    result.slot.move_beat = result.advance && choice.kind == SLOT_BEAT;
    result.slot.move_virtual = result.advance && choice.kind == SLOT_VIRTUAL;
    result.slot.move_tail = result.advance && choice.kind == SLOT_TAIL;
    result.slot.pop = choice.drop || result.slot.move_beat;
    result.slot.early = choice.early;
    result.slot.closing = choice.closing;
    result.slot.valid = choice.kind == SLOT_BEAT || choice.kind == SLOT_VIRTUAL;
    result.slot.first = result.slot.valid && pair_zero_n;
    result.slot.last = result.slot.valid && last_position;
    result.slot.zero_row = zero_row_next || choice.early;
    return result;
  endfunction

  // Outcomes for each state of the input head after the coming edge: the head that stays, or
  // else a beat or an sof beat accepted into the empty buffer. The input ports pick one.
  outcome_t outcome_held;
  outcome_t outcome_beat;
  outcome_t outcome_sof;
  slot_outcome_t outcome_next;

  always_comb begin
    if (kept_valid) begin
      outcome_held = outcome(decide(1'b1, kept_sof));
    end else begin
      outcome_held = outcome(decide(1'b0, 1'b0));
    end
    outcome_beat = can_take ? outcome(decide(1'b1, 1'b0)) : outcome_held;
    outcome_sof = can_take ? outcome(decide(1'b1, 1'b1)) : outcome_held;
  end

  jsf_pick #(
    .WIDTH ($bits(slot_outcome_t))
  ) u_pick_outcome (
    .valid          (pix_in_valid),
    .select         (pix_in_sof),
    .held           (outcome_held.slot),
    .taken          (outcome_beat.slot),
    .taken_selected (outcome_sof.slot),
    .picked         (outcome_next)
  );

  // Row flags of the decided slot's line, after an early end as after the frame's last row
  logic [2:0] slot_flags;
  logic       slot_bottom;
  logic       step_line;

  always_comb begin
    step_line = line_ends && !stop;
    slot_flags = step_line ? line_flags_next : line_flags;
    slot_bottom = step_line ? line_bottom_next : line_bottom;
    if (early) begin
      slot_flags[2] = 1'b1;
      slot_bottom = 1'b0;
    end
  end

  assign zero_row_next = slot_flags[2] || stop;

  // Tag of the decided slot; valid, first, last and the zero row come with the outcome
  always_comb begin
    tag_next.valid = outcome_next.valid;
    tag_next.first = outcome_next.first;
    tag_next.last = outcome_next.last;
    tag_next.pair = pair_n;
    tag_next.line_low = line_n[3:0];
    tag_next.line_sat = step_line ? line_sat_next : (stop ? 4'd0 : line_sat);
    tag_next.zero_row = outcome_next.zero_row;
    tag_next.out_row = slot_flags[1] && !stop;
    tag_next.out_top = slot_flags[0] && !stop;
    tag_next.out_bottom = slot_bottom && !stop;
  end

  assign line_mod6_next = line_mod6_n;
  assign frame_opening = opening;
  assign frame_active_next = frame_open_n;
  assign pop = pop_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      draining <= 1'b0;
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
      slot_last <= 1'b0;
      pair_before_last <= 1'b0;
      line_last_row <= 1'b1;
      clock_ahead <= 19'd2;
      virtual_after <= 19'd8;
      accept <= '0;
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
      slot_last <= slot_last_n;
      pair_before_last <= pair_before_last_n;
      line_last_row <= line_last_row_n;
      clock_ahead <= clock_ahead_n;
      virtual_after <= virtual_after_n;
      accept <= pix_in_valid ? accept_taken : accept_idle;
      move_beat <= outcome_next.move_beat;
      move_virtual <= outcome_next.move_virtual;
      move_tail <= outcome_next.move_tail;
      pop_q <= outcome_next.pop;
      early <= outcome_next.early;
      closing <= outcome_next.closing;
      tag <= tag_next;
    end
  end

  // Settings of the frame about to open, loaded with the frame's rows above
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pairs <= 10'd8;
      frame_words <= 9'd4;
      frame_code_words <= 7'd1;
      frame_enable <= 1'b0;
      frame_threshold <= 8'd0;
      frame_run_min <= 6'd0;
    end else if (!frame_open_n) begin
      frame_pairs <= setting_pairs;
      frame_words <= 9'((setting_pairs + 10'd1) >> 1);
      frame_code_words <= 7'((setting_pairs + 10'd7) >> 3);
      frame_enable <= settings.enable;
      frame_threshold <= settings.edge_threshold;
      frame_run_min <= settings.run_min;
    end
  end

  // Regional copies of the advance enable, each placed beside the registers it gates.
  // They are kept apart, so that synthesis does not merge them into one register, and each
  // has its own selection by the input ports.
  logic [ADVANCE_COPIES-1:0] advance_copy;

  for (genvar c = 0; c < ADVANCE_COPIES; c++) begin : g_advance
    logic          copy_next;
    (* keep *) logic copy;

    jsf_pick u_pick (
      .valid          (pix_in_valid),
      .select         (pix_in_sof),
      .held           (outcome_held.advance),
      .taken          (outcome_beat.advance),
      .taken_selected (outcome_sof.advance),
      .picked         (copy_next)
    );

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy <= 1'b0;
      end else begin
        copy <= copy_next;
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
