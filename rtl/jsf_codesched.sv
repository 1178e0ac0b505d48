// Access schedule of the two code memories
//
// Code row n lives in slot n mod 8, the even slots in macro 0 and the odd ones in macro 1, at
// word offsets 0, 128, 256 and 384. Each of the eight rows that the tracer reads from the
// memories has a queue of three words in the transport. One cycle ahead of the pipeline, in
// each advance cycle a macro that is not written reads the next word for the row that needs its
// next word first. A row fetches its words in order, at most one line ahead of its feed and
// never before the word is written, and the newest row's words are written as they complete.

module jsf_codesched
  import jsf_video_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             advance,
  input  logic                             advance_next,
  input  logic                             opening_next,
  input  logic                             active_next,
  input  logic [6:0]                       frame_code_words,
  input  logic [9:0]                       frame_pairs,
  input  slot_tag_t                        entering_tag,
  input  slot_tag_t                        centre_feed_tag,
  output logic [CODE_MACROS-1:0]           read_next,
  output logic [CODE_MACROS-1:0]           write_next,
  output logic [CODE_MACROS-1:0][8:0]      address_next,
  output logic [CODE_MACROS-1:0]           fetch_valid,
  output logic [CODE_MACROS-1:0][2:0]      fetch_role
);

  localparam logic signed [2:0] QUEUE_FULL = 3'(CODE_DEPTH);

  // Roles of the wide rows, fed at the newest pair; the others are fed at the centre
  localparam logic [CODE_ROLES-1:0] WIDE_ROLES = 8'b0011_1000;

  logic [CODE_ROLES-1:0][3:0] fetch_line;
  logic [CODE_ROLES-1:0][6:0] fetch_word;
  logic signed [CODE_ROLES-1:0][2:0] queued;
  logic [3:0]                 live_line;
  logic [6:0]                 live_written;
  logic                       write_pending;
  logic [2:0]                 write_slot;
  logic [6:0]                 write_word;
  logic [3:0]                 write_line;

  logic [CODE_ROLES-1:0][3:0] fetch_line_n;
  logic [CODE_ROLES-1:0][6:0] fetch_word_n;
  logic signed [CODE_ROLES-1:0][2:0] queued_n;
  logic signed [CODE_ROLES-1:0][2:0] queued_now;
  logic [3:0]                 live_line_n;
  logic [6:0]                 live_written_n;
  logic                       write_pending_n;
  logic [2:0]                 write_slot_n;
  logic [6:0]                 write_word_n;
  logic [3:0]                 write_line_n;

  logic                       complete_now;
  logic                       centre_end;
  logic                       write_due;
  logic                       write_issue;
  logic [CODE_ROLES-1:0][2:0] role_slot;
  logic [CODE_ROLES-1:0]      role_ready;
  logic [CODE_MACROS-1:0]     macro_busy;
  logic [CODE_ROLES-1:0]      issue;
  logic [CODE_ROLES-1:0][5:0] deadline_next;
  logic [CODE_ROLES-1:0][CODE_ROLES-1:0] precedence_next;
  logic [CODE_ROLES-1:0][CODE_ROLES-1:0] precedence;
  logic [3:0]                 row_distance;
  logic [3:0]                 line_ahead;

  // Events at the coming edge
  assign complete_now = advance && entering_tag.valid && (entering_tag.last || entering_tag.pair[2:0] == 3'd7);
  assign centre_end = advance && centre_feed_tag.valid && (centre_feed_tag.last || centre_feed_tag.pair[2:0] == 3'd7);

  always_comb begin
    live_line_n = live_line;
    live_written_n = live_written;
    if (advance && entering_tag.valid && entering_tag.first) begin
      live_line_n = entering_tag.line_low;
      live_written_n = 7'd0;
    end

    write_slot_n = write_slot;
    write_word_n = write_word;
    write_line_n = write_line;
    if (complete_now) begin
      write_slot_n = 3'(entering_tag.line_low - 4'd1);
      write_word_n = entering_tag.pair[9:3];
      write_line_n = entering_tag.line_low;
    end
    write_due = write_pending || complete_now;
    write_issue = write_due && advance_next;
    write_pending_n = write_due && !advance_next;

    // A row of the frame pops its word at the word's last pair; rows above the frame are never fetched
    for (int r = 0; r < CODE_ROLES; r++) begin
      queued_now[r] = queued[r];
      if (WIDE_ROLES[r] ? (complete_now && entering_tag.line_sat >= 4'(9 - r))
                        : (centre_end && centre_feed_tag.line_sat >= 4'(9 - r))) begin
        queued_now[r] = queued[r] - 3'sd1;
      end
    end
  end

  // Fetch candidates. A due write holds its macro, whether or not the next edge advances,
  // since a read needs the advance as well.
  always_comb begin
    macro_busy = '0;
    if (write_due) begin
      macro_busy[write_slot_n[0]] = 1'b1;
    end
    for (int r = 0; r < CODE_ROLES; r++) begin
      role_slot[r] = 3'(fetch_line[r] + 4'd7 + 4'(r));
      row_distance = fetch_line[r] - live_line_n + 4'(r) - 4'd8;
      role_ready[r] = active_next && queued_now[r] != QUEUE_FULL
                      && !macro_busy[role_slot[r][0]];
      if (row_distance != 4'd0 && !row_distance[3]) begin
        role_ready[r] = 1'b0;
      end
      if (row_distance == 4'd0 && fetch_word[r] >= live_written_n) begin
        role_ready[r] = 1'b0;
      end

      // At most one line ahead of the row's own feed
      line_ahead = fetch_line[r] - (WIDE_ROLES[r] ? entering_tag.line_low : centre_feed_tag.line_low);
      if (line_ahead != 4'd0 && line_ahead != 4'd1 && !line_ahead[3]) begin
        role_ready[r] = 1'b0;
      end
    end
  end

  // Pairs left until each row needs the word it fetches next, saturated
  always_comb begin
    for (int r = 0; r < CODE_ROLES; r++) begin
      logic [3:0]  feed_line;
      logic [9:0]  feed_pair;
      logic [3:0]  ahead;
      logic [11:0] line_start;
      logic [12:0] deadline;
      feed_line = WIDE_ROLES[r] ? entering_tag.line_low : centre_feed_tag.line_low;
      feed_pair = WIDE_ROLES[r] ? entering_tag.pair : centre_feed_tag.pair;
      ahead = fetch_line[r] - feed_line;
      if (ahead[3] || ahead == 4'd0) begin
        line_start = 12'd0;
      end else if (ahead == 4'd1) begin
        line_start = 12'(frame_pairs);
      end else begin
        line_start = 12'(frame_pairs) << 1;
      end
      deadline = {1'b0, line_start} + {3'd0, fetch_word[r], 3'd0} - 13'(feed_pair);
      if (deadline[12]) begin
        deadline_next[r] = 6'd0;
      end else if (deadline[11:6] != 6'd0) begin
        deadline_next[r] = 6'h3F;
      end else begin
        deadline_next[r] = deadline[5:0];
      end
    end
  end

  // Precedence of each row over each other row for the next cycle's choice: the earlier
  // deadline, then the lower role. Registering the comparisons keeps the choice shallow.
  always_comb begin
    for (int i = 0; i < CODE_ROLES; i++) begin
      for (int j = 0; j < CODE_ROLES; j++) begin
        precedence_next[i][j] = (deadline_next[i] < deadline_next[j])
                                || (deadline_next[i] == deadline_next[j] && i < j);
      end
    end
  end

  always_ff @(posedge clk) begin
    precedence <= precedence_next;
  end

  // One fetch a macro: the ready row that takes precedence over every other ready row
  always_comb begin
    issue = '0;
    read_next = '0;
    address_next = '0;
    fetch_valid = '0;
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
      fetch_valid[m] = (candidate != '0) && advance_next;
      read_next[m] = fetch_valid[m];
      if (!fetch_valid[m]) begin
        address_next[m] = '0;
      end
      issue = issue | (winner & {CODE_ROLES{advance_next}});
    end

    write_next = '0;
    if (write_issue) begin
      write_next[write_slot_n[0]] = 1'b1;
      address_next[write_slot_n[0]] = {write_slot_n[2:1], write_word_n};
    end
  end

  // Fetch pointers and queue counts
  always_comb begin
    for (int r = 0; r < CODE_ROLES; r++) begin
      fetch_line_n[r] = fetch_line[r];
      fetch_word_n[r] = fetch_word[r];
      queued_n[r] = queued_now[r] + 3'(issue[r]);
      if (issue[r]) begin
        if (fetch_word[r] == frame_code_words - 7'd1) begin
          fetch_word_n[r] = 7'd0;
          fetch_line_n[r] = fetch_line[r] + 4'd1;
        end else begin
          fetch_word_n[r] = fetch_word[r] + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_line <= '0;
      fetch_word <= '0;
      queued <= '0;
      live_line <= 4'd0;
      live_written <= 7'd0;
      write_pending <= 1'b0;
      write_slot <= 3'd0;
      write_word <= 7'd0;
      write_line <= 4'd0;
    end else if (opening_next) begin
      // Role r fetches from line 9-r on, the first line where its row is in the frame
      for (int r = 0; r < CODE_ROLES; r++) begin
        fetch_line[r] <= 4'(9 - r);
      end
      fetch_word <= '0;
      queued <= '0;
      live_line <= 4'd0;
      live_written <= 7'd0;
      write_pending <= 1'b0;
    end else begin
      fetch_line <= fetch_line_n;
      fetch_word <= fetch_word_n;
      queued <= queued_n;
      live_line <= live_line_n;
      live_written <= live_written_n + {6'd0, write_issue && write_line_n == live_line_n};
      write_pending <= write_pending_n;
      write_slot <= write_slot_n;
      write_word <= write_word_n;
      write_line <= write_line_n;
    end
  end

endmodule
