Run 14: make signoff from clean checkouts, stopped in the fill step
====================================================================

Run 14 is ``make signoff`` on two clean clones of the repository, each with
an empty build folder and an empty home, 8 threads: first at commit 28a6db5
(the commit that recorded run 13), then at commit 506a4af. Both stopped
after detailed routing, in the flow's fill step, so neither reached the ECO
or sign-off.

Different scan chains from the same placement
---------------------------------------------

At 28a6db5 the clean build's synthesis and floorplan were equal, byte for
byte, to run 12's, and the global placement log was equal line for line.
Its database was not: 2,548 nets of the scan chains were stitched in
another order. ``flow/scan_stitch.tcl`` sorted the flops at one x by the
text of their odb handles, which follows memory addresses and so changes
from run to run. Commit 506a4af sorts them by instance name. Two builds of
that commit, the clean clone and a second variant in the working build,
wrote the same global placement database (md5 efe8d9dd...) and the same
chain report of 8,490 flops. The chains of run 12's layout are therefore
not those that the flow builds now.

The fill step
-------------

Both builds stopped in the same way:

.. code-block:: text

   [INFO DPL-0001] Placed 97282 filler instances.
   [WARNING DPL-0004] Placed in rows check failed (1).
   [ERROR DPL-0033] detailed placement checks failed.

``check_placement -verbose`` on 506a4af's routed database named
``capture[480]$_DFFE_PP_``, a fixed capture register at x = 946.08 um, whose
row ends at 962.88 um. It was an sg13g2_sdfrbpq_1 (16.80 um wide) through
the clock tree, and timing repair after global routing made it an
sg13g2_sdfrbpq_2, 17.28 um wide, which ends at 963.36 um. The resizer
changes a fixed cell in place, and no later step may move it. At 28a6db5
three registers ran past their rows in the same way. Run 12's flow had
upsized five fixed registers at that step too, none of them at a row end.
The ECO stage already kept registers at their size for this reason.

Commit a663e94 keeps every register at its size in the repairs of the
clock-tree and global-route stages (``JSF_KEEP_SIZE_CELLS`` in
``flow/layout.mk``). Placement's repair may still upsize a register. In
these builds it upsized 19, none of them fixed.

Figures of 506a4af's build
--------------------------

===================================  ==========================
item                                 figure
===================================  ==========================
global placement                     3 min 41 s
clock tree stage                     2 min 6 s
global routing and its repair        4 min 44 s, overflow 0,
                                     25.86% of resources
detailed routing and antenna repair  64 min, 7 router violations
                                     left, 0 antenna violations
===================================  ==========================

The chains of both clean builds passed the floorplan check's chain items in
CI at a663e94 (seven chains of 1,187 or 1,188 flops on clk, 178 on
ring_clk).
