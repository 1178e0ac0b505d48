// Input port selection in front of a register
//
// A register that depends on the input ports takes one of three values worked out from
// registered state: the held value while the input is idle, and two values for an accepted
// beat that the second select tells apart. The selection is made of the kit's multiplexer
// cells, so that synthesis keeps the ports two cell levels from the register.

module jsf_pick #(
  parameter int WIDTH = 1
) (
  input  logic             valid,
  input  logic             select,
  input  logic [WIDTH-1:0] held,
  input  logic [WIDTH-1:0] taken,
  input  logic [WIDTH-1:0] taken_selected,
  output logic [WIDTH-1:0] picked
);

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic by_select;

    (* keep *) sg13g2_mux2_1 u_select (
      .A0 (taken[b]),
      .A1 (taken_selected[b]),
      .S  (select),
      .X  (by_select)
    );

    (* keep *) sg13g2_mux2_1 u_valid (
      .A0 (held[b]),
      .A1 (by_select),
      .S  (valid),
      .X  (picked[b])
    );
  end

endmodule
