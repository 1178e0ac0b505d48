// Shared types of the jaggy-suppression filter

package jsf_pkg;

  // Committed register set, as it crosses from the ring to clk
  typedef struct packed {
    logic        enable;
    logic [7:0]  edge_threshold;
    logic [5:0]  run_min;
    logic [10:0] frame_width;
    logic [10:0] frame_height;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{
    enable:         1'b1,
    edge_threshold: 8'h10,
    run_min:        6'd2,
    frame_width:    11'd1920,
    frame_height:   11'd1200
  };

  // Result of one frame, as it crosses from clk to the ring
  typedef struct packed {
    logic        framing_error;
    logic [21:0] count;
  } result_t;

endpackage
