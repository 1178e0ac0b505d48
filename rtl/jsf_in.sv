// Input skid buffer of two beats
//
// Accepted beats wait in two entries, the head first. The control pops the head with a
// registered decision. pix_in_ready comes from a register that allows an acceptance only
// when the buffer keeps room after the edge, so one beat a cycle flows with one entry in use.
// The memory test empties the buffer: beats accepted up to its cut belong to the lost frame.
// The control decides the next slot for each state that the head can take at the coming edge,
// so this unit gives it the head that stays and whether a beat can enter an empty buffer. The
// input ports pass at most two cell levels before the entries, the count and pix_in_ready.

module jsf_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  input  logic [31:0] pix_in_data,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic        clear,
  input  logic        pop,
  input  logic        allowed_taken,
  input  logic        allowed_idle,
  output logic [31:0] head_data,
  output logic        head_sof,
  output logic        head_eol,
  output logic        kept_valid,
  output logic        kept_sof,
  output logic        can_take
);

  logic [1:0]  count;
  logic [33:0] entry_first;
  logic [33:0] entry_second;
  logic [33:0] incoming;
  logic [33:0] first_kept;
  logic [1:0]  kept;
  logic [1:0]  kept_taken;
  logic [1:0]  count_idle;
  logic [1:0]  count_taken;

  assign incoming = {pix_in_sof, pix_in_eol, pix_in_data};

  // Entries that stay after the pop
  assign kept = count - {1'b0, pop};
  assign kept_taken = kept + {1'b0, pix_in_ready};
  assign first_kept = pop ? entry_second : entry_first;
  assign kept_valid = kept != 2'd0;
  assign kept_sof = first_kept[33];
  assign can_take = kept == 2'd0 && pix_in_ready;

  assign head_data = entry_first[31:0];
  assign head_sof = entry_first[33];
  assign head_eol = entry_first[32];

  // An accepted beat takes the first free entry
  logic [33:0] first_next;
  logic [33:0] second_next;

  jsf_pick #(
    .WIDTH (34)
  ) u_pick_first (
    .valid          (pix_in_valid),
    .select         (can_take),
    .held           (first_kept),
    .taken          (first_kept),
    .taken_selected (incoming),
    .picked         (first_next)
  );

  jsf_pick #(
    .WIDTH (34)
  ) u_pick_second (
    .valid          (pix_in_valid),
    .select         (pix_in_ready && kept != 2'd0),
    .held           (entry_second),
    .taken          (entry_second),
    .taken_selected (incoming),
    .picked         (second_next)
  );

  always_ff @(posedge clk) begin
    entry_first <= first_next;
    entry_second <= second_next;
  end

  // Count after the edge, cleared ahead of the port's selection
  assign count_idle = clear ? 2'd0 : kept;
  assign count_taken = clear ? 2'd0 : kept_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      pix_in_ready <= 1'b0;
    end else begin
      count <= pix_in_valid ? count_taken : count_idle;
      pix_in_ready <= pix_in_valid ? (allowed_taken && kept_taken != 2'd2) : (allowed_idle && kept != 2'd2);
    end
  end

endmodule
