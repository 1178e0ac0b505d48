// Revelstoke-JSF jaggy-suppression filter, one flat block
//
// Input beats pass a skid buffer into the classifier, whose codes fill a code window in front
// of the tracer, the fitter and the blender, and an output skid buffer drives the port. Six
// pixel memories and two code memories keep the rows that the windows need, read ahead of the
// live row through capture registers and a crossbar to transport registers. The pipeline moves
// on one advance enable, registered and copied to each region, which gates the clocks of the
// window and pipeline registers. Settings and the frame result cross to the ring node through
// handshakes.

module jsf
  import jsf_pkg::*;
  import jsf_video_pkg::*;
#(
  parameter int TRACE_REACH = 24,
  parameter logic [3:0] RING_NODE = 4'h2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  input  logic [31:0] pix_in_data,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  output logic        pix_out_valid,
  input  logic        pix_out_ready,
  output logic [31:0] pix_out_data,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  // scan_in reaches the registers only through the chains that the flow inserts
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        bist_en,
  input  logic [7:0]  bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  input  logic [2:0]  bist_sel,
  output logic [63:0] bist_dout
);

  // Regions of the advance enable
  localparam int ADVANCE_EDGE = 0;
  localparam int ADVANCE_CODEWIN = 1;
  localparam int ADVANCE_TRACE = 2;
  localparam int ADVANCE_FIT = 3;
  localparam int ADVANCE_PIXWIN = 4;
  localparam int ADVANCE_BLEND = 5;
  localparam int ADVANCE_OUT = 6;
  localparam int ADVANCE_SCHEDULE = 7;
  localparam int ADVANCE_MEMORY = 8;
  localparam int ADVANCE_CODES = 9;
  localparam int ADVANCE_COPIES = 10;

  localparam int MACROS = PIXEL_MACROS + CODE_MACROS;

  // Resets
  logic rst_clk_n;
  logic rst_ring_n;

  jsf_rst_sync u_rst_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_clk_n)
  );

  jsf_rst_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_ring_n)
  );

  // Ring node and crossings
  settings_t committed;
  settings_t settings;
  logic      settings_valid;
  result_t   ring_result;
  result_t   frame_result;
  logic      frame_result_load;

  jsf_ring #(
    .RING_NODE (RING_NODE)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .committed      (committed),
    .result         (ring_result)
  );

  jsf_cdc u_cdc (
    .clk               (clk),
    .rst_n             (rst_clk_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (rst_ring_n),
    .ring_settings     (committed),
    .settings          (settings),
    .settings_valid    (settings_valid),
    .frame_result      (frame_result),
    .frame_result_load (frame_result_load),
    .ring_result       (ring_result)
  );

  // Input skid buffer
  logic        pipe_clear;
  logic        in_pop;
  logic        allowed_taken;
  logic        allowed_idle;
  logic [31:0] head_data;
  logic        head_sof;
  logic        head_eol;
  logic        kept_valid;
  logic        kept_sof;
  logic        can_take;

  jsf_in u_in (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_ready  (pix_in_ready),
    .pix_in_data   (pix_in_data),
    .pix_in_sof    (pix_in_sof),
    .pix_in_eol    (pix_in_eol),
    .clear         (pipe_clear),
    .pop           (in_pop),
    .allowed_taken (allowed_taken),
    .allowed_idle  (allowed_idle),
    .head_data     (head_data),
    .head_sof      (head_sof),
    .head_eol      (head_eol),
    .kept_valid    (kept_valid),
    .kept_sof      (kept_sof),
    .can_take      (can_take)
  );

  // Control
  logic [ADVANCE_COPIES-1:0] advance;
  slot_tag_t                 slot_tag;
  logic [2:0]                line_mod6;
  logic [2:0]                line_mod6_next;
  logic                      frame_opening;
  logic                      frame_enable;
  logic [7:0]                frame_threshold;
  logic [5:0]                frame_run_min;
  logic [9:0]                frame_pairs;
  logic [8:0]                frame_words;
  logic [6:0]                frame_code_words;
  logic                      frame_active_next;
  logic                      bist_mode;
  logic                      bist_macro_enable_next;
  logic [2:0]                out_count;
  logic                      out_push;
  logic                      framing_error;

  jsf_ctrl #(
    .TRACE_REACH    (TRACE_REACH),
    .ADVANCE_COPIES (ADVANCE_COPIES)
  ) u_ctrl (
    .clk                    (clk),
    .rst_n                  (rst_clk_n),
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
    .pop                    (in_pop),
    .allowed_taken          (allowed_taken),
    .allowed_idle           (allowed_idle),
    .out_count              (out_count),
    .out_push               (out_push),
    .bist_en                (bist_en),
    .scan_mode              (scan_mode),
    .advance                (advance),
    .tag                    (slot_tag),
    .line_mod6              (line_mod6),
    .line_mod6_next         (line_mod6_next),
    .frame_opening          (frame_opening),
    .frame_enable           (frame_enable),
    .frame_threshold        (frame_threshold),
    .frame_run_min          (frame_run_min),
    .frame_pairs            (frame_pairs),
    .frame_words            (frame_words),
    .frame_code_words       (frame_code_words),
    .frame_active_next      (frame_active_next),
    .bist_mode              (bist_mode),
    .bist_macro_enable_next (bist_macro_enable_next),
    .pipe_clear             (pipe_clear),
    .framing_error          (framing_error)
  );

  // Gated clocks of the pipeline regions
  logic clk_edge;
  logic clk_codewin;
  logic clk_trace;
  logic clk_fit;
  logic clk_pixwin;
  logic clk_blend;
  logic clk_out;

  jsf_icg u_icg_edge (
    .clk         (clk),
    .enable      (advance[ADVANCE_EDGE]),
    .test_enable (scan_en),
    .gated_clk   (clk_edge)
  );

  jsf_icg u_icg_codewin (
    .clk         (clk),
    .enable      (advance[ADVANCE_CODEWIN]),
    .test_enable (scan_en),
    .gated_clk   (clk_codewin)
  );

  jsf_icg u_icg_trace (
    .clk         (clk),
    .enable      (advance[ADVANCE_TRACE]),
    .test_enable (scan_en),
    .gated_clk   (clk_trace)
  );

  jsf_icg u_icg_fit (
    .clk         (clk),
    .enable      (advance[ADVANCE_FIT]),
    .test_enable (scan_en),
    .gated_clk   (clk_fit)
  );

  jsf_icg u_icg_pixwin (
    .clk         (clk),
    .enable      (advance[ADVANCE_PIXWIN]),
    .test_enable (scan_en),
    .gated_clk   (clk_pixwin)
  );

  jsf_icg u_icg_blend (
    .clk         (clk),
    .enable      (advance[ADVANCE_BLEND]),
    .test_enable (scan_en),
    .gated_clk   (clk_blend)
  );

  jsf_icg u_icg_out (
    .clk         (clk),
    .enable      (advance[ADVANCE_OUT]),
    .test_enable (scan_en),
    .gated_clk   (clk_out)
  );

  // Memory schedules: accesses for the advance edge after the slot that moves at the coming one
  logic                         memory_stop;
  logic [PIXEL_MACROS-1:0]      pixel_read_next;
  logic [PIXEL_MACROS-1:0]      pixel_write_next;
  logic [PIXEL_MACROS-1:0][8:0] pixel_address_next;
  logic                         take;
  logic [CODE_MACROS-1:0]       code_read_next;
  logic [CODE_MACROS-1:0]       code_write_next;
  logic [CODE_MACROS-1:0][8:0]  code_address_next;
  logic [CODE_MACROS-1:0][2:0]  fetch_role_next;
  logic [CODE_ROLES-1:0]        code_pop;
  slot_tag_t                    entering_tag;
  slot_tag_t                    entering_tag_next;
  slot_tag_t                    centre_feed_tag_next;

  assign memory_stop = !frame_active_next || pipe_clear;

  jsf_pixsched u_pixsched (
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .advance      (advance[ADVANCE_SCHEDULE]),
    .active       (frame_active_next),
    .slot_valid   (slot_tag.valid),
    .slot_last    (slot_tag.last),
    .slot_pair    (slot_tag.pair),
    .line_mod6    (line_mod6),
    .odd_pairs    (frame_pairs[0]),
    .frame_words  (frame_words),
    .read_next    (pixel_read_next),
    .write_next   (pixel_write_next),
    .address_next (pixel_address_next),
    .take         (take)
  );

  jsf_codesched #(
    .TRACE_REACH (TRACE_REACH)
  ) u_codesched (
    .clk              (clk),
    .rst_n            (rst_clk_n),
    .advance          (advance[ADVANCE_CODES]),
    .active           (frame_active_next),
    .frame_code_words (frame_code_words),
    .frame_pairs      (frame_pairs),
    .entering_tag_next    (entering_tag_next),
    .centre_feed_tag_next (centre_feed_tag_next),
    .pop              (code_pop),
    .read_next        (code_read_next),
    .write_next       (code_write_next),
    .address_next     (code_address_next),
    .fetch_role       (fetch_role_next)
  );

  // Memories
  logic [31:0]              live_last;
  logic [31:0]              live_before;
  logic [63:0]              code_word;
  logic [MACROS-1:0][63:0]  capture;
  logic                     memory_clear_next;

  assign memory_clear_next = !frame_active_next;

  for (genvar m = 0; m < MACROS; m++) begin : g_memory
    logic        read_next;
    logic        write_next;
    logic [8:0]  address_next;
    logic [63:0] write_data;
    logic        macro_take;

    if (m < PIXEL_MACROS) begin : g_pixel
      assign read_next = pixel_read_next[m];
      assign write_next = pixel_write_next[m];
      assign address_next = pixel_address_next[m];
      assign write_data = {live_last, live_before};
      assign macro_take = take;
    end else begin : g_code
      assign read_next = code_read_next[m - PIXEL_MACROS];
      assign write_next = code_write_next[m - PIXEL_MACROS];
      assign address_next = code_address_next[m - PIXEL_MACROS];
      assign write_data = code_word;
      assign macro_take = 1'b1;
    end

    jsf_sram u_sram (
      .clk              (clk),
      .rst_n            (rst_clk_n),
      .advance          (advance[ADVANCE_MEMORY]),
      .stop             (memory_stop),
      .clear_next       (memory_clear_next),
      .read_next        (read_next),
      .write_next       (write_next),
      .address_next     (address_next),
      .write_data       (write_data),
      .take             (macro_take),
      .bist_mode_next   (bist_mode),
      .bist_enable_next (bist_macro_enable_next),
      .bist_men         (bist_men[m]),
      .bist_wen         (bist_wen),
      .bist_ren         (bist_ren),
      .bist_addr        (bist_addr),
      .bist_din         (bist_din),
      .bist_bm          (bist_bm),
      .capture          (capture[m])
    );
  end

  // Memory test read data: the select comes with the read, whose data is captured an edge
  // after it, so the select is delayed to meet the capture register
  logic [2:0] bist_sel_read;
  logic [2:0] bist_sel_capture;

  always_ff @(posedge clk) begin
    bist_sel_read <= bist_sel;
    bist_sel_capture <= bist_sel_read;
    bist_dout <= capture[bist_sel_capture];
  end

  // Crossbar and transport
  logic [2:0][63:0]             window_rows;
  logic [31:0]                  row_above_word;
  logic [31:0]                  row_centre_word;
  logic [15:0]                  row_above_before;
  logic [15:0]                  row_centre_before;
  code_pair_t [CODE_ROLES-1:0]  role_feed;

  jsf_lhc u_lhc (
    .clk               (clk),
    .rst_n             (rst_clk_n),
    .stop              (memory_stop),
    .clear_next        (memory_clear_next || pipe_clear),
    .pixel_capture     (capture[PIXEL_MACROS-1:0]),
    .take              (take),
    .base_next         (line_mod6_next),
    .window_rows       (window_rows),
    .row_above_word    (row_above_word),
    .row_centre_word   (row_centre_word),
    .row_above_before  (row_above_before),
    .row_centre_before (row_centre_before),
    .code_capture      (capture[MACROS-1:PIXEL_MACROS]),
    .fetch_valid_next  (code_read_next),
    .fetch_role_next   (fetch_role_next),
    .advance           (advance[ADVANCE_SCHEDULE]),
    .pop               (code_pop),
    .wide_select_next   (entering_tag_next.pair[2:0]),
    .centre_select_next (centre_feed_tag_next.pair[2:0]),
    .role_feed         (role_feed)
  );

  // Classifier
  code_pair_t entering_codes;

  jsf_edge u_edge (
    .clk               (clk),
    .gated_clk         (clk_edge),
    .rst_n             (rst_clk_n),
    .advance           (advance[ADVANCE_EDGE]),
    .clear             (pipe_clear),
    .live_pair         (head_data),
    .slot_tag          (slot_tag),
    .threshold         (frame_threshold),
    .row_above_word    (row_above_word),
    .row_centre_word   (row_centre_word),
    .row_above_before  (row_above_before),
    .row_centre_before (row_centre_before),
    .live_last         (live_last),
    .live_before       (live_before),
    .entering_codes    (entering_codes),
    .entering_tag      (entering_tag),
    .entering_tag_next (entering_tag_next)
  );

  // Code window and tracer
  logic [2:0][2*TRACE_REACH+1:0][3:0] row_codes;
  logic [8:0][3:0][3:0]               column_codes;
  // The output stage reads the centre tag's valid bit and its row and line marks
  /* verilator lint_off UNUSEDSIGNAL */
  slot_tag_t                          centre_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  jsf_codewin #(
    .TRACE_REACH (TRACE_REACH)
  ) u_codewin (
    .clk                  (clk),
    .gated_clk            (clk_codewin),
    .rst_n                (rst_clk_n),
    .advance              (advance[ADVANCE_CODEWIN]),
    .clear                (pipe_clear),
    .entering_codes       (entering_codes),
    .entering_tag         (entering_tag),
    .role_feed            (role_feed),
    .row_codes            (row_codes),
    .column_codes         (column_codes),
    .centre_tag           (centre_tag),
    .centre_feed_tag_next (centre_feed_tag_next),
    .code_word            (code_word)
  );

  logic [1:0][1:0] trace_kind;
  logic [1:0][5:0] trace_length;
  logic [1:0][4:0] trace_distance;
  logic [1:0][1:0] trace_step;

  jsf_trace #(
    .TRACE_REACH (TRACE_REACH)
  ) u_trace (
    .clk            (clk_trace),
    .row_codes      (row_codes),
    .column_codes   (column_codes),
    .trace_kind     (trace_kind),
    .trace_length   (trace_length),
    .trace_distance (trace_distance),
    .trace_step     (trace_step)
  );

  // Fitter
  logic [1:0][5:0] weight;
  logic [1:0][2:0] direction;

  jsf_fit #(
    .TRACE_REACH (TRACE_REACH)
  ) u_fit (
    .clk            (clk_fit),
    .run_min        (frame_run_min),
    .trace_kind     (trace_kind),
    .trace_length   (trace_length),
    .trace_distance (trace_distance),
    .trace_step     (trace_step),
    .weight         (weight),
    .direction      (direction)
  );

  // Pixel window and blender
  logic [2:0][2:0][31:0] pixel_window;
  logic [31:0]           blended_beat;
  logic [1:0]            luma_moved;

  jsf_pixwin #(
    .TRACE_REACH (TRACE_REACH)
  ) u_pixwin (
    .gated_clk    (clk_pixwin),
    .odd_pair     (slot_tag.pair[0]),
    .window_rows  (window_rows),
    .pixel_window (pixel_window)
  );

  jsf_blend u_blend (
    .clk          (clk_blend),
    .enable       (frame_enable),
    .weight       (weight),
    .direction    (direction),
    .pixel_window (pixel_window),
    .beat         (blended_beat),
    // The output stage counts the frame from the weights and the moved flags, so the blender's
    // count of weighted lanes stays open
    /* verilator lint_off PINCONNECTEMPTY */
    .blended      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .moved        (luma_moved)
  );

  // Output
  jsf_out u_out (
    .clk           (clk),
    .gated_clk     (clk_out),
    .rst_n         (rst_clk_n),
    .advance       (advance[ADVANCE_OUT]),
    .clear         (pipe_clear),
    .count_clear   (frame_opening),
    .centre_valid  (centre_tag.valid),
    .centre_first  (centre_tag.first),
    .centre_last   (centre_tag.last),
    .centre_out_row (centre_tag.out_row),
    .centre_out_top (centre_tag.out_top),
    .centre_out_bottom (centre_tag.out_bottom),
    .enable        (frame_enable),
    .framing_error (framing_error),
    .weight        (weight),
    .moved         (luma_moved),
    .beat          (blended_beat),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (pix_out_ready),
    .pix_out_data  (pix_out_data),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .count         (out_count),
    .push          (out_push),
    .frame_result  (frame_result),
    .frame_result_load (frame_result_load)
  );

  // Scan chains are inserted in the flow
  assign scan_out = 8'd0;

endmodule
