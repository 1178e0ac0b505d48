// One memory macro with its access registers and its capture register
//
// The access registers load from the schedule at each advance edge and drive the macro pins,
// and the macro makes the access at the next advance edge: its memory enable passes only in
// a cycle whose edge advances. The capture register takes the read data in the cycle after
// the read, or later if it still holds a word that the transport has not taken, since DOUT
// holds until the next read. In memory test mode the test port drives the macro's BIST pins
// and the capture register loads every cycle.

module jsf_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        stop,
  input  logic        clear_next,
  input  logic        read_next,
  input  logic        write_next,
  input  logic [8:0]  address_next,
  input  logic [63:0] write_data,
  input  logic        take,
  input  logic        bist_mode_next,
  input  logic        bist_enable_next,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] capture
);

  logic        access;
  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [8:0]  address;
  logic        clear;
  logic        bist_mode;
  logic        bist_enable;
  logic [63:0] read_data;
  logic        unread;
  logic        held;
  logic        capture_load;

  // Access registers at the pins: loaded at an advance edge, dropped when the frame stops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else if (stop) begin
      access <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else if (advance) begin
      access <= read_next || write_next;
      write_enable <= write_next;
      read_enable <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      address <= address_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
      bist_mode <= 1'b0;
      bist_enable <= 1'b0;
    end else begin
      clear <= clear_next;
      bist_mode <= bist_mode_next;
      bist_enable <= bist_enable_next;
    end
  end

  // The held access reaches the macro in the next cycle that advances
  assign memory_enable = access && advance;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // Capture flags: DOUT holds a word not yet captured, capture holds a word not yet taken
  assign capture_load = bist_mode || (unread && (!held || take));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unread <= 1'b0;
      held <= 1'b0;
    end else if (clear || bist_mode) begin
      unread <= 1'b0;
      held <= 1'b0;
    end else begin
      unread <= (memory_enable && read_enable) || (unread && !capture_load);
      held <= capture_load || (held && !take);
    end
  end

  always_ff @(posedge clk) begin
    if (capture_load) begin
      capture <= read_data;
    end
  end

endmodule
