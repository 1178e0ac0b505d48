Bit slices
==========

The registers of the pixel window, the code window and the blender stand on
planned sites, one slice a bit position and one column a shift step, and are
fixed (placement status FIRM) before global placement, as the Revelstoke-JSF
specification asks in its sections Floorplan and Bit slices. The global and
detailed placers place the rest of the logic around them. This document gives
the plan at the trace reach of 24, how the script ``flow/slices.tcl`` makes
and places it, and how the routed design is checked against it.

Grid
----

A slice is a bit position of a shift line. Its registers lie along one or two
placement rows, one column a shift step: column 0 holds the newest data and is
the westmost, and each advance moves data one column east. Slices stack from
north to south. Each register takes its row's orientation (R0 or MX) and a
site of the row's grid.

All three groups stand on the core's south edge. The band's north part, under
the macro strip, is left to the read crossbar, the transport registers and the
memories' control. The committed plan is for the core at RTL freeze,
2,328.48 x 1,455.30 um. Its blocks are:

=============  =========  ======  ====  =============  =========  =======
group          registers  slices  rows  x from core    width      density
=============  =========  ======  ====  =============  =========  =======
code window    1,120      72      104   259.68 um      940.80 um  0.25
pixel window   2,328      96      96    1,200.48 um    861.12 um  0.53
blender        168        36      96    2,061.60 um    166.56 um  0.55
=============  =========  ======  ====  =============  =========  =======

The figures are those that plan mode prints on the floorplan of the current
netlist at the freeze core, where it writes the committed plan. The density
counts the group's registers and all logic that only they read, over the
block's rectangle. The code window's rectangle is partly empty (its centre
rows are a few columns long), which leaves room there for the tracer.
East of the blender, 2,328.48 - 2,061.60 - 166.56 = 100.32 um remain for the
output stage. West of the code window, 259.68 um remain for the input stage
and the classifier.

Pixel window
------------

Each of the three rows (y-1, y, y+1) shifts 32-bit pairs through 25 columns.
Slice (sample, bit, row) holds one bit of one row through all its columns:
96 slices, one row each. North to south they run by sample (Y0, Y1, Cb, Cr, so
that the two lumas stand together), then bit 0 to 7, then row y-1, y, y+1.
Every bit of one sample lies within 24 rows, and the three rows of one bit are
neighbours.

Column 0 is the newest pair and column 24 the oldest. The last three columns
are the blender's window. Rows y-1 and y+1 stop at column 23, and so do the Y0
bits of row y, since the blender never reads those bits of the oldest pair.
The synthesized netlist names these last columns ``pixel_window``.

Code window
-----------

Slice (code row, bit): code rows y-4 to y+4 north to south, each with the
8 bits of a pair of codes (code 0 bits 0 to 3, code 1 bits 0 to 3), 72 slices.
Column c holds pair p+H-c, where H = 12 is half the reach, so that column H
is the centre pair p and the window spans columns 0 to 2H.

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
no room for that. Then the block moves west until it meets the pixel window,
which is the case at a reach of 24.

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
every column widens by the same factor. This sets the blender's widths, whose
multipliers feed several bits. The widths therefore follow the synthesized
netlist, not only its register names.

Running the script
------------------

The script has two modes. Place mode reads the plan, checks each site and
fixes the registers there. Plan mode makes the plan from the design's
connections and the floorplan, checks each site, writes the plan and then
places the registers as place mode does.

In the flow, ``POST_PDN_TCL`` runs the script in place mode in the session of
the grid step, on the database in memory, so that
``2_4_floorplan_pdn.odb`` holds the registers fixed. Run on its own, the
script reads a database and never writes one.

===================  ===================================================
input                use
===================  ===================================================
``JSF_SLICES``       ``place`` (default) or ``plan``. Any other value
                     stops the script (FLW-0963).
``JSF_SLICE_SITES``  the plan file, ``flow/slice_sites.tsv`` by default.
                     Place mode reads it and plan mode writes it.
``JSF_SLICE_DB``     the database to read when the session holds none
database             a floorplan of the synthesized netlist with the
                     macros, rows and tap cells placed and the slice
                     registers not yet fixed: ``2_3_floorplan_tapcell.odb``
plan file            in place mode, the committed plan
===================  ===================================================

The database must come from before the grid step. In
``2_4_floorplan_pdn.odb`` the registers are already fixed, and the script
stops when it tries to move the first of them (ODB-0359).

===================  ==================================================
output               content
===================  ==================================================
plan file            plan mode only: a header with the command, the
                     register arrays and the core size, then one line a
                     register with its instance, group, slice, line,
                     column, x and y in um from the core's lower-left
                     corner, and orientation
log                  In plan mode, each group's registers, rows, width,
                     position, density and column widths. In both modes,
                     the number of registers placed and fixed.
