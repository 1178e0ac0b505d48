// Reference model of the jaggy-suppression filter, one whole frame a call

package jsf_model_pkg;

  localparam int WIDTH_MIN = 16;
  localparam int WIDTH_MAX = 1920;
  localparam int HEIGHT_MIN = 1;
  localparam int HEIGHT_MAX = 2047;
  localparam int VERTICAL_REACH = 4;

  localparam int LUMA_MIN = 16;
  localparam int LUMA_MAX = 235;
  localparam int CHROMA_MIN = 16;
  localparam int CHROMA_MAX = 240;

  // Orientations of a strong code, bits 1..0
  localparam bit [1:0] HORIZONTAL = 2'd0;
  localparam bit [1:0] VERTICAL = 2'd1;
  localparam bit [1:0] DIAGONAL_PLUS = 2'd2;
  localparam bit [1:0] DIAGONAL_MINUS = 2'd3;

  typedef bit [31:0] beat_t;

  // Filter settings of one frame, after the limits
  typedef struct {
    bit enable;
    int edge_threshold;
    int run_min;
    int width;
    int height;
    int trace_reach;
  } model_settings_t;

  // Per-pixel results that the self-test and the bench may inspect
  typedef struct {
    int width;
    int height;
    int luma[];
    int cb[];
    int cr[];
    bit [3:0] code[];
    int weight[];
    int partner_x[];
    int partner_y[];
  } frame_state_t;

  // Static methods of one class, so that a simulator compiles each once however often it is called
  class jsf_model;

    static function automatic int width_in_use(int frame_width);
      int width;
      width = frame_width & ~1;
      if (width < WIDTH_MIN)
        width = WIDTH_MIN;
      if (width > WIDTH_MAX)
        width = WIDTH_MAX;
      return width;
    endfunction

    static function automatic int height_in_use(int frame_height);
      int height;
      height = frame_height;
      if (height < HEIGHT_MIN)
        height = HEIGHT_MIN;
      if (height > HEIGHT_MAX)
        height = HEIGHT_MAX;
      return height;
    endfunction

    static function automatic int recip(int run_length);
      return 2048 / run_length;
    endfunction

    static function automatic int coverage_weight(int run_length, int near_extent);
      return ((run_length - 1 - 2 * near_extent) * recip(run_length)) >>> 6;
    endfunction

    static function automatic int clip(int value, int low, int high);
      if (value < low)
        return low;
      if (value > high)
        return high;
      return value;
    endfunction

    // Step towards the partner before clipping; >>> rounds towards minus infinity
    static function automatic int blend_step(int own, int partner, int weight);
      return (weight * (partner - own) + 32) >>> 6;
    endfunction

    static function automatic int blend(int own, int partner, int weight, int low, int high);
      return clip(own + blend_step(own, partner, weight), low, high);
    endfunction

    static function automatic bit [3:0] classify(int gx, int gy, int edge_threshold);
      int ax;
      int ay;
      int mag;
      bit sign;
      bit [1:0] orientation;
      ax = (gx < 0) ? -gx : gx;
      ay = (gy < 0) ? -gy : gy;
      mag = ax + ay;
      if (mag == 0 || mag < 4 * edge_threshold)
        return 4'd0;

      if (ay >= 2 * ax) begin
        orientation = HORIZONTAL;
        sign = (gy < 0);
      end else if (ax >= 2 * ay) begin
        orientation = VERTICAL;
        sign = (gx < 0);
      end else if ((gx < 0) == (gy < 0)) begin
        orientation = DIAGONAL_PLUS;
        sign = (gx < 0);
      end else begin
        orientation = DIAGONAL_MINUS;
        sign = (gx < 0);
      end
      return {1'b1, sign, orientation};
    endfunction

    static function automatic int luma_at(const ref frame_state_t frame, input int x, input int y);
      return frame.luma[y * frame.width + x];
    endfunction

    static function automatic bit [3:0] code_at(const ref frame_state_t frame, input int x, input int y);
      if (x < 0 || x >= frame.width || y < 0 || y >= frame.height)
        return 4'd0;
      return frame.code[y * frame.width + x];
    endfunction

    // Unpack beats into sample planes
    static function automatic void load_frame(ref frame_state_t frame, input beat_t beats[$],
                                              input int width, input int height);
      int pairs;
      pairs = width / 2;
      frame.width = width;
      frame.height = height;
      frame.luma = new[width * height];
      frame.cb = new[pairs * height];
      frame.cr = new[pairs * height];
      frame.code = new[width * height];
      frame.weight = new[width * height];
      frame.partner_x = new[width * height];
      frame.partner_y = new[width * height];
      for (int y = 0; y < height; y++) begin
        for (int p = 0; p < pairs; p++) begin
          beat_t beat;
          beat = beats[y * pairs + p];
          frame.luma[y * width + 2 * p] = int'(beat[7:0]);
          frame.luma[y * width + 2 * p + 1] = int'(beat[23:16]);
          frame.cb[y * pairs + p] = int'(beat[15:8]);
          frame.cr[y * pairs + p] = int'(beat[31:24]);
        end
      end
    endfunction

    // Edge codes
    static function automatic void compute_codes(ref frame_state_t frame, input int edge_threshold);
      for (int y = 0; y < frame.height; y++) begin
        for (int x = 0; x < frame.width; x++) begin
          int gx;
          int gy;
          frame.code[y * frame.width + x] = 4'd0;
          if (x == 0 || y == 0 || x == frame.width - 1 || y == frame.height - 1)
            continue;
          gx = (luma_at(frame, x + 1, y - 1) + 2 * luma_at(frame, x + 1, y) + luma_at(frame, x + 1, y + 1))
             - (luma_at(frame, x - 1, y - 1) + 2 * luma_at(frame, x - 1, y) + luma_at(frame, x - 1, y + 1));
          gy = (luma_at(frame, x - 1, y + 1) + 2 * luma_at(frame, x, y + 1) + luma_at(frame, x + 1, y + 1))
             - (luma_at(frame, x - 1, y - 1) + 2 * luma_at(frame, x, y - 1) + luma_at(frame, x + 1, y - 1));
          frame.code[y * frame.width + x] = classify(gx, gy, edge_threshold);
        end
      end
    endfunction

    // Step at a run end: -1 when the code continues on the lower side index, +1 on the higher
    static function automatic int run_step(const ref frame_state_t frame, input bit [3:0] code,
                                           input int lower_x, input int lower_y,
                                           input int upper_x, input int upper_y);
      if (code_at(frame, lower_x, lower_y) == code)
        return -1;
      if (code_at(frame, upper_x, upper_y) == code)
        return 1;
      return 0;
    endfunction

    // Run tracing and segment fitting
    static function automatic void compute_weights(ref frame_state_t frame, input int run_min, input int trace_reach);
      for (int y = 0; y < frame.height; y++) begin
        for (int x = 0; x < frame.width; x++) begin
          bit [3:0] code;
          int index;
          int ahead;
          int behind;
          int run_length;
          int near_extent;
          int step;
          int ahead_step;
          int behind_step;

          index = y * frame.width + x;
          code = frame.code[index];
          frame.weight[index] = 0;
          frame.partner_x[index] = x;
          frame.partner_y[index] = y;
          if (!code[3] || code[1])
            continue;

          ahead_step = 0;
          behind_step = 0;
          if (code[1:0] == HORIZONTAL) begin
            // ahead is right, behind is left
            ahead = 0;
            while (ahead < trace_reach && code_at(frame, x + ahead + 1, y) == code)
              ahead++;
            behind = 0;
            while (behind < trace_reach && code_at(frame, x - behind - 1, y) == code)
              behind++;
            if (ahead < trace_reach)
              ahead_step = run_step(frame, code, x + ahead + 1, y - 1, x + ahead + 1, y + 1);
            if (behind < trace_reach)
              behind_step = run_step(frame, code, x - behind - 1, y - 1, x - behind - 1, y + 1);
          end else begin
            // ahead is down, behind is up
            ahead = 0;
            while (ahead < VERTICAL_REACH && code_at(frame, x, y + ahead + 1) == code)
              ahead++;
            behind = 0;
            while (behind < VERTICAL_REACH && code_at(frame, x, y - behind - 1) == code)
              behind++;
            if (ahead < VERTICAL_REACH)
              ahead_step = run_step(frame, code, x - 1, y + ahead + 1, x + 1, y + ahead + 1);
            if (behind < VERTICAL_REACH)
              behind_step = run_step(frame, code, x - 1, y - behind - 1, x + 1, y - behind - 1);
          end

          // Nearer end, ties to the right or lower end
          run_length = ahead + behind + 1;
          if (ahead <= behind) begin
            near_extent = ahead;
            step = ahead_step;
          end else begin
            near_extent = behind;
            step = behind_step;
          end
          if (step == 0 || run_length < run_min)
            continue;

          frame.weight[index] = coverage_weight(run_length, near_extent);
          if (code[1:0] == HORIZONTAL)
            frame.partner_y[index] = y + step;
          else
            frame.partner_x[index] = x + step;
        end
      end
    endfunction

    // Blending, clipping and packing
    static function automatic void compute_output(const ref frame_state_t frame, input bit enable,
                                                  input beat_t beats_in[$], output beat_t beats_out[$],
                                                  output int count);
      int pairs;
      pairs = frame.width / 2;
      beats_out = {};
      count = 0;
      if (!enable) begin
        for (int i = 0; i < pairs * frame.height; i++)
          beats_out.push_back(beats_in[i]);
        return;
      end

      for (int y = 0; y < frame.height; y++) begin
        for (int p = 0; p < pairs; p++) begin
          bit [7:0] luma_out[2];
          int lane;
          int index;
          int chroma_weight;
          int partner_pair;
          int partner_row;
          bit [7:0] cb_out;
          bit [7:0] cr_out;

          for (int l = 0; l < 2; l++) begin
            int x;
            int partner_luma;
            x = 2 * p + l;
            index = y * frame.width + x;
            partner_luma = luma_at(frame, frame.partner_x[index], frame.partner_y[index]);
            // Count rule of release 1.2: the luma step before clipping is not zero; chroma does not count
            if (blend_step(frame.luma[index], partner_luma, frame.weight[index]) != 0)
              count++;
            luma_out[l] = 8'(blend(frame.luma[index], partner_luma, frame.weight[index], LUMA_MIN, LUMA_MAX));
          end

          // Chroma takes the lane with the larger weight, lane 0 on a tie
          lane = (frame.weight[y * frame.width + 2 * p + 1] > frame.weight[y * frame.width + 2 * p]) ? 1 : 0;
          index = y * frame.width + 2 * p + lane;
          chroma_weight = frame.weight[index];
          partner_pair = frame.partner_x[index] / 2;
          partner_row = frame.partner_y[index];
          cb_out = 8'(blend(frame.cb[y * pairs + p], frame.cb[partner_row * pairs + partner_pair],
                            chroma_weight, CHROMA_MIN, CHROMA_MAX));
          cr_out = 8'(blend(frame.cr[y * pairs + p], frame.cr[partner_row * pairs + partner_pair],
                            chroma_weight, CHROMA_MIN, CHROMA_MAX));
          beats_out.push_back({cr_out, luma_out[1], cb_out, luma_out[0]});
        end
      end
    endfunction

    // Whole frame: the first width/2 * height beats of beats_in are the frame
    static function automatic void analyse_frame(input beat_t beats_in[$], input model_settings_t settings,
                                                 output frame_state_t frame);
      load_frame(frame, beats_in, settings.width, settings.height);
      compute_codes(frame, settings.edge_threshold);
      compute_weights(frame, settings.run_min, settings.trace_reach);
    endfunction

    static function automatic void filter_frame(input beat_t beats_in[$], input model_settings_t settings,
                                                output beat_t beats_out[$], output int count);
      frame_state_t frame;
      analyse_frame(beats_in, settings, frame);
      compute_output(frame, settings.enable, beats_in, beats_out, count);
    endfunction

  endclass

endpackage
