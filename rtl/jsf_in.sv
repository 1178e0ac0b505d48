// Input skid buffer of two beats
//
// Accepted beats wait in two entries, the head first. The control pops the head with a
// registered decision. pix_in_ready comes from a register that allows an acceptance only
// when the buffer keeps room after the edge, so one beat a cycle flows with one entry in use.
// The next-state head is given to the control, which decides the next slot from it.

module jsf_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  input  logic [31:0] pix_in_data,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic        pop,
  input  logic        accept_allowed,
  output logic        accepted,
  output logic [31:0] head_data,
  output logic        head_sof,
  output logic        head_eol,
  output logic [1:0]  count_next,
  output logic        next_valid,
  output logic        next_sof
);

  logic [1:0]  count;
  logic [33:0] entry_first;
  logic [33:0] entry_second;
  logic [33:0] incoming;
  logic [33:0] first_next;
  logic [33:0] second_next;
  logic [1:0]  kept;

  assign accepted = pix_in_valid && pix_in_ready;
  assign incoming = {pix_in_sof, pix_in_eol, pix_in_data};

  // Entries after this edge
  always_comb begin
    kept = count - {1'b0, pop};
    first_next = entry_first;
    second_next = entry_second;
    if (pop) begin
      first_next = entry_second;
    end
    if (accepted) begin
      if (kept == 2'd0) begin
        first_next = incoming;
      end else begin
        second_next = incoming;
      end
    end
    count_next = kept + {1'b0, accepted};
  end

  assign next_valid = count_next != 2'd0;
  assign next_sof = first_next[33];
  assign head_data = entry_first[31:0];
  assign head_sof = entry_first[33];
  assign head_eol = entry_first[32];

  always_ff @(posedge clk) begin
    entry_first <= first_next;
    entry_second <= second_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      pix_in_ready <= 1'b0;
    end else begin
      count <= count_next;
      pix_in_ready <= accept_allowed && count_next != 2'd2;
    end
  end

endmodule
