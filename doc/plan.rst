Revelstoke-JSF specification
============================

Revelstoke-JSF is the jaggy-suppression filter that follows the upscaler of
the monitor scaler chip. It takes 8-bit BT.709 YCbCr 4:2:2 video at two
pixels a cycle, finds stair-stepped edges with a Sobel classifier and a run
tracer, and blends each pixel on such an edge with its neighbour across the
edge. The block is one flat macro named ``jsf`` on IHP SG13G2, clocked at
120 MHz (8.333 ns), with eight RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs. It is
one flat level, so the timing that sign-off reports is the flat timing of the
whole block.

The ports, registers and the ring frame format are in the interface
specification (``doc/interface.rst``). This document gives the function, the
pipeline, the memories, the clocks and resets, and the floorplan.

Video format
------------

A frame has ``W`` columns and ``H`` rows. Every beat carries two pixels of one
row as ``{Cr, Y1, Cb, Y0}``. Pixel ``x = 2p`` (Y0) is the left pixel of pair
``p`` and ``x = 2p + 1`` (Y1) the right one. Both share ``Cb(p, y)`` and
``Cr(p, y)``. A line of ``W`` pixels takes ``W / 2`` beats.

``W`` and ``H`` come from the FRAME_WIDTH and FRAME_HEIGHT registers. The
width in use is FRAME_WIDTH with bit 0 cleared, limited to 16..1920. The
height in use is FRAME_HEIGHT limited to 1..2047. The limits are applied
when a frame starts, so a register can hold any value.

Function
--------

The filter output is defined on whole frames. The reference model
(``model/jsf_model_pkg.sv``) computes exactly the steps below, and the RTL
must match it bit for bit.

Edge codes
~~~~~~~~~~

Every pixel gets a 4-bit edge code. Pixels outside the frame, and pixels in
the first and last row and column of the frame, have code 0. For every other
pixel the Sobel gradients are

.. code-block:: none

   gx = (Y(x+1,y-1) + 2 Y(x+1,y) + Y(x+1,y+1)) - (Y(x-1,y-1) + 2 Y(x-1,y) + Y(x-1,y+1))
   gy = (Y(x-1,y+1) + 2 Y(x,y+1) + Y(x+1,y+1)) - (Y(x-1,y-1) + 2 Y(x,y-1) + Y(x+1,y-1))

Both lie in -1020..1020. With ``ax = |gx|``, ``ay = |gy|`` and
``mag = ax + ay``, the pixel is strong when ``mag >= 4 * EDGE_THRESHOLD`` and
``mag != 0``. A weak pixel has code 0. A strong pixel has code
``{1, sign, orientation}``:

============  =====  ===================================  ==============
orientation   value  condition, first that holds          sign bit is 1
============  =====  ===================================  ==============
horizontal    0      ``ay >= 2 * ax``                     ``gy < 0``
vertical      1      ``ax >= 2 * ay``                     ``gx < 0``
diagonal +    2      ``gx`` and ``gy`` of one sign        ``gx < 0``
diagonal -    3      otherwise                            ``gx < 0``
============  =====  ===================================  ==============

"Of one sign" means ``(gx < 0) == (gy < 0)``.

Run tracing
~~~~~~~~~~~

Only pixels with a strong horizontal or vertical code are traced. Diagonal
edges are left alone. Let ``c`` be the code of pixel ``(x, y)`` and
``R = TRACE_REACH``.

For a horizontal code the run follows row ``y``:

* ``r`` is the largest ``k`` in 0..R for which ``code(x+j, y) == c`` for every
  ``j`` in 1..k. ``l`` is the same to the left.
* The run length is ``L = l + r + 1``.
* The right step exists only when ``r < R``. At ``e = x + r + 1`` it is -1
  (up) when ``code(e, y-1) == c``, else +1 (down) when ``code(e, y+1) == c``,
  else 0. The left step is found the same way at ``s = x - l - 1`` and exists
  only when ``l < R``.

For a vertical code the run follows column ``x`` with a reach of 4 lines:
``d`` and ``u`` are the extents down and up (0..4), ``L = u + d + 1``, and the
lower step at row ``y + d + 1`` (only when ``d < 4``) is -1 (left) when
``code(x-1, y+d+1) == c``, else +1 (right) when ``code(x+1, y+d+1) == c``,
else 0. The upper step is found the same way at row ``y - u - 1``.

Because codes outside the frame are 0, a run never crosses the frame edge,
and the tracer needs code rows ``y-4..y+4`` but wide columns only in rows
``y-1..y+1``.

Segment fitting
~~~~~~~~~~~~~~~

The fitter picks the nearer end of the run, with ties going to the right (or
lower) end: for a horizontal run, ``d = r`` and ``step`` = the right step when
``r <= l``, else ``d = l`` and ``step`` = the left step. A vertical run uses
``d`` and ``u`` the same way, the lower end taking ties.

The coverage weight is

.. code-block:: none

   w = ((L - 1 - 2 d) * RECIP[L]) >> 6        RECIP[L] = floor(2048 / L)

so ``w`` is 0..31 and approximates ``32 (L - 1 - 2d) / L``, the share of the
pixel that the ideal edge line covers. ``w`` is 0 when ``step`` is 0 or
``L < RUN_MIN``. The partner is ``(x, y + step)`` for a horizontal run and
``(x + step, y)`` for a vertical one. A partner outside the frame is never
used (it cannot occur, since border pixels have code 0).

Blending
~~~~~~~~

With CONTROL.ENABLE set, each luma sample becomes

.. code-block:: none

   Y'(x,y) = clip(Y(x,y) + ((w * (Y(partner) - Y(x,y)) + 32) >> 6), 16, 235)

where ``>>`` is an arithmetic shift (it rounds towards minus infinity).
Chroma is blended per pair, so that Cb is never mixed with Cr. The pair takes
the lane with the larger weight (lane 0 on a tie), and uses that lane's
weight ``wc`` and the pair ``pp`` and row of that lane's partner:

.. code-block:: none

   Cb'(p,y) = clip(Cb(p,y) + ((wc * (Cb(pp,py) - Cb(p,y)) + 32) >> 6), 16, 240)

and Cr alike. Every output sample is clipped, blended or not. With
CONTROL.ENABLE clear, every pixel leaves unchanged and unclipped.

The per-frame count is the number of pixels whose luma step
``(w * (b - a) + 32) >> 6``, taken before clipping, is not zero while ENABLE is
set, and 0 while it is clear. Chroma does not count. A pixel with ``w = 0`` has
a step of 0 and never counts. Weights are at most 31, so at an edge of contrast
1 no pixel moves, and at contrast 2 a pixel moves only with ``w >= 16`` on a
rising step and ``w >= 17`` on a falling one. Where ``a`` and ``a + step`` lie
beyond the same clip limit, the clip cancels the step and the pixel still
counts. This is the rule of release 1.2. Releases 1.0 and 1.1 counted the
pixels with ``w != 0`` while ENABLE is set.

Pipeline
--------

The pipeline moves in beat slots. A global advance enable (``adv``) moves
every window and pipeline register at once. A slot advances when an input
beat is accepted, when the input is idle and the slot lies past the end of a
line (tail slot), or in the frame-end drain. Back-to-back lines insert no
tail slots, so a 1,920-pixel line takes 960 cycles.

Rows are named from the output row ``y``. The input delivers row ``y+5``. The
classifier makes the codes of row ``y+4`` from pixel rows ``y+3``, ``y+4``
(from SRAM) and ``y+5`` (live). The tracer reads code rows ``y-4..y+4``, eight
from the code SRAMs and the new one. The blender reads pixel rows
``y-1..y+1``, which were read from the SRAMs beside rows ``y+3`` and ``y+4``
and carried in the pixel window.

Latency
~~~~~~~

Output pair ``p`` needs code column ``2p + 1 + R`` and so pixel column
``2p + R + 2`` of row ``y+5``. That is a lookahead of ``ceil((R + 2) / 2)``
beats. The pipeline adds at most 17 cycles:

==========================  ======
stage                       cycles
==========================  ======
input register              1
Sobel and code              3
code window                 1
trace                       5
fit                         3
blend                       3
output register             1
total                       17
==========================  ======

