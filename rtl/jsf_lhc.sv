// Read crossbar and transport registers
//
// The capture registers at the macros reach the windows through this crossbar, one cycle
// across the die. Pixel rows go by role, since the role of each macro turns with every row:
// a transport register per role takes the word of its row when the schedule says so. Code
// rows have a queue each, filled in the cycle after the capture and emptied one word at a
// time as the code window passes the word's last pair. The enables come from the registered
// advance and slot tags of the cycle in which they act.

module jsf_lhc
  import jsf_video_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                stop,
  input  logic                                clear_next,

  // Pixel rows
  input  logic [PIXEL_MACROS-1:0][63:0]       pixel_capture,
  input  logic                                take,
  input  logic [2:0]                          base_next,
  output logic [2:0][63:0]                    window_rows,
  output logic [31:0]                         row_above_word,
  output logic [31:0]                         row_centre_word,
  output logic [15:0]                         row_above_before,
  output logic [15:0]                         row_centre_before,

  // Code rows
  input  logic [CODE_MACROS-1:0][63:0]        code_capture,
  input  logic [CODE_MACROS-1:0]              fetch_valid_next,
  input  logic [CODE_MACROS-1:0][2:0]         fetch_role_next,
  input  logic                                advance,
  input  logic [CODE_ROLES-1:0]               pop,
  input  logic [2:0]                          wide_select_next,
  input  logic [2:0]                          centre_select_next,
  output code_pair_t [CODE_ROLES-1:0]         role_feed
);

  // Pixel roles: rows y-1, y, y+1 for the window, y+3 and y+4 for the classifier
  localparam int ROLE_ABOVE = 4;
  localparam int ROLE_CENTRE = 5;

  logic                                clear;

  // Macro of each pixel role, one-hot: role j of line L reads macro (L + j) mod 6
  logic [5:0][PIXEL_MACROS-1:0]        role_select;
  logic [5:0][PIXEL_MACROS-1:0]        role_select_next;

  always_comb begin
    for (int role = 0; role < 6; role++) begin
      logic [3:0] macro;
      macro = {1'b0, base_next} + 4'(role);
      if (macro >= 4'd6) begin
        macro = macro - 4'd6;
      end
      role_select_next[role] = PIXEL_MACROS'(1) << macro;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
      role_select <= '0;
    end else begin
      clear <= clear_next;
      role_select <= role_select_next;
    end
  end

  // Word of each role through the crossbar
  logic [5:0][63:0] role_word;

  always_comb begin
    for (int role = 0; role < 6; role++) begin
      role_word[role] = '0;
      for (int m = 0; m < PIXEL_MACROS; m++) begin
        role_word[role] = role_word[role] | (pixel_capture[m] & {64{role_select[role][m]}});
      end
    end
  end

  // Luma of the classifier's rows: {Y1, Y0} of the even pair, then of the odd pair
  logic [31:0] above_luma;
  logic [31:0] centre_luma;

  assign above_luma = {role_word[ROLE_ABOVE][55:48], role_word[ROLE_ABOVE][39:32],
                       role_word[ROLE_ABOVE][23:16], role_word[ROLE_ABOVE][7:0]};
  assign centre_luma = {role_word[ROLE_CENTRE][55:48], role_word[ROLE_CENTRE][39:32],
                        role_word[ROLE_CENTRE][23:16], role_word[ROLE_CENTRE][7:0]};

  always_ff @(posedge clk) begin
    if (take) begin
      for (int role = 0; role < 3; role++) begin
        window_rows[role] <= role_word[role];
      end
      row_above_word <= above_luma;
      row_centre_word <= centre_luma;
      row_above_before <= row_above_word[31:16];
      row_centre_before <= row_centre_word[31:16];
    end
  end

  // Code fetch pipeline: the fetch is held with the macro's access registers until the advance
  // edge at which the macro reads, and the word is then captured and queued
  logic [CODE_MACROS-1:0]      fetch_valid;
  logic [CODE_MACROS-1:0][2:0] fetch_role;
  logic [CODE_MACROS-1:0]      sampled_valid;
  logic [CODE_MACROS-1:0][2:0] sampled_role;
  logic [CODE_MACROS-1:0][CODE_ROLES-1:0] captured_push;
  logic [2:0]                  wide_select;
  logic [2:0]                  centre_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= '0;
    end else if (stop) begin
      fetch_valid <= '0;
    end else if (advance) begin
      fetch_valid <= fetch_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_valid <= '0;
      captured_push <= '0;
    end else if (clear) begin
      sampled_valid <= '0;
      captured_push <= '0;
    end else begin
      sampled_valid <= fetch_valid & {CODE_MACROS{advance}};
      for (int m = 0; m < CODE_MACROS; m++) begin
        captured_push[m] <= sampled_valid[m] ? (CODE_ROLES'(1) << sampled_role[m]) : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      fetch_role <= fetch_role_next;
    end
    sampled_role <= fetch_role;
    wide_select <= wide_select_next;
    centre_select <= centre_select_next;
  end

  // Code queues, the head first. A count below zero stands for words popped before they
  // arrived; those words are dropped when they come, so the queue stays in step with the schedule.
  logic signed [CODE_ROLES-1:0][3:0] queue_count;
  logic signed [CODE_ROLES-1:0][3:0] queue_kept;
  logic [CODE_ROLES-1:0]             push;
  logic [CODE_ROLES-1:0][63:0]       push_word;
  logic [CODE_ROLES-1:0][63:0]       queue_head;

  always_comb begin
    for (int role = 0; role < CODE_ROLES; role++) begin
      queue_kept[role] = queue_count[role] - 4'(pop[role]);
      push[role] = 1'b0;
      push_word[role] = code_capture[0];
      for (int m = 0; m < CODE_MACROS; m++) begin
        if (captured_push[m][role]) begin
          push[role] = 1'b1;
          push_word[role] = code_capture[m];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (clear) begin
      queue_count <= '0;
    end else begin
      for (int role = 0; role < CODE_ROLES; role++) begin
        queue_count[role] <= queue_kept[role] + 4'(push[role]);
      end
    end
  end

  for (genvar role = 0; role < CODE_ROLES; role++) begin : g_queue
    localparam int DEPTH = CODE_DEEP_ROLES[role] ? CODE_DEPTH + 1 : CODE_DEPTH;

    logic [DEPTH-1:0][63:0] queue;

    always_ff @(posedge clk) begin
      if (pop[role]) begin
        for (int entry = 0; entry < DEPTH - 1; entry++) begin
          queue[entry] <= queue[entry + 1];
        end
      end
      if (push[role] && !queue_kept[role][3]) begin
        queue[queue_kept[role][1:0]] <= push_word[role];
      end
    end

    assign queue_head[role] = queue[0];
  end

  // Pair that each row feeds into the code window
  always_comb begin
    for (int role = 0; role < CODE_ROLES; role++) begin
      logic [2:0] select;
      select = CODE_WIDE_ROLES[role] ? wide_select : centre_select;
      role_feed[role] = queue_head[role][8 * select +: 8];
    end
  end

endmodule
