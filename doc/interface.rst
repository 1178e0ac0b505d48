Revelstoke-JSF interface
========================

This document gives what is seen at the ports and registers of ``jsf``,
fully enough to verify the block from. The function behind it is in the
specification (``doc/plan.rst``).

Ports
-----

All ports are synchronous to ``clk`` except the ``ring_`` ports, which are
synchronous to ``ring_clk``, and the two reset inputs, which are
asynchronous.

=================  ====  =====  =====  =================================================
port               dir   width  edge   description
=================  ====  =====  =====  =================================================
clk                in    1      south  processing clock, 120 MHz, at the south-west corner
rst_n              in    1      south  processing reset, active low
pix_in_valid       in    1      west   input beat valid
pix_in_ready       out   1      west   input beat accepted; driven from a register
pix_in_data        in    32     west   ``{Cr, Y1, Cb, Y0}``, pixel 0 is the left one
pix_in_sof         in    1      west   first beat of a frame
pix_in_eol         in    1      west   last beat of a row
pix_out_valid      out   1      east   output beat valid
pix_out_ready      in    1      east   output beat accepted; registered on entry
pix_out_data       out   32     east   ``{Cr, Y1, Cb, Y0}``
pix_out_sof        out   1      east   first beat of a frame
pix_out_eol        out   1      east   last beat of a row
ring_clk           in    1      south  register ring clock, 27 MHz, asynchronous to clk
ring_rst_n         in    1      south  ring reset, active low
ring_in_valid      in    1      south  ring byte valid
ring_in_sof        in    1      south  first byte of a ring frame
ring_in_data       in    8      south  ring byte
ring_out_valid     out   1      south  forwarded ring byte valid
ring_out_sof       out   1      south  forwarded first byte
ring_out_data      out   8      south  forwarded ring byte
scan_en            in    1      south  scan shift enable, also the clock gates' test enable
scan_mode          in    1      south  test mode: reset bypass, BIST off
scan_in            in    8      south  chain inputs: bits 0..6 on clk, bit 7 on ring_clk
scan_out           out   8      south  chain outputs, as scan_in
bist_en            in    1      north  BIST mode request
bist_men           in    8      north  memory enable, one bit a macro
bist_wen           in    1      north  write enable, all macros
bist_ren           in    1      north  read enable, all macros
bist_addr          in    9      north  word address
bist_din           in    64     north  write data
bist_bm            in    64     north  write bit mask, 1 writes the bit
bist_sel           in    3      north  macro whose read data drives bist_dout
bist_dout          out   64     north  read data of the selected macro
=================  ====  =====  =====  =================================================

Until scan insertion the RTL drives ``scan_out`` low and reads ``scan_in``
only through the inserted chains.

Video links
-----------

A beat moves on a rising edge of ``clk`` where valid and ready are both high.
The source may raise or drop ``pix_in_valid`` in any cycle. Once
``pix_out_valid`` is high, it and ``pix_out_data``, ``pix_out_sof`` and
``pix_out_eol`` hold until the beat moves. ``pix_out_ready`` is registered on
entry, so the output buffer has room for the beats that the pipeline sends
before it sees backpressure.

With ``pix_in_valid`` always high and ``pix_out_ready`` always high,
``pix_in_ready`` stays high for every beat of a frame, and drops only in the
frame-end drain.

The output frame has the same ``W`` and ``H`` as the input frame (``H`` rows,
or fewer after an early frame end). Its first beat carries ``pix_out_sof`` and
the last beat of each row carries ``pix_out_eol``.

The rows of a frame may start any number of cycles apart. The frame-end drain
paces its five virtual lines by the line period ``P``, the number of cycles
between the first beats of the last two rows entering the pipeline. That is
the time between their acceptance unless one of them waited at the input,
under output backpressure or through the previous frame's drain. The longest
supported ``P`` is 65,535 ``clk`` cycles (546.1 us), which every 60 Hz timing
of at least 31 lines meets (Revelstoke-JSF specification, Frame start, frame
end and settings). For a longer ``P`` the virtual lines start 65,535 cycles
apart, so virtual line ``k`` starts ``k * (P - 65,535)`` cycles early and the
last five rows leave that much sooner. Their beats are unchanged. The
testbench's gaps run with ``+line_period=65535`` checks a frame at the limit
against the model and the virtual-line pacing, and ``+line_period=70000``
checks the pacing beyond it.

Registers
---------

Registers are reached over the ring. Writes go to staging registers. Writing
COMMIT copies every staging register into the committed set at once. The
committed set crosses to ``clk`` as a whole and applies from the next frame
start. A read of a read-write register returns its staging value.