The latency from the acceptance of input beat ``(p, y+5)`` to the output of
beat ``(p, y)``, without backpressure, is therefore at most 9 + 17 = 26 cycles
at a reach of 16 and 13 + 17 = 30 at a reach of 24, inside the limit of 30
over the whole accepted range. The SRAM read, capture and transport stages are
not in this sum because the reads run ahead of the writes (see below). For the
last five rows of a frame, input row ``y+5`` is a virtual line, and the
latency counts from that virtual line's slot.

Line ends and idle input
~~~~~~~~~~~~~~~~~~~~~~~~

When the input goes idle after the last beat of a line, tail slots carry the
rest of the line out, one a cycle, until every output beat of that row has
left. Input idle in the middle of a line stalls the pipeline. A window column
that belongs to another line, or to no line, reads as code 0 and is never a
partner, so runs stop at line ends whether or not tail slots ran.

Frame start, frame end and settings
-----------------------------------

Settings take effect at frame start. The clock side keeps the latest whole
set that has crossed from the ring. When a beat with ``pix_in_sof`` starts a
frame, the set present when that beat enters the pipeline is loaded, and the
limits on ``W`` and ``H`` are applied. After an early frame end or under
output backpressure, the beat can enter well after its acceptance.

A frame ends after ``H`` rows, or earlier when a beat with ``pix_in_sof``
arrives at the first beat of a row after at least one whole row (early frame
end). The filter then drains: it runs five virtual lines and then the
lookahead and pipeline slots, so that the last row has left, with
``pix_in_ready`` low. After ``H`` rows, the sof beat of the next frame waits
at the port until the drain has ended. After an early frame end the block has
accepted that sof beat and at most one beat after it, and holds them through
the drain. Then the count of the ended frame is latched and the next frame is
accepted.

The virtual lines keep the input line period, so the last rows leave at the
same distance from their input as every other row. The period ``P`` is the
number of cycles between the first beats of the last two rows of the frame
entering the pipeline (``W / 2`` for a one-row frame). That is the time
between their acceptance unless one of them waited at the input, under output
backpressure or through the previous frame's drain. Virtual line ``k``
(``k`` = 1..5) starts ``k * P`` cycles after the first beat of the last row,
and its slots then advance one a cycle. When the end of the frame is seen only
after ``P`` cycles, because the last row stalls or the sof that ends the frame
early comes later, virtual line 1 starts in the next slot: the one after the
last beat of the last row, or the one that the accepted sof would have taken.
Each later line starts at the later of its own time and the end of the line
before.

At 1920x1200 and 60 Hz with reduced blanking (1,235 lines a frame, 35 blank),
a line period is about 1,619 cycles. The drain ends 5 periods plus the
latency, ``ceil((R + 2) / 2) + 17`` cycles (30 at a reach of 24), after the
last row ends, so it fits whenever the vertical blanking is at least 6 lines.
This is the shortest vertical blanking that costs no input stall: with 6
blank lines (6 periods) the drain's five periods and 30 cycles end before the
next sof. For back-to-back lines (``P = W / 2``) it is likewise 6 line times
while ``W / 2`` is at least the latency (``W`` of 60 or more at a reach of
24). A narrower frame's next sof waits the difference, 22 cycles at
``W = 16``.

``P`` is kept in 16 bits and saturates, so the longest line period that the
filter supports is 65,535 cycles (546.1 us). A 60 Hz timing of ``V`` lines a
frame, rows and blanking together, has a line period of 120 MHz / (60 Hz x
``V``) = 2,000,000 / ``V`` cycles. Every 60 Hz timing of at least 31 lines is
therefore inside the limit, the longest being 64,516 cycles at 31 lines (25
rows and the shortest blanking of 6 lines). The 1920x1200 timing above, at
1,619 cycles, is 40 times shorter than the limit. When the first beats of the
last two rows are more than 65,535 cycles apart, ``P`` stays at 65,535, so
virtual line ``k`` starts ``k * (P - 65,535)`` cycles early. The output is
still complete and exact, but the last five rows leave that much sooner than
the others and the drain ends early.

Framing marks
~~~~~~~~~~~~~

The frame geometry follows ``W`` and ``H``. ``pix_in_sof`` and
``pix_in_eol`` are checked:

* While no frame is open (after reset, after a drain, after BIST), beats
  without sof are accepted and dropped.
* An sof at the first beat of a row after at least one whole row ends the
  frame early, as above.
* An sof anywhere else in a frame, an eol on a beat that is not the last of a
  row, and a missing eol on the last beat of a row are ignored.

Each of the last three cases, and an early frame end, sets the framing-error
bit that is reported with the frame's count. The output always carries sof on
the first beat of a frame and eol on the last beat of each row, from the
filter's own counters.

Memories
--------

Pixel SRAMs
~~~~~~~~~~~

Six SRAMs hold six rows of pixels, four pixels (Y and C, 16 bits each) a
64-bit word, 480 words for 1,920 pixels. Row ``n`` of a frame lives in SRAM
``n mod 6``. Every two beats the six SRAMs are read at word ``a + 2``, and
the word ``a`` just assembled from the live row is written to the SRAM that
holds the oldest row, in the other cycle. The read runs two words ahead of the
write, so the read, capture and transport cycles are hidden and the stored
rows reach the classifier with the live row. Each SRAM makes at most one
access a cycle.

The written SRAM is also read, because its oldest row is row ``y-1`` of the
blender. When ``W / 2`` is odd, the last word of a row holds two pixels and
has only one cycle, so its write is queued into the next row, in which that
SRAM is only read and has a free cycle in every pair. A write still queued
at a frame end is done in the first drain cycle. A row never needs more than
``W / 2`` cycles of SRAM time.

Code SRAMs
~~~~~~~~~~

Two SRAMs hold eight rows of codes, sixteen codes a word, in slots of 128
words at offsets 0, 128, 256 and 384 (four slots a macro, 120 words a row).
Code row ``n`` lives in slot ``n mod 8``. Every eight beats each macro reads
its four slots one word ahead of the write, and one of them writes the new
word into the oldest slot: at most five accesses in eight cycles. When
``W`` is not a multiple of 16 the last word of a row has fewer cycles, so the
first words of the next row are read earlier into a holding queue, and the
last write may be queued into the next row. Each of the eight stored rows has
a queue of three words, and rows ``y-4`` and ``y-3`` have four, because a
slot model of an 18-pixel row with rows back to back showed that three words
cannot cover them. Each macro reads for the row whose next word is needed
first, and row ``y-4`` is read before the new row's write reaches its slot.
The schedule holds for every even width from 16 to 1920.

Capture and transport
~~~~~~~~~~~~~~~~~~~~~

Each macro's DOUT is captured at once by 64 flops placed at its pins. The next
cycle carries the data through the read crossbar (pixel rows by role, since
the roles rotate each row) to a transport register near the windows. A macro
access is issued only in an advance cycle, and captured data is held while
the pipeline stalls. The access registers are loaded from registered state at
one advance edge and drive the macro at the next, so no path from the input
ports reaches a macro pin in one cycle.

Rows above the frame's first row are never read as data: the window masks
them, so the SRAM contents left from an earlier frame or from BIST are never
seen.

Memory test
-----------

``bist_en`` is registered into a BIST mode. Entering it lowers
``pix_in_ready``, stops functional macro accesses, drops the frame in flight
and keeps two idle cycles on each side of every change of the macros'
A_BIST_EN. In BIST mode the capture registers load every cycle, so
``bist_dout`` follows the macro under test. The frame cut by BIST is lost, its
count is not reported, and video restarts at the next ``pix_in_sof`` after
BIST mode ends. The timing seen at the BIST ports is in the interface
specification.

Clocks and resets
-----------------

=========  ==========  =============================================
clock      period      use
=========  ==========  =============================================
clk        8.333 ns    video pipeline, SRAMs and their BIST port
ring_clk   37.037 ns   register ring node, asynchronous to clk
=========  ==========  =============================================

In scan shift both clocks run at 20 ns.

Crossings
~~~~~~~~~

