// Access schedule of the two code memories
//
// Code row n lives in slot n mod 8, the even slots in macro 0 and the odd ones in macro 1, at
// word offsets 0, 128, 256 and 384. Each of the eight rows that the tracer reads from the
// memories has a queue in the transport. Working on the registered advance and slot tags, in
// each advance cycle a macro that is not written picks the next word for the row whose word is
// due first, and its access registers take the access, which the macro makes at the next
// advance edge. A row fetches its words in order, at most one line ahead of its feed and never
// before the word is written, and the newest row's words are written as they complete.

module jsf_codesched
  import jsf_video_pkg::*;
#(
  parameter int TRACE_REACH = 16
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             advance,
  input  logic                             active,
  input  logic [6:0]                       frame_code_words,
  input  logic [9:0]                       frame_pairs,
  // The schedule reads the line, pair and line end of the tags, not the row marks
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_tag_t                        entering_tag_next,
  input  slot_tag_t                        centre_feed_tag_next,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CODE_ROLES-1:0]            pop,
  output logic [CODE_MACROS-1:0]           read_next,
  output logic [CODE_MACROS-1:0]           write_next,
  output logic [CODE_MACROS-1:0][8:0]      address_next,
  output logic [CODE_MACROS-1:0][2:0]      fetch_role
);

  localparam int HALF_REACH = (TRACE_REACH + 1) / 2;

  // Pairs between the newest pair and the centre rows' feed
  localparam int CENTRE_LAG = HALF_REACH - 1;

  // Role 0 must read a word of row n before row n + 8 overwrites it. The write is chosen as the
  // newest pair passes the word's last pair, CENTRE_LAG pairs before the centre feed, and the
  // read must be chosen before it, 3 pairs later than the feed alone would allow. So the
  // deadline comes CENTRE_LAG - 2 - (pairs in the word) pairs earlier, where that is positive:
  // this many for a word of 8 pairs, and overwrite_last below for the last word of a row.
  localparam int OVERWRITE_FULL = (CENTRE_LAG > 10) ? CENTRE_LAG - 10 : 0;

  logic [CODE_ROLES-1:0][3:0]        fetch_line;
  logic [CODE_ROLES-1:0][6:0]        fetch_word;
  logic signed [CODE_ROLES-1:0][3:0] queued;
  logic [3:0]                        live_line;
  logic [6:0]                        live_written;

  logic [CODE_ROLES-1:0][3:0]        fetch_line_n;
  logic [CODE_ROLES-1:0][6:0]        fetch_word_n;
  logic signed [CODE_ROLES-1:0][3:0] queued_now;
  logic [3:0]                        live_line_n;
  logic [6:0]                        live_written_n;

  logic                              complete_now;
  logic [2:0]                        write_slot;
  logic [6:0]                        write_word;
  logic [CODE_ROLES-1:0][2:0]        role_slot;
  logic [CODE_ROLES-1:0]             role_ready;
  logic [CODE_MACROS-1:0]            macro_busy;
  logic [CODE_ROLES-1:0]             issue;
  logic [CODE_ROLES-1:0]             word_last;
  logic [CODE_ROLES-1:0][5:0]        deadline;
  logic [CODE_ROLES-1:0][5:0]        deadline_next;
  logic [CODE_ROLES-1:0][CODE_ROLES-1:0] precedence;

  // Line and word of the newest pair, copied here from its next state
  logic [3:0]                        entering_line;
  logic [6:0]                        entering_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entering_line <= 4'd0;
      entering_word <= 7'd0;
    end else begin
      entering_line <= entering_tag_next.line_low;
      entering_word <= entering_tag_next.pair[9:3];
    end
  end

  // Line of each row's next fetch against its feed's line, registered from the next state:
  // 0 two or more lines behind, 1 one behind, 2 the same, 3 one ahead, 4 further ahead. A row
  // starts up to nine lines ahead at the frame start and runs at most a few lines behind, so
  // lines count as ahead up to 11.
  logic [CODE_ROLES-1:0][2:0]        line_place;
  logic [CODE_ROLES-1:0][2:0]        line_place_next;

  function automatic logic [2:0] place(input logic [3:0] line, input logic [3:0] feed_line);
    logic [3:0] ahead;
    ahead = line - feed_line;
    if (ahead == 4'd0) begin
      return 3'd2;
    end else if (ahead == 4'd1) begin
      return 3'd3;
    end else if (ahead == 4'd15) begin
      return 3'd1;
    end else if (ahead >= 4'd12) begin
      return 3'd0;
    end else begin
      return 3'd4;
    end
  endfunction

  // Queue size of each role
  function automatic int depth(input logic [2:0] role);
    return CODE_DEEP_ROLES[role] ? CODE_DEPTH + 1 : CODE_DEPTH;
  endfunction

  // Events of the slots at the feeds, which take place if the coming edge advances, registered
  // from the feeds' next state. The choice of a fetch assumes that the edge advances, since a
  // fetch is only taken with the advance.
  typedef struct packed {
    logic                  line_starts;
    logic                  complete;
    logic [CODE_ROLES-1:0] word_done;
  } feed_events_t;

  feed_events_t                      events;
  feed_events_t                      events_next;

  // A row of the frame pops its word at the word's last pair; rows above the frame are never fetched
  always_comb begin
    logic centre_complete;
    events_next.line_starts = entering_tag_next.valid && entering_tag_next.first;
    events_next.complete = entering_tag_next.valid
                           && (entering_tag_next.last || entering_tag_next.pair[2:0] == 3'd7);
    centre_complete = centre_feed_tag_next.valid
                      && (centre_feed_tag_next.last || centre_feed_tag_next.pair[2:0] == 3'd7);
    for (int r = 0; r < CODE_ROLES; r++) begin
      if (CODE_WIDE_ROLES[r]) begin
        events_next.word_done[r] = events_next.complete && entering_tag_next.line_sat >= 4'(9 - r);
      end else begin
        events_next.word_done[r] = centre_complete && centre_feed_tag_next.line_sat >= 4'(9 - r);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= events_next;
    end
  end

  assign complete_now = advance && events.complete;

  always_comb begin
    for (int r = 0; r < CODE_ROLES; r++) begin
      pop[r] = advance && events.word_done[r];
      queued_now[r] = queued[r] - 4'(pop[r]);
    end
  end

  // The newest row's word is written at the advance after it completes
  always_comb begin
    live_line_n = live_line;
    live_written_n = live_written;
    if (advance && events.line_starts) begin
      live_line_n = entering_line;
      live_written_n = 7'd0;
    end
    write_slot = 3'(entering_line - 4'd1);
    write_word = entering_word;
    macro_busy = '0;
    if (events.complete) begin
      macro_busy[write_slot[0]] = 1'b1;
    end
  end

  // Fetch candidates
  always_comb begin
    for (int r = 0; r < CODE_ROLES; r++) begin
      logic [3:0] row_distance;
      logic [3:0] new_row_distance;
      logic       row_written;
      logic       new_row_written;
      role_slot[r] = 3'(fetch_line[r] + 4'd7 + 4'(r));

      // The row is written up to the word: rows behind the newest one are whole
      row_distance = fetch_line[r] - live_line + 4'(r) - 4'd8;
      row_written = row_distance[3] || (row_distance == 4'd0 && fetch_word[r] < live_written);
      new_row_distance = fetch_line[r] - entering_line + 4'(r) - 4'd8;
      new_row_written = new_row_distance >= 4'd8;

      // At most one line ahead of the row's own feed
      role_ready[r] = active && line_place[r] != 3'd4
                      && (events.line_starts ? new_row_written : row_written)
                      && (queued[r] != 4'(depth(3'(r))) || events.word_done[r])
                      && !macro_busy[role_slot[r][0]];
    end
  end

  // One fetch a macro: the ready row that takes precedence over every other ready row
  always_comb begin
    issue = '0;
    read_next = '0;
    write_next = '0;
    address_next = '0;
    fetch_role = '0;
    for (int m = 0; m < CODE_MACROS; m++) begin
      logic [CODE_ROLES-1:0] candidate;
      logic [CODE_ROLES-1:0] winner;
      for (int r = 0; r < CODE_ROLES; r++) begin
        candidate[r] = role_ready[r] && role_slot[r][0] == 1'(m);
      end
      for (int i = 0; i < CODE_ROLES; i++) begin
        winner[i] = candidate[i];
        for (int j = 0; j < CODE_ROLES; j++) begin
          if (j != i && candidate[j] && !precedence[i][j]) begin
            winner[i] = 1'b0;
          end
        end
      end
      for (int r = 0; r < CODE_ROLES; r++) begin
        if (winner[r]) begin
          fetch_role[m] = 3'(r);
          address_next[m] = {role_slot[r][2:1], fetch_word[r]};
        end
      end
      read_next[m] = candidate != '0;
      issue = issue | (winner & {CODE_ROLES{advance}});
    end
    if (events.complete) begin
      write_next[write_slot[0]] = 1'b1;
      address_next[write_slot[0]] = {write_slot[2:1], write_word};
    end
  end

  // Fetch pointers and queue counts
  always_comb begin
    for (int r = 0; r < CODE_ROLES; r++) begin
      logic [3:0] feed_line;
      word_last[r] = fetch_word[r] == frame_code_words - 7'd1;
      feed_line = CODE_WIDE_ROLES[r] ? entering_tag_next.line_low : centre_feed_tag_next.line_low;
      if (!active) begin
        line_place_next[r] = place(4'(9 - r), feed_line);
      end else if (issue[r] && word_last[r]) begin
        line_place_next[r] = place(fetch_line[r] + 4'd1, feed_line);
      end else begin
        line_place_next[r] = place(fetch_line[r], feed_line);
      end
      fetch_line_n[r] = fetch_line[r];
      fetch_word_n[r] = fetch_word[r];
      if (issue[r]) begin
        if (word_last[r]) begin
          fetch_word_n[r] = 7'd0;
          fetch_line_n[r] = fetch_line[r] + 4'd1;
        end else begin
          fetch_word_n[r] = fetch_word[r] + 7'd1;
        end
      end
    end
  end

  // Pairs left until each row needs the word it fetches next, after this cycle's fetches,
  // saturated. A line is counted as W/2 pairs, as when rows come back to back.
  logic [3:0] last_length;
  logic [5:0] overwrite_last;

  always_comb begin
    last_length = 4'(frame_pairs[2:0] - 3'd1) + 4'd1;
    overwrite_last = (CENTRE_LAG > int'(last_length) + 2) ? 6'(CENTRE_LAG - int'(last_length) - 2) : 6'd0;
  end

  function automatic logic [5:0] saturate(input logic signed [12:0] pairs);
    if (pairs < 0) begin
      return 6'd0;
    end else if (pairs > 13'sd63) begin
      return 6'h3F;
    end else begin
      return pairs[5:0];
    end
  endfunction

  // Pairs from each feed to the start of the lines 1 before to 2 after its own, registered
  // from the feeds' next state: [0] the newest pair, [1] the centre rows' feed. For any width
  // and pair the four offsets lie within 12, 11, 11 and 12 bits, and the offsets of the two
  // later lines have the low bit of the two earlier ones, since they differ by twice the width.
  // Each bit is registered once, at that width.
  logic [1:0][11:0] offset_before;
  logic [1:0][10:0] offset_own;
  logic [1:0][10:1] offset_after;
  logic [1:0][11:1] offset_second;
  logic [1:0][12:0] offset_before_next;
  logic [1:0][12:0] offset_own_next;
  logic [1:0][12:0] offset_after_next;
  logic [1:0][12:0] offset_second_next;
  logic [1:0][3:0][12:0] line_offset;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      logic [12:0] pair;
      pair = 13'((f == 0) ? entering_tag_next.pair : centre_feed_tag_next.pair);
      offset_before_next[f] = -13'(frame_pairs) - pair;
      offset_own_next[f] = -pair;
      offset_after_next[f] = 13'(frame_pairs) - pair;
      offset_second_next[f] = (13'(frame_pairs) << 1) - pair;
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      offset_before[f] <= offset_before_next[f][11:0];
      offset_own[f] <= offset_own_next[f][10:0];
      offset_after[f] <= offset_after_next[f][10:1];
      offset_second[f] <= offset_second_next[f][11:1];
    end
  end

  // Offsets at the full width, sign-extended
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      line_offset[f][0] = {offset_before[f][11], offset_before[f]};
      line_offset[f][1] = {{2{offset_own[f][10]}}, offset_own[f]};
      line_offset[f][2] = {{2{offset_after[f][10]}}, offset_after[f], offset_before[f][0]};
      line_offset[f][3] = {offset_second[f][11], offset_second[f], offset_own[f][0]};
    end
  end

  // A row two lines behind is due at once, and a row two lines ahead is not fetched
  always_comb begin
    for (int r = 0; r < CODE_ROLES; r++) begin
      int                 feed;
      int                 line;
      logic signed [12:0] start;
      logic signed [12:0] next_start;
      logic               next_last;
      logic [5:0]         held;
      logic [5:0]         stepped;
      feed = CODE_WIDE_ROLES[r] ? 0 : 1;
      line = (line_place[r] == 3'd0 || line_place[r] == 3'd4) ? 1 : int'(line_place[r]) - 1;
      start = line_offset[feed][line] + 13'({fetch_word[r], 3'd0});

      // The word after a fetch starts 8 pairs later, or at the next line after the last word
      next_start = word_last[r] ? line_offset[feed][line + 1] : start + 13'sd8;
      next_last = word_last[r] ? frame_code_words == 7'd1 : fetch_word[r] + 7'd1 == frame_code_words - 7'd1;
      if (r == 0) begin
        start = start - 13'(word_last[r] ? overwrite_last : 6'(OVERWRITE_FULL));
        next_start = next_start - 13'(next_last ? overwrite_last : 6'(OVERWRITE_FULL));
      end
      held = saturate(start);
      stepped = saturate(next_start);
      if (line_place[r] == 3'd0) begin
        deadline_next[r] = 6'd0;
      end else if (line_place[r] == 3'd4) begin
        deadline_next[r] = 6'h3F;
      end else begin
        deadline_next[r] = issue[r] ? stepped : held;
      end
    end
  end

  // Precedence of each row over each other row: the earlier deadline, then the lower role.
  // The deadlines are a cycle old, which moves them all alike.
  always_comb begin
    for (int i = 0; i < CODE_ROLES; i++) begin
      for (int j = 0; j < CODE_ROLES; j++) begin
        if (i < j) begin
          precedence[i][j] = deadline[i] <= deadline[j];
        end else if (i > j) begin
          precedence[i][j] = !(deadline[j] <= deadline[i]);
        end else begin
          precedence[i][j] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    deadline <= deadline_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_place <= '0;
    end else begin
      line_place <= line_place_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_line <= '0;
      fetch_word <= '0;
      queued <= '0;
      live_line <= 4'd0;
      live_written <= 7'd0;
    end else if (!active) begin
      // Role r fetches from line 9-r on, the first line where its row is in the frame
      for (int r = 0; r < CODE_ROLES; r++) begin
        fetch_line[r] <= 4'(9 - r);
      end
      fetch_word <= '0;
      queued <= '0;
      live_line <= 4'd0;
      live_written <= 7'd0;
    end else begin
      fetch_line <= fetch_line_n;
      fetch_word <= fetch_word_n;
      for (int r = 0; r < CODE_ROLES; r++) begin
        queued[r] <= queued_now[r] + 4'(issue[r]);
      end
      live_line <= live_line_n;
      live_written <= live_written_n + 7'(complete_now);
    end
  end

endmodule
