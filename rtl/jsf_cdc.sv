// Crossings between ring_clk and clk: two four-phase handshakes, each with a held data word.
// The ring side sends the committed settings again and again, a new transfer as soon as the last
// handshake has finished. The clock side latches each frame result and sends the newest one
// whenever the handshake is free. A held word loads only while its request and the sender's view
// of the acknowledge are both low, so a transfer cut by either reset delivers the whole word or nothing.

module jsf_cdc
  import jsf_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      ring_clk,
  input  logic      ring_rst_n,
  input  settings_t ring_settings,
  output settings_t settings,
  output logic      settings_valid,
  input  result_t   frame_result,
  input  logic      frame_result_load,
  output result_t   ring_result
);

  logic       settings_request;
  logic       settings_request_clk;
  logic       settings_acknowledge;
  logic       settings_acknowledge_ring;
  logic [1:0] settings_request_history;
  logic       settings_settled;
  logic       settings_free;
  logic       settings_take;
  settings_t  settings_hold;

  logic       count_request;
  logic       count_request_ring;
  logic       count_acknowledge;
  logic       count_acknowledge_clk;
  logic       count_free;
  logic       count_pending;
  logic       count_take;
  result_t    count_latest;
  result_t    count_hold;

  // Settings, ring side

  // The acknowledge synchronizer resets high, so a requester leaving reset waits for the
  // real acknowledge to be seen low before it loads and asks again.
  jsf_sync #(
    .RESET_VALUE (1'b1)
  ) u_settings_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (settings_acknowledge),
    .q     (settings_acknowledge_ring)
  );

  // For two cycles after a request edge the synchronizer still shows acknowledge samples taken
  // before the receiver could answer. We act only on later samples, so that an acknowledge that
  // a receiver reset pulled low is never taken as the answer to the next request.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      settings_request_history <= 2'b00;
    end else begin
      settings_request_history <= {settings_request_history[0], settings_request};
    end
  end

  assign settings_settled = settings_request_history == {2{settings_request}};
  assign settings_free    = settings_settled && !settings_request && !settings_acknowledge_ring;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      settings_request <= 1'b0;
    end else if (settings_free) begin
      settings_request <= 1'b1;
    end else if (settings_settled && settings_acknowledge_ring) begin
      settings_request <= 1'b0;
    end
  end

  // The held word has no reset, so that a reset never changes it under a transfer.
  always_ff @(posedge ring_clk) begin
    if (settings_free) begin
      settings_hold <= ring_settings;
    end
  end

  // Settings, clock side
  jsf_sync u_settings_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (settings_request),
    .q     (settings_request_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_acknowledge <= 1'b0;
    end else begin
      settings_acknowledge <= settings_request_clk;
    end
  end

  assign settings_take = settings_request_clk && !settings_acknowledge;

  always_ff @(posedge clk) begin
    if (settings_take) begin
      settings <= settings_hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_valid <= 1'b0;
    end else if (settings_take) begin
      settings_valid <= 1'b1;
    end
  end

  // Count, clock side
  always_ff @(posedge clk) begin
    if (frame_result_load) begin
      count_latest <= frame_result;
    end
  end

  jsf_sync #(
    .RESET_VALUE (1'b1)
  ) u_count_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (count_acknowledge),
    .q     (count_acknowledge_clk)
  );

  // This requester needs no wait after its request edges: the ring side cannot answer within the
  // two clk cycles by which the acknowledge synchronizer lags, and a ring reset lasts four ring_clk cycles.
  assign count_free = !count_request && !count_acknowledge_clk;

  // A result loaded in the cycle that starts a transfer stays pending for the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_pending <= 1'b0;
    end else if (frame_result_load) begin
      count_pending <= 1'b1;
    end else if (count_free) begin
      count_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_request <= 1'b0;
    end else if (count_free && count_pending) begin
      count_request <= 1'b1;
    end else if (count_acknowledge_clk) begin
      count_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (count_free && count_pending) begin
      count_hold <= count_latest;
    end
  end

  // Count, ring side
  jsf_sync u_count_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (count_request),
    .q     (count_request_ring)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      count_acknowledge <= 1'b0;
    end else begin
      count_acknowledge <= count_request_ring;
    end
  end

  assign count_take = count_request_ring && !count_acknowledge;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_result <= '0;
    end else if (count_take) begin
      ring_result <= count_hold;
    end
  end

endmodule