Two four-phase handshakes cross between the clocks, each with held data:

* Settings, ring to clk. The ring side sends the whole committed set again
  and again, starting a new transfer whenever the previous handshake has
  finished. A clock side leaving reset therefore receives the current set
  within one round trip, without a ring write.
* Count, clk to ring. After a frame's drain the clock side latches the
  frame's count and framing-error bit and sends them. If a newer frame ends
  while a transfer is in flight, the newest result is sent when the
  handshake is free.

The held data of each crossing has no reset and loads only while request and
acknowledge are both low, so a transfer cut by a reset delivers the whole word
or nothing. A requester leaving reset waits for acknowledge low before it
asks again. One round trip takes at most about 3 clk and 3 ring_clk cycles in
each direction, under 0.3 us.

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released through two-flop synchronizers. Each must be held low for at least
4 cycles of its own clock while that clock runs. Asynchronous assertion clears
every register of the domain at once, and the synchronizer then needs two
edges to release it, so 4 cycles leave a margin of two.

A reset of ``rst_n`` alone clears the video pipeline, the clock side of both
crossings and BIST mode. The frame in flight is lost. ``pix_in_ready`` and
``pix_out_valid`` are low while ``rst_n`` is low and until its release has
passed the synchronizer. After that, ``pix_in_ready`` stays low until one
whole set of settings has arrived from the ring side, and the next frame
starts at the next sof.

A reset of ``ring_rst_n`` alone returns every ring register to its reset
value and clears the ring side of both crossings. While it is low the node
ignores ``ring_in_*`` and drives ``ring_out_valid`` low. The reset values
then cross to the clock side as a new set and apply from the next frame on.

In ``scan_mode`` the reset ports drive the registers' resets directly and BIST
is off.

Scan and clock gating
---------------------

Every flop is a scan flop. Seven chains run on ``clk`` and one on
``ring_clk``, stitched by placement, in slice order inside the slices, and
never ending on a synchronizer's first stage. Each slice of the site plan is
stitched whole, line by line in column order, unless a chain boundary falls
inside it; the seven ``clk`` chains then hold 1,187 or 1,188 flops each and
the ``ring_clk`` chain 178. ``make scan-flush`` shifts a pattern through every
chain of the final netlist. The clock gates (``jsf_icg``,
sg13g2_slgcp_1) gate groups of window and pipeline registers by ``adv``, with
``scan_en`` as their test enable.

Floorplan
---------

The core is a landscape rectangle of about 1.6:1, sized at RTL freeze so
that the synthesized cell area plus the macro area (8 x 150,102 um2 = 1.20
mm2) was 54% of the core. With 0.60 mm2 of cells that is 1.80 mm2 / 0.54 =
3.33 mm2, or about 2,310 x 1,440 um. The outline is fixed at RTL freeze, and
the flow gives it as coordinates:

=====  ==============================  ========================  ============
area   lower-left to upper-right (um)  size (um)                 grid
=====  ==============================  ========================  ============
die    (0, 0) to (2,348.64, 1,477.98)  2,348.64 x 1,477.98       3,471,263 um2
core   (10.08, 11.34) to               2,328.48 x 1,455.30       4,851 sites x
       (2,338.56, 1,466.64)                                      385 rows
=====  ==============================  ========================  ============

The die is 21 sites (10.08 um) and 3 rows (11.34 um) larger than the core on
each side, for the ports' buffers. The RTL is frozen at its state in commit
7d55c24, which later commits have not changed. From freeze on, coverage runs
in CI, and an RTL change needs a reason from a report, a review or a failing
test.

Commit 9b42a1e changed synthesis after freeze: the flops behind one of the
RTL's clock gates keep their enable as a mux instead of a second gate. The
synthesized cell area rose to 629,798 um2. Until that change the flow sized
the core from the synthesized area, so runs 12 to 15 had a die one row
taller (2,349.12 x 1,481.76 um). The flow now takes the freeze outline as
given, and ``make check-floorplan`` reports the starting utilization that it
gives on the current cell area, (629,798 + 1,200,819) / 3,388,637 = 54.0%,
and fails outside 53% to 55%. The slice site plan was written for this core
and is written again when the netlist changes (``doc/slices.rst``).

* North strip: the eight macros, each turned a quarter turn so that its pin
  edge is upright (191.34 um wide, 784.48 um tall), in four mirrored pairs
  whose pin edges face a shared 165 um channel, with 20 um between pairs.
  Four pairs take 8 x 191.34 + 4 x 165 + 3 x 20 = 2,251 um of the core's
  2,328 um, 785 um tall, centred against the north edge, with the code pair
  second from the west. Capture registers, BIST wiring and write drivers sit
  in the channels, and the BIST ports on the north edge above them.
* Channel width: each channel's mouth carries every net between its two
  macros and the south band, up to 366 nets at placement. The first plan's
  80 um gave about 200 vertical routing tracks there (Metal2 at 35% and
  Metal4 at 85% of their tracks), and global routing overflowed. At 165 um
  the mouth has about 410.
* South band, about 2,310 x 630 um, west to east: input stage and classifier,
  code window and tracer, fitter, pixel window and blender, output stage. The
  read crossbar and transport registers run along the strip's south edge.
* The ring node, crossings and reset synchronizers sit near the south edge
  west of centre, by their ports.
* Power: Metal1 rails, Metal5 straps over the south band, TopMetal1 straps
  over the whole core, and pins on TopMetal1. Nothing is drawn on TopMetal2,
  which belongs to the chip. The static IR drop limit is 3% on each rail.
  The grid is derived below.
* Global routing: the global router closes its top layer over a macro whose
  obstructions reach the layer below. With Metal5 on top it left about a
  fifth of Metal5 over the SRAMs, and the signals that cross the strip
  overflowed. The flow therefore routes globally with TopMetal1 as the top
  layer under a routing blockage over the whole die, removes both after
  global routing, and fails the stage if a guide uses TopMetal1. Detailed
  routing ends on Metal5.

Power grid
~~~~~~~~~~

The grid has three layers of the block's own:

==========  ==========  ======  ========  ==================================
layer       direction   width   pitch     where
==========  ==========  ======  ========  ==================================
Metal1      horizontal  0.44    3.78      every row's rails
Metal5      horizontal  1.8     75.6      south band, one VDD and one VSS
                                          strap every 20 rows
TopMetal1   vertical    2.2     75.6      whole core, one VDD and one VSS
                                          strap every 75.6 um; the pins
==========  ==========  ======  ========  ==================================

Widths and pitches are in um. The rails join each TopMetal1 strap of their
net by a via stack, and each Metal5 strap joins every TopMetal1 strap of its
net that it crosses. The macros' Metal4 supply pins run across the turned
macros, so the TopMetal1 straps cross them and join them by via stacks
through Metal5.

* Current: run 15 drew 93.07 mW on the workload, 78 mA at 1.2 V. Spread
  over the 31 TopMetal1 straps of a net, a strap carries about 2.5 mA.
* Metal5 width: a Metal5 strap ties neighbouring TopMetal1 straps together
  across the band, so that the load under one strap can be fed from the
  next. At the layer's DC current limit of 2 mA/um, a 1.8 um strap carries
  3.6 mA, more than one TopMetal1 strap's share, so it can take over a whole
  strap's load without exceeding that limit.
* Metal5 pitch: Metal5 is a horizontal signal layer with a pitch of 0.42 um.
  A 1.8 um strap with the wide-metal spacing of 0.24 um on each side takes 6
  tracks. Two straps every 75.6 um (180 tracks) take 12 tracks, 6.7% of
  Metal5 in the band, where global routing keeps 15% of every layer's
  tracks in reserve and run 15 used 25.86% of all routing resources. The
  first VDD strap lies on the fifth row boundary, each strap on a Metal1
  rail of its own net (VSS 11 rows above VDD), so that no strap covers a
  rail of the other net and blocks its via stack.
* Over the macro strip Metal5 stays open for signals. The signals that cross
  the strip and the channels' BIST and write nets use it there, and the
  macros' supply pins are reached from TopMetal1 directly, by via stacks of
  one row of cuts (Estimates and margins, below).