=======  ==============  ====  =====  ===========================================
address  name            type  reset  fields
=======  ==============  ====  =====  ===========================================
0x00     CONTROL         rw    0x01   bit 0 ENABLE: 1 filters, 0 passes pixels unchanged
0x01     EDGE_THRESHOLD  rw    0x10   strong when the gradient sum is at least 4 x this
0x02     RUN_MIN         rw    0x02   bits 5..0: shortest run that is blended
0x04     WIDTH_LO        rw    0x80   FRAME_WIDTH bits 7..0
0x05     WIDTH_HI        rw    0x07   bits 2..0: FRAME_WIDTH bits 10..8
0x06     HEIGHT_LO       rw    0xB0   FRAME_HEIGHT bits 7..0
0x07     HEIGHT_HI       rw    0x04   bits 2..0: FRAME_HEIGHT bits 10..8
0x08     COUNT0          ro    0x00   reading it takes a snapshot; returns count bits 7..0
0x09     COUNT1          ro    0x00   snapshot count bits 15..8
0x0A     COUNT2          ro    0x00   bits 5..0: snapshot count bits 21..16
0x0B     STATUS          ro    0x00   bit 0: snapshot framing-error bit
0x0F     COMMIT          wo    --     any write commits the staging registers; reads 0
=======  ==============  ====  =====  ===========================================

Bits that a register does not have read 0 and ignore writes. Other addresses
read 0 and ignore writes. The reset values give 1920x1200, filter on.

The count is the number of pixels of the last frame whose result has crossed
to the ring side that the filter moved: with CONTROL.ENABLE set, the pixels
whose luma step ``(w * (b - a) + 32) >> 6`` before clipping is not zero
(Revelstoke-JSF specification, Blending). The framing-error bit says whether that frame
broke a framing rule or ended early (Revelstoke-JSF specification, Framing marks). This is
the rule of release 1.2. Releases 1.0 and 1.1 counted every pixel with a
nonzero weight, including those whose step rounds to zero, such as every
pixel of an edge of contrast 1.

A pixel whose sample and moved sample lie beyond the same clip limit counts,
although its output does not change. Legal-range video never has this case.
For example a luma sample of 240 with a partner of 252 and ``w = 16`` has a step
of 3, and its output is 235 either way.

Ring
----

The ring carries bytes on ``ring_clk``. A byte moves on each rising edge
where ``ring_in_valid`` is high. Every byte is forwarded to ``ring_out_*``
exactly one ``ring_clk`` cycle later, with ``ring_out_valid`` equal to the
delayed ``ring_in_valid``. A ring frame is three bytes, which may have idle
cycles between them:

====  ===========  ===================================================
byte  ``sof``      content
====  ===========  ===================================================
0     1            bit 7: 1 read, 0 write. bits 6..4: 0. bits 3..0: node
1     0            register address
2     0            write data, or for a read the slot for the data
====  ===========  ===================================================

This node is node 2 (parameter ``RING_NODE``). A frame for another node is
forwarded unchanged. In a write frame for node 2, byte 2 is written to the
addressed register and forwarded unchanged. In a read frame for node 2, byte 2
is forwarded with its data replaced by the register's value. A byte with
``sof`` high always starts a new frame, so a cut frame is dropped. A frame
whose byte 0 has any of bits 6..4 set is forwarded unchanged and does
nothing.

Reading COUNT0 copies the count and the framing-error bit into a snapshot in
the same cycle, and COUNT1, COUNT2 and STATUS return the snapshot. A count
read of COUNT0, COUNT1 and COUNT2 in that order therefore never mixes two
frames, whenever the count changes.

Memory test port
----------------

``bist_en`` is sampled on every rising edge of ``clk``. Let ``k`` be the first
edge at which it is sampled high. Video stops at once: ``pix_in_ready`` falls
at edge ``k + 1``, no beat of the cut frame is sent after edge ``k + 1``, and
the output buffer is emptied without sending. Beats accepted up to edge
``k + 1`` belong to the cut frame and are dropped, with any beat that the
block holds at its input. The macros' A_BIST_EN rises at edge ``k + 3``. BIST
accesses sampled at edge ``k + 4`` and later reach the macros.

In BIST mode ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``,
``bist_din`` and ``bist_bm`` drive every macro's A_BIST pins directly (macro
``i`` takes ``bist_men[i]``). A write at edge ``n`` stores
``(old & ~bist_bm) | (bist_din & bist_bm)``. A read at edge ``n`` sets the
macro's output after edge ``n``, its capture register loads it at edge
``n + 1``, and from edge ``n + 2`` on ``bist_dout`` shows the capture
register of the macro that ``bist_sel`` selected at edge ``n``, so a read and
its select are given together.

