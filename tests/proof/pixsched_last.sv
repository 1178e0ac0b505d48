// Pixel schedule against a mutated copy, both driven by the frame control

module pixsched_last_proof
  import jsf_pkg::*;
  import jsf_video_pkg::*;
#(
  parameter bit START_IN_RESET = 1'b1
) (
  input logic        clk,
  input logic        rst_n,
  input settings_t   settings,
  input logic        settings_valid,
  input logic        pix_in_valid,
  input logic        pix_in_sof,
  input logic        pix_in_ready,
  input logic        kept_valid,
  input logic        kept_sof,
  input logic        can_take,
  input logic        head_sof,
  input logic        head_eol,
  input logic [2:0]  out_count,
  input logic        out_push,
  input logic        bist_en,
  input logic        scan_mode
);

  localparam int ADVANCE_COPIES = 10;
  localparam int ADVANCE_SCHEDULE = 7;

  logic [ADVANCE_COPIES-1:0] advance;
  slot_tag_t                 slot_tag;
  logic [2:0]                line_mod6;
  logic [9:0]                frame_pairs;
  logic [8:0]                frame_words;
  logic                      frame_active_next;

  // Frame control as in jsf. Its inputs are free, which covers every sequence that the rest of the block
  // can give it, and the outputs that the schedule does not read are left open.
  /* verilator lint_off PINCONNECTEMPTY */
  jsf_ctrl #(
    .TRACE_REACH    (24),
    .ADVANCE_COPIES (ADVANCE_COPIES)
  ) u_ctrl (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .settings               (settings),
    .settings_valid         (settings_valid),
    .pix_in_valid           (pix_in_valid),
    .pix_in_sof             (pix_in_sof),
    .pix_in_ready           (pix_in_ready),
    .kept_valid             (kept_valid),
    .kept_sof               (kept_sof),
    .can_take               (can_take),
    .head_sof               (head_sof),
    .head_eol               (head_eol),
    .pop                    (),
    .allowed_taken          (),
    .allowed_idle           (),
    .out_count              (out_count),
    .out_push               (out_push),
    .bist_en                (bist_en),
    .scan_mode              (scan_mode),
    .advance                (advance),
    .tag                    (slot_tag),
    .line_mod6              (line_mod6),
    .line_mod6_next         (),
    .frame_opening          (),
    .frame_enable           (),
    .frame_threshold        (),
    .frame_run_min          (),
    .frame_pairs            (frame_pairs),
    .frame_words            (frame_words),
    .frame_code_words       (),
    .frame_active_next      (frame_active_next),
    .bist_mode              (),
    .bist_macro_enable_next (),
    .pipe_clear             (),
    .framing_error          ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Both schedules
  logic [PIXEL_MACROS-1:0]      read_next;
  logic [PIXEL_MACROS-1:0]      write_next;
  logic [PIXEL_MACROS-1:0][8:0] address_next;
  logic                         take;
  logic [PIXEL_MACROS-1:0]      mutant_read_next;
  logic [PIXEL_MACROS-1:0]      mutant_write_next;
  logic [PIXEL_MACROS-1:0][8:0] mutant_address_next;
  logic                         mutant_take;

  jsf_pixsched u_pixsched (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance[ADVANCE_SCHEDULE]),
    .active       (frame_active_next),
    .slot_valid   (slot_tag.valid),
    .slot_last    (slot_tag.last),
    .slot_pair    (slot_tag.pair),
    .line_mod6    (line_mod6),
    .odd_pairs    (frame_pairs[0]),
    .frame_words  (frame_words),
    .read_next    (read_next),
    .write_next   (write_next),
    .address_next (address_next),
    .take         (take)
  );

  jsf_pixsched_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance[ADVANCE_SCHEDULE]),
    .active       (frame_active_next),
    .slot_valid   (slot_tag.valid),
    .slot_last    (slot_tag.last),
    .slot_pair    (slot_tag.pair),
    .line_mod6    (line_mod6),
    .odd_pairs    (frame_pairs[0]),
    .frame_words  (frame_words),
    .read_next    (mutant_read_next),
    .write_next   (mutant_write_next),
    .address_next (mutant_address_next),
    .take         (mutant_take)
  );

  // Reset in the first cycle, or else every register starting at zero as the proof script sets it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (START_IN_RESET && !started) begin
      assume (!rst_n);
    end
  end

  // Same accesses in every cycle
  always_comb begin
    assert (mutant_read_next == read_next);
    assert (mutant_write_next == write_next);
    assert (mutant_address_next == address_next);
    assert (mutant_take == take);
  end

endmodule
