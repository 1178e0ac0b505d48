// Types and constants of the video pipeline

package jsf_video_pkg;

  // Kind of a pipeline slot
  typedef enum logic [1:0] {
    SLOT_NONE = 2'd0,
    SLOT_BEAT = 2'd1,
    SLOT_VIRTUAL = 2'd2,
    SLOT_TAIL = 2'd3
  } slot_kind_t;

  // Tag that travels with a slot. The line index counts the input rows of the frame,
  // so input line L carries the codes of row L-1 and the output of row L-5. The last
  // output row of a frame is marked, so that its last beat closes the frame's count.
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [9:0] pair;
    logic [3:0] line_low;
    logic [3:0] line_sat;
    logic       zero_row;
    logic       out_row;
    logic       out_top;
    logic       out_bottom;
  } slot_tag_t;

  // Code pair: [0] the even column, [1] the odd column
  typedef logic [1:0][3:0] code_pair_t;

  localparam int PIXEL_MACROS = 6;
  localparam int CODE_MACROS = 2;
  localparam int CODE_ROLES = 8;
  localparam int CODE_DEPTH = 3;

  // Code roles 0..7 are rows y-4..y+3. The wide rows y-1, y and y+1 are fed at the newest pair
  // and the others at the centre. Rows y-4 and y-3 queue one word more, which the schedule
  // needs at W = 18 and 20 with rows back to back.
  localparam logic [CODE_ROLES-1:0] CODE_WIDE_ROLES = 8'b0011_1000;
  localparam logic [CODE_ROLES-1:0] CODE_DEEP_ROLES = 8'b0000_0011;

endpackage
