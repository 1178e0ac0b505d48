Runs 1 to 3: first placements of the full design
================================================

The first synthesis of the whole RTL at a reach of 16 gave 34,215 cells with
buffers (25,853 logic cells as sign-off counts them), 7,174 flops and
0.63 mm2 of cells, close to the plan's 0.60 mm2. The core came out at
2,280 x 1,429 um.

Run 1 placed it at -1.34 ns. Run 2, on a later snapshot, fell to -10.91 ns
with TNS -1,695 ns: the schedules had grown deep logic behind the input
valid. Run 3, on commit 90aee60 with the bit slices placed from the site
plan, read::

   tns max -100.15
   worst slack max -1.01
   detailedplace__timing__drv__setup_violation_count: 273

All 273 failing endpoints started at ``pix_in_valid``. It arrives at 3.3 ns
(the specification's input budget) and then passed 19 gate levels of the
advance prediction into the SRAM address registers::

   72 -1.012  pix_in_valid -> g_memory[*].u_sram.address[*]
   56 -0.479  pix_in_valid -> u_codesched.fetch_word[*]
   21 -0.345  centre_feed_tag[*] -> u_codesched.precedence[*]

The fix was in the RTL, not the flow: the input beat now enters each
regional advance copy through one gate from registered terms, and the memory
schedules, pops and frame counters work from registered state (run 4).

The hold figure of run 3 is the SRAM's BIST inputs (0.91 ns library hold
time against a 0 ns input delay), which the repair after the clock tree must
pad.
