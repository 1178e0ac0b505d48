// Access schedule of the six pixel memories
//
// Works on the registered slot that moves at the coming edge and gives the accesses that the
// macros make at the advance edge after it, when the next slot moves; the access registers at
// the macros take them at the coming edge and hold them until then. Every macro reads word k
// of its row (pairs 2k and 2k+1) in slot 2k-3 of the line, the words past the row being the
// next row's first words, and the macro of the oldest row takes the assembled word a in slot
// 2a+2. When W/2 is odd the last word is written two slots after the row, and in the next row
// the macro that takes it reads in the even slots instead. The transport registers take word k
// in slot 2k.

module jsf_pixsched
  import jsf_video_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         advance,
  input  logic                         active,
  input  logic                         slot_valid,
  input  logic                         slot_last,
  input  logic [9:0]                   slot_pair,
  input  logic [2:0]                   line_mod6,
  input  logic                         odd_pairs,
  input  logic [8:0]                   frame_words,
  output logic [PIXEL_MACROS-1:0]      read_next,
  output logic [PIXEL_MACROS-1:0]      write_next,
  output logic [PIXEL_MACROS-1:0][8:0] address_next,
  output logic                         take
);

  // The slot before this one was the last of its line, and the macro of that line
  logic       after_last;
  logic [2:0] trail_macro;

  logic [9:0] offset;
  logic [2:0] newest_macro;
  logic [2:0] previous_macro;
  logic [9:0] read_word;
  logic [9:0] shifted_word;
  logic [8:0] read_address;
  logic [8:0] shifted_address;
  logic [8:0] write_address;
  logic       in_line;
  logic       slot_read;
  logic       slot_shifted_read;
  logic       slot_write;
  logic       trail_read;
  logic       trail_write_now;
  logic       trail_write_later;

  // Offset of the next slot, which is in the same line unless this slot ends it
  assign offset = slot_pair + 10'd1;
  assign in_line = slot_valid && !slot_last;
  assign newest_macro = line_mod6;
  assign previous_macro = (line_mod6 == 3'd0) ? 3'd5 : line_mod6 - 3'd1;

  // Word of an odd slot, and of the shifted reads in even slots
  assign read_word = (offset + 10'd3) >> 1;
  assign shifted_word = (offset >> 1) + 10'd1;
  assign read_address = (read_word >= 10'(frame_words)) ? 9'(read_word - 10'(frame_words)) : read_word[8:0];
  assign shifted_address = shifted_word[8:0];
  assign write_address = 9'((offset >> 1) - 10'd1);

  always_comb begin
    slot_read = in_line && offset[0];
    slot_write = in_line && !offset[0];
    slot_shifted_read = slot_write && odd_pairs && shifted_word < 10'(frame_words);
  end

  // Trailing accesses of a line: after its last slot a read of the next row's word 1 and then
  // the last write when W/2 is odd, else the last write at once
  assign trail_read = slot_last && odd_pairs;
  assign trail_write_now = slot_last && !odd_pairs;
  assign trail_write_later = after_last && odd_pairs;

  always_comb begin
    read_next = '0;
    write_next = '0;
    address_next = '0;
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
      if ((trail_write_now && 3'(m) == newest_macro) || (trail_write_later && 3'(m) == trail_macro)) begin
        write_next[m] = 1'b1;
        address_next[m] = 9'(frame_words - 9'd1);
      end
    end
  end

  assign take = advance && slot_valid && !slot_pair[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= 1'b0;
      trail_macro <= 3'd0;
    end else if (!active) begin
      after_last <= 1'b0;
    end else if (advance) begin
      after_last <= slot_last;
      if (slot_last) begin
        trail_macro <= newest_macro;
      end
    end
  end

endmodule
