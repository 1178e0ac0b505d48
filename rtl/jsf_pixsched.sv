// Access schedule of the six pixel memories
//
// Runs one cycle ahead of the pipeline on the decided slot, so that the access registers at
// the macros hold what the coming advance edge samples. Every macro reads word k of its row
// (pairs 2k and 2k+1) in slot 2k-3 of the line, the words past the row being the next row's
// first words, and the macro of the oldest row takes the assembled word a in slot 2a+2. When
// W/2 is odd the last word is written two slots after the row, and in the next row the macro
// that takes it reads in the even slots instead. The transport registers take word k in slot 2k.

module jsf_pixsched
  import jsf_video_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        advance_next,
  input  logic                        slot_valid,
  input  logic                        slot_last,
  input  logic [9:0]                  slot_pair,
  input  logic [2:0]                  line_mod6_next,
  input  logic                        opening_next,
  input  logic                        odd_pairs,
  input  logic [8:0]                  frame_words,
  output logic [PIXEL_MACROS-1:0]     read_next,
  output logic [PIXEL_MACROS-1:0]     write_next,
  output logic [PIXEL_MACROS-1:0][8:0] address_next,
  output logic                        take_next,
  output logic [2:0]                  base_next
);

  // Trailing accesses of the last line: a read of the next row's word 1, then the last write
  logic       trail_read;
  logic       trail_write;
  logic       trail_write_later;
  logic [2:0] trail_macro;

  logic       trail_read_n;
  logic       trail_write_n;
  logic       trail_write_later_n;
  logic [2:0] trail_macro_n;

  logic [9:0] offset;
  logic [2:0] newest_macro;
  logic [2:0] previous_macro;
  logic [9:0] read_word;
  logic [9:0] shifted_word;
  logic [8:0] read_address;
  logic [8:0] shifted_address;
  logic [8:0] write_address;
  logic       slot_read;
  logic       slot_shifted_read;
  logic       slot_write;

  assign offset = slot_pair;
  assign newest_macro = line_mod6_next;
  assign previous_macro = (line_mod6_next == 3'd0) ? 3'd5 : line_mod6_next - 3'd1;

  // Word of an odd slot, and of the shifted reads in even slots
  assign read_word = (offset + 10'd3) >> 1;
  assign shifted_word = (offset >> 1) + 10'd1;
  assign read_address = (read_word >= 10'(frame_words)) ? 9'(read_word - 10'(frame_words)) : read_word[8:0];
  assign shifted_address = shifted_word[8:0];
  assign write_address = 9'((offset >> 1) - 10'd1);

  always_comb begin
    slot_read = slot_valid && offset[0];
    slot_write = slot_valid && !offset[0] && offset != 10'd0;
    slot_shifted_read = slot_write && odd_pairs && shifted_word < 10'(frame_words);
  end

  // Accesses of the decided slot
  always_comb begin
    read_next = '0;
    write_next = '0;
    address_next = '0;
    trail_read_n = trail_read;
    trail_write_n = trail_write;
    trail_write_later_n = trail_write_later;
    trail_macro_n = trail_macro;
    if (opening_next) begin
      trail_read_n = 1'b0;
      trail_write_n = 1'b0;
      trail_write_later_n = 1'b0;
    end else if (advance_next) begin
      for (int m = 0; m < PIXEL_MACROS; m++) begin
        if (slot_read && !(odd_pairs && read_word < 10'(frame_words) && 3'(m) == previous_macro)) begin
          read_next[m] = 1'b1;
          address_next[m] = read_address;
        end
        if (slot_shifted_read && 3'(m) == previous_macro) begin
          read_next[m] = 1'b1;
          address_next[m] = shifted_address;
        end
        if (slot_write && 3'(m) == newest_macro) begin
          write_next[m] = 1'b1;
          address_next[m] = write_address;
        end
        if (trail_read) begin
          read_next[m] = 1'b1;
          address_next[m] = 9'd1;
        end
        if (trail_write && 3'(m) == trail_macro) begin
          write_next[m] = 1'b1;
          address_next[m] = 9'(frame_words - 9'd1);
        end
      end

      // Trailing accesses after the last slot of a line
      trail_read_n = 1'b0;
      trail_write_n = trail_write_later;
      trail_write_later_n = 1'b0;
      if (slot_last) begin
        trail_macro_n = newest_macro;
        if (odd_pairs) begin
          trail_read_n = 1'b1;
          trail_write_later_n = 1'b1;
        end else begin
          trail_write_n = 1'b1;
        end
      end
    end
  end

  assign take_next = advance_next && slot_valid && !offset[0];
  assign base_next = line_mod6_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trail_read <= 1'b0;
      trail_write <= 1'b0;
      trail_write_later <= 1'b0;
      trail_macro <= 3'd0;
    end else begin
      trail_read <= trail_read_n;
      trail_write <= trail_write_n;
      trail_write_later <= trail_write_later_n;
      trail_macro <= trail_macro_n;
    end
  end

endmodule
