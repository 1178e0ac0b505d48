Bit slices
==========

The registers of the pixel window, the code window and the blender stand on
planned sites, one slice a bit position and one column a shift step, and are
fixed (placement status FIRM) before global placement, as the Revelstoke-JSF
specification asks in its sections Floorplan and Bit slices. The global and
detailed placers place the rest of the logic around them. This document gives
the plan at a trace reach of 16 and how it is made.

Grid
----

A slice is a bit position of a shift line. Its registers lie along one or two
placement rows, one column a shift step: column 0 holds the newest data and is
the westmost, and each advance moves data one column east. Slices stack from
north to south; each register takes its row's orientation (R0 or MX) and a
site of the row's grid.

All three groups stand on the core's south edge. The band's north part, under
the macro strip, is left to the read crossbar, the transport registers and the
memories' control. For a core of 2,280 x 1,425 um the blocks are:

=============  =========  ======  ====  =============  ======  =======
group          registers  slices  rows  x from core    width   density
=============  =========  ======  ====  =============  ======  =======
code window    800        72      104   581 um         643 um  0.27
pixel window   1,944      96      96    1,295 um       725 um  0.53
blender        168        36      96    2,019 um       160 um  0.55
=============  =========  ======  ====  =============  ======  =======

The density counts the group's registers and all logic that only they read,
over the block's rectangle. The code window's rectangle is partly empty (its
centre rows are four columns long), which leaves room there for the tracer.
East of the blender, 100 um remain for the output stage; west of the code
window, the input stage and the classifier.

Pixel window
------------

Each of the three rows (y-1, y, y+1) shifts 32-bit pairs through 21 columns.
Slice (sample, bit, row) holds one bit of one row through all its columns:
96 slices, one row each. North to south they run by sample (Y0, Y1, Cb, Cr, so
that the two lumas stand together), then bit 0 to 7, then row y-1, y, y+1.
Every bit of one sample lies within 24 rows, and the three rows of one bit are
neighbours.

Column 0 is the newest pair and column 20 the oldest. The last three columns
are the blender's window; rows y-1 and y+1 stop at column 19 and the Y0 bits of
row y at column 19, since the blender never reads those bits of the oldest
pair. The synthesized netlist names these last columns ``pixel_window``.

Code window
-----------

Slice (code row, bit): code rows y-4 to y+4 north to south, each with the
8 bits of a pair of codes (code 0 bits 0 to 3, code 1 bits 0 to 3), 72 slices.
Column c holds pair p+H-c, where H = 8 is half the reach rounded up, so that
column H is the centre pair p and the window spans columns 0 to 2H.

* Wide rows y-1, y, y+1: two rows a slice. The raw line (``wide_raw``, pairs
  p+H to p+1) stands over the masked line (pairs p+H to p-H, named
  ``row_codes`` and ``column_codes`` in the netlist), each register over the
  masked copy of the same pair.
* Live row y+4: two rows a slice, the raw line over the masked pairs p+1, p
  and p-1.
* Centre rows y-4 to y-2, y+2 and y+3: one row a slice. The masked pairs p+1,
  p and p-1 stand in columns H-1 to H+1, under the wide rows' pairs, and the
  raw register one column west of them.

Column H, the centre pair, stands under the middle of the channel of the code
memories (the second macro pair from the west), unless the pixel window leaves
no room for that; then the block moves west until it meets the pixel window.

Blender
-------

Slice (sample, bit) for bits 0 to 8 of each sample, 36 slices, two rows each:
the centre path (``centre_beat_1``, ``centre_beat_2`` and the result, named
``blended_beat``) over the arithmetic path (``difference``, ``product``). The
columns are the three stages. The slices of one sample spread evenly over the
pixel window's rows of the same sample, so that each bit of the blender
stands beside the window bits that it reads. The weights, the enables and the
counts of blended pixels serve whole samples and are left to the placer.

Column widths
-------------

Each register needs its own width plus the logic that feeds it alone: its tie
cell, the feed multiplexer of the pixel window's first column, the mask gate
of the code window's masked registers. A column is as wide as the average need
of its registers at a density of 0.55, on the site grid. If the group's
registers and all logic that only they read still exceed 0.55 of the block,
every column widens by the same factor; this sets the blender's widths, whose
multipliers feed several bits.

How the plan is made
--------------------

The plan is the committed file ``flow/slice_sites.tsv``: one line a register
with its group, slice, line, column, site and orientation. Sites count in um
from the core's lower-left corner. The script ``flow/slices.tcl`` writes it in
plan mode and reads it in place mode.

The groups are found by the register arrays they hold. The shift order comes
from the connections: a register follows the one whose output reaches its D
pin directly or through one gate, and a register whose gate reads the D net
of another one stands in that one's column. Slice order comes
from the index order of the slices' first registers within each kind. Nothing
depends on the reach other than the number of columns: at a reach of 24 both
windows have 25 columns, and the code window moves west against the pixel
window, which leaves about 240 um west of it for the input stage and the
classifier.

In the flow, ``POST_PDN_TCL`` runs the script in place mode at the end of the
floorplan. It stops the flow when a planned register is missing, when a
register of the planned arrays has no site, or when a site is not a free site
of a row. The plan is then made again from the floorplan database and
committed:

.. code-block:: none

   JSF_SLICES=plan JSF_SLICE_DB=build/flow/results/ihp-sg13g2/jsf/base/2_3_floorplan_tapcell.odb \
     openroad -exit -no_init -no_splash flow/slices.tcl

The plan is made again whenever the netlist's register names, the reach or the
core change. A small change of the core's size keeps the sites legal, and
place mode only warns about it; the committed plan should still follow the
core, since the blocks are placed against its east edge and the macro strip.

Check after routing
-------------------

``scripts/check_slices.tcl`` compares the routed design with the plan: every
planned register present, fixed, at its exact site and orientation, and no
register of the planned arrays left out.

.. code-block:: none

   JSF_ROUTED=build/flow/results/ihp-sg13g2/jsf/base/6_final.odb \
     openroad -exit -no_init -no_splash scripts/check_slices.tcl
