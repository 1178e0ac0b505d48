// Four-state reset check: no control output of jsf is unknown after reset
`timescale 1ns/1ps

module jsf_xcheck_tb;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg pix_in_valid = 1'b0;
  reg [31:0] pix_in_data = 32'h0;
  reg pix_in_sof = 1'b0;
  reg pix_in_eol = 1'b0;
  reg pix_out_ready = 1'b1;
  reg ring_in_valid = 1'b0;
  reg ring_in_sof = 1'b0;
  reg [7:0] ring_in_data = 8'h0;

  wire pix_in_ready;
  wire pix_out_valid;
  wire [31:0] pix_out_data;
  wire pix_out_sof;
  wire pix_out_eol;
  wire ring_out_valid;
  wire ring_out_sof;
  wire [7:0] ring_out_data;
  wire [7:0] scan_out;
  wire [63:0] bist_dout;

  integer errors = 0;
  integer checked = 0;
  integer beats = 0;
  integer output_beats = 0;
  integer row;
  integer pair;

  always #4.1665 clk = ~clk;
  always #18.5185 ring_clk = ~ring_clk;

  jsf dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_in_valid(pix_in_valid),
    .pix_in_ready(pix_in_ready),
    .pix_in_data(pix_in_data),
    .pix_in_sof(pix_in_sof),
    .pix_in_eol(pix_in_eol),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(pix_out_ready),
    .pix_out_data(pix_out_data),
    .pix_out_sof(pix_out_sof),
    .pix_out_eol(pix_out_eol),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_sof(ring_in_sof),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sof(ring_out_sof),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .bist_en(1'b0),
    .bist_men(8'h00),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr(9'h000),
    .bist_din(64'h0),
    .bist_bm(64'h0),
    .bist_sel(3'h0),
    .bist_dout(bist_dout)
  );

  // Control outputs, checked on every clk edge once both resets have been released
  reg checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      checked = checked + 1;
      if (^{pix_in_ready, pix_out_valid, scan_out} === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("unknown clk-side control output at %0t: ready %b valid %b scan_out %b", $time, pix_in_ready, pix_out_valid, scan_out);
      end
      if (pix_out_valid === 1'b1 && pix_out_ready === 1'b1)
        output_beats = output_beats + 1;
      if (pix_out_valid === 1'b1 && ^{pix_out_sof, pix_out_eol} === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("unknown frame mark at %0t: sof %b eol %b", $time, pix_out_sof, pix_out_eol);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking && ^{ring_out_valid} === 1'bx) begin
      errors = errors + 1;
      if (errors < 10)
        $display("unknown ring control output at %0t: valid %b", $time, ring_out_valid);
    end
    if (checking && ring_out_valid === 1'b1 && ^{ring_out_sof} === 1'bx) begin
      errors = errors + 1;
      if (errors < 10)
        $display("unknown ring sof at %0t", $time);
    end
  end

  // One ring write frame for node 2
  task ring_write(input [7:0] address, input [7:0] value);
    begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_sof <= 1'b1;
      ring_in_data <= 8'h02;
      @(posedge ring_clk);
      ring_in_sof <= 1'b0;
      ring_in_data <= address;
      @(posedge ring_clk);
      ring_in_data <= value;
      @(posedge ring_clk);
      ring_in_valid <= 1'b0;
    end
  endtask

  initial begin
    // Both resets for longer than their minimum
    repeat (8) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    checking = 1'b1;

    // Small frame: 16 x 8
    ring_write(8'h04, 8'd16);
    ring_write(8'h05, 8'd0);
    ring_write(8'h06, 8'd8);
    ring_write(8'h07, 8'd0);
    ring_write(8'h0F, 8'd0);
    repeat (200) @(posedge clk);

    // Frame of known pixels; the SRAMs start unknown
    for (row = 0; row < 8; row = row + 1) begin
      for (pair = 0; pair < 8; pair = pair + 1) begin
        pix_in_valid <= 1'b1;
        pix_in_data <= {8'd128, row[7:0] * 8'd20 + 8'd16, 8'd128, pair[7:0] * 8'd12 + 8'd16};
        pix_in_sof <= (row == 0 && pair == 0);
        pix_in_eol <= (pair == 7);
        @(posedge clk);
        while (pix_in_ready !== 1'b1) @(posedge clk);
        beats = beats + 1;
      end
    end
    pix_in_valid <= 1'b0;
    repeat (3000) @(posedge clk);

    $display("checked %0d clk cycles, %0d input beats, %0d output beats, %0d unknown control outputs", checked, beats, output_beats, errors);
    if (errors == 0 && checked > 3000 && output_beats == 64)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
