Views of run 13: the hand-off views and their check
===================================================

``make views`` wrote the hand-off views of run 13's ECO layout (variant
``eco2``, ``runs/route-13.rst``) into ``build/views`` from an empty folder
in 2 minutes 49 seconds, one openroad session at a time. The check
(``scripts/check_views.py``) passed every item:

.. code-block:: text

   PASS  jsf.lef has the netlist's 329 ports and VDD and VSS
   PASS  jsf.lef size 2349.12 x 1481.76 um is the GDS outline
   PASS  jsf_scan_chains.txt has chains 0 to 7 of 1187, 1187, 1188, 1187, 1188, 1187, 1188, 178 flops, all in the netlist
   PASS  jsf_slow.spef is jsf's, with C_UNIT 1.12 PF
   PASS  jsf_func.sdc has clk at 8.3330 ns, ring_clk at 37.0370 ns and scan_en at 0
   PASS  jsf_shift.sdc has clk at 20.0000 ns, ring_clk at 20.0000 ns and scan_en at 1
   PASS  OpenSTA reads jsf_func_slow.lib without a warning
   PASS  jsf_func_slow.lib has the netlist's 329 ports
   PASS  func: all 244 clock-to-output and clock tree arcs fall from slow to typ to fast (highest fast to slow ratio at clk max_clock_tree_path cell_fall: 2.42836, 1.60582, 1.13209 ns)
   VIEWS PASS

(Lines for the other corners and for ``shift`` are alike and left out here.)

Findings on the way
-------------------

* ``write_timing_model`` writes the supply ports as plain input pins and
  leaves the cell's ``area`` without its semicolon. OpenSTA reads that, but
  a top would see two undriven inputs. ``flow/view_liberty.py`` removes
  both pins, since the kit's Liberty files have no supply pins either, and
  adds the semicolon. It stops when it finds either not exactly once.
* Read together in one session, the ``func`` and ``shift`` models of a
  corner gave OpenSTA warnings (STA-1111), since it takes the second as
  another corner of the same cell. The check reads each in a session of its
  own.
* The model tool sets port delays, port loads and derates aside, but keeps
  the drivers. The models are therefore written from the resolved SDC
  without its ``set_driving_cell`` lines.

The check on bad input
----------------------

We wrote ``jsf_func_fast.lib`` again with the slow corner's Liberty files
and the fast SPEF, as a session with the wrong corner loaded would, in a
scratch copy of the views folder, and ran the check on it. It failed, with
exit status 1:

.. code-block:: text

   FAIL  func: 244 of 244 arcs are not slower at slow than typ than fast, such as ('bist_dout[0]', 'clk', 'rising_edge', 'cell_fall'): 2.64425, 1.73231, 2.51975 ns
   VIEWS FAIL

A copy of a model without its ``area`` semicolon stopped the check
(``check stopped: expected ';'``), and a copy without ``jsf.lef`` failed on
the missing file.

Not run
-------

No top level was built with these views, so pin access through the LEF's
blocked layers and the models against flat timing of a top are untested.
