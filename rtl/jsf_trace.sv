// Run tracer of the jaggy-suppression filter
//
// Each lane follows the code of its pixel along the row (reach TRACE_REACH) for a strong horizontal
// code, or along the column (reach 4) for a strong vertical code, finds the step at both ends of the
// run, and reports the run length with the distance and step of the nearer end.
// A run is a chain of equal neighbours, and a step compares the code beside the first pixel past the
// run with the code of the run's last pixel, which is the centre code. So every comparison is between
// neighbours in the window and is shared by both lanes.
// Stage 1 compares neighbours, stage 2 finds the extent and step of each end, stage 3 picks the nearer
// end, and stages 4 and 5 delay the result to the pipeline's latency.

module jsf_trace #(
  parameter int TRACE_REACH = 16
) (
  input  logic                               clk,
  input  logic [2:0][2*TRACE_REACH+1:0][3:0] row_codes,
  input  logic [8:0][3:0][3:0]               column_codes,
  output logic [1:0][1:0]                    trace_kind,
  output logic [1:0][5:0]                    trace_length,
  output logic [1:0][4:0]                    trace_distance,
  output logic [1:0][1:0]                    trace_step
);

  localparam int LAST_COLUMN = 2 * TRACE_REACH + 1;
  localparam int COLUMN_REACH = 4;

  // Window rows: row_codes holds rows y-1, y, y+1, column_codes rows y-4 to y+4
  localparam int ROW_ABOVE = 0;
  localparam int ROW_CENTRE = 1;
  localparam int ROW_BELOW = 2;
  localparam int COLUMN_CENTRE = 4;

  // Code fields
  localparam int CODE_STRONG = 3;
  localparam logic [1:0] ORIENTATION_HORIZONTAL = 2'd0;
  localparam logic [1:0] ORIENTATION_VERTICAL = 2'd1;

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_HORIZONTAL = 2'd1;
  localparam logic [1:0] KIND_VERTICAL = 2'd2;

  // Step 1 is -1 (up or left), step 2 is +1 (down or right)
  localparam logic [1:0] STEP_NONE = 2'd0;
  localparam logic [1:0] STEP_BACK = 2'd1;
  localparam logic [1:0] STEP_FORWARD = 2'd2;

  typedef struct packed {
    logic [4:0] extent;
    logic [1:0] step;
  } run_end_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [5:0] length;
    logic [4:0] distance;
    logic [1:0] step;
  } trace_t;

  // Extent and step of one end of a run.
  // same[k] says that the code k pixels out equals the code k-1 pixels out, back[k] and forward[k]
  // that the code beside pixel k (above or left, below or right) equals the code k-1 pixels out.
  // A vertical end leaves the bits past 4 clear, so its extent stops at 4 without a step.
  function automatic run_end_t trace_end(
    input logic [TRACE_REACH:1] same,
    input logic [TRACE_REACH:1] back,
    input logic [TRACE_REACH:1] forward
  );
    logic [TRACE_REACH:0] running;
    logic [TRACE_REACH:1] first_break;
    logic step_back;
    logic step_forward;
    run_end_t result;

    // Pixels still in the run
    running[0] = 1'b1;
    for (int k = 1; k <= TRACE_REACH; k++) begin
      running[k] = running[k-1] & same[k];
    end

    // First pixel past the run
    for (int k = 1; k <= TRACE_REACH; k++) begin
      first_break[k] = running[k-1] & ~same[k];
    end

    // Step at that pixel
    step_back = |(first_break & back);
    step_forward = |(first_break & forward);
    if (step_back) begin
      result.step = STEP_BACK;
    end else if (step_forward) begin
      result.step = STEP_FORWARD;
    end else begin
      result.step = STEP_NONE;
    end

    // Extent from the one-hot end position
    result.extent = running[TRACE_REACH] ? 5'(TRACE_REACH) : 5'd0;
    for (int k = 1; k < TRACE_REACH; k++) begin
      if (first_break[k+1]) begin
        result.extent = result.extent | 5'(k);
      end
    end
    return result;
  endfunction

  // Stage 1: neighbour comparisons and centre kinds

  // row_match[j]: code j of row y equals code j-1
  // right_up[j], right_down[j]: code j of row y-1, y+1 equals code j-1 of row y (a right end at j)
  // left_up[j], left_down[j]: code j of row y-1, y+1 equals code j+1 of row y (a left end at j)
  logic [LAST_COLUMN:1] row_match;
  logic [LAST_COLUMN:TRACE_REACH+1] right_up;
  logic [LAST_COLUMN:TRACE_REACH+1] right_down;
  logic [TRACE_REACH:0] left_up;
  logic [TRACE_REACH:0] left_down;

  // Per lane, k lines out: lower_match[k] says code (x, y+k) equals code (x, y+k-1),
  // lower_left[k] and lower_right[k] that code (x-1, y+k) and (x+1, y+k) equal code (x, y+k-1).
  // The upper end alike, with y-k and y-k+1.
  logic [1:0][COLUMN_REACH:1] lower_match;
  logic [1:0][COLUMN_REACH:1] lower_left;
  logic [1:0][COLUMN_REACH:1] lower_right;
  logic [1:0][COLUMN_REACH:1] upper_match;
  logic [1:0][COLUMN_REACH:1] upper_left;
  logic [1:0][COLUMN_REACH:1] upper_right;
  logic [1:0][1:0] centre_kind;

  always_ff @(posedge clk) begin
    for (int j = 1; j <= LAST_COLUMN; j++) begin
      row_match[j] <= row_codes[ROW_CENTRE][j] == row_codes[ROW_CENTRE][j-1];
    end

    for (int j = TRACE_REACH + 1; j <= LAST_COLUMN; j++) begin
      right_up[j] <= row_codes[ROW_ABOVE][j] == row_codes[ROW_CENTRE][j-1];
      right_down[j] <= row_codes[ROW_BELOW][j] == row_codes[ROW_CENTRE][j-1];
    end

    for (int j = 0; j <= TRACE_REACH; j++) begin
      left_up[j] <= row_codes[ROW_ABOVE][j] == row_codes[ROW_CENTRE][j+1];
      left_down[j] <= row_codes[ROW_BELOW][j] == row_codes[ROW_CENTRE][j+1];
    end

    // Lane n has its pixel in column n+1 of column_codes
    for (int n = 0; n < 2; n++) begin
      for (int k = 1; k <= COLUMN_REACH; k++) begin
        lower_match[n][k] <= column_codes[COLUMN_CENTRE+k][n+1] == column_codes[COLUMN_CENTRE+k-1][n+1];
        lower_left[n][k] <= column_codes[COLUMN_CENTRE+k][n] == column_codes[COLUMN_CENTRE+k-1][n+1];
        lower_right[n][k] <= column_codes[COLUMN_CENTRE+k][n+2] == column_codes[COLUMN_CENTRE+k-1][n+1];
        upper_match[n][k] <= column_codes[COLUMN_CENTRE-k][n+1] == column_codes[COLUMN_CENTRE-k+1][n+1];
        upper_left[n][k] <= column_codes[COLUMN_CENTRE-k][n] == column_codes[COLUMN_CENTRE-k+1][n+1];
        upper_right[n][k] <= column_codes[COLUMN_CENTRE-k][n+2] == column_codes[COLUMN_CENTRE-k+1][n+1];
      end
    end

    for (int n = 0; n < 2; n++) begin
      if (!row_codes[ROW_CENTRE][TRACE_REACH+n][CODE_STRONG]) begin
        centre_kind[n] <= KIND_NONE;
      end else if (row_codes[ROW_CENTRE][TRACE_REACH+n][1:0] == ORIENTATION_HORIZONTAL) begin
        centre_kind[n] <= KIND_HORIZONTAL;
      end else if (row_codes[ROW_CENTRE][TRACE_REACH+n][1:0] == ORIENTATION_VERTICAL) begin
        centre_kind[n] <= KIND_VERTICAL;
      end else begin
        centre_kind[n] <= KIND_NONE;
      end
    end
  end

  // Stage 2: both ends of each lane's run.
  // The forward end is the right or lower one, which takes ties.

  // Bits in order of distance from the pixel, the nearest first
  function automatic logic [TRACE_REACH:1] outward(input logic [TRACE_REACH:1] bits);
    logic [TRACE_REACH:1] reversed;
    for (int k = 1; k <= TRACE_REACH; k++) begin
      reversed[k] = bits[TRACE_REACH+1-k];
    end
    return reversed;
  endfunction

  run_end_t [1:0] right_end;
  run_end_t [1:0] left_end;
  run_end_t [1:0] lower_end;
  run_end_t [1:0] upper_end;

  // Lane n has its pixel in column TRACE_REACH+n of row_codes
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      right_end[n] = trace_end(row_match[TRACE_REACH+n+1 +: TRACE_REACH],
                               right_up[TRACE_REACH+n+1 +: TRACE_REACH],
                               right_down[TRACE_REACH+n+1 +: TRACE_REACH]);
      left_end[n] = trace_end(outward(row_match[n+1 +: TRACE_REACH]),
                              outward(left_up[n +: TRACE_REACH]),
                              outward(left_down[n +: TRACE_REACH]));
      lower_end[n] = trace_end(TRACE_REACH'(lower_match[n]),
                               TRACE_REACH'(lower_left[n]),
                               TRACE_REACH'(lower_right[n]));
      upper_end[n] = trace_end(TRACE_REACH'(upper_match[n]),
                               TRACE_REACH'(upper_left[n]),
                               TRACE_REACH'(upper_right[n]));
    end
  end

  logic [1:0][1:0] run_kind;
  run_end_t [1:0] forward_end;
  run_end_t [1:0] backward_end;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      run_kind[n] <= centre_kind[n];
      if (centre_kind[n] == KIND_VERTICAL) begin
        forward_end[n] <= lower_end[n];
        backward_end[n] <= upper_end[n];
      end else begin
        forward_end[n] <= right_end[n];
        backward_end[n] <= left_end[n];
      end

      // No step without a run
      if (centre_kind[n] == KIND_NONE) begin
        forward_end[n].step <= STEP_NONE;
        backward_end[n].step <= STEP_NONE;
      end
    end
  end

  // Stage 3: length and nearer end

  trace_t [1:0] nearer_end;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      nearer_end[n].kind <= run_kind[n];
      nearer_end[n].length <= 6'(forward_end[n].extent) + 6'(backward_end[n].extent) + 6'd1;
      if (forward_end[n].extent <= backward_end[n].extent) begin
        nearer_end[n].distance <= forward_end[n].extent;
        nearer_end[n].step <= forward_end[n].step;
      end else begin
        nearer_end[n].distance <= backward_end[n].extent;
        nearer_end[n].step <= backward_end[n].step;
      end
    end
  end

  // Stages 4 and 5: delay

  trace_t [1:0] nearer_end_delay;
  trace_t [1:0] trace_result;

  always_ff @(posedge clk) begin
    nearer_end_delay <= nearer_end;
    trace_result <= nearer_end_delay;
  end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      trace_kind[n] = trace_result[n].kind;
      trace_length[n] = trace_result[n].length;
      trace_distance[n] = trace_result[n].distance;
      trace_step[n] = trace_result[n].step;
    end
  end

endmodule
