// Pixel window of rows y-1, y and y+1
//
// The rows are read from the memories beside the classifier's rows, one pair a slot, and
// carried here until the blender reaches them. Each advance shifts every row by one pair.
// A pair fed in stays LOOKAHEAD + 10 advances until it is the centre of the blender's window,
// which matches the code window, the tracer and the fitter in front of the blender.

module jsf_pixwin #(
  parameter int TRACE_REACH = 16
) (
  input  logic                  gated_clk,
  input  logic                  odd_pair,
  input  logic [2:0][63:0]      window_rows,
  output logic [2:0][2:0][31:0] pixel_window
);

  localparam int HALF_REACH = (TRACE_REACH + 1) / 2;
  localparam int LOOKAHEAD = HALF_REACH + 1;
  localparam int CENTRE = LOOKAHEAD + 10;
  localparam int DEPTH = CENTRE + 2;

  logic                          feed_odd;
  logic [2:0][DEPTH-1:0][31:0]   row_pairs;

  always_ff @(posedge gated_clk) begin
    feed_odd <= odd_pair;
    for (int r = 0; r < 3; r++) begin
      row_pairs[r][0] <= feed_odd ? window_rows[r][63:32] : window_rows[r][31:0];
      for (int k = 1; k < DEPTH; k++) begin
        row_pairs[r][k] <= row_pairs[r][k - 1];
      end
    end
  end

  // Window of the blender: [row][pair p-1+q]
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int q = 0; q < 3; q++) begin
        pixel_window[r][q] = row_pairs[r][CENTRE + 1 - q];
      end
    end
  end

endmodule