* IR drop: run 15's grid, without the Metal5 straps, dropped 0.21% on VDD
  and 0.15% on VSS, against a limit of 3% (``runs/route-15.rst``). The
  straps are there because the specification puts the grid on Metal5 and
  TopMetal1. ``make check-floorplan`` fails when the grid has no strap on
  Metal5 or TopMetal1 for either net, or any supply shape on TopMetal2.

Clock tree
~~~~~~~~~~

``clk`` enters at the south-west corner. A buffered trunk with a
non-default rule runs to the centroid of the sinks, an H-tree
feeds taps over the south band and the four macro channels, and the tree
builder finishes from the taps. The macros' clock pins and their capture
registers hang on the same taps. Insertion delay must be at most 2.7 ns and
skew at most 0.6 ns at every corner, over every register and macro clock pin.

The flow builds it in four steps, before the tree builder runs:

* Trunk: a buffer by the ``clk`` port, one at the corner of an L running north
  and then east, and the H-tree's root at the centroid of all register and
  macro clock pins. The trunk and H-tree nets carry a non-default rule of
  double width and spacing, and route on the signal layers Metal2 to Metal5.
* H-tree: the root drives one buffer for each half of the strip, each of
  those one buffer for each of its two channel columns, and each column
  buffer three taps: two over the south band, a quarter of the column pitch
  west and east of the channel's centre line at mid-band, and one in the
  channel at the height of the macros' clock pins.
* Taps: every pin that ``clk`` drives moves to its nearest tap, a macro
  clock pin to its channel's tap. A clock gate with more than 100 loads is
  copied once for each tap, each copy for the loads nearest that tap. Every
  gate and gate copy then stands at the centroid of its loads, where the tree
  builder puts its first buffer, so that the weak sg13g2_slgcp_1 drives only
  a short wire.
* Gate feeds: the gates of each tap leave the tap's net for feed buffers
  beside the tap, driven by the column buffer, up to eight gates a feed.
  Under the tap's own tree a gate sat three tree levels below the tap, and
  the registers behind it set the insertion delay.

The tree builder then builds below the taps, below every gate and on
``ring_clk``, with clusters of up to eight sinks and a buffer every 100 um.
At 250 um its root buffers under the larger taps drove up to 32 buffers, over
the kit's fanout limit of 8. A step after the tree splits any clock net that
still drives more than eight loads into groups of up to eight, each behind a
sg13g2_buf_16 at its centroid.

Nothing keeps the clock nets on particular layers. Metal2 to Metal5 have the
same sheet resistance in this kit (0.103 ohm per square), so a layer change
alters only a wire's capacitance to its neighbours, which the rule's double
spacing already lowers. The global router's only layer setting for clock
nets (``set_routing_layers -clock``) applies to the clock nets as a class, so
we leave it at the signal range. In run 15 the 300 nets with the rule lay
43% on Metal2, 46% on Metal3, 10% on Metal4 and 1% on Metal5 by length
(``scripts/clock_layers.py``).

Synthesis gates only flops that ``clk`` or ``ring_clk`` clocks directly, so no
clock gate stands behind another. The tree builder balances each net it is
given on its own, so a register on a tap comes about a gate and its feed
earlier than one behind a gate. A balancing step after the tree, at
the slow corner with placement parasitics, aligns every sink of ``clk`` to
within 0.25 ns of the latest: a subtree whose sinks lie within that window
of each other gets delay cells in front of its driver, and one spread wider
is judged branch by branch, down to single register and macro clock pins.
``make check-clock`` measures insertion delay and skew at every corner and
mode.

Each clock gate moves to the centroid of its loads before the taps are
chosen, so that it takes the tap nearest its loads. The flow builds the
tree under each gate of ``clk`` itself: a buffer beside the gate drives
groups of neighbouring loads, each behind a buffer at its centroid, with
at most eight loads a net, so that 64 registers take two levels and 512
three. The tree builder had made five levels under a gate of 64
registers, and placement had left one gate 1,364 um from its loads on
the wrong tap. The tree builder now builds only below the taps and on
``ring_clk`` and its gates. The balancing step aligns every sink of
``clk`` to within 0.20 ns of the latest, and a subtree whose latest sink
lies too close to the target for the smallest delay cell is judged branch
by branch.

The insertion delay of release 1.1 (2.641 ns at slow, 2.622 ns in release
1.2) was a band register behind a 0.77 ns delay cell on the H-tree net
``clock_h2_2_net``, 0.37 ns later than the latest sink without a delay
cell (2.270 ns). The balancing aimed at the latest sink of its placement
estimate, which on release 1.1 differed from sign-off by 0.13 to 0.48 ns
depending on the H-tree branch, and that branch changed least. Against
release 1.0 the rise came from that branch's routing: its wire to the
delay cell went from 0.012 to 0.086 ns and the cell from 0.726 to 0.771 ns.
On the RTL of release 1.3, at the tree stage with the placement estimate,
the old tree gave 2.939 ns and 0.316 ns skew at slow, and the new one
2.547 ns and 0.193 ns.

Timing budgets
~~~~~~~~~~~~~~

Setup is checked at the slow corner (1.08 V, 125 C) with 5% on-chip
variation and 0.25 ns of uncertainty, and hold also at the fast corner with
0.05 ns. Of the 8.333 ns period, 8.08 ns remain after the uncertainty.

================================  ========  ===========================================
path                              budget    what is left inside the block
================================  ========  ===========================================
``pix_in_*`` to first register    3.3 ns    8.08 - 3.3 = 4.78 ns, into the west skid buffer
last register to ``pix_out_*``    4.2 ns    8.08 - 4.2 = 3.88 ns, from the east output register
``ring_*`` ports                  16.67 ns  45% of 37.037 ns on each side, 3.7 ns inside
SRAM clock to capture register    6.42 ns   access time at slow, 6.74 ns with 5%, leaving
                                            about 1.1 ns for setup and skew
capture to transport register     8.08 ns   one whole cycle across the die
================================  ========  ===========================================

``jsf`` is one flat level: it has no hardened partition and no timing view
of its own below the top, so sign-off's timing of the layout is the flat
timing of the whole block.

The SRAM read path is the tightest. Its capture registers sit at the macro
pins and may take their clock later than the macro (useful skew) if the tree
needs it.

BIST inputs
~~~~~~~~~~~

Each of the 139 shared BIST inputs (``bist_wen``, ``bist_ren``,
``bist_addr``, ``bist_din`` and ``bist_bm``) reaches all eight macros, and
each ``bist_men`` bit reaches one. They enter on the north edge above the
channels and are checked at A_BIST_CLK. From the port, counted from the
reference register's clock arrival, an input must take at least the hold
requirement at fast and at most the setup limit at slow:

* hold: the A_BIST_CLK arrival less the reference arrival, plus the SRAM's
  hold time, the hold uncertainty and the flow's SRAM hold margin;
* setup: the period less the 40% port budget and the setup uncertainty,
  plus the A_BIST_CLK arrival less the reference arrival, less the SRAM's
  setup time.

With release 1.2's sign-off parasitics, for ``bist_addr[6]``, whose port is
above the channel of SRAMs 2 and 3 (times in ns, late arrivals against
early ones as the checks take them):

====================================  =========  =========
term                                  SRAM 3     SRAM 0
====================================  =========  =========
*hold at fast*
A_BIST_CLK arrival, late              1.110      1.111
reference arrival, early              0.966      0.966
SRAM hold time                        0.248      0.259
hold uncertainty and flow margin      0.200      0.200
least delay from the port             0.592      0.604
release 1.2's delay                   0.675      1.509
*setup at slow*
period less budget and uncertainty    4.750      4.750
A_BIST_CLK arrival, early             2.035      2.036
reference arrival, late               2.387      2.387
SRAM setup time                       -0.604     -0.662
most delay from the port              5.002      5.061
release 1.2's delay                   2.256      4.820
====================================  =========  =========

The window is wide, since a path takes about 2.5 times as long at slow
as at fast. Release 1.2 used 4.820 ns of SRAM 0's 5.061 ns: the
flow's hold repair put both delay cells of the input at the port, where
they also delay the far pairs (1.797 ns at slow), and a placement buffer
tree drove the strip through an sg13g2_buf_1 (0.806 ns).

