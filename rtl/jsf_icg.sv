// Clock gate: the kit's latch-based integrated clock gating cell

module jsf_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Drive enable from logic on clk. The cell's latch takes it while clk is low and holds it while clk is high.
  sg13g2_slgcp_1 u_gate (
    .GCLK (gated_clk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_enable)
  );

endmodule
