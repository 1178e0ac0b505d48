// Sobel classifier on two lanes
//
// A slot that takes input pair P makes the codes of columns 2P-1 and 2P of row y+4 from
// pixel rows y+3 and y+4 (memory) and y+5 (live). Stage 1 forms the live row's sums from
// pairs P-1 and P, stage 2 adds the memory rows to get gx and gy, and stage 3 classifies.
// Codes on the frame border, of rows outside the frame and of tail slots are 0, and the last
// register pairs the odd column with the even column of the slot before, so that the code
// window receives code pair P-1 as columns 2P-2 and 2P-1.

module jsf_edge
  import jsf_video_pkg::*;
(
  input  logic              clk,
  input  logic              gated_clk,
  input  logic              rst_n,
  input  logic              advance,
  input  logic              clear,
  input  logic [31:0]       live_pair,
  input  slot_tag_t         slot_tag,
  input  logic [7:0]        threshold,
  input  logic [31:0]       row_above_word,
  input  logic [31:0]       row_centre_word,
  input  logic [15:0]       row_above_before,
  input  logic [15:0]       row_centre_before,
  output logic [31:0]       live_last,
  output logic [31:0]       live_before,
  output code_pair_t        entering_codes,
  output slot_tag_t         entering_tag,
  output slot_tag_t         entering_tag_next
);

  // Stage 1: live row
  logic [1:0][9:0]        live_sum;
  logic [1:0][8:0]        live_difference;
  slot_tag_t              stage1_tag;

  // Stage 2: gradients
  logic signed [1:0][10:0] gradient_x;
  logic signed [1:0][10:0] gradient_y;
  slot_tag_t              stage2_tag;

  // Stage 3: codes
  code_pair_t             codes;
  slot_tag_t              stage3_tag;
  logic [3:0]             even_code;
  slot_tag_t              entering_tag_data;

  // Valid bits run on the free clock, so that a clear needs no advance
  logic                   stage1_valid;
  logic                   stage2_valid;
  logic                   stage3_valid;
  logic                   entering_valid;

  // Luma of pairs P ({Cr, Y1, Cb, Y0}) and P-1
  logic [1:0][7:0] live_new;
  logic [1:0][7:0] live_old;

  assign live_new = {live_pair[23:16], live_pair[7:0]};
  assign live_old = {live_last[23:16], live_last[7:0]};

  // Stage 1
  always_ff @(posedge gated_clk) begin
    live_last <= live_pair;
    live_before <= live_last;
    live_sum[0] <= 10'(live_old[0]) + {1'b0, live_old[1], 1'b0} + 10'(live_new[0]);
    live_sum[1] <= 10'(live_old[1]) + {1'b0, live_new[0], 1'b0} + 10'(live_new[1]);
    live_difference[0] <= 9'(live_new[0]) - 9'(live_old[0]);
    live_difference[1] <= 9'(live_new[1]) - 9'(live_old[1]);
    stage1_tag <= slot_tag;
  end

  // Gradients of one lane from the memory rows at pairs P-1 and P, as luma [pair][lane]
  typedef struct packed {
    logic signed [10:0] x;
    logic signed [10:0] y;
  } gradient_t;

  function automatic gradient_t gradients(input logic [1:0][1:0][7:0] above, input logic [1:0][1:0][7:0] centre,
                                          input logic [9:0] sum, input logic [8:0] difference, input int lane);
    gradient_t result;
    logic [9:0] above_sum;
    logic signed [10:0] above_difference;
    logic signed [10:0] centre_difference;
    if (lane == 0) begin
      above_sum = 10'(above[0][0]) + {1'b0, above[0][1], 1'b0} + 10'(above[1][0]);
      above_difference = 11'(above[1][0]) - 11'(above[0][0]);
      centre_difference = 11'(centre[1][0]) - 11'(centre[0][0]);
    end else begin
      above_sum = 10'(above[0][1]) + {1'b0, above[1][0], 1'b0} + 10'(above[1][1]);
      above_difference = 11'(above[1][1]) - 11'(above[0][1]);
      centre_difference = 11'(centre[1][1]) - 11'(centre[0][1]);
    end
    result.x = above_difference + (centre_difference <<< 1) + 11'(signed'(difference));
    result.y = 11'(sum) - 11'(above_sum);
    return result;
  endfunction

  // Memory rows: an odd pair finds P-1 and P in one word, an even pair P-1 in the word before.
  // A luma word holds {Y1, Y0} of its even pair in bits 15..0 and of its odd pair in 31..16.
  // Both are worked out and the pair picks one at the end, since the words arrive late.
  logic [1:0][1:0][7:0] above_odd;
  logic [1:0][1:0][7:0] centre_odd;
  logic [1:0][1:0][7:0] above_even;
  logic [1:0][1:0][7:0] centre_even;

  assign above_odd = row_above_word;
  assign centre_odd = row_centre_word;
  assign above_even = {row_above_word[15:0], row_above_before};
  assign centre_even = {row_centre_word[15:0], row_centre_before};

  // Stage 2
  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      gradient_t odd;
      gradient_t even;
      odd = gradients(above_odd, centre_odd, live_sum[lane], live_difference[lane], lane);
      even = gradients(above_even, centre_even, live_sum[lane], live_difference[lane], lane);
      if (stage1_tag.pair[0]) begin
        gradient_x[lane] <= odd.x;
        gradient_y[lane] <= odd.y;
      end else begin
        gradient_x[lane] <= even.x;
        gradient_y[lane] <= even.y;
      end
    end
    stage2_tag <= stage1_tag;
  end

  // Stage 3
  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [10:0] magnitude_x;
      logic [10:0] magnitude_y;
      logic [11:0] magnitude;
      logic        negative_x;
      logic        negative_y;
      logic [1:0]  orientation;
      logic        sign;
      negative_x = gradient_x[lane][10];
      negative_y = gradient_y[lane][10];
      magnitude_x = negative_x ? -gradient_x[lane] : gradient_x[lane];
      magnitude_y = negative_y ? -gradient_y[lane] : gradient_y[lane];
      magnitude = {1'b0, magnitude_x} + {1'b0, magnitude_y};
      if ({1'b0, magnitude_y} >= {magnitude_x, 1'b0}) begin
        orientation = 2'd0;
        sign = negative_y;
      end else if ({1'b0, magnitude_x} >= {magnitude_y, 1'b0}) begin
        orientation = 2'd1;
        sign = negative_x;
      end else if (negative_x == negative_y) begin
        orientation = 2'd2;
        sign = negative_x;
      end else begin
        orientation = 2'd3;
        sign = negative_x;
      end
      if (magnitude == 12'd0 || magnitude < {2'b00, threshold, 2'b00}
          || !stage2_tag.valid || stage2_tag.first || stage2_tag.zero_row) begin
        codes[lane] <= 4'd0;
      end else begin
        codes[lane] <= {1'b1, sign, orientation};
      end
    end
    stage3_tag <= stage2_tag;
  end

  // Code pair of the slot before
  always_ff @(posedge gated_clk) begin
    even_code <= codes[1];
    entering_tag_data <= stage3_tag;
  end

  assign entering_codes[0] = even_code;
  assign entering_codes[1] = codes[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      entering_valid <= 1'b0;
    end else if (clear) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      entering_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= slot_tag.valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      entering_valid <= stage3_valid;
    end
  end

  always_comb begin
    entering_tag = entering_tag_data;
    entering_tag.valid = entering_valid;
    if (advance) begin
      entering_tag_next = stage3_tag;
      entering_tag_next.valid = stage3_valid && !clear;
    end else begin
      entering_tag_next = entering_tag;
      entering_tag_next.valid = entering_valid && !clear;
    end
  end

endmodule