database             in the session only: the registers at their sites,
                     FIRM
===================  ==================================================

The script stops the flow when the plan does not fit the design:

========  ==============================================================
message   cause
========  ==============================================================
FLW-0960  the plan file holds no site
FLW-0964  the plan covers other register arrays than the script
FLW-0961  a planned register is not in the design
FLW-0962  a register of the planned arrays has no site
FLW-0958  a site is off the row grid or in the wrong orientation, or it
          overlaps a fixed cell, a blockage or another planned register
          (each one listed before as FLW-0955, FLW-0956 or FLW-0957)
========  ==============================================================

A plan for a core of another size only gives a warning (FLW-0959), since its
sites count from the core's lower-left corner and may still be legal.
Plan mode stops with FLW-0941 to FLW-0954 or FLW-0965 when the netlist's
shift order or slice structure differs from the one above, or the blocks do
not fit the south band.

To plan on a floorplan of this block, we run plan mode on the tapcell
database and write the plan away from the committed one:

.. code-block:: none

   JSF_SLICES=plan JSF_SLICE_DB=build/flow/results/ihp-sg13g2/jsf/base/2_3_floorplan_tapcell.odb \
     JSF_SLICE_SITES=build/flow/check/slice_sites-base.tsv \
     openroad -exit -no_init -no_splash flow/slices.tcl

Without ``JSF_SLICES`` and ``JSF_SLICE_SITES``, the same command runs place
mode and checks the committed plan against that floorplan.

Making the plan again
---------------------

``make slice-plan`` runs plan mode on the flow's
``2_3_floorplan_tapcell.odb``, writes the plan to
``build/flow/check/slice_sites-base.tsv`` and compares it with
``flow/slice_sites.tsv``. It prints PASS when the two are equal. Otherwise it
shows the start of the difference, keeps the whole difference beside the new
plan, and fails. ``SLICE_DB`` and ``SLICE_PLAN`` name another database and
another output file. The target also fails when the database is missing or
the script stops.

The plan is made again whenever the synthesized netlist, the reach, the core
or the macro placement changes. For a new netlist:

#. ``make floorplan``. It writes ``2_3_floorplan_tapcell.odb`` even when
   place mode then stops the floorplan on the old plan.
#. ``make slice-plan``. It fails and shows what moved.
#. Read the difference, copy the new plan to ``flow/slice_sites.tsv`` and
   commit it with the netlist change.
#. ``make floorplan`` again. The plan is an input of the floorplan stage, so
   the stage runs again and places the registers on the new sites.
   ``make slice-plan`` then passes.

The target was seen to fail on run 15's floorplan against the plan then
committed, which had been written from the netlist before commit 9b42a1e, and
to pass once the plan was written again from the current netlist at the
freeze core. On a
``2_4_floorplan_pdn.odb`` it fails with ODB-0359, since the slices are fixed
there, and with no database it fails before the script runs.

Plan and current netlist
------------------------

Commit 9b42a1e changed synthesis (flops behind one of the RTL's clock gates
keep their enable as a mux), and the blender's arithmetic has come out in
other and wider cells since then. Plan mode then made the blender's three
columns 45.12, 59.04 and 62.40 um wide (166.56 um in all), against 45.12,
57.12 and 61.92 um (164.16 um) in the plan of the earlier netlist, which
runs 12 to 15 used. Every other block is placed west of the blender, so all
registers moved 2.40 um west, the blender's last column 0.48 um. Slices,
lines, columns, rows and orientations are unchanged. The committed plan is
the one written from the current netlist, and ``make slice-plan`` passes on
its floorplan.

Check after routing
-------------------

``make check-slices`` runs ``scripts/check_slices.tcl`` on the routed design
(``ROUTED``, the last ECO round's database by default) against the plan
(``JSF_SLICE_SITES``, ``flow/slice_sites.tsv`` by default). It prints PASS or
FAIL for each item and fails when any item fails or cannot be judged:

============  ========================================================
item          passes when
============  ========================================================
plan          the plan file can be read and names its register arrays
              and at least one site
design        the routed database can be read
present       every planned register is in the design
location      every planned register stands at its exact site, to the
              database unit, from the core's lower-left corner
orientation   every planned register has its planned orientation
fixed         every planned register is still fixed
complete      no register of the planned arrays is left out of the plan
============  ========================================================

.. code-block:: none

   JSF_ROUTED=build/flow/results/ihp-sg13g2/jsf/eco2/6_final.odb \
     openroad -exit -no_init -no_splash scripts/check_slices.tcl

The check compares the routed design with the committed plan, not with a
plan made again from the current netlist. A stale plan therefore passes it,
and ``make slice-plan`` is the check for that.
