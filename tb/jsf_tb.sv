// Self-checking bench of jsf: video against the reference model, ring, BIST and resets
`timescale 1ns/1ps

module jsf_tb;
  import jsf_model_pkg::*;

  // The design keeps its default parameters, so the model uses the default reach
  localparam int TRACE_REACH = 24;
  localparam bit [3:0] NODE = 4'h2;
  localparam realtime RING_PERIOD_NS = 37.037;
  // A commit this long before a frame start has surely crossed: two round trips of 0.3 us, with margin
  localparam realtime SETTLE_NS = 1500.0;
  // The count crosses within a round trip after the drain, which ends with the last output beat
  localparam realtime COUNT_SETTLE_NS = 600.0;
  localparam int LATENCY_LIMIT = 30;
  localparam int ROWS_AHEAD = 5;
  // The design measures line periods up to this many cycles and paces the drain of longer rows at it
  localparam int LINE_PERIOD_LIMIT = 65535;
  localparam int MAX_ERRORS = 20;
  localparam realtime WATCHDOG_NS = 3_000_000.0;

  // Registers
  localparam bit [7:0] CONTROL = 8'h00;
  localparam bit [7:0] EDGE_THRESHOLD = 8'h01;
  localparam bit [7:0] RUN_MIN = 8'h02;
  localparam bit [7:0] WIDTH_LO = 8'h04;
  localparam bit [7:0] WIDTH_HI = 8'h05;
  localparam bit [7:0] HEIGHT_LO = 8'h06;
  localparam bit [7:0] HEIGHT_HI = 8'h07;
  localparam bit [7:0] COUNT0 = 8'h08;
  localparam bit [7:0] COUNT1 = 8'h09;
  localparam bit [7:0] COUNT2 = 8'h0A;
  localparam bit [7:0] STATUS = 8'h0B;
  localparam bit [7:0] COMMIT = 8'h0F;
  localparam bit [7:0] RESET_VALUE [8] = '{8'h01, 8'h10, 8'h02, 8'h00, 8'h80, 8'h07, 8'hB0, 8'h04};
  localparam bit [7:0] WRITE_MASK [8] = '{8'h01, 8'hFF, 8'h3F, 8'h00, 8'hFF, 8'h07, 8'hFF, 8'h07};

  // Image kinds
  localparam int IMAGE_MIXED = 0;
  localparam int IMAGE_HORIZONTAL = 1;
  localparam int IMAGE_VERTICAL = 2;
  localparam int IMAGE_DIAGONAL = 3;
  localparam int IMAGE_NOISE = 4;
  localparam int IMAGE_EXTREME = 5;
  localparam int IMAGE_FLAT = 6;
  localparam int IMAGE_DENSE = 7;
  localparam int IMAGE_STAIRS = 8;
  localparam int IMAGE_CLIP = 9;

  localparam int SHAPE_HORIZONTAL = 0;
  localparam int SHAPE_VERTICAL = 1;
  localparam int SHAPE_DIAGONAL = 2;

  typedef struct {
    bit enable;
    int edge_threshold;
    int run_min;
    int frame_width;
    int frame_height;
  } reg_set_t;

  typedef struct {
    int first_idle;
    int second_idle;
    int line_gap;
    int line_gap_jitter;
    int beat_gap_percent;
    int beat_gap_max;
  } pacing_t;

  typedef struct {
    beat_t data;
    bit sof;
    bit eol;
    int idle_before;
    int record;
    int index;
  } source_beat_t;

  typedef struct {
    longint due;
    int macro;
    int address;
    logic [63:0] data;
    logic [63:0] known;
  } bist_read_t;

  typedef struct {
    int count;
    bit framing_error;
  } result_t;

  localparam int RING_FRAME = 0;
  localparam int RING_BYTE = 1;
  localparam int RING_IDLE = 2;

  typedef struct {
    int kind;
    bit sof;
    bit [7:0] header;
    bit [7:0] address;
    bit [7:0] data;
    int gap_max;
    int cycles;
  } ring_command_t;

  typedef struct {
    bit [7:0] enables;
    bit write;
    bit read;
    int address;
    logic [63:0] data;
    logic [63:0] mask;
    int select;
  } bist_command_t;

  // One frame as the source sends it, and what became of it
  class frame_record;
    int id;
    string label;
    int row_beats;
    int rows_sent;
    beat_t beats[$];
    bit sof_flags[$];
    bit eol_flags[$];
    longint accept_cycle[$];
    longint sof_cycle;
    realtime sof_time;
    bit started;
    bit followed;
    bit closed;
    bit cut;
    bit judged_ok;
    int expected_beats;
    bit check_latency;
    bit check_pacing;
    bit stall_free;
    bit stall_free_sof;
    bit figures;
    result_t results[$];
    reg_set_t matched_sets[$];
    int out_rows;
    int out_pairs;
    longint last_out_cycle;
    realtime last_out_time;
    int latency_min;
    int latency_max;
    int line_period_max;

    function new(int id, string label, int row_beats, int rows_sent);
      this.id = id;
      this.label = label;
      this.row_beats = row_beats;
      this.rows_sent = rows_sent;
      this.sof_cycle = -1;
      this.expected_beats = -1;
      this.latency_min = 1 << 30;
      this.latency_max = -1;
      this.line_period_max = -1;
    endfunction
  endclass

  // Ports
  logic        clk;
  logic        rst_n;
  logic        pix_in_valid;
  logic        pix_in_ready;
  logic [31:0] pix_in_data;
  logic        pix_in_sof;
  logic        pix_in_eol;
  logic        pix_out_valid;
  logic        pix_out_ready;
  logic [31:0] pix_out_data;
  logic        pix_out_sof;
  logic        pix_out_eol;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic        ring_in_sof;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_sof;
  logic [7:0]  ring_out_data;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        bist_en;
  logic [7:0]  bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;
  logic [2:0]  bist_sel;
  logic [63:0] bist_dout;

  jsf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_in_valid   (pix_in_valid),
    .pix_in_ready   (pix_in_ready),
    .pix_in_data    (pix_in_data),
    .pix_in_sof     (pix_in_sof),
    .pix_in_eol     (pix_in_eol),
    .pix_out_valid  (pix_out_valid),
    .pix_out_ready  (pix_out_ready),
    .pix_out_data   (pix_out_data),
    .pix_out_sof    (pix_out_sof),
    .pix_out_eol    (pix_out_eol),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_bm        (bist_bm),
    .bist_sel       (bist_sel),
    .bist_dout      (bist_dout)
  );

  // Run options
  string test_name;
  int unsigned seed;
  realtime clk_period_ns;
  realtime ring_phase_ns;
  realtime watchdog_ns;

  // Bench state
  longint cycle;
  bit video_armed;
  bit ring_armed;

  // Settings history: every commit and every ring reset, with the time it took effect on the ring side

  // Frames
  int expect_queue[$];
  beat_t out_data[$];
  bit out_sof[$];
  bit out_eol[$];
  longint out_cycle[$];
  longint last_out_move;
  realtime last_out_time;
  bit close_requested;
  int closed_frames;

  // Source
  source_beat_t source_beat;
  bit source_holding;
  bit source_paused;
  int source_idle;
  int source_gap_percent;
  int output_ready_percent;
  int stall_reports;

  // Output rules
  bit output_in_reset;
  bit hold_armed;
  beat_t hold_data;
  bit hold_sof;
  bit hold_eol;
  bit bist_flushing;
  longint cut_edge;
  int unexpected_reports;

  // BIST
  longint bist_entry_edge;
  longint bist_exit_edge;
  bit bist_checking;
  logic [63:0] bist_memory [8][512];
  logic [63:0] bist_known [8][512];
  bist_read_t bist_reads[$];
  int bist_read_checks;
  realtime reset_fall_time;
  bit reset_seen [2];
  logic [2:0] select_seen [4];
  logic [63:0] dout_seen;
  bit released_once;
  int reset_falls;
  int capture_hold_checks;

  // Ring monitor
  int ring_release_edges;
  bit ring_in_reset;
  bit ring_expect_valid;
  bit ring_expect_sof;
  bit [7:0] ring_expect_data;
  bit ring_expect_reply;
  bit ring_expect_free;
  int ring_parse_state;
  bit [7:0] ring_header;
  bit [7:0] ring_address;
  bit [7:0] ring_replies[$];
  int ring_bytes_checked;

  // Ring and BIST agents

  // Figures and measures
  int figure_latency;
  int figure_line_period;
  int pacing_reference_min;
  int pacing_reference_max;

  // Bench state and its functions as static members, so that Verilator compiles each function once
  class tb;

    static int error_count;
    static frame_record records[$];
    static source_beat_t source_queue[$];
    static ring_command_t ring_commands[$];
    static int ring_issued;
    static int ring_completed;
    static bit [7:0] ring_results[int];
    static bist_command_t bist_commands[$];
    static int bist_issued;
    static int bist_completed;
    static bit [7:0] staging [8];
    static bit [7:0] staged_value [8];
    static reg_set_t history_set[$];
    static realtime history_time[$];
    static int commit_count;

    static function automatic void fail(string message);
      error_count++;
      $display("BENCH FAIL [%0.1f ns] %s", $realtime, message);
      if (error_count >= MAX_ERRORS) begin
        $display("BENCH FAIL stopping after %0d errors", error_count);
        $finish;
      end
    endfunction

    static function automatic void note(string message);
      $display("[%0.1f ns] %s", $realtime, message);
    endfunction

    static function automatic string set_text(reg_set_t set);
      return $sformatf("enable %0d threshold %0d run_min %0d width %0d (%0d in use) height %0d (%0d in use)",
                        set.enable, set.edge_threshold, set.run_min, set.frame_width,
                        jsf_model::width_in_use(set.frame_width),
                       set.frame_height, jsf_model::height_in_use(set.frame_height));
    endfunction

    static function automatic reg_set_t make_set(int width, int height, bit enable = 1'b1, int edge_threshold = 16,
                                                 int run_min = 2);
      reg_set_t set;
      set.enable = enable;
      set.edge_threshold = edge_threshold;
      set.run_min = run_min;
      set.frame_width = width;
      set.frame_height = height;
      return set;
    endfunction

    static function automatic reg_set_t reset_set();
      reg_set_t set;
      set.enable = 1'b1;
      set.edge_threshold = 16;
      set.run_min = 2;
      set.frame_width = 1920;
      set.frame_height = 1200;
      return set;
    endfunction

    static function automatic reg_set_t staging_set();
      reg_set_t set;
      set.enable = staging[0][0];
      set.edge_threshold = int'(staging[1]);
      set.run_min = int'(staging[2][5:0]);
      set.frame_width = int'({staging[5][2:0], staging[4]});
      set.frame_height = int'({staging[7][2:0], staging[6]});
      return set;
    endfunction

    static function automatic void record_settings(reg_set_t set);
      history_set.push_back(set);
      history_time.push_back($realtime);
    endfunction

    // Sets that a frame starting at time t may run with: the newest settled one and any newer
    static function automatic void settings_candidates(realtime start, ref reg_set_t list[$]);
      int settled;
      list = {};
      settled = -1;
      for (int i = 0; i < history_set.size(); i++) begin
        if (history_time[i] <= start - SETTLE_NS)
          settled = i;
        else if (history_time[i] <= start)
          list.push_back(history_set[i]);
      end
      if (settled >= 0)
        list.push_front(history_set[settled]);
    endfunction

    static function automatic int ring_queue(ring_command_t command);
      ring_commands.push_back(command);
      ring_issued++;
      return ring_issued;
    endfunction

    static function automatic int ring_queue_frame(bit [7:0] header, bit [7:0] address, bit [7:0] data,
                                                   int gap_max = 0);
      return ring_queue('{kind: RING_FRAME, sof: 1'b1, header: header, address: address, data: data, gap_max: gap_max,
                          cycles: 0});
    endfunction

    static function automatic int ring_queue_byte(bit sof, bit [7:0] data);
      return ring_queue('{kind: RING_BYTE, sof: sof, header: 8'h00, address: 8'h00, data: data, gap_max: 0, cycles: 0});
    endfunction

    static function automatic int ring_queue_idle(int cycles);
      if (cycles <= 0)
        return ring_issued;
      return ring_queue('{kind: RING_IDLE, sof: 1'b0, header: 8'h00, address: 8'h00, data: 8'h00, gap_max: 0,
                          cycles: cycles});
    endfunction

    static function automatic int ring_queue_write(bit [7:0] address, bit [7:0] data, int gap_max = 0);
      return ring_queue_frame({4'b0000, NODE}, address, data, gap_max);
    endfunction

    static function automatic int ring_queue_read(bit [7:0] address, int gap_max = 0);
      return ring_queue_frame({4'b1000, NODE}, address, 8'($urandom), gap_max);
    endfunction

    // Queue writes of the registers that differ from the staging model
    static function automatic void stage(reg_set_t set, bit write_all = 1'b0);
      bit [7:0] value [8];
      value[0] = {7'd0, set.enable};
      value[1] = 8'(set.edge_threshold);
      value[2] = 8'(set.run_min);
      value[3] = 8'h00;
      value[4] = set.frame_width[7:0];
      value[5] = {5'd0, set.frame_width[10:8]};
      value[6] = set.frame_height[7:0];
      value[7] = {5'd0, set.frame_height[10:8]};
      // With nothing queued, the register model is what the registers hold
      if (ring_completed == ring_issued)
        staged_value = staging;
      for (int i = 0; i < 8; i++) begin
        if (i == 3)
          continue;
        if (write_all || staged_value[i] != value[i]) begin
          void'(ring_queue_write(8'(i), value[i]));
          staged_value[i] = value[i];
        end
      end
    endfunction

    static function automatic frame_record new_record(string label, int width, int rows, beat_t image[$]);
      frame_record record;
      int pairs;
      pairs = width / 2;
      record = new(records.size(), label, pairs, rows);
      for (int i = 0; i < pairs * rows; i++) begin
        record.beats.push_back(image[i]);
        record.sof_flags.push_back(i == 0);
        record.eol_flags.push_back(i % pairs == pairs - 1);
        record.accept_cycle.push_back(-1);
      end
      record.expected_beats = pairs * rows;
      if (records.size() > 0)
        records[records.size() - 1].followed = 1'b1;
      records.push_back(record);
      return record;
    endfunction

    static function automatic void queue_record(frame_record record, pacing_t pacing);
      for (int i = 0; i < record.beats.size(); i++) begin
        source_beat_t beat;
        int idle;
        idle = 0;
        if (i == 0)
          idle = pacing.first_idle;
        else if (i == 1 && pacing.second_idle > 0)
          idle = pacing.second_idle;
        else if (i % record.row_beats == 0)
          idle = pacing.line_gap + ((pacing.line_gap_jitter > 0) ? int'($urandom_range(pacing.line_gap_jitter)) : 0);
        else if (pacing.beat_gap_percent > 0 && $urandom_range(99) < pacing.beat_gap_percent)
          idle = 1 + int'($urandom_range(pacing.beat_gap_max - 1));
        beat = '{data: record.beats[i], sof: record.sof_flags[i], eol: record.eol_flags[i], idle_before: idle,
                 record: record.id, index: i};
        source_queue.push_back(beat);
      end
    endfunction

    // Beats without sof; attached to the newest frame when they may still belong to it
    static function automatic void queue_loose_beats(int count, int idle_before, bit attach);
      for (int i = 0; i < count; i++) begin
        source_beat_t beat;
        frame_record owner;
        beat = '{data: $urandom, sof: 1'b0, eol: 1'($urandom), idle_before: (i == 0) ? idle_before : 0,
                 record: -1, index: 0};
        if (attach && records.size() > 0) begin
          owner = records[records.size() - 1];
          beat.record = owner.id;
          beat.index = owner.beats.size();
          owner.beats.push_back(beat.data);
          owner.sof_flags.push_back(1'b0);
          owner.eol_flags.push_back(beat.eol);
          owner.accept_cycle.push_back(-1);
        end
        source_queue.push_back(beat);
      end
    endfunction

    static function automatic frame_record send_image(string label, int kind, int width, int rows, pacing_t pacing);
      beat_t image[$];
      frame_record record;
      image_maker::make_image(kind, width, rows, image);
      record = new_record(label, width, rows, image);
      queue_record(record, pacing);
      return record;
    endfunction

    static function automatic pacing_t steady(int first_idle = 0, int line_gap = 0);
      return '{first_idle: first_idle, second_idle: 0, line_gap: line_gap, line_gap_jitter: 0, beat_gap_percent: 0,
               beat_gap_max: 0};
    endfunction

    static function automatic pacing_t ragged(int first_idle, int line_gap_jitter, int beat_gap_percent,
                                              int beat_gap_max);
      return '{first_idle: first_idle, second_idle: 0, line_gap: 0, line_gap_jitter: line_gap_jitter,
               beat_gap_percent: beat_gap_percent, beat_gap_max: beat_gap_max};
    endfunction

    static function automatic void bist_queue(bit [7:0] enables, bit write, int address, logic [63:0] data,
                                              logic [63:0] mask, int select);
      bist_commands.push_back('{enables: enables, write: write, read: !write, address: address, data: data, mask: mask,
                                select: select});
      bist_issued++;
    endfunction

    // Idle cycles keep the selected macro, so reads in flight show on bist_dout
    static function automatic void bist_queue_idle(int cycles);
      repeat (cycles) begin
        bist_commands.push_back('{enables: 8'h00, write: 1'b0, read: 1'b0, address: $urandom,
                                  data: {$urandom, $urandom}, mask: {$urandom, $urandom}, select: -1});
        bist_issued++;
      end
    endfunction

    static function automatic logic [63:0] bist_pattern(int macro, int address, int pass);
      return {8'(macro), 8'(pass), 16'(address), 16'(address * 40503 + macro * 977 + pass), 16'(~address)};
    endfunction

    // Every word of every macro written and read back, then masked writes and a write to all macros
    static function automatic void bist_queue_memory_test(int words);
      for (int macro = 0; macro < 8; macro++)
        for (int address = 0; address < words; address++)
          bist_queue(8'(1 << macro), 1'b1, address, bist_pattern(macro, address, 0), '1, macro);
      for (int macro = 0; macro < 8; macro++) begin
        bist_queue_idle(3);
        for (int address = 0; address < words; address++)
          bist_queue(8'(1 << macro), 1'b0, address, 64'd0, 64'd0, macro);
      end
      bist_queue_idle(3);

      for (int macro = 0; macro < 8; macro++) begin
        int address;
        address = $urandom_range(words - 1);
        bist_queue_idle(3);
        bist_queue(8'(1 << macro), 1'b1, address, {$urandom, $urandom}, {$urandom, $urandom}, macro);
        bist_queue(8'(1 << macro), 1'b0, address, 64'd0, 64'd0, macro);
      end
      bist_queue_idle(3);
      bist_queue(8'hFF, 1'b1, 5, {$urandom, $urandom}, 64'hFFFF_0000_FFFF_0000, 0);
      for (int macro = 0; macro < 8; macro++) begin
        bist_queue_idle(3);
        bist_queue(8'hFF, 1'b0, 5, 64'd0, 64'd0, macro);
        bist_queue(8'(1 << macro), 1'b0, words - 1, 64'd0, 64'd0, macro);
      end
      bist_queue_idle(4);
    endfunction

    // The model's blended pixels of a judged frame, for a count that differs
    static function automatic void show_blended(frame_record record);
      model_settings_t settings;
      frame_state_t frame;
      beat_t frame_in[$];
      reg_set_t set;
      int shown;
      set = record.matched_sets[0];
      settings = '{enable: set.enable, edge_threshold: set.edge_threshold, run_min: set.run_min,
                   width: 2 * record.out_pairs, height: record.out_rows, trace_reach: TRACE_REACH};
      frame_in = record.beats[0:record.out_pairs * record.out_rows - 1];
      jsf_model::analyse_frame(frame_in, settings, frame);
      shown = 0;
      for (int i = 0; i < settings.width * settings.height && shown < 8; i++)
        if (frame.weight[i] != 0) begin
          shown++;
          $display("  model blends x %0d y %0d: code %h, w %0d, partner (%0d, %0d), Y %0d and %0d, step %0d",
                   i % settings.width, i / settings.width, frame.code[i], frame.weight[i], frame.partner_x[i],
                   frame.partner_y[i], frame.luma[i],
                   frame.luma[frame.partner_y[i] * settings.width + frame.partner_x[i]],
                   jsf_model::blend_step(frame.luma[i],
                                         frame.luma[frame.partner_y[i] * settings.width + frame.partner_x[i]],
                                         frame.weight[i]));
          if (shown == 1)
            for (int y = 0; y < settings.height && y < 10; y++) begin
              string row;
              row = $sformatf("  codes and Y of row %0d from x %0d:", y, i % settings.width - 4);
              for (int x = i % settings.width - 4; x <= i % settings.width + 4; x++)
                if (x >= 0 && x < settings.width)
                  row = {row, $sformatf(" %h/%0d", frame.code[y * settings.width + x],
                                        frame.luma[y * settings.width + x])};
              $display("%s", row);
            end
        end
    endfunction

    static function automatic string result_text(result_t result);
      return $sformatf("count %0d framing %0d", result.count, result.framing_error);
    endfunction

    static function automatic bit result_in(result_t result, result_t allowed[$]);
      foreach (allowed[i])
        if (allowed[i].count == result.count && allowed[i].framing_error == result.framing_error)
          return 1'b1;
      return 1'b0;
    endfunction

    static function automatic result_t result_of(frame_record record);
      if (record.results.size() > 0)
        return record.results[0];
      return '{count: -1, framing_error: 1'b0};
    endfunction

    static function automatic bit [7:0] register_value(bit [7:0] address, output bit free);
      free = 1'b0;
      if (address < 8)
        return staging[address];
      if (address >= COUNT0 && address <= STATUS) begin
        free = 1'b1;
        return 8'h00;
      end
      return 8'h00;
    endfunction

    static function automatic void register_write(bit [7:0] address, bit [7:0] data);
      if (address < 8)
        staging[address] = data & WRITE_MASK[address];
      else if (address == COMMIT) begin
        record_settings(staging_set());
        commit_count++;
      end
    endfunction

    static function automatic string beat_text(beat_t beat);
      return $sformatf("%08h (Y0 %0d Cb %0d Y1 %0d Cr %0d)", beat, beat[7:0], beat[15:8], beat[23:16], beat[31:24]);
    endfunction

  endclass

  // -------------------------------------------------------------------------
  // Clocks

  initial begin
    clk_period_ns = 8.333;
    if ($value$plusargs("period_ns=%f", clk_period_ns))
      ;
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.001;
    #(ring_phase_ns);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // A test with long frames moves the deadline on before it starts them
  initial begin
    watchdog_ns = WATCHDOG_NS;
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime);
    tb::fail($sformatf("watchdog: test %s still running after %0.1f ns", test_name, $realtime));
    $finish;
  end

  // -------------------------------------------------------------------------
  // Frame judging

  // Geometry of a record's frame under one set, as the design frames the beat stream
  function automatic bit frame_geometry(frame_record record, reg_set_t set, output int pairs, output int rows,
                                        output bit framing_error);
    int height;
    int total;
    int limit;
    bit early;
    pairs = jsf_model::width_in_use(set.frame_width) / 2;
    height = jsf_model::height_in_use(set.frame_height);
    total = record.beats.size();
    framing_error = 1'b0;
    early = 1'b0;
    rows = height;
    if (total < pairs * height) begin
      if (!record.followed || total % pairs != 0 || total < pairs)
        return 1'b0;
      rows = total / pairs;
      early = 1'b1;
    end
    limit = pairs * rows;
    for (int i = 0; i < limit; i++) begin
      if (i > 0 && record.sof_flags[i])
        framing_error = 1'b1;
      if (record.eol_flags[i] != (i % pairs == pairs - 1))
        framing_error = 1'b1;
    end
    if (early)
      framing_error = 1'b1;
    return 1'b1;
  endfunction

  // Index of the first output beat that differs from the expectation
  function automatic int first_difference(beat_t expected[$], int pairs);
    int limit;
    limit = (out_data.size() < expected.size()) ? out_data.size() : expected.size();
    for (int i = 0; i < limit; i++) begin
      if (out_data[i] !== expected[i] || out_sof[i] !== (i == 0) || out_eol[i] !== (i % pairs == pairs - 1))
        return i;
    end
    return limit;
  endfunction

  // Details of a mismatch, with the model's view of the pixels concerned
  function automatic void report_mismatch(frame_record record, reg_set_t set, beat_t expected[$], int pairs,
                                          int rows, int first);
    model_settings_t settings;
    frame_state_t frame;
    beat_t frame_in[$];
    int shown;
    int differing;
    $display("  frame %0d (%s) under %s", record.id, record.label, tb::set_text(set));
    $display("  output has %0d beats, model %0d beats (%0d pairs x %0d rows)", out_data.size(), expected.size(),
             pairs, rows);
    differing = 0;
    shown = 0;
    for (int i = first; i < out_data.size() && i < expected.size(); i++) begin
      if (out_data[i] === expected[i] && out_sof[i] === (i == 0) && out_eol[i] === (i % pairs == pairs - 1))
        continue;
      differing++;
      if (shown < 4) begin
        shown++;
        $display("  pair %0d row %0d: expected %s sof %0d eol %0d, got %s sof %0d eol %0d", i % pairs, i / pairs,
                 tb::beat_text(expected[i]), i == 0, i % pairs == pairs - 1, tb::beat_text(out_data[i]), out_sof[i],
                 out_eol[i]);
      end
    end
    $display("  %0d beats differ", differing);
    if (first < expected.size()) begin
      frame_in = record.beats[0:pairs * rows - 1];
      settings = '{enable: set.enable, edge_threshold: set.edge_threshold, run_min: set.run_min,
                   width: 2 * pairs, height: rows, trace_reach: TRACE_REACH};
      jsf_model::analyse_frame(frame_in, settings, frame);
      for (int lane = 0; lane < 2; lane++) begin
        int x;
        int y;
        int index;
        x = 2 * (first % pairs) + lane;
        y = first / pairs;
        index = y * 2 * pairs + x;
        $display("  model at x %0d y %0d: input Y %0d, code %h, w %0d, partner (%0d, %0d)", x, y, frame.luma[index],
                 frame.code[index], frame.weight[index], frame.partner_x[index], frame.partner_y[index]);
      end
      $display("  input beat %s", tb::beat_text(record.beats[first]));
    end
  endfunction

  // Latency of each output beat from its input beat, and pacing of the drain
  function automatic void measure_frame(frame_record record, int pairs, int rows);
    int latency;
    int low;
    int high;
    longint last_row_start;
    longint period;
    record.out_rows = rows;
    record.out_pairs = pairs;
    record.last_out_cycle = out_cycle[out_cycle.size() - 1];
    if (pairs != record.row_beats)
      return;

    for (int r = 0; r + 1 < rows; r++) begin
      int line_period;
      line_period = int'(record.accept_cycle[(r + 1) * pairs] - record.accept_cycle[r * pairs]);
      if (line_period > record.line_period_max)
        record.line_period_max = line_period;
    end

    if (!record.check_latency)
      return;
    for (int i = 0; i < out_data.size(); i++) begin
      int y;
      y = i / pairs;
      if (y + ROWS_AHEAD >= rows)
        continue;
      latency = int'(out_cycle[i] - record.accept_cycle[(y + ROWS_AHEAD) * pairs + i % pairs]);
      if (latency < record.latency_min)
        record.latency_min = latency;
      if (latency > record.latency_max)
        record.latency_max = latency;
    end
    if (record.latency_max > LATENCY_LIMIT)
      tb::fail($sformatf("frame %0d (%s): latency %0d cycles over the limit of %0d", record.id, record.label,
                         record.latency_max, LATENCY_LIMIT));
    if (record.figures) begin
      if (record.latency_max > figure_latency)
        figure_latency = record.latency_max;
      if (record.line_period_max > figure_line_period)
        figure_line_period = record.line_period_max;
    end

    // Virtual lines start P cycles apart after the last row, P the period of the last two rows up to the limit
    if (!record.check_pacing)
      return;
    if (record.latency_max >= 0) begin
      low = record.latency_min;
      high = record.latency_max;
    end else begin
      low = pacing_reference_min;
      high = pacing_reference_max;
    end
    last_row_start = record.accept_cycle[(rows - 1) * pairs];
    period = (rows > 1) ? last_row_start - record.accept_cycle[(rows - 2) * pairs] : longint'(pairs);
    if (period > LINE_PERIOD_LIMIT)
      period = LINE_PERIOD_LIMIT;
    for (int i = 0; i < out_data.size(); i++) begin
      int y;
      int k;
      y = i / pairs;
      if (y + ROWS_AHEAD < rows)
        continue;
      k = y + ROWS_AHEAD - (rows - 1);
      latency = int'(out_cycle[i] - (last_row_start + k * period + i % pairs));
      if (latency < low || latency > high) begin
        tb::fail($sformatf("frame %0d (%s): pair %0d row %0d %0d cycles after virtual line %0d (P %0d); rows %0d..%0d",
                           record.id, record.label, i % pairs, y, latency, k, period, low, high));
        break;
      end
    end
  endfunction

  // Compare the collected output with the model under each candidate set
  function automatic void judge_frame(frame_record record, bit prefix_only);
    reg_set_t candidates[$];
    bit matched;
    int best_first;
    reg_set_t best_set;
    beat_t best_expected[$];
    int best_pairs;
    int best_rows;
    int match_pairs;
    int match_rows;
    string cut_text;

    tb::settings_candidates(record.sof_time, candidates);
    matched = 1'b0;
    best_first = -1;
    foreach (candidates[c]) begin
      int pairs;
      int rows;
      bit framing_error;
      model_settings_t settings;
      beat_t frame_in[$];
      beat_t expected[$];
      int count;
      int first;
      bit full;

      if (!frame_geometry(record, candidates[c], pairs, rows, framing_error))
        continue;
      settings = '{enable: candidates[c].enable, edge_threshold: candidates[c].edge_threshold,
                   run_min: candidates[c].run_min, width: 2 * pairs, height: rows, trace_reach: TRACE_REACH};
      frame_in = record.beats[0:pairs * rows - 1];
      jsf_model::filter_frame(frame_in, settings, expected, count);
      first = first_difference(expected, pairs);
      if (prefix_only)
        full = (first == out_data.size()) && (out_data.size() <= expected.size());
      else
        full = (first == out_data.size()) && (out_data.size() == expected.size());
      if (full) begin
        if (!matched) begin
          match_pairs = pairs;
          match_rows = rows;
        end
        matched = 1'b1;
        record.results.push_back('{count: count, framing_error: framing_error});
        record.matched_sets.push_back(candidates[c]);
      end else if (first > best_first) begin
        best_first = first;
        best_set = candidates[c];
        best_expected = expected;
        best_pairs = pairs;
        best_rows = rows;
      end
    end

    record.judged_ok = matched;
    cut_text = "";
    if (prefix_only)
      cut_text = " before the frame was cut";
    if (!matched) begin
      if (best_first < 0) begin
        tb::fail($sformatf("frame %0d (%s): no settings set gives a frame that ends; %0d candidates",
                           record.id, record.label, candidates.size()));
        return;
      end
      tb::fail($sformatf("frame %0d (%s): output differs from the model at beat %0d (pair %0d, row %0d)%s",
                         record.id, record.label, best_first, best_first % best_pairs, best_first / best_pairs,
                         cut_text));
      report_mismatch(record, best_set, best_expected, best_pairs, best_rows, best_first);
      return;
    end
    if (!prefix_only)
      measure_frame(record, match_pairs, match_rows);
  endfunction

  function automatic void clear_output();
    out_data = {};
    out_sof = {};
    out_eol = {};
    out_cycle = {};
  endfunction

  function automatic void close_output(string reason);
    frame_record record;
    if (expect_queue.size() == 0) begin
      tb::fail($sformatf("%0d output beats with no frame in flight (%s)", out_data.size(), reason));
      clear_output();
      return;
    end
    record = tb::records[expect_queue.pop_front()];
    judge_frame(record, 1'b0);
    record.closed = 1'b1;
    record.last_out_time = last_out_time;
    closed_frames++;
    clear_output();
  endfunction

  // A reset or BIST entry drops every frame in flight; what left before must match
  function automatic void cut_output(string reason);
    if (out_data.size() > 0) begin
      if (expect_queue.size() == 0)
        tb::fail($sformatf("%0d output beats with no frame in flight before %s", out_data.size(), reason));
      else
        judge_frame(tb::records[expect_queue[0]], 1'b1);
    end
    foreach (expect_queue[i]) begin
      tb::records[expect_queue[i]].cut = 1'b1;
      tb::records[expect_queue[i]].closed = 1'b1;
    end
    expect_queue = {};
    clear_output();
  endfunction

  // -------------------------------------------------------------------------
  // Video source, output sink and BIST read checks, in that order at each clk edge

  task automatic video_input_edge();
    bit accepted;
    frame_record record;
    accepted = (pix_in_valid === 1'b1) && (pix_in_ready === 1'b1);

    // Ready rules
    if (video_armed && $isunknown(pix_in_ready))
      tb::fail("pix_in_ready is unknown");
    if (video_armed && !rst_n && output_in_reset && pix_in_ready !== 1'b0)
      tb::fail("pix_in_ready high while rst_n is low");
    if (bist_entry_edge >= 0 && cycle >= bist_entry_edge + 2 && (bist_exit_edge < 0 || cycle <= bist_exit_edge + 4)
        && pix_in_ready !== 1'b0)
      tb::fail($sformatf("pix_in_ready high at edge k+%0d of BIST entry", cycle - bist_entry_edge));

    if (accepted) begin
      if (source_beat.record >= 0) begin
        record = tb::records[source_beat.record];
        record.accept_cycle[source_beat.index] = cycle;
        if (source_beat.index == 0) begin
          record.sof_cycle = cycle;
          record.sof_time = $realtime;
          record.started = 1'b1;
          expect_queue.push_back(source_beat.record);
        end
      end
      source_holding = 1'b0;
    end else if (pix_in_valid === 1'b1 && source_beat.record >= 0) begin
      record = tb::records[source_beat.record];
      if (record.stall_free && source_beat.index < record.row_beats * record.rows_sent
          && (source_beat.index != 0 || record.stall_free_sof) && stall_reports < 3) begin
        stall_reports++;
        tb::fail($sformatf("input stall: frame %0d (%s) beat %0d (pair %0d, row %0d) offered while pix_in_ready is low",
                           record.id, record.label, source_beat.index, source_beat.index % record.row_beats,
                           source_beat.index / record.row_beats));
      end
    end

    // Next offer
    if (!source_holding && !source_paused && tb::source_queue.size() > 0) begin
      source_beat = tb::source_queue.pop_front();
      source_holding = 1'b1;
      source_idle = source_beat.idle_before;
    end
    if (source_holding && source_idle == 0 && !source_paused
        && !(source_gap_percent > 0 && $urandom_range(99) < source_gap_percent)) begin
      pix_in_valid <= 1'b1;
      pix_in_data <= source_beat.data;
      pix_in_sof <= source_beat.sof;
      pix_in_eol <= source_beat.eol;
    end else begin
      if (source_holding && source_idle > 0)
        source_idle--;
      pix_in_valid <= 1'b0;
      pix_in_data <= $urandom;
      pix_in_sof <= 1'($urandom);
      pix_in_eol <= 1'($urandom);
    end
  endtask

  task automatic collect_beat();
    frame_record record;
    if (pix_out_sof === 1'b1 && out_data.size() > 0)
      close_output("next sof");
    if (expect_queue.size() == 0) begin
      if (unexpected_reports < 3)
        tb::fail($sformatf("output beat %s sof %0d eol %0d with no frame in flight", tb::beat_text(pix_out_data),
                           pix_out_sof, pix_out_eol));
      unexpected_reports++;
      return;
    end
    out_data.push_back(pix_out_data);
    out_sof.push_back(pix_out_sof);
    out_eol.push_back(pix_out_eol);
    out_cycle.push_back(cycle);
    last_out_move = cycle;
    last_out_time = $realtime;
    record = tb::records[expect_queue[0]];
    if (record.expected_beats > 0 && out_data.size() == record.expected_beats)
      close_output("complete");
  endtask

  task automatic video_output_edge();
    if (!rst_n) begin
      if (video_armed && output_in_reset && pix_out_valid !== 1'b0)
        tb::fail("pix_out_valid high while rst_n is low");
      if (!output_in_reset)
        cut_output("rst_n");
      output_in_reset = 1'b1;
      close_requested = 1'b0;
      hold_armed = 1'b0;
    end else begin
      output_in_reset = 1'b0;
      if (video_armed && $isunknown(pix_out_valid))
        tb::fail("pix_out_valid is unknown");
      if (hold_armed && !bist_flushing
          && (pix_out_valid !== 1'b1 || pix_out_data !== hold_data || pix_out_sof !== hold_sof
              || pix_out_eol !== hold_eol))
        tb::fail($sformatf("output beat %s changed to valid %0d data %s before it moved", tb::beat_text(hold_data),
                           pix_out_valid, tb::beat_text(pix_out_data)));
      if (pix_out_valid === 1'b1 && pix_out_ready === 1'b1)
        collect_beat();
      hold_armed = (pix_out_valid === 1'b1) && (pix_out_ready !== 1'b1);
      hold_data = pix_out_data;
      hold_sof = pix_out_sof;
      hold_eol = pix_out_eol;
      if (cut_edge == cycle)
        cut_output("BIST entry");
      if (close_requested && out_data.size() > 0)
        close_output("quiet output");
      close_requested = 1'b0;
    end
    if (output_ready_percent >= 100)
      pix_out_ready <= 1'b1;
    else
      pix_out_ready <= ($urandom_range(99) < output_ready_percent);
  endtask

  task automatic bist_edge();
    // Outside BIST mode bist_dout shows the capture register of the macro selected two edges before. A reset
    // holds every capture register, so from the first edge in reset bist_dout holds while the select does.
    // Only resets after the first release count: gate-level runs start from a random state, which
    // sign-off deposits while the first reset is still applied.
    if (reset_seen[1] && released_once && !$isunknown(select_seen[3]) && select_seen[2] === select_seen[3]) begin
      capture_hold_checks++;
      if (bist_dout !== dout_seen)
        tb::fail($sformatf("bist_dout of macro %0d changed in reset from %016h to %016h", select_seen[2], dout_seen,
                           bist_dout));
    end
    reset_seen[1] = reset_seen[0];
    reset_seen[0] = (rst_n === 1'b0) && (reset_fall_time < $realtime);
    for (int i = 3; i > 0; i--)
      select_seen[i] = select_seen[i - 1];
    select_seen[0] = bist_sel;
    dout_seen = bist_dout;

    while (bist_reads.size() > 0 && bist_reads[0].due <= cycle) begin
      bist_read_t read;
      read = bist_reads.pop_front();
      bist_read_checks++;
      if (((bist_dout ^ read.data) & read.known) !== 64'd0)
        tb::fail($sformatf("BIST read of macro %0d word %0d: bist_dout %016h, expected %016h (known bits %016h)",
                           read.macro, read.address, bist_dout, read.data, read.known));
    end
    if (bist_checking && bist_en === 1'b1) begin
      if (bist_wen) begin
        for (int i = 0; i < 8; i++) begin
          if (bist_men[i]) begin
            bist_memory[i][bist_addr] = (bist_memory[i][bist_addr] & ~bist_bm) | (bist_din & bist_bm);
            bist_known[i][bist_addr] = bist_known[i][bist_addr] | bist_bm;
          end
        end
      end else if (bist_ren && bist_men[bist_sel]) begin
        bist_reads.push_back('{due: cycle + 3, macro: int'(bist_sel), address: int'(bist_addr),
                               data: bist_memory[bist_sel][bist_addr], known: bist_known[bist_sel][bist_addr]});
      end
    end
  endtask

  always @(negedge rst_n) begin
    reset_fall_time = $realtime;
    reset_falls++;
  end

  always @(posedge rst_n)
    if (reset_falls > 0)
      released_once = 1'b1;

  always @(posedge clk) begin
    video_input_edge();
    video_output_edge();
    bist_edge();
    if (!rst_n)
      video_armed = 1'b1;
    cycle = cycle + 1;
  end

  // -------------------------------------------------------------------------
  // Ring monitor: forwarding, replies and the register model

  function automatic void ring_model_reset();
    foreach (tb::staging[i])
      tb::staging[i] = RESET_VALUE[i];
    ring_parse_state = 0;
    ring_expect_valid = 1'b0;
  endfunction

  task automatic ring_edge();
    bit ours;

    if (!ring_rst_n) begin
      if (ring_armed && ring_in_reset && ring_release_edges == 0 && ring_out_valid !== 1'b0)
        tb::fail("ring_out_valid high while ring_rst_n is low");
      if (!ring_in_reset)
        ring_model_reset();
      ring_in_reset = 1'b1;
      ring_armed = 1'b1;
      ring_release_edges = 0;
      return;
    end
    if (!ring_armed)
      return;

    // Two edges of synchronizer after the release, then the reset values cross as a new set.
    // In scan mode the port drives the reset directly, so the node takes the byte at the first edge.
    if (ring_in_reset) begin
      if (ring_out_valid !== 1'b0)
        tb::fail("ring_out_valid high while the ring reset is released through its synchronizer");
      ring_release_edges++;
      if (ring_release_edges == 2 || scan_mode === 1'b1) begin
        ring_in_reset = 1'b0;
        tb::record_settings(tb::reset_set());
      end
      if (scan_mode !== 1'b1)
        return;
    end

    // Forwarding of the previous byte
    if (ring_out_valid !== ring_expect_valid)
      tb::fail($sformatf("ring_out_valid %0d, expected %0d", ring_out_valid, ring_expect_valid));
    else if (ring_expect_valid) begin
      ring_bytes_checked++;
      if (ring_out_sof !== ring_expect_sof)
        tb::fail($sformatf("ring_out_sof %0d, expected %0d", ring_out_sof, ring_expect_sof));
      if (!ring_expect_free && ring_out_data !== ring_expect_data)
        tb::fail($sformatf("ring_out_data %02h, expected %02h%s", ring_out_data, ring_expect_data,
                           ring_expect_reply ? $sformatf(" (read of address %02h)", ring_address) : ""));
    end
    if (ring_expect_valid && ring_expect_reply)
      ring_replies.push_back(ring_out_data);

    // This edge's byte
    ring_expect_valid = (ring_in_valid === 1'b1);
    ring_expect_sof = ring_in_sof;
    ring_expect_data = ring_in_data;
    ring_expect_reply = 1'b0;
    ring_expect_free = 1'b0;
    if (ring_in_valid !== 1'b1)
      return;
    if (ring_in_sof) begin
      ring_header = ring_in_data;
      ring_parse_state = 1;
    end else if (ring_parse_state == 1) begin
      ring_address = ring_in_data;
      ring_parse_state = 2;
    end else if (ring_parse_state == 2) begin
      ring_parse_state = 0;
      ours = (ring_header[3:0] == NODE) && (ring_header[6:4] == 3'b000);
      if (ours && ring_header[7]) begin
        ring_expect_reply = 1'b1;
        ring_expect_data = tb::register_value(ring_address, ring_expect_free);
      end else if (ours) begin
        tb::register_write(ring_address, ring_in_data);
      end
    end
  endtask

  always @(posedge ring_clk)
    ring_edge();

  // -------------------------------------------------------------------------
  // Ring agent: commands run one after another, bytes change at falling edges of ring_clk

  task automatic ring_drive_idle();
    ring_in_valid = 1'b0;
    ring_in_sof = 1'($urandom);
    ring_in_data = 8'($urandom);
  endtask

  task automatic ring_drive(bit sof, bit [7:0] data);
    ring_in_valid = 1'b1;
    ring_in_sof = sof;
    ring_in_data = data;
  endtask

  initial begin : ring_agent
    ring_command_t command;
    bit [7:0] result;
    bit wants_reply;
    int gap;
    int waited;
    forever begin
      @(negedge ring_clk);
      if (tb::ring_commands.size() == 0) begin
        ring_drive_idle();
        continue;
      end
      command = tb::ring_commands.pop_front();
      result = 8'h00;
      case (command.kind)
        RING_BYTE:
          ring_drive(command.sof, command.data);
        RING_IDLE: begin
          ring_drive_idle();
          repeat (command.cycles - 1) begin
            @(negedge ring_clk);
            ring_drive_idle();
          end
        end
        default: begin
          // Three bytes with up to gap_max idle cycles between them, then one idle cycle
          wants_reply = command.header[7] && command.header[6:4] == 3'b000 && command.header[3:0] == NODE;
          ring_drive(1'b1, command.header);
          gap = (command.gap_max > 0) ? int'($urandom_range(command.gap_max)) : 0;
          repeat (gap) begin
            @(negedge ring_clk);
            ring_drive_idle();
          end
          @(negedge ring_clk);
          ring_drive(1'b0, command.address);
          gap = (command.gap_max > 0) ? int'($urandom_range(command.gap_max)) : 0;
          repeat (gap) begin
            @(negedge ring_clk);
            ring_drive_idle();
          end
          @(negedge ring_clk);
          ring_replies = {};
          ring_drive(1'b0, command.data);
          @(negedge ring_clk);
          ring_drive_idle();
          waited = 0;
          while (wants_reply && ring_replies.size() == 0 && waited < 20) begin
            @(negedge ring_clk);
            ring_drive_idle();
            waited++;
          end
          if (wants_reply && ring_replies.size() == 0)
            tb::fail($sformatf("no reply to the read of address %02h", command.address));
          else if (wants_reply)
            result = ring_replies.pop_front();
        end
      endcase
      tb::ring_completed++;
      tb::ring_results[tb::ring_completed] = result;
    end
  end

  task automatic ring_wait(int id);
    while (tb::ring_completed < id)
      @(posedge ring_clk);
  endtask

  task automatic ring_write(bit [7:0] address, bit [7:0] data, int gap_max = 0);
    ring_wait(tb::ring_queue_write(address, data, gap_max));
  endtask

  task automatic ring_read(bit [7:0] address, output bit [7:0] data, input int gap_max = 0);
    int id;
    id = tb::ring_queue_read(address, gap_max);
    ring_wait(id);
    data = tb::ring_results[id];
  endtask

  task automatic expect_register(bit [7:0] address, bit [7:0] expected, string context_text);
    bit [7:0] data;
    ring_read(address, data);
    if (data !== expected)
      tb::fail($sformatf("register %02h reads %02h, expected %02h (%s)", address, data, expected, context_text));
  endtask

  task automatic read_result(output result_t result);
    int id;
    bit [7:0] count0;
    bit [7:0] count1;
    bit [7:0] count2;
    bit [7:0] status;
    id = tb::ring_queue_read(COUNT0);
    void'(tb::ring_queue_read(COUNT1));
    void'(tb::ring_queue_read(COUNT2));
    void'(tb::ring_queue_read(STATUS));
    ring_wait(id + 3);
    count0 = tb::ring_results[id];
    count1 = tb::ring_results[id + 1];
    count2 = tb::ring_results[id + 2];
    status = tb::ring_results[id + 3];
    if (count2[7:6] != 2'b00 || status[7:1] != 7'd0)
      tb::fail($sformatf("unused bits of COUNT2 %02h or STATUS %02h are not 0", count2, status));
    result.count = int'({count2[5:0], count1, count0});
    result.framing_error = status[0];
  endtask

  // The count and framing bit of a judged frame, read over the ring once its count has crossed
  task automatic check_result(frame_record record, string context_text = "");
    result_t result;
    if ($realtime < record.last_out_time + COUNT_SETTLE_NS)
      #(record.last_out_time + COUNT_SETTLE_NS - $realtime);
    read_result(result);
    if (!record.judged_ok) begin
      tb::note($sformatf("frame %0d (%s): count not judged, since its output did not match", record.id, record.label));
      return;
    end
    if (!tb::result_in(result, record.results)) begin
      tb::fail($sformatf("frame %0d (%s)%s: ring reads %s, model gives %s", record.id, record.label, context_text,
                         tb::result_text(result), tb::result_text(record.results[0])));
      tb::show_blended(record);
    end
  endtask

  task automatic expect_result(result_t allowed[$], string context_text, output result_t result);
    string list;
    read_result(result);
    if (!tb::result_in(result, allowed)) begin
      list = "";
      foreach (allowed[i])
        list = {list, " {", tb::result_text(allowed[i]), "}"};
      tb::fail($sformatf("%s: ring reads %s, expected one of%s", context_text, tb::result_text(result), list));
    end
  endtask

  // COMMIT, returning once the ring side has taken it
  task automatic commit_settings();
    int commits;
    commits = tb::commit_count;
    ring_wait(tb::ring_queue_write(COMMIT, 8'($urandom)));
    if (tb::commit_count == commits)
      tb::fail("COMMIT not seen by the register model");
  endtask

  task automatic apply_settings(reg_set_t set, bit settle = 1'b1, bit write_all = 1'b0);
    tb::stage(set, write_all);
    commit_settings();
    if (settle)
      #(SETTLE_NS);
  endtask

  // -------------------------------------------------------------------------
  // Frames

  task automatic wait_source_empty(int limit_cycles = 200000);
    int waited;
    waited = 0;
    while ((tb::source_queue.size() > 0 || source_holding) && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (tb::source_queue.size() > 0 || source_holding)
      tb::fail($sformatf("source still holds %0d beats after %0d cycles: pix_in_ready stays low",
                         tb::source_queue.size() + source_holding, limit_cycles));
  endtask

  // Wait until the input is sent and the output is quiet, then judge what is left
  task automatic finish_output(int idle_cycles = 300, int limit_cycles = 200000);
    int waited;
    wait_source_empty(limit_cycles);
    waited = 0;
    while (waited < limit_cycles) begin
      @(negedge clk);
      waited++;
      if (expect_queue.size() == 0 && out_data.size() == 0)
        break;
      if (out_data.size() > 0 && cycle - last_out_move > idle_cycles)
        break;
      if (out_data.size() == 0 && expect_queue.size() > 0 && cycle - last_out_move > idle_cycles
          && cycle - tb::records[expect_queue[0]].sof_cycle > idle_cycles + 5000)
        break;
    end
    if (out_data.size() > 0) begin
      close_requested = 1'b1;
      while (close_requested)
        @(negedge clk);
    end
    while (expect_queue.size() > 0) begin
      frame_record record;
      record = tb::records[expect_queue.pop_front()];
      record.closed = 1'b1;
      tb::fail($sformatf("frame %0d (%s) gave no output", record.id, record.label));
    end
  endtask

  task automatic wait_closed(frame_record record, int limit_cycles = 100000);
    int waited;
    waited = 0;
    while (!record.closed && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (!record.closed)
      tb::fail($sformatf("frame %0d (%s) not output after %0d cycles", record.id, record.label, limit_cycles));
  endtask

  // Until the output beat with the given index of a frame has moved
  task automatic wait_output_beat(frame_record record, int index, int limit_cycles = 100000);
    int waited;
    waited = 0;
    while (!record.closed && !(expect_queue.size() > 0 && expect_queue[0] == record.id && out_data.size() > index)
           && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit_cycles)
      tb::fail($sformatf("frame %0d (%s) output beat %0d not seen after %0d cycles", record.id, record.label, index,
                         limit_cycles));
  endtask

  task automatic wait_accepted(frame_record record, int index, int limit_cycles = 100000);
    int waited;
    waited = 0;
    while (record.accept_cycle[index] < 0 && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (record.accept_cycle[index] < 0)
      tb::fail($sformatf("frame %0d (%s) beat %0d not accepted after %0d cycles", record.id, record.label, index,
                         limit_cycles));
  endtask

  // One frame from start to count, with nothing else in flight
  task automatic run_frame(string label, int kind, int width, int rows, pacing_t pacing, output frame_record record);
    record = tb::send_image(label, kind, width, rows, pacing);
    finish_output();
    check_result(record);
  endtask

  // -------------------------------------------------------------------------
  // Images

  // Static methods, so that Verilator compiles each once
  class image_maker;

    static function automatic int floor_div(int a, int b);
      if (a >= 0)
        return a / b;
      return -((-a + b - 1) / b);
    endfunction

    static function automatic int random_range(int low, int high);
      return low + int'($urandom_range(high - low));
    endfunction

    static function automatic int clamp_byte(int value);
      return (value < 0) ? 0 : (value > 255) ? 255 : value;
    endfunction

    static function automatic int pick_extreme();
      int values [8] = '{0, 255, 16, 235, 240, 1, 254, 128};
      return values[$urandom_range(7)];
    endfunction

    static function automatic bit on_near_side(int shape, int x, int y, int x0, int y0, int numerator, int denominator,
                                               int direction);
      if (shape == SHAPE_VERTICAL)
        return x < x0 + direction * floor_div((y - y0) * numerator, denominator);
      return y < y0 + direction * floor_div((x - x0) * numerator, denominator);
    endfunction

    // Two coloured regions split by a stair-stepped line, inside a box
    static function automatic void paint_edge(ref int luma[], ref int cb[], ref int cr[], input int width,
                                              input int rows, input int shape, input bit extreme, input int x_low,
                                              input int x_high, input int y_low, input int y_high,
                                              input int segment = 0, input bit clipping = 1'b0);
      int x0;
      int y0;
      int numerator;
      int denominator;
      int direction;
      int luma_a;
      int luma_b;
      int cb_a;
      int cb_b;
      int cr_a;
      int cr_b;
      int pairs;
      pairs = width / 2;
      x0 = random_range(x_low, x_high);
      y0 = random_range(y_low, y_high);
      direction = $urandom_range(1) ? 1 : -1;
      case (shape)
        SHAPE_HORIZONTAL: begin
          numerator = 1;
          denominator = (segment > 0) ? segment : random_range(2, 20);
        end
        SHAPE_VERTICAL: begin
          numerator = 1;
          denominator = random_range(2, 6);
        end
        default: begin
          numerator = random_range(2, 3);
          denominator = random_range(2, 3);
        end
      endcase
      if (clipping) begin
        // Both sides beyond a clip limit, so that blended samples are clipped too
        bit high;
        high = $urandom_range(1);
        luma_a = high ? random_range(236, 255) : random_range(0, 15);
        luma_b = high ? random_range(236, 255) : random_range(0, 15);
        cb_a = high ? random_range(241, 255) : random_range(0, 15);
        cb_b = high ? random_range(241, 255) : random_range(0, 15);
        cr_a = high ? random_range(241, 255) : random_range(0, 15);
        cr_b = high ? random_range(241, 255) : random_range(0, 15);
      end else if (extreme) begin
        luma_a = pick_extreme();
        luma_b = pick_extreme();
        cb_a = pick_extreme();
        cb_b = pick_extreme();
        cr_a = pick_extreme();
        cr_b = pick_extreme();
      end else begin
        luma_a = random_range(0, 255);
        luma_b = (luma_a > 127) ? random_range(0, luma_a - 40) : random_range(luma_a + 40, 255);
        cb_a = random_range(16, 240);
        cb_b = random_range(16, 240);
        cr_a = random_range(16, 240);
        cr_b = random_range(16, 240);
      end
      for (int y = y_low; y <= y_high && y < rows; y++) begin
        for (int x = x_low; x <= x_high && x < width; x++) begin
          bit near;
          near = on_near_side(shape, x, y, x0, y0, numerator, denominator, direction);
          luma[y * width + x] = near ? luma_a : luma_b;
          if (x % 2 == 0) begin
            cb[y * pairs + x / 2] = near ? cb_a : cb_b;
            cr[y * pairs + x / 2] = near ? cr_a : cr_b;
          end
        end
      end
    endfunction

    static function automatic void make_image(int kind, int width, int rows, output beat_t beats[$]);
      int luma[];
      int cb[];
      int cr[];
      int pairs;
      int noise;
      int features;
      int background;
      pairs = width / 2;
      luma = new[width * rows];
      cb = new[pairs * rows];
      cr = new[pairs * rows];

      // Background
      background = (kind == IMAGE_FLAT || kind == IMAGE_EXTREME) ? pick_extreme() : random_range(20, 230);
      for (int i = 0; i < width * rows; i++)
        luma[i] = background;
      for (int i = 0; i < pairs * rows; i++) begin
        cb[i] = (kind == IMAGE_FLAT) ? pick_extreme() : random_range(40, 200);
        cr[i] = (kind == IMAGE_FLAT) ? pick_extreme() : random_range(40, 200);
      end

      // Features
      case (kind)
        IMAGE_MIXED: begin
          features = random_range(3, 8);
          for (int f = 0; f < features; f++) begin
            int x_low;
            int y_low;
            x_low = random_range(0, width - 8);
            y_low = random_range(0, (rows > 6) ? rows - 6 : 0);
            paint_edge(luma, cb, cr, width, rows, $urandom_range(2), $urandom_range(3) == 0, x_low,
                       x_low + random_range(8, width), y_low, y_low + random_range(4, rows + 4));
          end
        end
        IMAGE_HORIZONTAL, IMAGE_DENSE: begin
          features = (kind == IMAGE_DENSE) ? (rows + 2) / 3 : random_range(1, 4);
          for (int f = 0; f < features; f++) begin
            int y_low;
            y_low = (kind == IMAGE_DENSE) ? 3 * f : random_range(0, rows - 1);
            paint_edge(luma, cb, cr, width, rows, SHAPE_HORIZONTAL, 1'b0, 0, width - 1, y_low,
                       (kind == IMAGE_DENSE) ? y_low + 3 : rows - 1);
          end
        end
        // Even segments: the two pixels beside a segment's centre get equal weights and partners on
        // opposite sides of the edge, which is the case where chroma takes lane 0
        IMAGE_STAIRS: begin
          features = (rows + 3) / 5;
          for (int f = 0; f < features; f++)
            paint_edge(luma, cb, cr, width, rows, SHAPE_HORIZONTAL, 1'b0, 0, width - 1, 5 * f, 5 * f + 5,
                       2 * random_range(2, 6));
        end
        IMAGE_CLIP: begin
          features = random_range(3, 8);
          for (int f = 0; f < features; f++)
            paint_edge(luma, cb, cr, width, rows, $urandom_range(1), 1'b0, random_range(0, width / 2), width - 1,
                       random_range(0, rows / 2), rows - 1, 0, 1'b1);
        end
        IMAGE_VERTICAL: begin
          features = random_range(2, 1 + width / 16);
          for (int f = 0; f < features; f++) begin
            int x_low;
            x_low = random_range(0, width - 4);
            paint_edge(luma, cb, cr, width, rows, SHAPE_VERTICAL, 1'b0, x_low, width - 1, 0, rows - 1);
          end
        end
        IMAGE_DIAGONAL: begin
          features = random_range(2, 5);
          for (int f = 0; f < features; f++)
            paint_edge(luma, cb, cr, width, rows, SHAPE_DIAGONAL, 1'b0, random_range(0, width / 2), width - 1, 0,
                       rows - 1);
        end
        IMAGE_EXTREME: begin
          features = random_range(2, 6);
          for (int f = 0; f < features; f++)
            paint_edge(luma, cb, cr, width, rows, $urandom_range(2), 1'b1, random_range(0, width / 2), width - 1, 0,
                       rows - 1);
        end
        default: ;
      endcase

      // Noise
      if (kind == IMAGE_NOISE)
        noise = 255;
      else if (kind == IMAGE_MIXED)
        noise = 3;
      else if (kind == IMAGE_FLAT || kind == IMAGE_CLIP)
        noise = 0;
      else
        noise = 1;
      if (noise > 0) begin
        for (int i = 0; i < width * rows; i++)
          luma[i] = (kind == IMAGE_NOISE) ? random_range(0, 255) : clamp_byte(luma[i] + random_range(-noise, noise));
        if (kind == IMAGE_NOISE)
          for (int i = 0; i < pairs * rows; i++) begin
            cb[i] = random_range(0, 255);
            cr[i] = random_range(0, 255);
          end
      end

      beats = {};
      for (int y = 0; y < rows; y++)
        for (int p = 0; p < pairs; p++)
          beats.push_back({8'(cr[y * pairs + p]), 8'(luma[y * width + 2 * p + 1]), 8'(cb[y * pairs + p]),
                           8'(luma[y * width + 2 * p])});
    endfunction

    // An image whose count under a set lies in a range, from repeated draws
    static function automatic void image_with_count(int kind, reg_set_t set, int low, int high, output beat_t beats[$],
                                                    output int count);
      model_settings_t settings;
      beat_t expected[$];
      settings = '{enable: set.enable, edge_threshold: set.edge_threshold, run_min: set.run_min,
                   width: jsf_model::width_in_use(set.frame_width), height: jsf_model::height_in_use(set.frame_height),
                   trace_reach: TRACE_REACH};
      for (int attempt = 0; attempt < 200; attempt++) begin
        make_image(kind, settings.width, settings.height, beats);
        jsf_model::filter_frame(beats, settings, expected, count);
        if (count >= low && count <= high)
          return;
      end
      $display("no image with a count in %0d..%0d; last count %0d", low, high, count);
    endfunction

    // Pairs whose lanes have equal nonzero weights and partners of different chroma
    static function automatic int chroma_ties(beat_t beats[$], model_settings_t settings);
      frame_state_t frame;
      int pairs;
      int ties;
      jsf_model::analyse_frame(beats, settings, frame);
      pairs = settings.width / 2;
      ties = 0;
      for (int y = 0; y < settings.height; y++)
        for (int p = 0; p < pairs; p++) begin
          int index;
          int first;
          int second;
          index = y * settings.width + 2 * p;
          if (frame.weight[index] == 0 || frame.weight[index] != frame.weight[index + 1])
            continue;
          first = frame.partner_y[index] * pairs + frame.partner_x[index] / 2;
          second = frame.partner_y[index + 1] * pairs + frame.partner_x[index + 1] / 2;
          if (frame.cb[first] != frame.cb[second] || frame.cr[first] != frame.cr[second])
            ties++;
        end
      return ties;
    endfunction

    static function automatic void image_with_ties(model_settings_t settings, int wanted, output beat_t beats[$],
                                                   output int ties);
      for (int attempt = 0; attempt < 100; attempt++) begin
        make_image(IMAGE_STAIRS, settings.width, settings.height, beats);
        ties = chroma_ties(beats, settings);
        if (ties >= wanted)
          return;
      end
    endfunction

    // Staircase of the model self-test: bright (Y 200, Cb 100, Cr 200) above, dark (Y 50, Cb 160, Cr 60)
    // below a one-row step; transposed, the same step as a near-vertical edge
    static function automatic void staircase(bit transposed, output beat_t beats[$], output int width, output int rows);
      int pairs;
      width = 16;
      rows = transposed ? 16 : 8;
      pairs = width / 2;
      beats = {};
      for (int y = 0; y < rows; y++) begin
        for (int p = 0; p < pairs; p++) begin
          int luma [2];
          bit pair_bright;
          for (int l = 0; l < 2; l++) begin
            int x;
            int along;
            int across;
            x = 2 * p + l;
            along = transposed ? y : x;
            across = transposed ? x : y;
            luma[l] = (across <= ((along < 8) ? 3 : 4)) ? 200 : 50;
          end
          pair_bright = transposed ? (2 * p <= ((y < 8) ? 3 : 4)) : (y <= ((2 * p < 8) ? 3 : 4));
          beats.push_back({pair_bright ? 8'd200 : 8'd60, 8'(luma[1]), pair_bright ? 8'd100 : 8'd160, 8'(luma[0])});
        end
      end
    endfunction

    // Lines an edge has moved on at a position along it: the segments that end at or before that position
    static function automatic int stair_offset(int segments[$], int along);
      int segment_end;
      int steps;
      segment_end = 0;
      steps = 0;
      foreach (segments[s]) begin
        segment_end += segments[s];
        if (along >= segment_end)
          steps++;
      end
      return steps;
    endfunction

    // Two stair-stepped edges without noise, one in each half of the lines across: each starts one line into
    // its half and moves one line on at the end of each segment. Levels are above and below the upper edge,
    // then above and below the lower one. A pair takes the first chroma when its left pixel has levels[0].
    static function automatic void two_stairs(int width, int rows, bit transposed, int upper[$], int lower[$],
                                              int levels [4], output beat_t beats[$]);
      int lines;
      int pairs;
      lines = transposed ? width : rows;
      pairs = width / 2;
      beats = {};
      for (int y = 0; y < rows; y++) begin
        for (int p = 0; p < pairs; p++) begin
          int luma [2];
          bit first_side;
          for (int l = 0; l < 2; l++) begin
            int along;
            int across;
            along = transposed ? y : 2 * p + l;
            across = transposed ? 2 * p + l : y;
            if (across < lines / 2)
              luma[l] = (across <= 1 + stair_offset(upper, along)) ? levels[0] : levels[1];
            else
              luma[l] = (across <= lines / 2 + 1 + stair_offset(lower, along)) ? levels[2] : levels[3];
          end
          first_side = (luma[0] == levels[0]);
          beats.push_back({first_side ? 8'd192 : 8'd80, 8'(luma[1]), first_side ? 8'd64 : 8'd176, 8'(luma[0])});
        end
      end
    endfunction

  endclass

  // -------------------------------------------------------------------------
  // Frames for the count rule and the properties they are built for

  // Static methods, so that Verilator compiles each once
  class count_cases;

    static function automatic model_settings_t settings_of(reg_set_t set, int rows);
      return '{enable: set.enable, edge_threshold: set.edge_threshold, run_min: set.run_min,
               width: jsf_model::width_in_use(set.frame_width), height: rows, trace_reach: TRACE_REACH};
    endfunction

    static function automatic int partner_luma(const ref frame_state_t frame, input int index);
      return frame.luma[frame.partner_y[index] * frame.width + frame.partner_x[index]];
    endfunction

    static function automatic int luma_step(const ref frame_state_t frame, input int index);
      return jsf_model::blend_step(frame.luma[index], partner_luma(frame, index), frame.weight[index]);
    endfunction

    // Pixels with a weight, the count of release 1.1
    static function automatic int weighted(const ref frame_state_t frame);
      int found;
      found = 0;
      foreach (frame.weight[i])
        if (frame.weight[i] != 0)
          found++;
      return found;
    endfunction

    // Pixels of rows first..last that count under release 1.2
    static function automatic int moved(const ref frame_state_t frame, input int first, input int last);
      int found;
      found = 0;
      for (int i = first * frame.width; i < (last + 1) * frame.width && i < frame.width * frame.height; i++)
        if (luma_step(frame, i) != 0)
          found++;
      return found;
    endfunction

    // Pixels of one lane with weight w and partner luma minus own luma equal to difference
    static function automatic int pixels_with(const ref frame_state_t frame, input int w, input int difference,
                                              input int lane);
      int found;
      found = 0;
      foreach (frame.weight[i])
        if (frame.weight[i] == w && partner_luma(frame, i) - frame.luma[i] == difference && i % 2 == lane)
          found++;
      return found;
    endfunction

    // Pixels with a nonzero step whose luma before and after the step lies beyond one clip limit
    static function automatic int clip_cancelled(const ref frame_state_t frame, input bit upper);
      int found;
      found = 0;
      foreach (frame.weight[i]) begin
        int step;
        step = luma_step(frame, i);
        if (step == 0)
          continue;
        if (upper && frame.luma[i] > LUMA_MAX && frame.luma[i] + step > LUMA_MAX)
          found++;
        if (!upper && frame.luma[i] < LUMA_MIN && frame.luma[i] + step < LUMA_MIN)
          found++;
      end
      return found;
    endfunction

    // Pixels with a weight and a zero step whose luma the clip changes
    static function automatic int clipped_unmoved(const ref frame_state_t frame);
      int found;
      found = 0;
      foreach (frame.weight[i])
        if (frame.weight[i] != 0 && luma_step(frame, i) == 0
            && (frame.luma[i] > LUMA_MAX || frame.luma[i] < LUMA_MIN))
          found++;
      return found;
    endfunction

    // Pairs whose chroma the filter changes while neither luma sample counts
    static function automatic int chroma_alone(const ref frame_state_t frame, input beat_t beats_in[$],
                                               input beat_t beats_out[$]);
      int found;
      found = 0;
      foreach (beats_out[p]) begin
        int index;
        index = (p / (frame.width / 2)) * frame.width + 2 * (p % (frame.width / 2));
        if (beats_out[p][15:8] != beats_in[p][15:8] || beats_out[p][31:24] != beats_in[p][31:24])
          if (luma_step(frame, index) == 0 && luma_step(frame, index + 1) == 0)
            found++;
      end
      return found;
    endfunction

    static function automatic void expect_property(bit holds, string label, string wanted);
      if (!holds)
        tb::fail($sformatf("%s: the frame has no %s, so the case tests nothing; find other stairs with the model",
                           label, wanted));
    endfunction

    // The two counts of a frame, and the rule of release 1.2 against that of release 1.1
    static function automatic void check_counts(const ref frame_state_t frame, input string label,
                                                output int count);
      int old_count;
      count = moved(frame, 0, frame.height - 1);
      old_count = weighted(frame);
      tb::note($sformatf("%s: %0d pixels count, %0d have a weight", label, count, old_count));
      expect_property(count != old_count, label, "pixel with a weight and a zero step");
    endfunction

  endclass

  // -------------------------------------------------------------------------
  // Model self-test on hand-worked frames

  task automatic model_self_test();
    // case, x, y, w, Y'
    int luma_table [14][5] = '{
      '{0, 5, 3, 9, 179}, '{0, 6, 3, 18, 158}, '{0, 7, 3, 27, 137}, '{0, 4, 3, 0, 200},
      '{0, 8, 5, 27, 113}, '{0, 9, 5, 18, 92}, '{0, 10, 5, 9, 71}, '{0, 11, 5, 0, 50},
      '{1, 3, 5, 9, 179}, '{1, 3, 6, 15, 165}, '{1, 3, 7, 25, 141}, '{1, 3, 4, 0, 200},
      '{1, 5, 8, 25, 109}, '{1, 5, 10, 9, 71}};
    // case, p, y, Cb', Cr'
    int chroma_table [7][5] = '{
      '{0, 2, 3, 108, 180}, '{0, 3, 3, 125, 141}, '{0, 4, 5, 135, 119}, '{0, 5, 5, 152, 80},
      '{1, 1, 7, 123, 145}, '{1, 2, 8, 100, 200}, '{1, 1, 5, 108, 180}};
    // L, d, w
    int weight_table [6][3] = '{'{7, 0, 27}, '{7, 2, 9}, '{5, 0, 25}, '{6, 1, 15}, '{33, 0, 31}, '{2, 0, 16}};
    // Y, partner Y, w, step: the rounding boundary at contrast 2, contrast 1, and beyond the clip limits
    int step_table [8][4] = '{'{100, 102, 15, 0}, '{100, 102, 16, 1}, '{102, 100, 16, 0}, '{102, 100, 17, -1},
                              '{120, 121, 31, 0}, '{121, 120, 31, 0}, '{240, 252, 16, 3}, '{12, 2, 16, -2}};
    int failures;
    failures = 0;

    foreach (step_table[t])
      if (jsf_model::blend_step(step_table[t][0], step_table[t][1], step_table[t][2]) != step_table[t][3]) begin
        failures++;
        tb::fail($sformatf("model: step for Y %0d, partner Y %0d, w %0d is %0d, worked value %0d", step_table[t][0],
                           step_table[t][1], step_table[t][2],
                           jsf_model::blend_step(step_table[t][0], step_table[t][1], step_table[t][2]),
                           step_table[t][3]));
      end
    if (jsf_model::blend(240, 252, 16, LUMA_MIN, LUMA_MAX) != LUMA_MAX) begin
      failures++;
      tb::fail("model: Y 240 blended towards 252 with w 16 is not clipped to 235");
    end

    for (int t = 0; t < 6; t++)
      if (jsf_model::coverage_weight(weight_table[t][0], weight_table[t][1]) != weight_table[t][2]) begin
        failures++;
        tb::fail($sformatf("model: w for L %0d d %0d is %0d, worked value %0d", weight_table[t][0], weight_table[t][1],
                           jsf_model::coverage_weight(weight_table[t][0], weight_table[t][1]), weight_table[t][2]));
      end

    if (jsf_model::width_in_use(7) != 16 || jsf_model::width_in_use(33) != 32
        || jsf_model::width_in_use(2047) != 1920 || jsf_model::width_in_use(1921) != 1920
        || jsf_model::height_in_use(0) != 1 || jsf_model::height_in_use(2047) != 2047) begin
      failures++;
      tb::fail("model: width or height limits");
    end

    for (int transposed = 0; transposed < 2; transposed++) begin
      beat_t beats[$];
      beat_t out[$];
      beat_t passed[$];
      int width;
      int rows;
      int count;
      int pass_count;
      model_settings_t settings;
      frame_state_t frame;
      image_maker::staircase(transposed, beats, width, rows);
      settings = '{enable: 1'b1, edge_threshold: 16, run_min: 2, width: width, height: rows, trace_reach: 16};
      jsf_model::analyse_frame(beats, settings, frame);
      jsf_model::filter_frame(beats, settings, out, count);
      if (count != 6) begin
        failures++;
        tb::fail($sformatf("model: staircase %0d counts %0d blended pixels, worked value 6", transposed, count));
      end
      foreach (luma_table[t]) begin
        int x;
        int y;
        int luma;
        if (luma_table[t][0] != transposed)
          continue;
        x = luma_table[t][1];
        y = luma_table[t][2];
        luma = (x % 2 == 0) ? int'(out[y * width / 2 + x / 2][7:0]) : int'(out[y * width / 2 + x / 2][23:16]);
        if (frame.weight[y * width + x] != luma_table[t][3] || luma != luma_table[t][4]) begin
          failures++;
          tb::fail($sformatf("model: staircase %0d pixel (%0d, %0d): w %0d Y %0d, worked values w %0d Y %0d",
                             transposed, x, y, frame.weight[y * width + x], luma, luma_table[t][3], luma_table[t][4]));
        end
      end
      foreach (chroma_table[t]) begin
        beat_t beat;
        if (chroma_table[t][0] != transposed)
          continue;
        beat = out[chroma_table[t][2] * width / 2 + chroma_table[t][1]];
        if (int'(beat[15:8]) != chroma_table[t][3] || int'(beat[31:24]) != chroma_table[t][4]) begin
          failures++;
          tb::fail($sformatf("model: staircase %0d pair %0d row %0d: Cb %0d Cr %0d, worked values Cb %0d Cr %0d",
                             transposed, chroma_table[t][1], chroma_table[t][2], beat[15:8], beat[31:24],
                             chroma_table[t][3], chroma_table[t][4]));
        end
      end

      // Disabled: unchanged and count 0
      settings.enable = 1'b0;
      jsf_model::filter_frame(beats, settings, passed, pass_count);
      if (passed != beats || pass_count != 0) begin
        failures++;
        tb::fail("model: a disabled frame is not passed unchanged");
      end
    end

    // Clipping of unblended samples
    begin
      beat_t beats[$];
      beat_t out[$];
      int count;
      model_settings_t settings;
      settings = '{enable: 1'b1, edge_threshold: 16, run_min: 2, width: 16, height: 1, trace_reach: 16};
      for (int p = 0; p < 8; p++)
        beats.push_back((p % 2 == 0) ? 32'h00000000 : 32'hFFFFFFFF);
      jsf_model::filter_frame(beats, settings, out, count);
      if (out[0] != 32'h10101010 || out[1] != 32'hF0EBF0EB) begin
        failures++;
        tb::fail($sformatf("model: clipping gives %08h %08h", out[0], out[1]));
      end
    end

    if (failures == 0)
      tb::note("model self-test: worked staircase values, weights, steps, limits and clipping agree");
  endtask

  // -------------------------------------------------------------------------
  // Resets and BIST

  task automatic start_up();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (5)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ring_ready();
  endtask

  // Returns after the rising edge at which the ring side leaves reset, so the next byte is its first
  task automatic wait_ring_ready();
    do begin
      @(posedge ring_clk);
      #0.1;
    end while (!ring_rst_n || ring_in_reset);
  endtask

  // Low over the given number of rising edges, released at the next falling edge;
  // started at a falling edge, that is exactly the given number of periods
  task automatic pulse_rst_n(int cycles = 4);
    rst_n = 1'b0;
    repeat (cycles)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_rst_n(int cycles = 4);
    ring_rst_n = 1'b0;
    repeat (cycles)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_both(int ring_cycles = 4);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (ring_cycles)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // bist_en sampled high at the next edge k, and the cut of the frame in flight after edge k+1
  task automatic bist_enter();
    foreach (bist_known[i, j])
      bist_known[i][j] = 64'd0;
    @(negedge clk);
    bist_en = 1'b1;
    bist_entry_edge = cycle;
    bist_exit_edge = -1;
    cut_edge = cycle + 1;
    bist_flushing = 1'b1;
    source_gap_percent = 0;
    // Accesses reach the macros from edge k+4
    while (cycle < bist_entry_edge + 4)
      @(negedge clk);
    bist_checking = 1'b1;
  endtask

  task automatic bist_exit();
    bist_wait();
    @(negedge clk);
    bist_checking = 1'b0;
    @(negedge clk);
    bist_en = 1'b0;
    bist_exit_edge = cycle;
    while (cycle <= bist_exit_edge + 5)
      @(negedge clk);
    bist_entry_edge = -1;
    bist_flushing = 1'b0;
  endtask

  // BIST agent: one access or idle cycle per clk cycle, driven at falling edges
  initial begin : bist_agent
    bist_command_t command;
    forever begin
      @(negedge clk);
      if (tb::bist_commands.size() == 0) begin
        bist_men = 8'h00;
        bist_wen = 1'b0;
        bist_ren = 1'b0;
        continue;
      end
      command = tb::bist_commands.pop_front();
      bist_men = command.enables;
      bist_wen = command.write;
      bist_ren = command.read;
      bist_addr = 9'(command.address);
      bist_din = command.data;
      bist_bm = command.mask;
      if (command.select >= 0)
        bist_sel = 3'(command.select);
      tb::bist_completed++;
    end
  end

  task automatic bist_wait();
    while (tb::bist_completed < tb::bist_issued)
      @(posedge clk);
  endtask

  task automatic bist_memory_test(int words);
    tb::bist_queue_memory_test(words);
    bist_wait();
  endtask

  task automatic bist_idle(int cycles);
    tb::bist_queue_idle(cycles);
    bist_wait();
  endtask

  // -------------------------------------------------------------------------
  // Tests

  // Review finding 1 (latency) and 3 (shortest blanking) at full width; the power workload
  task automatic test_workload();
    frame_record frames [3];
    reg_set_t first_set;
    reg_set_t last_set;

    first_set = tb::make_set(1921, 10);
    last_set = tb::make_set(2047, 10);
    apply_settings(first_set);
    for (int f = 0; f < 3; f++) begin
      frames[f] = tb::send_image($sformatf("workload %0d", f), IMAGE_MIXED, 1920, 10,
                                 tb::steady((f == 0) ? 0 : 6 * 960));
      frames[f].check_latency = 1'b1;
      frames[f].stall_free = 1'b1;
      frames[f].stall_free_sof = (f > 0);
      frames[f].figures = 1'b1;
    end

    // Frame 2 gets FRAME_WIDTH 2047, committed in the blanking after frame 1
    wait_closed(frames[0]);
    check_result(frames[0]);
    wait_accepted(frames[1], 960 * 10 - 1);
    apply_settings(last_set, 1'b0);
    wait_closed(frames[1]);
    check_result(frames[1]);
    finish_output(1000);
    check_result(frames[2]);

    $display("FIGURE cycles_per_line %0d", figure_line_period);
    $display("FIGURE latency_cycles %0d", figure_latency);
    if (figure_line_period != 960)
      tb::fail($sformatf("finding_1: cycles per line %0d, must be 960", figure_line_period));
    if (figure_latency < 0 || figure_latency > LATENCY_LIMIT)
      tb::fail($sformatf("finding_1: latency %0d cycles, must be at most %0d", figure_latency, LATENCY_LIMIT));
  endtask

  // Review finding 3: frames separated by six blank line times, at a width where the drain fits
  task automatic finding_3_shortest_blanking(int width, int rows);
    frame_record frames [3];
    int pairs;
    pairs = width / 2;
    apply_settings(tb::make_set(width, rows));
    for (int f = 0; f < 3; f++) begin
      frames[f] = tb::send_image($sformatf("finding_3 %0d", f), IMAGE_MIXED, width, rows,
                                 tb::steady((f == 0) ? 0 : 6 * pairs));
      frames[f].check_latency = 1'b1;
      frames[f].stall_free = 1'b1;
      frames[f].stall_free_sof = (f > 0);
    end
    finish_output();
    foreach (frames[f]) begin
      if (frames[f].line_period_max != pairs)
        tb::fail($sformatf("finding_3: frame %0d line period %0d cycles, expected %0d", frames[f].id,
                           frames[f].line_period_max, pairs));
    end
    check_result(frames[2]);
  endtask

  // Case d: lines in bursts with idle gaps; the last five rows keep the line period
  task automatic case_d_drain_pacing();
    frame_record record;
    beat_t image[$];
    int heights [4] = '{12, 3, 1, 7};
    apply_settings(tb::make_set(64, 12));
    foreach (heights[h]) begin
      if (h > 0)
        apply_settings(tb::make_set(64, heights[h]));
      image_maker::make_image(IMAGE_MIXED, 64, heights[h], image);
      record = tb::new_record($sformatf("case_d height %0d", heights[h]), 64, heights[h], image);
      record.check_latency = 1'b1;
      record.check_pacing = 1'b1;
      tb::queue_record(record, '{first_idle: 20, second_idle: 0, line_gap: 5, line_gap_jitter: 60,
                                 beat_gap_percent: 0, beat_gap_max: 0});
      finish_output(600);
      check_result(record);
      if (h == 0) begin
        pacing_reference_min = record.latency_min;
        pacing_reference_max = record.latency_max;
        tb::note($sformatf("case_d: row latency %0d..%0d cycles", record.latency_min, record.latency_max));
      end
    end
  endtask

  task automatic test_gaps();
    int widths [10] = '{16, 86, 102, 40, 100, 18, 34, 30, 64, 22};
    int heights [10] = '{7, 6, 5, 3, 4, 1, 2, 7, 12, 5};
    int period;
    frame_record record;

    // Input gaps, output always ready: no stall inside a frame
    output_ready_percent = 100;
    foreach (widths[i]) begin
      apply_settings(tb::make_set(widths[i], heights[i], 1'b1, image_maker::random_range(4, 24),
                                  image_maker::random_range(0, 4)));
      // Case c: widths with W/2 odd, and widths not a multiple of 16
      record = tb::send_image($sformatf("case_c gaps %0dx%0d", widths[i], heights[i]), $urandom_range(9), widths[i],
                              heights[i], tb::ragged(image_maker::random_range(0, 40), 12, 25, 4));
      record.stall_free = 1'b1;
      finish_output();
      check_result(record);
    end

    // Limits of width and height
    begin
      int frame_widths [4] = '{7, 33, 1, 2047};
      int frame_heights [4] = '{0, 5, 3, 0};
      for (int i = 0; i < 3; i++) begin
        apply_settings(tb::make_set(frame_widths[i], frame_heights[i]));
        run_frame($sformatf("limits %0dx%0d", frame_widths[i], frame_heights[i]), IMAGE_MIXED,
                  jsf_model::width_in_use(frame_widths[i]), jsf_model::height_in_use(frame_heights[i]),
                  tb::ragged(10, 4, 10, 3), record);
      end
    end

    // Output backpressure
    output_ready_percent = 45;
    for (int i = 0; i < 3; i++) begin
      int width;
      int rows;
      width = (i == 0) ? 64 : (i == 1) ? 86 : 16;
      rows = (i == 2) ? 12 : image_maker::random_range(6, 10);
      apply_settings(tb::make_set(width, rows));
      run_frame($sformatf("backpressure %0dx%0d", width, rows), $urandom_range(7), width, rows,
                tb::ragged(5, 6, 20, 3), record);
    end
    output_ready_percent = 100;

    finding_3_shortest_blanking(128, 8);
    case_d_drain_pacing();

    // Last row at a long line period, where the run asks for it
    if ($value$plusargs("line_period=%d", period))
      long_line_period(period);
  endtask

  // A frame whose last row starts the given number of cycles after the row before, which sets the period of
  // the drain's virtual lines. The rows before it are back to back. Periods over the limit pace at the limit.
  task automatic long_line_period(int period);
    int width;
    int rows;
    frame_record record;
    beat_t image[$];
    width = 64;
    rows = 8;
    watchdog_ns = $realtime + WATCHDOG_NS + 8.0 * period * clk_period_ns;
    apply_settings(tb::make_set(width, rows));
    image_maker::make_image(IMAGE_MIXED, width, rows, image);
    record = tb::new_record($sformatf("line period %0d", period), width, rows, image);
    record.check_latency = 1'b1;
    record.check_pacing = 1'b1;
    record.stall_free = 1'b1;
    tb::queue_record(record, tb::steady());
    foreach (tb::source_queue[i])
      if (tb::source_queue[i].record == record.id && tb::source_queue[i].index == (rows - 1) * width / 2)
        tb::source_queue[i].idle_before = period - width / 2;
    finish_output(2 * period, 8 * period);
    check_result(record);
    if (record.line_period_max != period)
      tb::fail($sformatf("frame %0d (%s): last row %0d cycles after the row before, expected %0d", record.id,
                         record.label, record.line_period_max, period));
    tb::note($sformatf("line period %0d: output rows %0d..%0d cycles from their input or virtual line", period,
                       record.latency_min, record.latency_max));
  endtask

  // Review finding 2: coloured near-vertical, near-horizontal and diagonal edges, chroma bit-exact
  task automatic finding_2_edges();
    int kinds [9] = '{IMAGE_STAIRS, IMAGE_VERTICAL, IMAGE_DIAGONAL, IMAGE_HORIZONTAL, IMAGE_EXTREME, IMAGE_DENSE,
                      IMAGE_MIXED, IMAGE_NOISE, IMAGE_FLAT};
    frame_record record;
    foreach (kinds[k]) begin
      int width;
      int rows;
      int threshold;
      reg_set_t set;
      width = 2 * image_maker::random_range(8, 48);
      rows = image_maker::random_range(8, 16);
      threshold = (k < 4) ? image_maker::random_range(4, 20) : image_maker::random_range(0, 40);
      set = tb::make_set(width, rows, 1'b1, threshold, image_maker::random_range(0, 6));
      apply_settings(set);
      run_frame($sformatf("finding_2 kind %0d %0dx%0d", kinds[k], width, rows), kinds[k], width, rows,
                tb::ragged(3, 3, 5, 2), record);
    end

    // Edges whose both sides lie beyond the clip limits
    for (int i = 0; i < 3; i++) begin
      apply_settings(tb::make_set(64, 14, 1'b1, i, i));
      run_frame($sformatf("finding_2 clipping %0d", i), IMAGE_CLIP, 64, 14, tb::steady(), record);
    end

    // Threshold and run length extremes
    begin
      reg_set_t sets [4];
      sets[0] = tb::make_set(48, 10, 1'b1, 0, 0);
      sets[1] = tb::make_set(48, 10, 1'b1, 255, 2);
      sets[2] = tb::make_set(48, 10, 1'b1, 8, 63);
      sets[3] = tb::make_set(48, 10, 1'b1, 12, 1);
      foreach (sets[s]) begin
        apply_settings(sets[s]);
        run_frame($sformatf("finding_2 settings %0d", s), IMAGE_MIXED, 48, 10, tb::steady(), record);
      end
    end

    // Chroma ties: lane 0 wins when both lanes have the same weight
    for (int i = 0; i < 3; i++) begin
      beat_t beats[$];
      int ties;
      model_settings_t settings;
      settings = '{enable: 1'b1, edge_threshold: 8 + 4 * i, run_min: 2, width: 64, height: 16,
                   trace_reach: TRACE_REACH};
      image_maker::image_with_ties(settings, 3, beats, ties);
      apply_settings(tb::make_set(64, 16, 1'b1, settings.edge_threshold, 2));
      record = tb::new_record($sformatf("finding_2 chroma ties %0d (%0d pairs)", i, ties), 64, 16, beats);
      tb::queue_record(record, tb::steady());
      finish_output();
      check_result(record);
    end

    // The worked staircases through the design
    for (int transposed = 0; transposed < 2; transposed++) begin
      beat_t beats[$];
      int width;
      int rows;
      image_maker::staircase(transposed, beats, width, rows);
      apply_settings(tb::make_set(width, rows));
      record = tb::new_record($sformatf("finding_2 staircase %0d", transposed), width, rows, beats);
      tb::queue_record(record, tb::steady());
      finish_output();
      check_result(record);
    end

    count_rule_edges();
  endtask

  // A frame whose settings were committed in time is judged, and matches under those settings alone
  function automatic void check_own_set(frame_record record, reg_set_t set);
    if (!record.judged_ok)
      tb::fail($sformatf("frame %0d (%s) was not judged", record.id, record.label));
    foreach (record.matched_sets[i])
      if (record.matched_sets[i] != set)
        tb::fail($sformatf("frame %0d (%s) matches the model under %s, not only under its own set %s", record.id,
                           record.label, tb::set_text(record.matched_sets[i]), tb::set_text(set)));
  endfunction

  // A constructed frame under its own set, judged and its count read over the ring
  task automatic run_constructed(string label, reg_set_t set, beat_t beats[$], pacing_t pacing);
    frame_record record;
    apply_settings(set);
    record = tb::new_record(label, jsf_model::width_in_use(set.frame_width),
                            jsf_model::height_in_use(set.frame_height), beats);
    tb::queue_record(record, pacing);
    finish_output();
    check_result(record);
    check_own_set(record, set);
  endtask

  // Count rule of release 1.2 at edges: steps that round to zero at contrast 1 and 2, and steps that the clip
  // cancels. Each frame fails the run if it lacks the pixels it is built for.
  task automatic count_rule_edges();
    int upper[$];
    int lower[$];
    int weights [4] = '{15, 16, 16, 17};
    int differences [4] = '{2, 2, -2, -2};
    reg_set_t set;
    model_settings_t settings;
    frame_state_t frame;
    beat_t beats[$];
    beat_t out[$];
    string label;
    int count;
    int model_count;

    // Edges of contrast 1 and 2, along rows and along columns. A threshold equal to the contrast makes a straight
    // edge just strong, since its gradient sum is 4 x the contrast.
    for (int contrast = 1; contrast <= 2; contrast++) begin
      for (int transposed = 0; transposed < 2; transposed++) begin
        int width;
        int rows;
        int low;
        int high;
        string orientation;
        orientation = transposed ? "columns" : "rows";
        width = transposed ? 32 : 64;
        rows = transposed ? 40 : 12;
        low = (contrast == 1) ? 120 : 100;
        high = low + contrast;
        // Segment lengths found with the model for the weights below
        if (transposed) begin
          upper = {3, 7, 8, 6, 8, 5};
          lower = {3, 6, 2, 4, 3, 8, 2, 9, 2};
        end else begin
          upper = {23, 18, 13, 6, 14};
          lower = {11, 22, 11, 18, 11};
        end
        label = $sformatf("count rule contrast %0d along %s", contrast, orientation);
        set = tb::make_set(width, rows, 1'b1, contrast, 2);
        settings = count_cases::settings_of(set, rows);
        image_maker::two_stairs(width, rows, transposed, upper, lower, '{low, high, high, low}, beats);
        jsf_model::analyse_frame(beats, settings, frame);
        count_cases::check_counts(frame, label, count);

        if (contrast == 1) begin
          // No pixel moves, yet the chroma of some pairs does
          for (int lane = 0; lane < 2; lane++) begin
            int found;
            found = 0;
            for (int w = 1; w < 32; w++)
              found += count_cases::pixels_with(frame, w, 1, lane) + count_cases::pixels_with(frame, w, -1, lane);
            count_cases::expect_property(found > 0, label,
                                         $sformatf("pixel in lane %0d with a weight on the edge", lane));
          end
          count_cases::expect_property(count == 0, label, "count of 0");
          jsf_model::filter_frame(beats, settings, out, model_count);
          count_cases::expect_property(count_cases::chroma_alone(frame, beats, out) > 0, label,
                                       "pair whose chroma is blended while its luma does not move");
        end else begin
          // Both sides of the rounding boundary. A vertical run is at most nine lines long, which gives no w 17.
          foreach (weights[k]) begin
            string direction;
            if (transposed && weights[k] == 17)
              continue;
            direction = (differences[k] > 0) ? "rising" : "falling";
            for (int lane = 0; lane < 2; lane++)
              count_cases::expect_property(count_cases::pixels_with(frame, weights[k], differences[k], lane) > 0,
                                           label, $sformatf("pixel in lane %0d with w %0d on a %s step of 2", lane,
                                                            weights[k], direction));
          end
        end
        run_constructed(label, set, beats, tb::steady());

        // Again with input gaps and output backpressure, which stall the pipeline between weight and step
        if (contrast == 2 && !transposed) begin
          output_ready_percent = 45;
          run_constructed({label, " under backpressure"}, set, beats, tb::ragged(5, 6, 20, 3));
          output_ready_percent = 100;
        end
      end
    end

    // Both sides beyond a clip limit: Y 240 against 252 above the upper edge, Y 12 against 2 at the lower one
    upper = {23, 18, 13, 6, 14};
    lower = {11, 22, 11, 18, 11};
    label = "count rule beyond the clip limits";
    set = tb::make_set(64, 12, 1'b1, 2, 2);
    image_maker::two_stairs(64, 12, 1'b0, upper, lower, '{240, 252, 12, 2}, beats);
    jsf_model::analyse_frame(beats, count_cases::settings_of(set, 12), frame);
    count_cases::check_counts(frame, label, count);
    count_cases::expect_property(count_cases::pixels_with(frame, 16, 12, 0) + count_cases::pixels_with(frame, 16, 12, 1)
                                 > 0, label, "pixel of Y 240 with partner Y 252 and w 16");
    count_cases::expect_property(count_cases::clip_cancelled(frame, 1'b1) > 0, label,
                                 "pixel whose step the clip at 235 cancels");
    count_cases::expect_property(count_cases::clip_cancelled(frame, 1'b0) > 0, label,
                                 "pixel whose step the clip at 16 cancels");
    count_cases::expect_property(count_cases::clipped_unmoved(frame) > 0, label,
                                 "pixel with a weight and a zero step that the clip changes");
    run_constructed(label, set, beats, tb::steady());
  endtask

  // Enable switched between frames, review finding 7 and case b
  task automatic test_control();
    frame_record record;
    frame_record frames [5];
    reg_set_t sets [5];

    // Enable switched between frames
    for (int f = 0; f < 4; f++) begin
      apply_settings(tb::make_set(40, 9, f % 2 == 0));
      run_frame($sformatf("enable %0d", f % 2 == 0), (f < 2) ? IMAGE_EXTREME : IMAGE_MIXED, 40, 9, tb::steady(),
                record);
      if (f % 2 == 1 && tb::result_of(record).count != 0)
        tb::fail("disabled frame has a nonzero model count");
    end

    // Finding 7: frames with six blank lines between them, CONTROL and threshold committed in each blanking
    sets[0] = tb::make_set(128, 8, 1'b1, 16, 2);
    sets[1] = tb::make_set(128, 8, 1'b0, 16, 2);
    sets[2] = tb::make_set(128, 8, 1'b1, 6, 2);
    sets[3] = tb::make_set(128, 8, 1'b1, 40, 4);
    sets[4] = tb::make_set(128, 8, 1'b1, 0, 3);
    apply_settings(sets[0]);
    for (int f = 0; f < 5; f++) begin
      frames[f] = tb::send_image($sformatf("finding_7 %0d", f), (f % 2 == 0) ? IMAGE_DENSE : IMAGE_MIXED, 128, 8,
                                 tb::steady((f == 0) ? 0 : 6 * 64));
      frames[f].stall_free = 1'b1;
      frames[f].stall_free_sof = (f > 0);
    end
    // Staged during frame f, the previous count read, COMMIT in the blanking after frame f
    for (int f = 0; f < 5; f++) begin
      wait_accepted(frames[f], 0);
      if (f < 4)
        tb::stage(sets[f + 1]);
      if (f > 0) begin
        wait_closed(frames[f - 1]);
        check_result(frames[f - 1], " (finding_7)");
      end
      if (f < 4) begin
        wait_accepted(frames[f], 64 * 8 - 1);
        commit_settings();
      end
    end
    finish_output();
    check_result(frames[4], " (finding_7)");

    // Case b: smaller FRAME_HEIGHT committed in the blanking after a drain; then an early sof
    apply_settings(tb::make_set(64, 24));
    run_frame("case_b height 24", IMAGE_MIXED, 64, 24, tb::steady(), record);
    apply_settings(tb::make_set(64, 9));
    run_frame("case_b height 9", IMAGE_MIXED, 64, 9, tb::steady(), record);
    apply_settings(tb::make_set(64, 24));
    begin
      frame_record early;
      frame_record next;
      early = tb::send_image("case_b early end after 10 rows", IMAGE_MIXED, 64, 10, tb::steady());
      early.expected_beats = -1;
      wait_accepted(early, 0);
      // Settings committed during the cut frame apply to the frame after it
      apply_settings(tb::make_set(64, 7, 1'b1, 10, 3), 1'b0);
      #(SETTLE_NS);
      next = tb::send_image("case_b frame after the early end", IMAGE_MIXED, 64, 7, tb::steady());
      wait_closed(early);
      check_result(early);
      finish_output();
      check_result(next);
    end

    count_rule_boundaries();
  endtask

  // Count rule of release 1.2 across frame boundaries: frames back to back with ENABLE cleared and set at frame
  // starts, a framing error and an early frame end. Every frame but one of contrast 1 has pixels that count in its
  // first rows and in its last five, which leave in the drain, so a count that takes pixels from a neighbour or
  // follows release 1.1 fails.
  task automatic count_rule_boundaries();
    localparam int FRAMES = 7;
    localparam int WIDTH = 64;
    bit enables [FRAMES] = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1};
    int heights [FRAMES] = '{12, 12, 12, 12, 24, 12, 12};
    int rows_sent [FRAMES] = '{12, 12, 12, 12, 10, 12, 12};
    int levels [FRAMES] = '{100, 60, 150, 120, 80, 100, 150};
    reg_set_t sets [FRAMES];
    frame_record frames [FRAMES];
    int counts [FRAMES];

    foreach (frames[f]) begin
      int upper[$];
      int lower[$];
      int contrast;
      int count;
      beat_t beats[$];
      frame_state_t frame;
      string label;

      case (f)
        1: begin
          upper = {11, 22, 11, 18, 11};
          lower = {23, 18, 13, 6, 14};
        end
        2, 6: begin
          upper = {16, 16, 16};
          lower = {9, 14, 20, 12};
        end
        4: begin
          upper = {12, 20, 17};
          lower = {8, 24, 10};
        end
        default: begin
          upper = {23, 18, 13, 6, 14};
          lower = {11, 22, 11, 18, 11};
        end
      endcase
      // Frame 3 has an edge of contrast 1, where no pixel counts
      contrast = (f == 3) ? 1 : 2;
      sets[f] = tb::make_set(WIDTH, heights[f], enables[f], 1, 2);
      label = $sformatf("count rule boundaries %0d, enable %0d", f, enables[f]);
      image_maker::two_stairs(WIDTH, rows_sent[f], 1'b0, upper, lower,
                              '{levels[f], levels[f] + contrast, levels[f] + contrast, levels[f]}, beats);

      // A disabled frame is analysed as if enabled: it must have pixels that would count
      jsf_model::analyse_frame(beats, count_cases::settings_of(sets[f], rows_sent[f]), frame);
      count_cases::check_counts(frame, label, count);
      if (contrast == 1) begin
        count_cases::expect_property(count == 0, label, "count of 0");
      end else begin
        count_cases::expect_property(count_cases::moved(frame, 0, 4) > 0, label, "pixel that counts in rows 0 to 4");
        count_cases::expect_property(count_cases::moved(frame, rows_sent[f] - 5, rows_sent[f] - 1) > 0, label,
                                     "pixel that counts in the last five rows");
      end
      counts[f] = enables[f] ? count : 0;
      if (f > 0)
        count_cases::expect_property(counts[f] != counts[f - 1], label, "count that differs from the previous frame's");

      // Frame 2 has a stray eol in row 3, and frame 4 ends early at the sof of frame 5. The beats of frame 5
      // behind its sof wait in the drain of frame 4.
      frames[f] = tb::new_record(label, WIDTH, rows_sent[f], beats);
      frames[f].stall_free = (f != 5);
      if (f == 2)
        frames[f].eol_flags[3 * WIDTH / 2 + 5] = 1'b1;
      if (f == 4)
        frames[f].expected_beats = -1;
    end

    // Each sof offered right after the frame before
    apply_settings(sets[0]);
    foreach (frames[f])
      tb::queue_record(frames[f], tb::steady());

    // The next set is committed once a frame has started. After an early end the frame starts only when the
    // drain is over, so we wait for the previous frame to close: its output ends with the drain.
    foreach (frames[f]) begin
      wait_accepted(frames[f], 0);
      if (f > 0)
        wait_closed(frames[f - 1]);
      if (f + 1 < FRAMES)
        apply_settings(sets[f + 1], 1'b0);
      if (f > 0) begin
        check_result(frames[f - 1]);
        check_own_set(frames[f - 1], sets[f - 1]);
      end
    end
    finish_output();
    check_result(frames[FRAMES - 1]);
    check_own_set(frames[FRAMES - 1], sets[FRAMES - 1]);
  endtask

  // Framing marks and the framing-error bit
  task automatic test_framing();
    frame_record record;
    beat_t image[$];
    int pairs;
    pairs = 16;
    apply_settings(tb::make_set(32, 8));

    // Beats before the first sof after reset are dropped
    tb::queue_loose_beats(21, 0, 1'b0);
    run_frame("clean after loose beats", IMAGE_MIXED, 32, 8, tb::steady(), record);
    if (tb::result_of(record).framing_error)
      tb::fail("clean frame has the framing bit in the model");

    // Missing eol on the last beat of row 3
    image_maker::make_image(IMAGE_MIXED, 32, 8, image);
    record = tb::new_record("missing eol", 32, 8, image);
    record.eol_flags[3 * pairs + pairs - 1] = 1'b0;
    tb::queue_record(record, tb::steady(10));
    finish_output();
    check_result(record);

    // Eol on a beat inside row 2
    image_maker::make_image(IMAGE_MIXED, 32, 8, image);
    record = tb::new_record("stray eol", 32, 8, image);
    record.eol_flags[2 * pairs + 5] = 1'b1;
    tb::queue_record(record, tb::steady(10));
    finish_output();
    check_result(record);

    // Sof inside row 4
    image_maker::make_image(IMAGE_MIXED, 32, 8, image);
    record = tb::new_record("mid-row sof", 32, 8, image);
    record.sof_flags[4 * pairs + 7] = 1'b1;
    tb::queue_record(record, tb::ragged(10, 3, 10, 2));
    finish_output();
    check_result(record);

    // Sof at the first beat of a row: early end after 5 rows, then after 1 row
    begin
      frame_record early;
      frame_record shortest;
      frame_record last;
      early = tb::send_image("early end after 5 rows", IMAGE_MIXED, 32, 5, tb::steady(10));
      early.expected_beats = -1;
      // Its sof ends the previous frame; the rest of its row waits, so the previous count can be read first
      shortest = tb::send_image("early end after 1 row", IMAGE_MIXED, 32, 1,
                                '{first_idle: 3, second_idle: 600, line_gap: 0, line_gap_jitter: 0,
                                  beat_gap_percent: 0, beat_gap_max: 0});
      shortest.expected_beats = -1;
      last = tb::send_image("whole frame after early ends", IMAGE_MIXED, 32, 8, tb::steady(3));
      wait_closed(early, 20000);
      check_result(early);
      wait_closed(shortest, 20000);
      check_result(shortest);
      finish_output();
      check_result(last);
    end

    // Early ends with edges in the last rows: the last row received is the frame's last row
    begin
      frame_record early [4];
      frame_record last;
      int kinds [4] = '{IMAGE_STAIRS, IMAGE_DENSE, IMAGE_HORIZONTAL, IMAGE_VERTICAL};
      apply_settings(tb::make_set(32, 16, 1'b1, 6, 2));
      for (int i = 0; i < 4; i++) begin
        early[i] = tb::send_image($sformatf("early end after %0d rows, kind %0d", 6 + i, kinds[i]), kinds[i], 32,
                                  6 + i, tb::steady(3));
        early[i].expected_beats = -1;
      end
      last = tb::send_image("whole frame after early ends with edges", IMAGE_MIXED, 32, 16, tb::steady(3));
      for (int i = 0; i < 4; i++) begin
        wait_closed(early[i], 20000);
        check_result(early[i]);
      end
      finish_output();
      check_result(last);
    end
    // Short frames, all of whose rows leave in the drain, ended normally and early
    for (int rows = 2; rows <= 6; rows++) begin
      frame_record early;
      frame_record whole;
      apply_settings(tb::make_set(32, rows, 1'b1, 6, 2));
      run_frame($sformatf("short frame of %0d rows", rows), (rows % 2) ? IMAGE_VERTICAL : IMAGE_STAIRS, 32, rows,
                tb::steady(3), whole);
      apply_settings(tb::make_set(32, 16, 1'b1, 6, 2));
      early = tb::send_image($sformatf("early end after %0d rows, short", rows), (rows % 2) ? IMAGE_STAIRS
                             : IMAGE_VERTICAL, 32, rows, tb::steady(3));
      early.expected_beats = -1;
      whole = tb::send_image("whole frame after a short early end", IMAGE_MIXED, 32, 16, tb::steady(3));
      wait_closed(early, 20000);
      check_result(early);
      finish_output();
      check_result(whole);
    end

    // Early end by a sof at the next row start, rows back to back: the rows keep the latency limit and the
    // virtual lines keep the line period
    begin
      frame_record early;
      frame_record whole;
      apply_settings(tb::make_set(64, 16, 1'b1, 6, 2));
      early = tb::send_image("early end at the next row start", IMAGE_DENSE, 64, 9, tb::steady(3));
      early.expected_beats = -1;
      early.check_latency = 1'b1;
      early.check_pacing = 1'b1;
      whole = tb::send_image("whole frame from the next row start", IMAGE_MIXED, 64, 16, tb::steady());
      wait_closed(early, 20000);
      check_result(early);
      finish_output();
      check_result(whole);
    end
    apply_settings(tb::make_set(32, 8));

    // Beats without sof after a drain are dropped; the frames stay clean
    run_frame("clean before loose beats", IMAGE_HORIZONTAL, 32, 8, tb::steady(), record);
    tb::queue_loose_beats(37, 700, 1'b1);
    run_frame("clean after loose beats after a drain", IMAGE_VERTICAL, 32, 8, tb::steady(5), record);
    if (tb::result_of(record).framing_error)
      tb::fail("clean frame has the framing bit in the model");

    // Beats without sof after BIST are dropped
    bist_enter();
    bist_idle(10);
    bist_exit();
    tb::queue_loose_beats(9, 0, 1'b0);
    run_frame("clean after BIST and loose beats", IMAGE_MIXED, 32, 8, tb::steady(3), record);

    // Framing errors with output backpressure and input gaps
    output_ready_percent = 60;
    image_maker::make_image(IMAGE_MIXED, 32, 8, image);
    record = tb::new_record("two framing errors under backpressure", 32, 8, image);
    record.eol_flags[6 * pairs + pairs - 1] = 1'b0;
    record.sof_flags[pairs + 3] = 1'b1;
    tb::queue_record(record, tb::ragged(10, 5, 20, 3));
    finish_output();
    check_result(record);
    output_ready_percent = 100;
  endtask

  // Register access over the ring
  task automatic test_ring();
    bit [7:0] data;
    frame_record record;
    reg_set_t base;
    bit [7:0] unmapped [7] = '{8'h03, 8'h0C, 8'h0D, 8'h0E, 8'h10, 8'h8F, 8'hFF};

    // Reset values
    for (int address = 0; address < 16; address++)
      expect_register(8'(address), (address < 8) ? RESET_VALUE[address] : 8'h00, "reset value");
    foreach (unmapped[i])
      expect_register(unmapped[i], 8'h00, "unmapped address");

    // Writes with every bit set, then random values, read back through the masks
    for (int address = 0; address < 8; address++)
      ring_write(8'(address), 8'hFF, 2);
    for (int address = 0; address < 8; address++)
      expect_register(8'(address), WRITE_MASK[address], "all ones written");
    for (int round = 0; round < 3; round++)
      for (int address = 0; address < 8; address++) begin
        bit [7:0] value;
        value = 8'($urandom);
        ring_write(8'(address), value, 3);
        expect_register(8'(address), value & WRITE_MASK[address], "random value written");
      end

    // Unmapped and read-only addresses ignore writes
    foreach (unmapped[i]) begin
      ring_write(unmapped[i], 8'($urandom));
      expect_register(unmapped[i], 8'h00, "unmapped address after a write");
    end
    ring_write(COUNT0, 8'h5A);
    ring_write(STATUS, 8'hFF);
    expect_register(COUNT0, 8'h00, "COUNT0 after a write, no frame yet");
    expect_register(STATUS, 8'h00, "STATUS after a write, no frame yet");
    expect_register(COMMIT, 8'h00, "COMMIT reads 0");

    // Frames for other nodes, reserved header bits, cut frames and loose bytes
    for (int i = 0; i < 200; i++) begin
      bit [7:0] header;
      bit [7:0] address;
      int choice;
      choice = $urandom_range(9);
      address = ($urandom_range(3) == 0) ? 8'($urandom) : 8'($urandom_range(15));
      header = {1'($urandom), 3'b000, 4'($urandom)};
      if (choice == 0)
        header[6:4] = 3'($urandom_range(1, 7));
      else if (choice < 5)
        header[3:0] = NODE;
      case ($urandom_range(9))
        0: begin
          void'(tb::ring_queue_byte(1'b1, header));
          void'(tb::ring_queue_idle($urandom_range(2)));
        end
        1: begin
          void'(tb::ring_queue_byte(1'b1, header));
          void'(tb::ring_queue_byte(1'b0, address));
          void'(tb::ring_queue_idle($urandom_range(2)));
        end
        2: begin
          void'(tb::ring_queue_byte(1'b0, 8'($urandom)));
          void'(tb::ring_queue_idle($urandom_range(1)));
        end
        default:
          void'(tb::ring_queue_frame(header, address, 8'($urandom), $urandom_range(2)));
      endcase
    end
    ring_wait(tb::ring_queue_idle(2));

    // Cut write frames leave the register alone
    ring_write(EDGE_THRESHOLD, 8'h21);
    void'(tb::ring_queue_byte(1'b1, {4'b0000, NODE}));
    void'(tb::ring_queue_byte(1'b0, EDGE_THRESHOLD));
    void'(tb::ring_queue_byte(1'b1, {4'b1000, NODE}));
    void'(tb::ring_queue_byte(1'b0, RUN_MIN));
    void'(tb::ring_queue_byte(1'b0, 8'h00));
    ring_wait(tb::ring_queue_idle(2));
    expect_register(EDGE_THRESHOLD, 8'h21, "after a cut write");
    ring_write(8'h21, 8'h00);

    // Settings apply at frame start only after COMMIT
    base = tb::make_set(32, 6, 1'b1, 14, 2);
    apply_settings(base, 1'b1, 1'b1);
    run_frame("ring base", IMAGE_MIXED, 32, 6, tb::steady(), record);

    // Case e: a frame between the writes of FRAME_WIDTH's two bytes, and before COMMIT
    ring_write(WIDTH_LO, 8'h30);
    ring_write(EDGE_THRESHOLD, 8'h03);
    #(SETTLE_NS);
    run_frame("case_e after WIDTH_LO", IMAGE_MIXED, 32, 6, tb::steady(), record);
    ring_write(WIDTH_HI, 8'h01);
    expect_register(WIDTH_LO, 8'h30, "case_e staging");
    expect_register(WIDTH_HI, 8'h01, "case_e staging");
    #(SETTLE_NS);
    run_frame("case_e after WIDTH_HI", IMAGE_MIXED, 32, 6, tb::steady(), record);
    apply_settings(tb::make_set(8'h30 + 256, 6, 1'b1, 3, 2));
    run_frame("case_e after COMMIT", IMAGE_MIXED, 8'h30 + 256, 6, tb::steady(), record);
    apply_settings(tb::make_set(48, 6, 1'b1, 3, 2));
    run_frame("case_e narrow again", IMAGE_MIXED, 48, 6, tb::steady(), record);

    // Count read twice, and reads with gaps between bytes
    begin
      result_t first;
      result_t second;
      read_result(first);
      read_result(second);
      if (first != second || !tb::result_in(first, record.results))
        tb::fail($sformatf("count read twice: %s then %s", tb::result_text(first), tb::result_text(second)));
      ring_read(COUNT0, data, 4);
      if (data != 8'(first.count))
        tb::fail($sformatf("COUNT0 with gaps reads %02h, expected %02h", data, 8'(first.count)));
    end

    ring_release_stream();
  endtask

  // A byte in every ring_clk cycle across the release of ring_rst_n. The release takes two edges of the
  // synchronizer, so the node ignores the bytes at those edges and takes the byte at the third. The monitor
  // checks forwarding from the third edge on; a write frame cut by the release must leave its register alone.
  // In scan mode the node takes every byte from the first edge, and that write completes.
  task automatic ring_release_stream();
    int id;
    bit [7:0] threshold;
    ring_wait(tb::ring_queue_idle(2));
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4)
      @(posedge ring_clk);

    // Driven at the next falling edges, one byte each
    void'(tb::ring_queue_byte(1'b1, {4'b0000, NODE}));
    void'(tb::ring_queue_byte(1'b0, RUN_MIN));
    void'(tb::ring_queue_byte(1'b1, {4'b0000, NODE}));
    void'(tb::ring_queue_byte(1'b0, EDGE_THRESHOLD));
    void'(tb::ring_queue_byte(1'b0, 8'h5A));
    void'(tb::ring_queue_byte(1'b1, {4'b0000, NODE}));
    void'(tb::ring_queue_byte(1'b0, RUN_MIN));
    void'(tb::ring_queue_byte(1'b0, 8'h2A));
    id = tb::ring_queue_idle(2);

    // Released as the third byte is driven: the first two edges see the header and address of the
    // EDGE_THRESHOLD write, the third its data, and the RUN_MIN write follows in full
    repeat (3)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_wait(id);
    threshold = scan_mode ? 8'h5A : RESET_VALUE[1];
    expect_register(EDGE_THRESHOLD, threshold, "write across the release of ring_rst_n");
    expect_register(RUN_MIN, 8'h2A, "write right after the release of ring_rst_n");
  endtask

  // Review finding 4: BIST with video stopped, and entered mid-frame
  task automatic finding_4_bist();
    frame_record record;
    frame_record cut;
    frame_record taken;
    longint entry;
    result_t earlier;
    result_t held;
    beat_t image[$];

    apply_settings(tb::make_set(64, 12));
    run_frame("before BIST", IMAGE_MIXED, 64, 12, tb::steady(), record);
    earlier = tb::result_of(record);

    // Video stopped, a sof waiting at the input
    image_maker::make_image(IMAGE_MIXED, 64, 12, image);
    record = tb::new_record("waits through BIST", 64, 12, image);
    bist_enter();
    tb::queue_record(record, tb::steady());
    bist_memory_test(512);
    if (record.started)
      tb::fail("a frame started in BIST mode");
    bist_exit();
    finish_output();
    check_result(record, " (after BIST with video stopped)");
    tb::note($sformatf("finding_4: %0d BIST reads checked", bist_read_checks));

    // Entered mid-frame with output backpressure; the cut frame is lost and its count not reported
    output_ready_percent = 50;
    cut = tb::send_image("cut by BIST", IMAGE_MIXED, 64, 12, tb::steady());
    earlier = tb::result_of(record);
    wait_accepted(cut, 32 * 8 + 5);
    bist_enter();
    bist_memory_test(16);
    bist_exit();
    output_ready_percent = 100;
    expect_result('{earlier}, "finding_4: count after a frame cut by BIST", held);
    run_frame("after BIST mid-frame", IMAGE_MIXED, 64, 12, tb::steady(), record);

    // Entered during a drain
    cut = tb::send_image("cut in its drain", IMAGE_MIXED, 64, 12, tb::steady());
    earlier = tb::result_of(record);
    wait_accepted(cut, 32 * 12 - 1);
    repeat (70)
      @(negedge clk);
    bist_enter();
    bist_idle(20);
    bist_exit();
    expect_result('{earlier}, "finding_4: count after a drain cut by BIST", held);
    run_frame("after BIST in a drain", IMAGE_VERTICAL, 64, 12, tb::steady(), record);

    // Entered in the drain of an early-ended frame: the sof that ended it, taken and held by the block,
    // belongs to the cut, so the rest of its frame is dropped and video restarts at the next sof
    cut = tb::send_image("ended early, cut in its drain", IMAGE_MIXED, 64, 4, tb::steady());
    cut.expected_beats = -1;
    taken = tb::send_image("its sof taken before BIST", IMAGE_NOISE, 64, 12, tb::steady());
    wait_accepted(taken, 1);
    repeat (60)
      @(negedge clk);
    bist_enter();
    bist_idle(10);
    bist_exit();
    finish_output();
    run_frame("after BIST with a held sof", IMAGE_MIXED, 64, 12, tb::steady(), record);

    // A sof taken at edge k+1 of the entry belongs to the cut as well
    @(negedge clk);
    taken = tb::send_image("sof at edge k+1 of BIST entry", IMAGE_NOISE, 64, 12, tb::steady(1));
    bist_enter();
    entry = bist_entry_edge;
    bist_idle(10);
    bist_exit();
    finish_output();
    if (taken.sof_cycle != entry + 1)
      tb::fail($sformatf("finding_4: the sof was taken %0d edges after edge k, not at k+1", taken.sof_cycle - entry));
    run_frame("after a sof at edge k+1 of BIST entry", IMAGE_VERTICAL, 64, 12, tb::steady(), record);

    bist_entry_edges();
    run_frame("after BIST through rst_n", IMAGE_MIXED, 64, 12, tb::steady(), record);
  endtask

  // The bench's copy of a BIST write to every macro
  function automatic void bist_model_write(int address, logic [63:0] data);
    for (int macro = 0; macro < 8; macro++) begin
      bist_memory[macro][address] = data;
      bist_known[macro][address] = '1;
    end
  endfunction

  task automatic bist_read_back(int first, int words);
    for (int macro = 0; macro < 8; macro++)
      for (int address = first; address < first + words; address++)
        tb::bist_queue(8'(1 << macro), 1'b0, address, 64'd0, 64'd0, macro);
    bist_idle(4);
  endtask

  // BIST writes to all macros at each edge around edge k. A_BIST_EN rises at edge k+3, so writes sampled
  // at k..k+3 must not reach the macros and those from k+4 on must. Then bist_en is held high through
  // rst_n: the domain leaves reset after the second edge past the release, so k is the third edge.
  task automatic bist_entry_edges();
    int base;
    base = 200;

    // Known words at base..base+23
    bist_enter();
    for (int address = base; address < base + 24; address++)
      tb::bist_queue(8'hFF, 1'b1, address, tb::bist_pattern(0, address, 9), '1, 0);
    bist_wait();
    bist_exit();

    // bist_en rising: the write to base+e is sampled at edge k+e
    @(posedge clk);
    for (int e = 0; e < 8; e++)
      tb::bist_queue(8'hFF, 1'b1, base + e, tb::bist_pattern(1, base + e, e), '1, 0);
    @(negedge clk);
    bist_en = 1'b1;
    bist_entry_edge = cycle;
    bist_exit_edge = -1;
    cut_edge = cycle + 1;
    bist_flushing = 1'b1;
    bist_wait();
    for (int e = 4; e < 8; e++)
      bist_model_write(base + e, tb::bist_pattern(1, base + e, e));
    bist_checking = 1'b1;
    bist_read_back(base, 8);

    // bist_en held through rst_n: the write to base+7+e is sampled at edge e after the release
    bist_checking = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4)
      @(posedge clk);
    for (int e = 1; e <= 10; e++)
      tb::bist_queue(8'hFF, 1'b1, base + 7 + e, tb::bist_pattern(2, base + 7 + e, e), '1, 0);
    @(negedge clk);
    rst_n = 1'b1;
    bist_wait();
    for (int e = 7; e <= 10; e++)
      bist_model_write(base + 7 + e, tb::bist_pattern(2, base + 7 + e, e));
    bist_checking = 1'b1;
    bist_read_back(base + 8, 16);
    bist_exit();
    tb::note($sformatf("BIST entry edges: %0d BIST reads checked in all", bist_read_checks));
  endtask

  // Review finding 5 and case a, and resets in several states
  task automatic test_resets();
    frame_record record;
    frame_record cut;
    result_t last;
    result_t held;
    result_t zero;
    reg_set_t tall_set;
    reg_set_t other;

    zero = '{count: 0, framing_error: 1'b0};
    tall_set = tb::make_set(64, 24, 1'b1, 12, 3);
    apply_settings(tall_set);
    run_frame("before resets", IMAGE_MIXED, 64, 24, tb::steady(), record);
    last = tb::result_of(record);

    // Case a: settings written once, long before; rst_n alone while idle; sof offered as the reset ends
    #(5000.0);
    source_paused = 1'b1;
    record = tb::send_image("case_a after rst_n", IMAGE_MIXED, 64, 24, tb::steady());
    @(negedge clk);
    pulse_rst_n(4);
    source_paused = 1'b0;
    expect_result('{last}, "case_a: count after rst_n alone", held);
    finish_output();
    check_result(record, " (case_a)");
    last = tb::result_of(record);

    // Finding 5: rst_n alone mid-frame; the rest of the cut frame arrives without sof and is dropped
    cut = tb::send_image("finding_5 cut by rst_n", IMAGE_MIXED, 64, 24, tb::steady());
    wait_accepted(cut, 32 * 10 + 7);
    #(3.1);
    pulse_rst_n(4);
    expect_result('{last}, "finding_5: count after a frame cut by rst_n", held);
    run_frame("finding_5 after rst_n", IMAGE_DENSE, 64, 24, tb::steady(), record);
    last = tb::result_of(record);

    // rst_n in the drain, with output backpressure
    output_ready_percent = 40;
    cut = tb::send_image("cut by rst_n in its drain", IMAGE_MIXED, 64, 24, tb::steady());
    wait_accepted(cut, 32 * 24 - 1);
    repeat (50)
      @(negedge clk);
    #(1.7);
    pulse_rst_n(4);
    output_ready_percent = 100;
    expect_result('{last}, "count after a drain cut by rst_n", held);
    run_frame("after rst_n in a drain", IMAGE_MIXED, 64, 24, tb::steady(), record);
    last = tb::result_of(record);

    // rst_n with the output stopped and the input stalled behind it
    cut = tb::send_image("cut by rst_n, output stopped", IMAGE_MIXED, 64, 24, tb::steady());
    wait_accepted(cut, 32 * 9);
    output_ready_percent = 0;
    repeat (80)
      @(negedge clk);
    pulse_rst_n(4);
    output_ready_percent = 100;
    run_frame("after rst_n with output stopped", IMAGE_MIXED, 64, 24, tb::steady(), record);
    last = tb::result_of(record);

    // rst_n in BIST mode clears it
    bist_enter();
    bist_idle(5);
    @(negedge clk);
    rst_n = 1'b0;
    bist_en = 1'b0;
    bist_checking = 1'b0;
    #(4 * clk_period_ns);
    rst_n = 1'b1;
    bist_entry_edge = -1;
    bist_flushing = 1'b0;
    run_frame("after rst_n in BIST mode", IMAGE_MIXED, 64, 24, tb::steady(), record);
    last = tb::result_of(record);

    // ring_rst_n alone mid-frame: the frame finishes with its settings
    cut = tb::send_image("finishes through ring_rst_n", IMAGE_MIXED, 64, 24, tb::steady());
    wait_accepted(cut, 32 * 8);
    pulse_ring_rst_n(4);
    wait_ring_ready();
    expect_register(CONTROL, RESET_VALUE[0], "first access after ring_rst_n");
    expect_register(WIDTH_LO, RESET_VALUE[4], "after ring_rst_n");
    finish_output();
    check_result(cut, " (count crossing to a ring side just reset)");
    last = tb::result_of(cut);
    apply_settings(tall_set, 1'b1, 1'b1);
    run_frame("after ring_rst_n", IMAGE_MIXED, 64, 24, tb::steady(), record);
    last = tb::result_of(record);

    // ring_rst_n in a write frame: the cut write is lost
    void'(tb::ring_queue_byte(1'b1, {4'b0000, NODE}));
    void'(tb::ring_queue_byte(1'b0, EDGE_THRESHOLD));
    ring_wait(tb::ring_queue_idle(1));
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b0;
    void'(tb::ring_queue_byte(1'b0, 8'h55));
    void'(tb::ring_queue_byte(1'b1, {4'b0000, NODE}));
    void'(tb::ring_queue_byte(1'b0, EDGE_THRESHOLD));
    void'(tb::ring_queue_byte(1'b0, 8'h56));
    ring_wait(tb::ring_queue_idle(1));
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_ring_ready();
    expect_register(EDGE_THRESHOLD, RESET_VALUE[1], "write cut by ring_rst_n");
    expect_result('{zero}, "count after ring_rst_n", held);

    // rst_n in a write frame: the ring finishes it
    void'(tb::ring_queue_byte(1'b1, {4'b0000, NODE}));
    ring_wait(tb::ring_queue_byte(1'b0, EDGE_THRESHOLD));
    rst_n = 1'b0;
    ring_wait(tb::ring_queue_byte(1'b0, 8'h33));
    ring_wait(tb::ring_queue_idle(1));
    @(negedge clk);
    rst_n = 1'b1;
    expect_register(EDGE_THRESHOLD, 8'h33, "write during rst_n");
    apply_settings(tall_set, 1'b1, 1'b1);

    // Both together mid-frame
    cut = tb::send_image("cut by both resets", IMAGE_MIXED, 64, 24, tb::steady());
    wait_accepted(cut, 32 * 12);
    pulse_both(4);
    wait_ring_ready();
    expect_register(CONTROL, RESET_VALUE[0], "first access after both resets");
    expect_result('{zero}, "count after both resets", held);
    wait_source_empty();
    other = tb::make_set(48, 10, 1'b1, 9, 2);
    apply_settings(other, 1'b1, 1'b1);
    run_frame("after both resets", IMAGE_MIXED, 48, 10, tb::steady(), record);

    // Random states: a reset of a random kind at a random point of a frame
    for (int i = 0; i < 4; i++) begin
      int kind;
      kind = $urandom_range(2);
      output_ready_percent = $urandom_range(1) ? 100 : 50;
      cut = tb::send_image($sformatf("random reset %0d kind %0d", i, kind), IMAGE_MIXED, 48, 10,
                           tb::ragged(0, 3, 10, 2));
      wait_accepted(cut, $urandom_range(24 * 10 - 1));
      repeat ($urandom_range(60))
        @(negedge clk);
      #($urandom_range(8000) / 1000.0);
      case (kind)
        0: pulse_rst_n(4 + $urandom_range(3));
        1: pulse_ring_rst_n(4 + $urandom_range(3));
        default: pulse_both(4 + $urandom_range(3));
      endcase
      output_ready_percent = 100;
      wait_ring_ready();
      wait_source_empty();
      if (kind == 1)
        finish_output();
      if (kind != 0)
        apply_settings(other, 1'b1, 1'b1);
      run_frame($sformatf("after random reset %0d", i), IMAGE_MIXED, 48, 10, tb::steady(), record);
    end

    capture_through_resets(other);
    scan_mode_resets(other);
  endtask

  // rst_n mid-row with each pixel macro selected on bist_dout, in four successive cycles, so that some
  // reset meets a read whose word is not yet captured. That word must not reach the capture register.
  task automatic capture_through_resets(reg_set_t set);
    frame_record cut;
    frame_record record;
    int pairs;
    pairs = jsf_model::width_in_use(set.frame_width) / 2;
    for (int macro = 0; macro < 6; macro++) begin
      for (int phase = 0; phase < 4; phase++) begin
        @(negedge clk);
        bist_sel = 3'(macro);
        cut = tb::send_image($sformatf("cut by rst_n, macro %0d on bist_dout, phase %0d", macro, phase), IMAGE_NOISE,
                             2 * pairs, set.frame_height, tb::steady());
        wait_accepted(cut, 7 * pairs + 5);
        repeat (phase)
          @(negedge clk);
        pulse_rst_n(4);
        wait_source_empty();
      end
    end
    run_frame("after resets with bist_dout watched", IMAGE_MIXED, 2 * pairs, set.frame_height, tb::steady(), record);
    tb::note($sformatf("bist_dout held in reset: %0d edges checked", capture_hold_checks));
  endtask

  // Scan mode with scan_en low: the reset ports drive the resets directly and BIST is off, so ring_rst_n
  // acts from the first edge after its release, bist_en stops nothing, and video runs as in functional mode
  task automatic scan_mode_resets(reg_set_t set);
    frame_record record;
    frame_record cut;
    @(negedge clk);
    scan_mode = 1'b1;
    ring_release_stream();
    apply_settings(set, 1'b1, 1'b1);

    // bist_en high through a whole frame
    @(negedge clk);
    bist_en = 1'b1;
    record = tb::send_image("scan mode, bist_en high", IMAGE_MIXED, 48, 10, tb::steady());
    record.stall_free = 1'b1;
    finish_output();
    check_result(record);
    bist_en = 1'b0;

    // rst_n mid-frame
    cut = tb::send_image("scan mode, cut by rst_n", IMAGE_MIXED, 48, 10, tb::steady());
    wait_accepted(cut, 24 * 4 + 3);
    pulse_rst_n(4);
    wait_source_empty();
    run_frame("scan mode, after rst_n", IMAGE_DENSE, 48, 10, tb::steady(), record);
    @(negedge clk);
    scan_mode = 1'b0;
  endtask

  // Review finding 6, settings side: each reset at each phase of a settings transfer
  task automatic finding_6_settings(int kind, int steps);
    reg_set_t sets [2];
    frame_record record;
    int old_sets;
    int new_sets;
    old_sets = 0;
    new_sets = 0;
    sets[0] = tb::make_set(32, 6, 1'b1, 16, 2);
    sets[1] = tb::make_set(33, 4, 1'b1, 5, 4);
    apply_settings(sets[0], 1'b1, 1'b1);
    for (int step = 0; step < steps; step++) begin
      reg_set_t next;
      int commits;
      next = sets[(step + 1) % 2];
      ring_write(EDGE_THRESHOLD, 8'(next.edge_threshold));
      ring_write(RUN_MIN, 8'(next.run_min));
      ring_write(WIDTH_LO, next.frame_width[7:0]);
      ring_write(HEIGHT_LO, next.frame_height[7:0]);
      source_paused = 1'b1;
      record = tb::send_image($sformatf("finding_6 reset %0d step %0d", kind, step), IMAGE_DENSE, 32, 6, tb::steady());
      record.expected_beats = -1;
      // Offsets count from the ring edge that takes the COMMIT
      commits = tb::commit_count;
      void'(tb::ring_queue_write(COMMIT, 8'h00));
      while (tb::commit_count == commits)
        #(0.5);
      case (kind)
        0: begin
          // rst_n, one clk step and a sub-cycle phase per step
          #(step * clk_period_ns + (step % 5) * 1.3);
          pulse_rst_n(4);
          source_paused = 1'b0;
        end
        1: begin
          // ring_rst_n, half ring cycles; the frame starts while the ring side is in reset
          #(step * RING_PERIOD_NS / 2.0 + (step % 3) * 2.9);
          ring_rst_n = 1'b0;
          @(posedge ring_clk);
          source_paused = 1'b0;
          repeat (3)
            @(posedge ring_clk);
          @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
        default: begin
          #(step * RING_PERIOD_NS / 2.0 + (step % 3) * 2.9);
          pulse_both(4);
        end
      endcase
      if (kind == 2) begin
        wait_ring_ready();
        expect_register(CONTROL, RESET_VALUE[0], "first access after both resets");
        apply_settings(next, 1'b1, 1'b1);
        source_paused = 1'b0;
        finish_output();
      end else begin
        finish_output();
        if (kind == 1) begin
          wait_ring_ready();
          apply_settings(next, 1'b1, 1'b1);
        end else
          #(SETTLE_NS);
      end
      foreach (record.matched_sets[i])
        if (record.matched_sets[i] == next)
          new_sets++;
        else
          old_sets++;
    end
    tb::note($sformatf("finding_6 settings, reset kind %0d: %0d steps, frames with the old set %0d, the new set %0d",
                       kind, steps, old_sets, new_sets));
  endtask

  // Frames of two kinds with different counts; the second kind breaks a framing rule
  function automatic frame_record count_frame(string label, bit variant, beat_t image[$], int width, int rows = 8);
    frame_record record;
    record = tb::new_record(label, width, rows, image);
    if (variant)
      record.eol_flags[5] = 1'b1;
    tb::queue_record(record, tb::steady());
    return record;
  endfunction

  // Review finding 6, count side: each reset at each phase of a count transfer
  task automatic finding_6_count(int kind, int steps);
    beat_t images_a[$];
    beat_t images_b[$];
    int counts [2];
    frame_record record;
    result_t previous;
    reg_set_t set;
    result_t zero;
    int updated;
    int kept;
    updated = 0;
    kept = 0;
    set = tb::make_set(32, 8, 1'b1, 10, 2);
    image_maker::image_with_count(IMAGE_DENSE, set, 40, 120, images_a, counts[0]);
    image_maker::image_with_count(IMAGE_HORIZONTAL, set, 1, 30, images_b, counts[1]);
    apply_settings(set, 1'b1, 1'b1);
    record = count_frame("finding_6 count first", 1'b1, images_b, 32);
    finish_output();
    check_result(record);
    previous = tb::result_of(record);
    zero = '{count: 0, framing_error: 1'b0};
    for (int step = 0; step < steps; step++) begin
      result_t this_frame;
      result_t held;
      record = count_frame($sformatf("finding_6 count reset %0d step %0d", kind, step), step % 2,
                           (step % 2) ? images_b : images_a, 32);
      // Offsets count from six output beats before the end of the frame
      wait_output_beat(record, record.expected_beats - 7);
      case (kind)
        0: begin
          #(step * clk_period_ns + (step % 4) * 1.9);
          pulse_rst_n(4);
          wait_closed(record);
          this_frame = tb::result_of(record);
          #(1000.0);
          expect_result('{previous, this_frame}, $sformatf("finding_6 count after rst_n, step %0d", step), held);
        end
        1: begin
          #(step * RING_PERIOD_NS / 2.0 + (step % 3) * 2.3);
          pulse_ring_rst_n(4);
          wait_closed(record);
          this_frame = tb::result_of(record);
          wait_ring_ready();
          expect_result('{zero, this_frame},
                        $sformatf("finding_6 count at the first access after ring_rst_n, step %0d", step), held);
          #(1000.0);
          expect_result('{zero, this_frame}, $sformatf("finding_6 count after ring_rst_n, step %0d", step), held);
          apply_settings(set, 1'b1, 1'b1);
        end
        default: begin
          #(step * RING_PERIOD_NS / 2.0 + (step % 3) * 2.3);
          pulse_both(4);
          wait_closed(record);
          this_frame = tb::result_of(record);
          wait_ring_ready();
          expect_result('{zero}, $sformatf("finding_6 count after both resets, step %0d", step), held);
          apply_settings(set, 1'b1, 1'b1);
        end
      endcase
      finish_output();
      if (held == this_frame)
        updated++;
      else
        kept++;
      previous = held;
    end
    tb::note($sformatf("finding_6 count, reset kind %0d: %0d steps, reads with the new count %0d, without it %0d",
                       kind, steps, updated, kept));

    // The crossing still carries the next count
    record = count_frame($sformatf("finding_6 count after reset kind %0d", kind), 1'b0, images_a, 32);
    finish_output();
    check_result(record);
  endtask

  // Review finding 8: a count read started in each ring cycle around a count update
  task automatic finding_8_count_read();
    beat_t images_a[$];
    beat_t images_b[$];
    int counts [2];
    frame_record record;
    result_t previous;
    result_t held;
    reg_set_t set;
    int updated;
    int kept;
    updated = 0;
    kept = 0;

    // One count of 256 or more and one under, so that COUNT0 and COUNT1 both differ
    set = tb::make_set(128, 24, 1'b1, 2, 2);
    image_maker::image_with_count(IMAGE_DENSE, set, 256, 3000, images_a, counts[0]);
    image_maker::image_with_count(IMAGE_MIXED, set, 1, 255, images_b, counts[1]);
    tb::note($sformatf("finding_8: counts %0d and %0d", counts[0], counts[1]));
    apply_settings(set, 1'b1, 1'b1);
    record = count_frame("finding_8 first", 1'b0, images_a, 128, 24);
    finish_output();
    check_result(record);
    previous = tb::result_of(record);
    for (int step = 0; step < 16; step++) begin
      result_t this_frame;
      record = count_frame($sformatf("finding_8 step %0d", step), (step + 1) % 2,
                           ((step + 1) % 2) ? images_b : images_a, 128, 24);
      // Reads start from 32 output beats before the end of the frame, a ring cycle later each step
      wait_output_beat(record, record.expected_beats - 33);
      void'(tb::ring_queue_idle(step));
      read_result(held);
      wait_closed(record);
      this_frame = tb::result_of(record);
      if (!tb::result_in(held, '{previous, this_frame}))
        tb::fail($sformatf("finding_8 read started %0d ring cycles after output beat %0d: reads %s, expected %s or %s",
                           step, record.expected_beats - 33, tb::result_text(held), tb::result_text(previous),
                           tb::result_text(this_frame)));
      if (held == this_frame)
        updated++;
      else
        kept++;
      #(600.0);
      expect_result('{this_frame}, $sformatf("finding_8 read after the update, step %0d", step), held);
      finish_output();
      previous = this_frame;
    end
    tb::note($sformatf("finding_8: 16 reads, %0d with the new count, %0d with the old", updated, kept));
  endtask

  // A frame of the narrow run: its own set, bit-exact, rows at the input rate, then its count
  task automatic check_narrow(frame_record record, reg_set_t set);
    bit own_set;
    own_set = 1'b0;
    foreach (record.matched_sets[i])
      if (record.matched_sets[i] == set)
        own_set = 1'b1;
    if (record.judged_ok && !own_set)
      tb::fail($sformatf("frame %0d (%s) matches the model only under another set than %s", record.id, record.label,
                         tb::set_text(set)));
    if (record.judged_ok && record.line_period_max != set.frame_width / 2)
      tb::fail($sformatf("frame %0d (%s): line period %0d cycles, expected %0d", record.id, record.label,
                         record.line_period_max, set.frame_width / 2));
    check_result(record);
  endtask

  // Frames of 18 and 20 pixels back to back, rows without gaps: widths whose last code word is short,
  // where the code queues of the oldest rows have the least time
  task automatic test_narrow();
    int widths [12] = '{18, 20, 18, 20, 16, 18, 20, 22, 18, 20, 34, 20};
    int kinds [6] = '{IMAGE_DENSE, IMAGE_HORIZONTAL, IMAGE_VERTICAL, IMAGE_STAIRS, IMAGE_MIXED, IMAGE_EXTREME};
    reg_set_t sets [12];
    frame_record frames [12];

    // Full rate: each sof offered right after the last beat before it, so it waits only for the drain
    foreach (widths[f])
      sets[f] = tb::make_set(widths[f], image_maker::random_range(28, 36), 1'b1, image_maker::random_range(4, 12),
                             image_maker::random_range(1, 3));
    apply_settings(sets[0]);
    foreach (frames[f]) begin
      frames[f] = tb::send_image($sformatf("narrow %0dx%0d", widths[f], sets[f].frame_height), kinds[f % 6],
                                 widths[f], sets[f].frame_height, tb::steady());
      frames[f].check_latency = 1'b1;
      frames[f].stall_free = 1'b1;
    end

    // The set of frame f+1 is committed once frame f has started, and frame f-1's count read after that
    foreach (frames[f]) begin
      wait_accepted(frames[f], 0);
      if (f + 1 < 12)
        apply_settings(sets[f + 1], 1'b0);
      if (f > 0) begin
        wait_closed(frames[f - 1]);
        check_narrow(frames[f - 1], sets[f - 1]);
      end
    end
    finish_output();
    check_narrow(frames[11], sets[11]);

    // Three frames back to back at each width under output backpressure, which stalls the rows
    output_ready_percent = 60;
    for (int w = 0; w < 2; w++) begin
      frame_record record;
      apply_settings(tb::make_set(widths[w], 30, 1'b1, 6, 2));
      for (int f = 0; f < 3; f++)
        record = tb::send_image($sformatf("narrow %0dx30 under backpressure %0d", widths[w], f), kinds[w + f],
                                widths[w], 30, tb::steady());
      finish_output();
      check_result(record);
    end
    output_ready_percent = 100;
  endtask

  // Random frames, settings, pacing and events, each frame checked as in the other runs
  task automatic test_random(int frames);
    frame_record record;
    reg_set_t set;
    beat_t image[$];
    bit ring_lost;
    set = tb::make_set(64, 8);
    ring_lost = 1'b1;
    for (int i = 0; i < frames; i++) begin
      int width;
      int rows;
      int event_kind;
      width = 2 * image_maker::random_range(8, 96);
      rows = image_maker::random_range(1, 14);
      event_kind = $urandom_range(19);

      // New settings for most frames
      if (ring_lost || $urandom_range(3) != 0) begin
        set = tb::make_set(width, rows, $urandom_range(9) != 0, image_maker::random_range(0, 40),
                           image_maker::random_range(0, 6));
        apply_settings(set, 1'b1, ring_lost);
        ring_lost = 1'b0;
      end else begin
        width = jsf_model::width_in_use(set.frame_width);
        rows = jsf_model::height_in_use(set.frame_height);
      end
      output_ready_percent = ($urandom_range(2) == 0) ? 40 + 10 * $urandom_range(5) : 100;

      image_maker::make_image($urandom_range(9), width, rows, image);
      record = tb::new_record($sformatf("random %0d", i), width, rows, image);
      case (event_kind)
        0: record.eol_flags[$urandom_range(width / 2 * rows - 1)] ^= 1'b1;
        1: if (width / 2 * rows > 1)
             record.sof_flags[1 + $urandom_range(width / 2 * rows - 2)] = 1'b1;
        default: ;
      endcase
      tb::queue_record(record, ($urandom_range(1) == 0) ? tb::steady($urandom_range(30))
                                                        : tb::ragged($urandom_range(30), 8, 20, 4));

      // A reset or BIST entry at a random beat of the frame
      if (event_kind >= 2 && event_kind <= 4) begin
        wait_accepted(record, $urandom_range(width / 2 * rows - 1));
        repeat ($urandom_range(40))
          @(negedge clk);
        case (event_kind)
          2: pulse_rst_n(4);
          3: begin
            pulse_ring_rst_n(4);
            ring_lost = 1'b1;
          end
          default: begin
            bist_enter();
            bist_idle($urandom_range(10));
            bist_exit();
          end
        endcase
        output_ready_percent = 100;
        wait_ring_ready();
        wait_source_empty();
        if (event_kind == 3)
          finish_output(600);
        continue;
      end
      finish_output(600);
      check_result(record);
    end
    output_ready_percent = 100;
  endtask

  task automatic test_crossing();
    finding_6_settings(0, 36);
    finding_6_settings(1, 20);
    finding_6_settings(2, 8);
    finding_6_count(0, 36);
    finding_6_count(1, 16);
    finding_6_count(2, 8);
    finding_8_count_read();
  endtask

  // -------------------------------------------------------------------------
  // Main

  initial begin
    tb::error_count = 0;
    tb::records = {};
    tb::source_queue = {};
    tb::ring_commands = {};
    tb::ring_issued = 0;
    tb::ring_completed = 0;
    tb::bist_commands = {};
    tb::bist_issued = 0;
    tb::bist_completed = 0;
    tb::history_set = {};
    tb::history_time = {};
    tb::commit_count = 0;
    expect_queue = {};
    clear_output();
    ring_replies = {};
    bist_reads = {};
    cycle = 0;
    video_armed = 1'b0;
    ring_armed = 1'b0;
    closed_frames = 0;
    source_holding = 1'b0;
    source_paused = 1'b0;
    source_gap_percent = 0;
    output_ready_percent = 100;
    stall_reports = 0;
    unexpected_reports = 0;
    output_in_reset = 1'b0;
    hold_armed = 1'b0;
    bist_flushing = 1'b0;
    cut_edge = -1;
    bist_entry_edge = -1;
    bist_exit_edge = -1;
    bist_checking = 1'b0;
    bist_read_checks = 0;
    reset_fall_time = 0.0;
    reset_seen = '{1'b0, 1'b0};
    capture_hold_checks = 0;
    ring_in_reset = 1'b1;
    ring_release_edges = 0;
    ring_bytes_checked = 0;
    figure_latency = -1;
    figure_line_period = -1;
    pacing_reference_min = 0;
    pacing_reference_max = LATENCY_LIMIT;
    last_out_move = 0;
    last_out_time = 0.0;
    close_requested = 1'b0;
    foreach (bist_known[i, j])
      bist_known[i][j] = 64'd0;
    ring_model_reset();
    tb::record_settings(tb::reset_set());

    pix_in_valid = 1'b0;
    pix_in_data = 32'd0;
    pix_in_sof = 1'b0;
    pix_in_eol = 1'b0;
    pix_out_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_sof = 1'b0;
    ring_in_data = 8'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;
    bist_en = 1'b0;
    bist_men = 8'd0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = 9'd0;
    bist_din = 64'd0;
    bist_bm = 64'd0;
    bist_sel = 3'd0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    ring_phase_ns = real'($urandom_range(36000)) / 1000.0;
    tb::note($sformatf("test %s seed %0d clk %0.3f ns ring_clk %0.3f ns", test_name, seed, clk_period_ns,
                       RING_PERIOD_NS));

    model_self_test();
    start_up();

    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "edges": finding_2_edges();
      "control": test_control();
      "framing": test_framing();
      "ring": test_ring();
      "bist": finding_4_bist();
      "resets": test_resets();
      "crossing": test_crossing();
      "random": test_random(60);
      "narrow": test_narrow();
      default: tb::fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20)
      @(negedge clk);
    tb::note($sformatf("%0d frames judged, %0d ring bytes checked, %0d BIST reads checked, %0d edges in reset",
                       closed_frames, ring_bytes_checked, bist_read_checks, capture_hold_checks));
    if (tb::error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", tb::error_count);
    $finish;
  end

endmodule