The flow therefore rebuilds these inputs once the tree is built
(``flow/bist_inputs.tcl``, sourced by ``flow/cts_post.tcl`` after the SDC
is read again and before timing repair). Each input loses its placement
buffers. An sg13g2_buf_8 at the port drives an sg13g2_buf_4 in the port's
own channel, and from there one sg13g2_buf_4 a channel runs west and east
at the height of the pair's pins, each driving its pair and the next. The
inputs are then timed once at both corners. The delay that all of a
port's pairs need, less 0.05 ns, goes in front of the port buffer, and
each pair gets the rest between its channel buffer and its pins, so that
a far pair carries only the delay that its own hold needs. Hold is
repaired to 0.05 ns above the flow's margin, so that the flow's own
repair, which puts its cells at the port, leaves these nets alone.

On the new RTL's clock tree, read as sign-off reads it, A_BIST_CLK of
SRAM 3 arrives 0.187 ns and that of SRAM 0 0.236 ns after the reference at
fast, against 0.144 ns in release 1.2, and every pair needs hold delay. At
global routing (one run each from the same placed database and the same
tree):

==========================================  ==============  ==============
figure                                      without hook    with hook
==========================================  ==============  ==============
worst setup at slow, flow report            +0.18 ns        +0.21 ns
worst hold at fast, flow report             +0.05 ns        +0.04 ns
BIST setup at slow, flow constraints        +0.549 ns       +1.860 ns
BIST hold at fast, flow constraints         -0.010 ns       +0.088 ns
worst setup at slow, sign-off constraints   +0.262 ns       +0.738 ns
BIST setup at slow, sign-off constraints    +0.262 ns       +1.573 ns
worst hold at fast, sign-off constraints    +0.031 ns       +0.031 ns
BIST hold at fast, sign-off constraints     +0.146 ns       +0.243 ns
cells on the BIST input trees               1,667           1,794
their area                                  25,839 um2      28,640 um2
routing resources used, overflow            28.27%, 0       25.44%, 0
wire length                                 4,820,320 um    4,386,074 um
==========================================  ==============  ==============

The flow's reports time ``scan_en`` and ``scan_mode``, and their worst
paths are not BIST paths. The BIST rows and the sign-off rows come from
OpenSTA on the global-route database with placement parasitics, since the
global routes are not kept in the database. The sign-off rows read
``constraints/func.sdc`` as sign-off does. Without the hook the worst
setup path of the block is ``bist_din[2]`` into SRAM 2. With it the worst
is a capture register, and the worst BIST hold is ``bist_addr[6]`` into
SRAM 2. The flow's hold repair added no cell to the rebuilt inputs.

Estimates and margins
~~~~~~~~~~~~~~~~~~~~~

