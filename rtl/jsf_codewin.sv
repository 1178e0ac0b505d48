// Code window in front of the run tracer
//
// Holds the codes that the tracer reads around centre pair p, rows y-1, y and y+1 over pairs
// p-HALF_REACH to p+HALF_REACH and the other six rows over pairs p-1 to p+1, and shifts by one
// pair each advance. The wide rows enter at the newest pair and keep raw codes right of the
// centre, the centre rows enter at pair p+1, and the live row y+4 waits in a raw line until it
// reaches p+1. The output registers hold the codes masked for the centre, so that a pair of
// another line, of no line or of a row above the frame reads 0, and since columns left of the
// centre only ever lose their line they shift as masked codes. The newest row's pairs are also
// assembled into memory words.

module jsf_codewin
  import jsf_video_pkg::*;
#(
  parameter int TRACE_REACH = 16
) (
  input  logic                               clk,
  input  logic                               gated_clk,
  input  logic                               rst_n,
  input  logic                               advance,
  input  logic                               clear,
  input  code_pair_t                         entering_codes,
  input  slot_tag_t                          entering_tag,
  input  code_pair_t [CODE_ROLES-1:0]        role_feed,
  output logic [2:0][2*TRACE_REACH+1:0][3:0] row_codes,
  output logic [8:0][3:0][3:0]               column_codes,
  output slot_tag_t                          centre_tag,
  output slot_tag_t                          centre_feed_tag_next,
  output logic [63:0]                        code_word
);

  localparam int HALF_REACH = (TRACE_REACH + 1) / 2;

  // Rows of column_codes: roles 0..7 are rows y-4..y+3, row 8 is the live row y+4
  localparam int WIDE_FIRST_ROLE = 3;

  // Tags of pairs p to p+HALF_REACH, valid bits kept apart on the free clock
  slot_tag_t [HALF_REACH:0]                  tag_data;
  logic [HALF_REACH:0]                       tag_valid;
  slot_tag_t [HALF_REACH:0]                  tag_position;
  slot_tag_t [HALF_REACH:0]                  tag_next;

  // Wide rows y-1, y, y+1
  code_pair_t [2:0][HALF_REACH:1]            wide_raw;
  code_pair_t [2:0][2*HALF_REACH:0]          wide_masked;

  // Centre rows y-4, y-3, y-2, y+2, y+3 (roles 0, 1, 2, 6, 7)
  localparam int CENTRE_ROWS = 5;
  code_pair_t [CENTRE_ROWS-1:0]              centre_raw;
  code_pair_t [CENTRE_ROWS-1:0][2:0]         centre_masked;

  function automatic int centre_role(input int row);
    return (row < WIDE_FIRST_ROLE) ? row : row + 3;
  endfunction

  // Live row y+4
  code_pair_t [HALF_REACH:1]                 live_raw;
  code_pair_t [2:0]                          live_masked;

  logic [HALF_REACH:0]                       right_open;
  logic                                      open_so_far;
  logic                                      same_line;
  logic [8:0]                                row_open;

  always_comb begin
    for (int k = 0; k <= HALF_REACH; k++) begin
      tag_position[k] = tag_data[k];
      tag_position[k].valid = tag_valid[k];
    end
  end

  // Tags after the advance
  always_comb begin
    for (int k = 0; k < HALF_REACH; k++) begin
      tag_next[k] = tag_position[k + 1];
    end
    tag_next[HALF_REACH] = entering_tag;

    // A pair right of the centre is in its line while no pair between them ends the line
    open_so_far = tag_next[0].valid;
    for (int k = 0; k <= HALF_REACH; k++) begin
      right_open[k] = open_so_far;
      open_so_far = open_so_far && !tag_next[k].last;
    end
    same_line = tag_next[0].valid && !tag_next[0].first;

    // Rows above the frame: row y-4+i exists from line 9-i on
    for (int i = 0; i < 9; i++) begin
      row_open[i] = 4'(i) >= 4'd9 - tag_next[0].line_sat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else if (clear) begin
      tag_valid <= '0;
    end else if (advance) begin
      for (int k = 0; k <= HALF_REACH; k++) begin
        tag_valid[k] <= tag_next[k].valid;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    tag_data <= tag_next;
  end

  // Wide rows
  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < 3; r++) begin
      code_pair_t feed;
      feed = role_feed[WIDE_FIRST_ROLE + r];
      for (int k = 1; k < HALF_REACH; k++) begin
        wide_raw[r][k] <= wide_raw[r][k + 1];
      end
      wide_raw[r][HALF_REACH] <= feed;

      // Index HALF_REACH + k holds pair p+k
      for (int k = 0; k < HALF_REACH; k++) begin
        wide_masked[r][HALF_REACH + k] <= (right_open[k] && row_open[WIDE_FIRST_ROLE + r]) ? wide_raw[r][k + 1] : '0;
      end
      wide_masked[r][2 * HALF_REACH] <= (right_open[HALF_REACH] && row_open[WIDE_FIRST_ROLE + r]) ? feed : '0;
      for (int k = 0; k < HALF_REACH; k++) begin
        wide_masked[r][k] <= same_line ? wide_masked[r][k + 1] : '0;
      end
    end
  end

  // Centre rows
  always_ff @(posedge gated_clk) begin
    for (int row = 0; row < CENTRE_ROWS; row++) begin
      centre_raw[row] <= role_feed[centre_role(row)];
      centre_masked[row][2] <= (right_open[1] && row_open[centre_role(row)]) ? role_feed[centre_role(row)] : '0;
      centre_masked[row][1] <= (right_open[0] && row_open[centre_role(row)]) ? centre_raw[row] : '0;
      centre_masked[row][0] <= same_line ? centre_masked[row][1] : '0;
    end
  end

  // Live row
  always_ff @(posedge gated_clk) begin
    for (int k = 1; k < HALF_REACH; k++) begin
      live_raw[k] <= live_raw[k + 1];
    end
    live_raw[HALF_REACH] <= entering_codes;
    live_masked[2] <= right_open[1] ? live_raw[2] : '0;
    live_masked[1] <= right_open[0] ? live_raw[1] : '0;
    live_masked[0] <= same_line ? live_masked[1] : '0;
  end

  // Newest row assembled into memory words of eight pairs
  // The byte is chosen by a decoded loop because Yosys read a computed part-select base here
  // as zero, so the netlist wrote every pair into byte 0.
  always_ff @(posedge gated_clk) begin
    if (entering_tag.valid) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (entering_tag.pair[2:0] == 3'(slot)) begin
          code_word[8 * slot +: 8] <= entering_codes;
        end
      end
    end
  end

  // Tracer inputs: row_codes[r][j] is column 2p-R+j, column_codes[i][k] column 2p-1+k
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int j = 0; j <= 2 * TRACE_REACH + 1; j++) begin
        int offset;
        offset = j - TRACE_REACH + 2 * HALF_REACH;
        row_codes[r][j] = wide_masked[r][offset / 2][offset % 2];
      end
    end
    for (int i = 0; i < 9; i++) begin
      logic [3:0] left_odd;
      code_pair_t middle;
      logic [3:0] right_even;
      if (i == 8) begin
        left_odd = live_masked[0][1];
        middle = live_masked[1];
        right_even = live_masked[2][0];
      end else if (i >= WIDE_FIRST_ROLE && i <= WIDE_FIRST_ROLE + 2) begin
        left_odd = wide_masked[i - WIDE_FIRST_ROLE][HALF_REACH - 1][1];
        middle = wide_masked[i - WIDE_FIRST_ROLE][HALF_REACH];
        right_even = wide_masked[i - WIDE_FIRST_ROLE][HALF_REACH + 1][0];
      end else begin
        left_odd = centre_masked[(i < WIDE_FIRST_ROLE) ? i : i - 3][0][1];
        middle = centre_masked[(i < WIDE_FIRST_ROLE) ? i : i - 3][1];
        right_even = centre_masked[(i < WIDE_FIRST_ROLE) ? i : i - 3][2][0];
      end
      column_codes[i][0] = left_odd;
      column_codes[i][1] = middle[0];
      column_codes[i][2] = middle[1];
      column_codes[i][3] = right_even;
    end
  end

  assign centre_tag = tag_position[0];
  assign centre_feed_tag_next = advance ? tag_position[3] : tag_position[2];

endmodule