Macros 0 to 5 are the pixel SRAMs (row ``n`` of a frame in macro ``n mod 6``)
and macros 6 and 7 the code SRAMs. Word ``a`` of a stored row holds beats
``2a`` and ``2a + 1`` as they arrived, beat ``2a`` in bits 31..0. The edge
codes of row ``n`` are in slot ``s = n mod 8``, the even slots in macro 6 and
the odd ones in macro 7, slot ``s`` from word ``128 * floor(s / 2)``. Word
``w`` of a slot holds the codes of columns ``16w`` to ``16w + 15``, column
``16w + j`` in bits ``4j + 3`` to ``4j``. Bits of a row's last word past the
row's end are undefined.

The select path runs in every mode: at each edge ``bist_dout`` loads the
capture register of the macro that ``bist_sel`` selected two edges before.
Neither ``bist_dout`` nor the capture registers have a reset. Outside BIST
mode ``bist_dout`` therefore shows the last word captured from the selected
macro:

=========================  ===================================================
state                      ``bist_dout``
=========================  ===================================================
video running              the word last captured from the macro's video
                           reads: four pixels of a stored row (macros 0 to 5)
                           or sixteen edge codes (macros 6 and 7)
after BIST mode            the macro's output as BIST mode left it, until
                           video reads the macro
``rst_n`` low              held from the first edge after ``rst_n`` falls,
                           while ``bist_sel`` holds
after power-up             undefined until the macro's first read
=========================  ===================================================

A word that the macro read at the last edge before ``rst_n`` fell is never
captured, since the reset clears the flag that would load it.

Let ``m`` be the first edge at which ``bist_en`` is sampled low again. The
last BIST access must be sampled before edge ``m``. A_BIST_EN falls at edge
``m + 1``. If ``m < k + 3``, the frame is still cut, but A_BIST_EN never
rises. From edge ``m + 4`` on, ``pix_in_ready`` may rise, and video
restarts with the next beat that carries ``pix_in_sof``.

Resets at the ports
-------------------

==============  ==========  =====================================================
reset           min. low    seen at the ports
==============  ==========  =====================================================
rst_n           4 clk       ``pix_in_ready`` and ``pix_out_valid`` low while low and
                            until the release has passed the synchronizer; then
                            ``pix_in_ready`` stays low until a whole settings set
                            has arrived; the next frame starts at the next sof
ring_rst_n      4 ring_clk  ``ring_out_valid`` low and ``ring_in_*`` ignored while
                            low and until the release has passed the
                            synchronizer (two ``ring_clk`` edges); registers
                            return to reset values, which apply to video from
                            the next frame start
==============  ==========  =====================================================

A reset of one domain alone leaves the other domain running. The frame cut by
``rst_n`` is lost and its count is not reported. ``ring_rst_n`` alone does
not disturb video: the frame in flight finishes with the settings it started
with.

Requests that meet
------------------

============================================  ==========================================
case                                          outcome
============================================  ==========================================
COMMIT against a frame start                  the frame runs with the whole old set or the
                                              whole new set, never a mix. The set is the
                                              one present when the sof beat enters the
                                              pipeline, which after an early frame end or
                                              under output backpressure can be well after
                                              its acceptance
register writes without COMMIT                no effect on video
COMMIT while a settings transfer is in        the transfer carries the set it loaded; the
flight                                        next transfer carries the new set
COUNT0 read against a count update            the snapshot holds one frame's count and
                                              framing bit: the old or the new frame's
frame end while a count transfer is in        the newest result crosses when the
flight                                        handshake is free; older ones may be lost
BIST entry against video                      BIST wins; the frame is cut and lost
``rst_n`` and ``ring_rst_n`` together         both domains start from reset values
sof at the first beat of a row                early frame end, then drain, then the new
                                              frame with the settings present then
============================================  ==========================================

Figures of the testbench
------------------------

The workload run sends 1920-pixel lines with ``pix_in_valid`` always high and
``pix_out_ready`` always high, with ``ring_clk`` at 37.037 ns.

``FIGURE cycles_per_line N``
   The number of ``clk`` cycles between the acceptance of the first beats of
   consecutive rows of one frame, largest over the frame. It must be 960.

``FIGURE latency_cycles N``
   The largest number of ``clk`` cycles, over every output beat ``(p, y)``
   with ``y + 5 < H``, from the edge at which input beat ``(p, y + 5)`` was
   accepted to the edge at which output beat ``(p, y)`` moved. It must be at
   most 30.