The flow repairs timing and electrical limits on its own estimates of the
wires, and sign-off judges them on its own extraction. On run 11 the
platform's layer values put the wire capacitance of nets over 80 fF at a
median of 1.46 times too low, most of it on Metal5
(``scripts/rc_correlation.tcl`` on run 11's global-route and final
databases). The flow therefore raises the capacitance of Metal4 by 1.3 and
of Metal5 by 2.0 times the platform's values (``flow/layer_rc.tcl``), which
brings that median to 1.00. Since release 1.3 it also takes each layer's
resistance from the kit's technology LEF, each cut's from sign-off, and
scales capacitance by 1.12 at slow and 0.88 at fast as sign-off does
(Release 1.1's flow layout at sign-off, below). On top of this it repairs
with these margins:

==============================  ================================================
limit                           margin in the flow
==============================  ================================================
setup                           0.6 ns (0.2 ns up to release 1.2)
hold                            0.05 ns, and 0.2 ns into the SRAMs (A_CLK and A_BIST_CLK)
slew                            20% inside the limit
capacitance                     45% inside the limit
==============================  ================================================

The capacitance margin follows from run 16. Its flow layout had two drivers
over the 300 fF limit at sign-off (338.5 and 333.8 fF), both sg13g2_buf_1
repair buffers driving about 1,200 um of wire across the SRAM strip, which
the flow's last repair, after global routing, had estimated at 227 and
220 fF. Over the 1,184 nets above 120 fF, sign-off's wire capacitance was at
most 1.47 times the global-route estimate (median 0.92), and sign-off's slow
corner scales all capacitance by a further 1.12. A net repaired to a margin
m then stays within its limit where (1 - m) x 1.47 x 1.12 is at most 1,
that is for m of 0.39 or more. The flow uses 45%,
which leaves 9% of the limit for nets whose ratio exceeds run 16's worst.
Since release 1.3 the flow's own estimate at slow carries the 1.12, so a
margin of 0.32 would do, and the 45% is kept.
``scripts/cap_correlation.py`` gives these ratios from the two SPEF files.
On run 18, the first with this margin, the largest ratio was again 1.47,
and one driver still came out over the limit: an sg13g2_a21oi_1 in a
channel of the SRAM strip at 331.9 fF, whose net the global-route estimate
had put at 285.7 fF, so that the margin alone should have caught it. The
ECO upsized it (``runs/route-18.rst``). The cause, found for release 1.3, is
that the repair after global routing ran before the incremental routes of
its own buffers (below).

The SRAMs' hold margin is a clock uncertainty at their clock pins that
``constraints/func.sdc`` sets only in the flow. On run 11, sign-off found
the hold checks into the SRAMs 0.10 ns short at every corner where the flow
had met them. Up to release 1.0 the margin sat on A_CLK alone, while the
BIST inputs are checked at A_BIST_CLK. Those inputs therefore had only the
general 0.05 ns: hold at fast on them was +0.036 ns in run 18, the smallest
margin of the block, and -0.005 ns on the same layout with the Liberty
revision chosen below (``bist_din[5]`` into SRAM 7). The margin now sits on
both clock pins, on A_BIST_CLK only once the tree is built, so that
placement sees release 1.0's constraints. In release 1.1 (run 24) the
worst hold at fast is +0.021 ns on a register path, and the BIST inputs
are no longer the worst.

Release 1.1's flow layout at sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off judged release 1.1's flow layout (variant ``base``) with six slew
and five capacitance misses, hold at fast 0.066 ns short on 46 endpoints and
one Metal5 short over SRAM 3, and two ECO rounds mended them. Release 1.3
signs off the flow's own layout, so we record the causes here.

The electrical misses lay on nets that no repair saw at their final length.
The global-route stage repairs slew and capacitance before the incremental
routes of its own buffers and of the hold buffers, and those routes sent
some nets round through other channels. At the end of the stage the flow's
own estimate already put three drivers over 300 fF and the SRAM pin
``A_BIST_DIN[41]`` at 1.98 ns against its limit of 0.595 ns:

==================================  ============  ==============
pin                                 end of stage  sign-off, slow
==================================  ============  ==============
``place21652/X``                    376.2 fF      431.1 fF
``u_lhc.window_rows[165]`` (Q)      364.9 fF      425.6 fF
``place21765/X``                    352.8 fF      371.5 fF
``A_BIST_DIN[41]`` of SRAM 7        1.98 ns       1.86 ns
==================================  ============  ==============

Sign-off is at most 1.17 times the estimate on these nets, close to its own
scale of 1.12 at the slow corner, so the layer values and margins were not
at fault. The stage therefore estimates again on its final routes and
repairs slew, capacitance and hold there with the same margins until a pass
changes no cell (``flow/grt_close.tcl``). On the new RTL's build the first
pass repaired 32 nets (5 for slew, 27 for capacitance) and 3 hold endpoints
that the stage had left. With the layer values below, three passes ended
with no slew or capacitance violation and +0.050 ns of hold, and 29 nets
that repair_design reports above the capacitance target but does not change.

Hold at fast was short because the flow placed the clock wrongly at that
corner. The platform's layer values give Metal2 and Metal3, which carry most
of the trunk and H-tree, 4.9 and 3.0 times the kit's sheet resistance of
0.103 ohm a square, vias 2 ohm against sign-off's 20 ohm a cut, and one
capacitance for every corner, where sign-off scales it by 1.12 at slow and
0.88 at fast. On release 1.1's global routes the flow put the clock pin of
``capture[137]`` at 1.407 ns at fast against sign-off's 0.906 ns, and it
read the 46 endpoints that missed at sign-off at +0.074 ns or more.
``flow/layer_rc.tcl`` now takes the kit's resistance and sign-off's corner
scales, which bring that clock pin to 0.956 ns. The estimate remains 0.215
ns (median) optimistic on those endpoints: 43 of the 46 capture behind
``clock_balance_97`` on the net of ``clock_h2_2``, which the detailed router
built with 119 vias, so that sign-off extracts 3,100 ohm on its 1,648 um,
where its length gives about 850 ohm. No estimate from global routes sees
those vias, so this branch needs a tree route with fewer layer changes. The
same values bring setup nearer sign-off's too (release 1.1's BIST input
path: +0.341 ns, from +0.793 ns, against sign-off's +0.078 ns), and on the
new RTL the stage's setup repair ends at +0.027 ns, short of its 0.2 ns
margin.

The Metal5 shorts come from the SRAM grid's via stacks. Over an SRAM, Metal5
is the only layer open to signals, and the stacks from its Metal4 supply
pins to the TopMetal1 straps stand on Metal5 in columns 37.8 um apart, 2.6
um tall every 11.24 um, the VDD and VSS columns offset by half that pitch.
Only 823 of an SRAM's 1,867 Metal5 tracks (44%) pass every one of its
stacks, so a wire on any other track steps round a stack by a wrong-way jog
on Metal5 across its neighbours' tracks. Release 1.1's routed layout has
5,405 such jogs over the SRAMs, and sign-off's short lies where the jog of
``net21771`` past a VDD stack crosses the straight wire of ``capture[332]``
(1,641.6, 835.8 um, over SRAM 3). On the new RTL's global routes, 154 GCell
rows across the SRAMs' centre lines carry more wires than they have straight
tracks, 294 wires in all. Blocking Metal5 across each SRAM at the height of
the stacks, or holding back more of Metal5 there, left the global router
with overflow: 1,778 GCells after 30 iterations with the blockages, and 12,
9 and 75 overflowing edges after 50 with 15%, 20% and 30% of Metal5 held
back over the SRAMs, against 10% now. The layer settings alone therefore
cannot remove the jogs. Of the 1,162 nets that cross the centre line of an
SRAM on Metal5 in release 1.1, 254 are BIST nets, 213 leave capture
registers and 664 join other logic. The east-west traffic over the strip
must fall, or the stacks must leave more straight tracks, before the router
can end with none. Neither was tried for release 1.3. Instead, after the
antenna rounds, the nets of each violation in the router's last report and
the clock nets with a non-default rule lose their wires and are routed
again, up to three times while a violation or a net without wires is left
(``flow/drt_post.tcl``), as the repair rounds did. On release 1.1's flow
layout one such pass took the router's 6 Metal5 shorts to none and left
one BIST net over the antenna rule, so each pass repairs antennas first.

Run 36, release 1.3's first ``make signoff``, did not clear them on the new
layout (``runs/route-36.rst``). Its router ended with 27 violations after
its 64 iterations and with 34 to 40 after the antenna rounds and the three
passes, all Metal5 shorts over the SRAMs, and 17 of 34 in one report were on
the BIST input trunks of ``flow/bist_inputs.tcl``, which cross two macros at
the height of the pairs' pins. Run 30, release 1.2's flow on the same RTL,
ended at one violation and passed sign-off's routing check. Sign-off found
one short of run 36 and one antenna net, which the last pass left without
antenna repair. Run 37 moved the trunks below the macros, and global routing
then overflowed 6 edges in the channels, whose vertical tracks the
branches took. The trunks need a route that leaves Metal5 over the strip,
and the passes need new guides and an antenna repair after the last one.

For release 1.3's second full run the stacks leave more straight tracks.
Each stack from an SRAM's Metal4 supply pin to a TopMetal1 strap now has one
row of cuts (``add_pdn_connect -max_rows 1``), so that its Metal5 pad is
0.62 um tall where it was 2.6 um. With the 0.21 um spacing and half a wire
on each side, a pad closes 3 of the 26.8 tracks in each 11.24 um step where
it closed 8, and 78% of the tracks pass every stack, against 43%. Each
SRAM keeps two or three columns of 68 stacks for each supply, with 2
TopVia1 and 5 Via4 cuts in each stack where there were 4 and 24, and
sign-off's IR check judges the drop. The BIST trunks keep their route. The passes after the antenna rounds now also route again the nets
over the antenna rule, since in run 36 the diodes did not mend
``net24527``, whose 740 um of Metal2 ran along SRAM 0's edge to its
``A_DIN[59]`` pin while the router joined the diodes on Metal3. Up to four
passes run, and the layout after the last one is checked like the rest
(``flow/drt_post.tcl``). In runs 40 and 42 the router ended its first 64
iterations at 0 violations after about 14 minutes, two antenna rounds left
no antenna net, and no pass had anything to route again.

The slew misses lie on long nets over the strip. ``A_DIN[49]`` of SRAMs 0,
1 and 2 is one net of 1,390 um from an sg13g2_buf_8 in channel 2, 972 um of
it on Metal5 across four SRAMs. Its global route and its detailed route
take the same path. On run 36's global routes the flow read 0.271 pF of
wire and a slew of 0.427 ns at SRAM 0's pin at slow, against sign-off's
0.347 pF and 0.666 ns, so that 0.8 of the 0.595 ns limit did not hold the
pin under it. The ratio was the same at fast (0.263 against 0.417 ns).
The repair on the final routes therefore works with a slew margin of 40%
(``JSF_FINAL_SLEW_MARGIN``), and 1.58 times 0.6 of the limit is 0.95 of
it. Metal5 over the SRAMs takes more capacitance than elsewhere, which a
layer value for the whole die cannot give. In run 42 the first pass on the
final routes added 504 buffers in 522 nets, and sign-off found no slew
miss, with the worst SRAM pin at 0.441 of 0.595 ns at slow
(``A_DIN[58]`` of SRAM 2).

Setup and hold margins
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's goals are setup of at least +0.50 ns and hold of at least
+0.020 ns at sign-off. With the layer values above, the flow's global-route
estimate follows sign-off's extraction, so setup is repaired to 0.6 ns, 0.1 ns
above the goal. With the platform's layer values sign-off had read release
1.1's worst register path at +0.502 ns against +0.255 ns at global route.
Hold repair refuses a delay cell where setup through the driver is under its
setup margin. In one call with 0.6 ns (run 31's trial at the global route
stage) it left a scan path 0.041 ns short at fast, so hold is repaired in a
call of its own with a setup margin of 0.2 ns, at the tree and after global
routing (``flow/layout.mk``).

Run 36 repaired hold to 0.05 ns and sign-off read four scan paths at
-0.017 ns at fast. On its global routes the flow read the worst of them,
``u_lhc.g_queue[2].queue[75]`` to ``u_lhc.g_queue[6].queue[35]``, at
+0.073 ns, 0.090 ns optimistic. The capture clock passes
``clock_balance_25`` on the H-tree net of ``clock_h2_1``, which sign-off
extracts 0.060 ns slower, as it did ``clock_h2_2`` in release 1.1 (Release
1.1's flow layout at sign-off, above). Hold is therefore repaired to
0.13 ns, which leaves that path +0.040 ns against the goal of +0.020 ns.
At 0.10 ns the tree stage added 736 hold cells where it added 354 at
0.05 ns (run 38), and the global-route estimate with sign-off's
constraints still read setup at +0.546 ns.

Run 40, the second full run, repaired hold to 0.13 ns, and sign-off read
+0.017 ns at fast, 0.003 ns short of the goal, on the scan path from
``g_memory[0].u_sram.write_data[20]`` to ``u_lhc.g_queue[7].queue[65]``.
The flow had read it at +0.152 ns, 0.135 ns optimistic. Its launch
register sits under a tap of ``clock_h2_1`` in the south band and its
capture register in channel 1 behind ``clock_balance_31``, a far load of
the same net. That net's detailed route has 82 vias on 1,485 um, about
1,640 ohm of cuts against some 380 ohm of wire at the rule's double
width, and sign-off puts ``clock_balance_31`` 0.076 ns later than the
estimate, which the global routes cannot show. Run 36's four misses and
run 40's five worst hold paths at fast all ended at registers of ``u_lhc``
in the macro strip, and 43 of release 1.1's 46 misses captured behind one
balance cell on an H-tree net. Run 41 repaired hold to 0.18 ns everywhere: the tree stage's hold
repair grew the cell area by 4.9% where 0.13 ns had grown it by 1.3%, its
cells loaded the nets of other paths, and the global-route estimate with
sign-off's constraints read setup at +0.167 ns (``u_ctrl.clock_ahead[15]``,
+0.566 ns in run 40), short of the setup goal. Run 41 was stopped there.
Hold is now repaired to 0.13 ns, and the 1,132 registers in the macro
strip get 0.06 ns more hold uncertainty at their clock pins in the flow's
constraints only (``flow/strip_hold.tcl``), which leaves run 40's worst
path +0.055 ns. On run 40's global routes 488 endpoints in the strip read
under 0.19 ns at fast, against 6,692 elsewhere under 0.19 ns. Routing the
H-tree nets with fewer layer changes would remove the cause and is not
tried for release 1.3. Run 42, release 1.3's run, read hold at +0.094 ns
at fast, on ``u_fit.numerator[9]`` to ``trace_step[0]`` in the south band,
and setup at +0.704 ns at slow (``runs/release-1.3.rst``).

Timing libraries
~~~~~~~~~~~~~~~~

Every step that times the block reads one set of Liberty files: the kit's
in ``$PDK_ROOT/ihp-sg13g2/libs.ref``, standard cells at revision 0.1.4 and
the 512x64 SRAM's views beside them.

=======  =================================  ===============================================
corner   standard cells                     SRAM
=======  =================================  ===============================================
slow     sg13g2_stdcell_slow_1p08V_125C     RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C
typ      sg13g2_stdcell_typ_1p20V_25C       RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C
fast     sg13g2_stdcell_fast_1p32V_m40C     RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C
=======  =================================  ===============================================

We chose the kit's files over the copies in the flow platform's folder
(standard cells at revision 0.1.3) for three reasons. The kit is the
source that a chip team integrating the block reads, so the hand-off models
and the top's own timing then rest on the same tables as sign-off. Revision
0.1.4 is the later characterisation of the same cells (the cell lists are
equal). And the flow, the ECO and the views already read these files, so
the block is closed against the tables it is signed off on. The SRAM files
of the two folders differ only in how one capacitance limit is written
(0.064 against "6.4e-14"). The choice costs hold margin at fast:
sign-off with the kit's files read run 18's layout at -0.005 ns of hold
against +0.036 ns with the platform's, and setup at slow at +0.611 ns
against +0.702 ns.
Release 1.1, closed and signed off with the kit's files (run 24), has
+0.021 ns of hold at fast and +0.262 ns of setup at slow, and the
platform's files read +0.052 ns and +0.340 ns on the same layout (``make
other-revision``, ``doc/integration.rst``).

