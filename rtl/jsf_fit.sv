// Segment fitter of the jaggy-suppression filter
//
// Each lane turns its traced run into a coverage weight w = ((L - 1 - 2d) * RECIP[L]) >> 6 and the
// direction of its partner pixel. Stage 1 looks up RECIP[L] and forms L - 1 - 2d, stage 2 multiplies
// the low and high three bits of L - 1 - 2d separately, and stage 3 adds the two products, clears the
// weight of a run that is not blended and the direction of a zero weight.

module jsf_fit #(
  parameter int TRACE_REACH = 16
) (
  input  logic            clk,
  input  logic [5:0]      run_min,
  input  logic [1:0][1:0] trace_kind,
  input  logic [1:0][5:0] trace_length,
  input  logic [1:0][4:0] trace_distance,
  input  logic [1:0][1:0] trace_step,
  output logic [1:0][5:0] weight,
  output logic [1:0][2:0] direction
);

  localparam int LONGEST = 2 * TRACE_REACH + 1;

  localparam logic [1:0] KIND_HORIZONTAL = 2'd1;
  localparam logic [1:0] KIND_VERTICAL = 2'd2;
  localparam logic [1:0] STEP_NONE = 2'd0;
  localparam logic [1:0] STEP_BACK = 2'd1;

  localparam logic [2:0] DIRECTION_NONE = 3'd0;
  localparam logic [2:0] DIRECTION_UP = 3'd1;
  localparam logic [2:0] DIRECTION_DOWN = 3'd2;
  localparam logic [2:0] DIRECTION_LEFT = 3'd3;
  localparam logic [2:0] DIRECTION_RIGHT = 3'd4;

  // RECIP[L] = floor(2048 / L) for L = 2 to LONGEST.
  // L = 1 reads 0 in place of 2048 because its L - 1 - 2d is 0, and longer runs do not occur.
  typedef logic [63:0][10:0] reciprocal_table_t;

  function automatic reciprocal_table_t reciprocal_table();
    reciprocal_table_t table_value;
    table_value = '0;
    for (int length = 2; length <= LONGEST; length++) begin
      table_value[length] = 11'(2048 / length);
    end
    return table_value;
  endfunction

  localparam reciprocal_table_t RECIP = reciprocal_table();

  // Stage 1: reciprocal, L - 1 - 2d, blend condition, partner direction

  logic [1:0][10:0] reciprocal;
  logic [1:0][5:0] numerator;
  logic [1:0] run_blended;
  logic [1:0][2:0] run_direction;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      reciprocal[n] <= RECIP[trace_length[n]];
      numerator[n] <= trace_length[n] - 6'd1 - {trace_distance[n], 1'b0};
      run_blended[n] <= (trace_kind[n] == KIND_HORIZONTAL || trace_kind[n] == KIND_VERTICAL)
                        && trace_step[n] != STEP_NONE
                        && trace_length[n] >= run_min;
      if (trace_kind[n] == KIND_VERTICAL) begin
        run_direction[n] <= (trace_step[n] == STEP_BACK) ? DIRECTION_LEFT : DIRECTION_RIGHT;
      end else begin
        run_direction[n] <= (trace_step[n] == STEP_BACK) ? DIRECTION_UP : DIRECTION_DOWN;
      end
    end
  end

  // Stage 2: partial products.
  // The whole product is below 2048 because (L - 1) * floor(2048 / L) < 2048, so we form both partial
  // products modulo 2048. The high one counts 8 times and so needs only its low 8 bits, and bits 2 to 0
  // of the low one cannot reach the weight.

  logic [1:0][10:0] low_partial;
  logic [1:0][7:0] high_partial;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      low_partial[n] = 11'(numerator[n][2:0]) * reciprocal[n];
      high_partial[n] = 8'(numerator[n][5:3]) * reciprocal[n][7:0];
    end
  end

  logic [1:0][10:3] product_low;
  logic [1:0][7:0] product_high;
  logic [1:0] product_blended;
  logic [1:0][2:0] product_direction;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      product_low[n] <= low_partial[n][10:3];
      product_high[n] <= high_partial[n];
      product_blended[n] <= run_blended[n];
      product_direction[n] <= run_direction[n];
    end
  end

  // Stage 3: weight and direction

  logic [1:0][7:0] product_sum;
  logic [1:0][4:0] coverage;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      product_sum[n] = product_low[n] + product_high[n];
      coverage[n] = product_blended[n] ? product_sum[n][7:3] : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      weight[n] <= {1'b0, coverage[n]};
      direction[n] <= (coverage[n] != 5'd0) ? product_direction[n] : DIRECTION_NONE;
    end
  end

endmodule
