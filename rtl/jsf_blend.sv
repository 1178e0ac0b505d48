// Blender of the jaggy-suppression filter
//
// Each luma sample of the centre pair moves towards its lane's partner pixel by w / 64, and the pair's
// chroma towards the chroma of the partner of the lane with the larger weight. Every sample is then
// clipped to 16..235 for luma or 16..240 for chroma, and with enable clear the beat passes unchanged
// and unclipped. Stage 1 picks the partner samples and forms the differences, stage 2 scales them by
// the weights, and stage 3 rounds, adds and clips. In stage 2 each luma lane also flags whether
// its rounded step is not zero, for the frame count.

module jsf_blend (
  input  logic                  clk,
  input  logic                  enable,
  input  logic [1:0][5:0]       weight,
  input  logic [1:0][2:0]       direction,
  input  logic [2:0][2:0][31:0] pixel_window,
  output logic [31:0]           beat,
  output logic [1:0]            blended,
  output logic [1:0]            moved
);

  localparam logic [2:0] DIRECTION_UP = 3'd1;
  localparam logic [2:0] DIRECTION_DOWN = 3'd2;
  localparam logic [2:0] DIRECTION_LEFT = 3'd3;
  localparam logic [2:0] DIRECTION_RIGHT = 3'd4;

  // Samples of a beat {Cr, Y1, Cb, Y0}
  localparam int LUMA_0 = 0;
  localparam int CHROMA_B = 1;
  localparam int LUMA_1 = 2;
  localparam int CHROMA_R = 3;

  localparam logic [7:0] LOW_LIMIT = 8'd16;
  localparam logic [7:0] LUMA_HIGH_LIMIT = 8'd235;
  localparam logic [7:0] CHROMA_HIGH_LIMIT = 8'd240;

  // Window positions: row y-1+r, pair p-1+q
  localparam int ABOVE = 0;
  localparam int CENTRE = 1;
  localparam int BELOW = 2;
  localparam int LEFT = 0;
  localparam int RIGHT = 2;

  // Beat that holds the partner of lane n in the given direction, or the centre beat for none
  function automatic logic [3:0][7:0] partner_beat(
    input logic [2:0] partner_direction,
    input int n,
    input logic [2:0][2:0][31:0] window
  );
    case (partner_direction)
      DIRECTION_UP: return window[ABOVE][CENTRE];
      DIRECTION_DOWN: return window[BELOW][CENTRE];
      DIRECTION_LEFT: return (n == 0) ? window[CENTRE][LEFT] : window[CENTRE][CENTRE];
      DIRECTION_RIGHT: return (n == 0) ? window[CENTRE][CENTRE] : window[CENTRE][RIGHT];
      default: return window[CENTRE][CENTRE];
    endcase
  endfunction

  // Clip a 10-bit two's complement sum to low..high
  function automatic logic [7:0] clip(input logic [9:0] value, input logic [7:0] high);
    if (value[9] || value[8:0] < 9'(LOW_LIMIT)) begin
      return LOW_LIMIT;
    end else if (value[8:0] > 9'(high)) begin
      return high;
    end else begin
      return value[7:0];
    end
  endfunction

  // Stage 1: partner samples and differences

  logic [3:0][7:0] centre;
  logic [1:0][3:0][7:0] partner;
  logic chroma_lane;
  logic [3:0][7:0] partner_sample;

  always_comb begin
    centre = pixel_window[CENTRE][CENTRE];
    for (int n = 0; n < 2; n++) begin
      partner[n] = partner_beat(direction[n], n, pixel_window);
    end

    // Luma partner: the same lane of the pair above or below, the other lane of a pair to the side
    partner_sample[LUMA_0] = partner[0][LUMA_0];
    if (direction[0] == DIRECTION_LEFT || direction[0] == DIRECTION_RIGHT) begin
      partner_sample[LUMA_0] = partner[0][LUMA_1];
    end
    partner_sample[LUMA_1] = partner[1][LUMA_1];
    if (direction[1] == DIRECTION_LEFT || direction[1] == DIRECTION_RIGHT) begin
      partner_sample[LUMA_1] = partner[1][LUMA_0];
    end

    // Chroma follows the lane with the larger weight, lane 0 on a tie
    chroma_lane = weight[1] > weight[0];
    partner_sample[CHROMA_B] = partner[chroma_lane][CHROMA_B];
    partner_sample[CHROMA_R] = partner[chroma_lane][CHROMA_R];
  end

  logic [3:0][7:0] centre_beat_1;
  logic [3:0][8:0] difference;
  logic [1:0][4:0] luma_weight;
  logic [4:0] chroma_weight;
  logic enable_1;
  logic [1:0] blended_1;

  // Weights are at most 31
  always_ff @(posedge clk) begin
    centre_beat_1 <= centre;
    for (int s = 0; s < 4; s++) begin
      difference[s] <= {1'b0, partner_sample[s]} - {1'b0, centre[s]};
    end
    luma_weight[0] <= weight[0][4:0];
    luma_weight[1] <= weight[1][4:0];
    chroma_weight <= weight[chroma_lane][4:0];
    enable_1 <= enable;
    blended_1 <= enable ? 2'(weight[0] != 6'd0) + 2'(weight[1] != 6'd0) : 2'd0;
  end

  // Stage 2: weighted differences, w * (partner - sample) in 14-bit two's complement

  function automatic logic [13:0] weighted(input logic signed [8:0] value, input logic signed [5:0] scale);
    logic signed [13:0] scaled_value;
    scaled_value = value * scale;
    return scaled_value;
  endfunction

  logic [3:0][13:0] scaled;

  always_comb begin
    scaled[LUMA_0] = weighted(difference[LUMA_0], {1'b0, luma_weight[0]});
    scaled[CHROMA_B] = weighted(difference[CHROMA_B], {1'b0, chroma_weight});
    scaled[LUMA_1] = weighted(difference[LUMA_1], {1'b0, luma_weight[1]});
    scaled[CHROMA_R] = weighted(difference[CHROMA_R], {1'b0, chroma_weight});
  end

  // Luma steps that are not zero: the step (w * d + 32) >> 6 is zero exactly when w * d lies in
  // -32..31, that is when bits 13 to 5 of the product are all equal
  always_comb begin
    moved[0] = scaled[LUMA_0][13:5] != 9'h000 && scaled[LUMA_0][13:5] != 9'h1FF;
    moved[1] = scaled[LUMA_1][13:5] != 9'h000 && scaled[LUMA_1][13:5] != 9'h1FF;
  end

  // Bits 4 to 0 of the product cannot reach the result
  logic [3:0][7:0] centre_beat_2;
  logic [3:0][13:5] product;
  logic enable_2;
  logic [1:0] blended_2;

  always_ff @(posedge clk) begin
    centre_beat_2 <= centre_beat_1;
    for (int s = 0; s < 4; s++) begin
      product[s] <= scaled[s][13:5];
    end
    enable_2 <= enable_1;
    blended_2 <= blended_1;
  end

  // Stage 3: round, add and clip.
  // (product + 32) >> 6 equals (product >> 6) plus bit 5, so the rounding bit enters as a carry.

  logic [3:0][9:0] sum;
  logic [3:0][7:0] result;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      sum[s] = {2'b00, centre_beat_2[s]} + {{2{product[s][13]}}, product[s][13:6]} + 10'(product[s][5]);
    end
    result[LUMA_0] = clip(sum[LUMA_0], LUMA_HIGH_LIMIT);
    result[CHROMA_B] = clip(sum[CHROMA_B], CHROMA_HIGH_LIMIT);
    result[LUMA_1] = clip(sum[LUMA_1], LUMA_HIGH_LIMIT);
    result[CHROMA_R] = clip(sum[CHROMA_R], CHROMA_HIGH_LIMIT);
  end

  always_ff @(posedge clk) begin
    beat <= enable_2 ? result : centre_beat_2;
    blended <= blended_2;
  end

endmodule