``flow/liberty.mk`` holds the lists. ``flow/config.mk`` includes it for the
flow, and the Makefile passes the same lists to the ECO, ``make
check-clock`` and ``make views``. ``signoff/jsf.toml`` names the same files
under ``[[corner]]`` and ``[[macro]]``, since sign-off would otherwise read
the platform's copies. ``make liberty-check`` (in CI) prints the flow's
lists through the flow's own Makefile and ours through ours, reads the
sign-off configuration, and fails where a corner's files differ or where a
script under ``flow/`` or ``scripts/`` names a Liberty file itself. On the
configuration of release 1.0 it failed at all three corners and on the
four scripts that named their files (``runs/liberty-check.rst``).
``tests/liberty/run.sh`` checks that it fails on a sign-off configuration
without the corners and on a script that names a file. The benches that
read Liberty only for cell functions (``tests/proof``, ``tests/xcheck``)
are outside the check.

Routing and ECO
~~~~~~~~~~~~~~~

Detailed routing ends on Metal5, and antennas are repaired after it.
Sign-off judges the flow's own routed layout (variant ``base``), and ``make
signoff`` runs no repair round. Up to release 1.1 the layout that sign-off
judged was the output of a scripted ECO stage on the routed database, which
stays as a stage run by hand for the last violations (``make eco``, judged
with ``signoff run signoff/jsf.toml -D layout=eco2``). It runs in two rounds:
variant ``eco`` starts from the flow's layout and ``eco2`` from that of ``eco``. Before each round, sign-off runs its routing,
parasitics, slack and electrical checks on the round's input (``signoff run
--only routing,parasitics,slack,electrical``). A round after the first runs
only when those checks find a routing fault, a timing or an electrical miss
on its input, or the input's antenna session left a violation, and
otherwise passes its input on. A round is:

#. The input is timed on sign-off's parasitics of it.
#. Repair runs only for a kind of miss that sign-off found on the input.
   Each driver of a pin over its capacitance or slew limit in sign-off's
   reports takes, in place, the smallest size of its own family that covers
   the excess with 10% margin, and a buffer at least sg13g2_buf_4; the
   limits of the kit's buffers and inverters grow with their size (300 fF
   for sg13g2_buf_1, 600 fF for sg13g2_buf_2). Only a driver without a
   larger size goes to electrical repair (repair_design, 10% margin). Setup
   repair uses 0.02 ns margin, and like repair_design no buffer weaker than
   sg13g2_buf_4 and no delay cell, since the resizer sees the nets that it
   creates here without wires. Hold repair uses 0.02 ns margin. Registers
   keep their size. Every unchanged cell is LOCKED while the new and resized
   cells are legalised. Fanout is not judged, since the resizer counts
   antenna diodes as loads: in run 16's first round, repair_design for two
   drivers over the capacitance limit also buffered 21 nets for that alone.
#. The nets of new and resized cells lose their wires and get new guides,
   as do the nets named in sign-off's list of routing violations. Antenna
   diodes are added on those guides and legalised the same way, each new
   cell with a site free on each side.
#. Detailed routing, only when a cell was added or resized, a net was at
   fault or a diode was added. Before each call, the 300 clock nets with a
   non-default rule lose their wires, so that the router routes them whole.
   Where the router stops on a pin without an access point or on wires it
   cannot read, those nets are routed again.
#. In a second session (``flow/eco_antenna.tcl``), up to six rounds of
   antenna repair and detailed routing while the checker finds a violation:
   diodes in the first three, then the next size up for each violating gate
   that has one, with diodes where none has. A violation left after the
   last round is printed with its net, layer and ratio (FLW-0979), and
   starts the next ECO round. Then fill.

How many nets a round routes again depends on how many cells it adds. In
run 16 the first round's 36 buffers, for two drivers over the capacitance
limit, gave new wires to 12,394 of 48,236 nets and came with a hold miss of
0.029 ns on a BIST input and another driver over the limit; the second
round repaired those and left one driver 0.2 fF over. A third round, tried
once on that layout, repaired the driver and left 13 scan hold paths up to
0.020 ns short (``runs/route-16.rst``). A scratch round of commit e425f7d
on run 16's flow layout upsized the two drivers in place (sg13g2_buf_1 to
sg13g2_buf_4) and gave new wires to 235 nets, 176 of them clock nets with a
non-default rule; its first session took 8 minutes. Sign-off's routing,
parasitics, slack and electrical checks on that layout passed, with setup
slack +0.531 ns and hold slack +0.031 ns (``scripts/net_wires.tcl`` and
``scripts/wire_changes.py`` count the nets). In run 18 the first round
upsized two drivers, routed two shorted nets again and gave new wires to
407 nets, 175 of them clock nets; sign-off then found nothing to repair, so
the second round passed the layout on (``runs/route-18.rst``). The flow
keeps two rounds.

