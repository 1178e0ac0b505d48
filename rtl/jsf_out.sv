// Output register, skid buffer of four beats and frame count
//
// The tag of the code window's centre travels beside the tracer, fitter and blender. At the
// fitter's output the lanes with a weight are flagged, and of those the lanes whose luma step in
// the blender is not zero add to the frame count. The frame's last beat latches the frame
// result, and at the blender's output a beat of an output row enters the buffer with its sof
// and eol. The buffer head drives the port. The pipeline stops before the
// buffer is full, which covers the beats sent before backpressure, registered on entry,
// reaches the advance.

module jsf_out
  import jsf_pkg::*;
(
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        clear,
  input  logic        count_clear,
  input  logic        centre_valid,
  input  logic        centre_first,
  input  logic        centre_last,
  input  logic        centre_out_row,
  input  logic        centre_out_top,
  input  logic        centre_out_bottom,
  input  logic        enable,
  input  logic        framing_error,
  input  logic [1:0][5:0] weight,
  input  logic [1:0]  moved,
  input  logic [31:0] beat,
  output logic        pix_out_valid,
  input  logic        pix_out_ready,
  output logic [31:0] pix_out_data,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  output logic [2:0]  count,
  output logic        push,
  output result_t     frame_result,
  output logic        frame_result_load
);

  // Tracer 5, fitter 3, blender 3: the beat of the centre leaves the fitter 8 advances later
  // and the blender 11 advances later
  localparam int FIT_STAGE = 8;
  localparam int STAGES = 11;

  logic [STAGES:1]      stage_valid;
  logic [STAGES:1]      stage_sof;
  logic [STAGES:1]      stage_eol;
  logic [FIT_STAGE:1]   stage_bottom;
  logic [21:0]          total;
  logic [1:0]           weighted;
  logic [1:0]           weighted_q;
  logic [21:0]          total_next;
  logic                 final_beat;
  logic                 final_beat_q;
  logic [1:0]           counted;
  logic                 final_beat_counted;
  logic [3:0][33:0]     entry;
  logic                 move;
  logic [2:0]           kept;

  always_ff @(posedge gated_clk) begin
    stage_sof[1] <= centre_out_top && centre_first;
    stage_eol[1] <= centre_last;
    stage_bottom[1] <= centre_out_bottom;
    for (int s = 2; s <= STAGES; s++) begin
      stage_sof[s] <= stage_sof[s - 1];
      stage_eol[s] <= stage_eol[s - 1];
    end
    for (int s = 2; s <= FIT_STAGE; s++) begin
      stage_bottom[s] <= stage_bottom[s - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (clear) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid[1] <= centre_valid && centre_out_row;
      for (int s = 2; s <= STAGES; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
      end
    end
  end

  // Buffer
  assign push = advance && stage_valid[STAGES];
  assign move = pix_out_valid && pix_out_ready;
  assign kept = count - {2'd0, move};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else if (clear) begin
      count <= 3'd0;
    end else begin
      count <= kept + {2'd0, push};
    end
  end

  // Frame count: lanes with a weight at the fitter's output, while the filter is enabled. The
  // lanes and the frame's last beat are registered, since the weights come from the blender's
  // slices across the die. In the next cycle the blender's stage 2 holds the same beat, as the
  // blender advances with this stage, and its moved flags keep the lanes whose luma step is not
  // zero. Those lanes are registered again before they are counted, since the flags come late
  // out of the blender's multipliers, and the last beat's flag is delayed to match.
  assign weighted = {weight[1] != 6'd0, weight[0] != 6'd0} & {2{enable && advance && stage_valid[FIT_STAGE]}};
  assign final_beat = advance && stage_valid[FIT_STAGE] && stage_bottom[FIT_STAGE] && stage_eol[FIT_STAGE];
  assign total_next = total + 22'(counted[0]) + 22'(counted[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_q <= 2'd0;
      final_beat_q <= 1'b0;
      counted <= 2'd0;
      final_beat_counted <= 1'b0;
      total <= 22'd0;
      frame_result <= '0;
      frame_result_load <= 1'b0;
    end else begin
      weighted_q <= weighted;
      final_beat_q <= final_beat;
      counted <= weighted_q & moved;
      final_beat_counted <= final_beat_q;
      if (count_clear) begin
        total <= 22'd0;
      end else begin
        total <= total_next;
      end
      frame_result_load <= final_beat_counted;
      if (final_beat_counted) begin
        frame_result <= '{framing_error: framing_error, count: total_next};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      for (int e = 0; e < 3; e++) begin
        entry[e] <= entry[e + 1];
      end
    end
    if (push) begin
      entry[kept[1:0]] <= {stage_sof[STAGES], stage_eol[STAGES], beat};
    end
  end

  assign pix_out_valid = count != 3'd0;
  assign pix_out_data = entry[0][31:0];
  assign pix_out_sof = entry[0][33];
  assign pix_out_eol = entry[0][32];

endmodule