Run 15's ECO timed on OpenRCX and added 38 hold cells where sign-off found
no miss. Its first session gave new wires to 15,058 of 47,841 nets, and the worst setup
slack at slow fell from +0.492 ns on the flow's layout to +0.113 ns: a BIST
input net across the SRAM strip, driven by an sg13g2_buf_1, came to lie
between two other BIST nets on Metal5 and gained 55 fF of load
(``runs/eco-15.rst``). The round now judges misses by sign-off's checks and
leaves the routing alone when it changes nothing. Its own timer then read
the kit's standard-cell Liberty (revision 0.1.4), while sign-off read the
flow platform's copy (0.1.3). On sign-off's parasitics of that layout it read
hold at -0.008 ns where sign-off read +0.020 ns, 0.028 ns of that from the
Liberty revision, which is why sign-off's verdict and not the round's
timer decides what is repaired. Since release 1.1's configuration both read
the kit's files (Timing libraries, above).

Started on a routed database, the router reports some 370 spacing
violations on Metal1 that are gone when the nets with a non-default rule
have no wires, which we take to mean that it reads their tapered pin wires
back at the rule's full width. It then routes parts of those nets again,
and left an H-tree net open at one pin in both ECO rounds of run 12
(``runs/route-12.rst``). In scratch runs on the first of those databases,
routing those nets whole left no violation and no broken wire, so a round
that routes at all routes them whole. On run 16's flow layout, a scratch
round that kept those nets' wires (with run 16's 36 buffers) ended with
7,286 violations in the router's report and 12,305 nets with changed wires,
against 12,394 changed nets and a clean routing in run 16's own round.

The router can also leave a net without wires and report no violation.
In run 23 the second round's hold repair put a delay cell on the port net
``scan_in[4]`` (between the port and its input buffer), and after detailed
routing that net had guides but no wires, so sign-off found it open. The
same router, run once more on that database, routed it and ended with no
violation. After each detailed routing the round therefore looks for
signal nets with two or more pins and no wires and routes again, up to
three calls in the first session and two more after the antenna rounds,
and stops with an error if any is left. On run 23's database of that
round the search names ``scan_in[4]`` alone, and on release 1.0's signed-off
database none. In run 24, release 1.1's run, the same round left the same
net without wires, and the second call routed it.

A diode helps only where the router joins it to the violating wire below
that wire's layer. In run 15, the antenna session's three rounds left
net21938 with a Metal2 ratio of 207.87 against 200 and four diodes beside
its gate, an sg13g2_buf_4 at the end of a 660 um net from an sg13g2_buf_1
in the south band into channel 0. The required ratio stayed at 200, so none
of the four diodes was joined to that Metal2 wire below Metal3. The next
size up, sg13g2_buf_8, has an input gate of 0.7254 um2 against 0.3146 um2,
which brings that ratio to about 90. Jumpers (``repair_antennas
-jumper_only``) inserted nothing on the detailed wires in a scratch run on
that database.

Antennas at the SRAMs
~~~~~~~~~~~~~~~~~~~~~

The flow's antenna checker (``check_antennas``), which sign-off's
``antenna`` check also runs, reads an SRAM input as the gate area that the
LEF gives at the pin and none of the SRAM's own wiring behind it. That
wiring is large: the LEF gives the Metal2 behind ``A_ADDR[5]`` as 69 times
its gate area and behind ``A_ADDR[3]`` as 72 times, a third of the limit of
200. The kit's antenna deck reads the GDS with the SRAMs' own wires and
gates, but it sets one diode flag for a whole net, so that a driver which
only a higher metal joins protects the wires below it too.
``make antenna-strict`` (``scripts/antenna_strict.sh``) therefore runs a
copy of the kit's deck, edited at run time, in which a layer's ratio counts
zero only where a diode or a driver is joined to the gate by that layer or
a lower one, and every cumulative ratio stands against the limit without a
diode, 200 for the metals. It fails on any gate over the limit and names
each with its first layer over it and its ratio. ``make signoff`` runs it
on 4 threads beside sign-off, and its self-test in ``make ci``
(``tests/antenna/run.sh``) fails a gate at a Metal2 ratio of 300 without a
diode and with a diode joined through Metal3 only, and passes it with a
diode joined on Metal1.

On release 1.4's layout (run 47) the copy found four inputs over the
limit, each at two gates:

=============================================  ===========  =====
input                                          first layer  ratio
=============================================  ===========  =====
SRAM 2, ``A_ADDR[5]``                          Metal2       234.6
SRAM 0, ``A_DIN[19]`` (by position)            Metal4       207.1
SRAM 0, ``A_DIN[51]`` (by position)            Metal4       203.8
hold delay cell in channel 6/7 (959, 1,294)    Metal2       202.5
=============================================  ===========  =====

The flow now puts an antenna diode (sg13g2_antennanp) beside each of the
2,272 SRAM input pins, outside the keep-out in the pin's row, and one
beside each of the 512 capture registers that the SRAM outputs drive,
before global routing (``flow/macro_diodes.tcl``). Detailed placement moves
them 5.6 um on average and 25.4 um at most. With them (run 48) no SRAM
gate was over the limit, and two standard-cell gates were, on Metal4: an
sg13g2_nor2b_1 at 200.3 and an sg13g2_dlygate4sd3_1 at 201.7, which the
checker read at 199.54 and 197.85. ``repair_antennas -ratio_margin 10``
found nothing there (run 50), since its margin lowers no cumulative limit.
The passes of detailed routing (``flow/drt_post.tcl``) therefore check and
repair against cumulative limits 10% under the technology's, 180 for the
metals, and put the technology's limits back after the last pass. In run
51 the checker found 31 nets over 180 after the first routing and 4 after
the first repair, and none after the second.

Frame count
-----------

The frame count (Blending) counts the pixels whose luma step is not zero.
The blender's stage 2 already forms ``w * (b - a)`` for each luma lane. The
step ``(w * (b - a) + 32) >> 6`` is zero exactly when that product lies in
-32 to 31, that is when its bits 13 to 5 are all equal, so ``jsf_blend`` has
an output ``moved`` with one flag a lane. ``jsf_out`` registers the lanes with
a weight (``weighted_q``) one cycle after each advance, and in that cycle the
blender's stage 2 holds the same beat, since both advance on copies of one
enable. The count takes ``weighted_q & moved`` into two registers
``counted`` and adds those. The frame's last beat is delayed by one more
register, ``final_beat_counted``, so that the frame result still takes the
whole frame.

The second register stage is needed for timing. On release 1.1's layout the
multiplier's outputs arrive at up to 5.91 ns at the slow corner (to
``u_blend.product[0]``, slack +4.00 ns), and the count's adder takes 4.52 ns
from ``weighted_q`` to ``total[21]`` (slack +2.40 ns). In one cycle the two
would need about 10.4 ns of the 9.87 ns that the capture allows, with the
blender and the count 1.2 to 1.6 mm apart.

Release 1.2 made this change as a functional ECO on release 1.1's routed
database, with the RTL, model and bench changed in a patched copy. A script
compared the synthesised netlists of the two RTL versions, added the three
registers on clk leaf nets beside their readers, handed the readers of
``weighted_q[1:0]`` and ``final_beat_q`` over to them, and routed the changed
nets (132 cells added, none removed, resized or moved, 14,303 nets with new
wires). Run 29 signed it off, with setup +0.241 ns at slow and hold +0.027 ns
at fast in ``func`` (``runs/release-1.2.rst``). Release 1.3 takes the change
into the RTL and builds the layout again, so the ECO's scripts and
configuration are no longer at head. They stay buildable at commit 413a569.
Two weaknesses of that ECO do not carry over: its three registers took
their reset from the reset tree's root net (250.9 fF of the 300 fF limit at
slow), and its scan chain list mixed escaped and plain names
(``u_out.counted\[1\]`` beside ``u_in.entry_second[10]``).

Bit slices
----------

A Tcl script places the registers of ``jsf_pixwin``, ``jsf_codewin`` and the
``jsf_blend`` pipeline at fixed sites, one slice a bit position, columns in
shift order, and fixes them before global placement. The site plan is a
committed file written by the same script. After routing, a check compares
every scripted register with its planned site.
