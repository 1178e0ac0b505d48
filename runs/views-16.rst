Views 16: run 15's layout, the models held to the block's timing
================================================================

``make views`` wrote the hand-off views of run 15's ECO layout (variant
``eco2``) into an empty scratch folder and checked them, with run 15's
build folder as the source:

.. code-block:: sh

   B=/var/cache/jsf-clean3/build
   make views VIEW_FROM=$B/flow/results/ihp-sg13g2/jsf/eco2 \
     VIEWS=build/scratch/views/run16 REPORTS=$B/flow/reports/ihp-sg13g2/jsf/base

It took 3 minutes 38 seconds (``time``), of which the check takes 1 minute
22 seconds when run alone. The views are written one openroad session at a
time, and the check runs four sessions at a time. Since the views of run
13, ``jsf.v`` is written by OpenROAD with the antenna diodes kept,
``jsf_power.v`` is new, the LEF has no TopMetal1 obstruction, and the check
reads the LEF's layers, compares the two netlists and the GDS's top metals
with the LEF, and holds each model to the block's own timing.

The check passed every item. The lines of the new items:

.. code-block:: text

   PASS  jsf_power.v has jsf.v's 48137 instances with the same signal pins, 97268 more without any, and VDD and VSS on every instance
   PASS  jsf.lef blocks Metal1 to Metal5 whole, has VDD and VSS on TopMetal1 alone, signal pins on Metal2 and Metal3 at the edge, and nothing above TopMetal1
   PASS  jsf.gds draws TopMetal1 inside the LEF's supply pins alone, and nothing on TopVia2 or TopMetal2
   PASS  arcs func slow: 176 arcs of 56 sampled ports, the model within 0.0017 ns of the block (largest at pix_in_ready output rise), 6 more with a path in neither
   NOTE  arcs func slow: with the SDC's 211 drivers, on every input and clock, the block is up to 0.1049 ns from the model, at pix_in_sof setup rise (block 0.1569, model 0.0520 ns)
   PASS  arcs func typ: 180 arcs of 57 sampled ports, the model within 0.0016 ns of the block (largest at pix_in_ready output fall), 6 more with a path in neither
   PASS  arcs func fast: 172 arcs of 55 sampled ports, the model within 0.0020 ns of the block (largest at pix_in_ready output fall), 6 more with a path in neither
   PASS  arcs shift slow: 180 arcs of 58 sampled ports, the model within 0.0017 ns of the block (largest at pix_in_ready output rise), 10 more with a path in neither
   NOTE  arcs shift slow: with the SDC's 211 drivers, on every input and clock, the block is up to 0.0819 ns from the model, at ring_out_data[6] output rise (block 1.5407, model 1.4587 ns)
   PASS  arcs shift typ: 184 arcs of 59 sampled ports, the model within 0.0016 ns of the block (largest at pix_in_ready output fall), 10 more with a path in neither
   PASS  arcs shift fast: 180 arcs of 58 sampled ports, the model within 0.0020 ns of the block (largest at pix_in_ready output fall), 10 more with a path in neither
   VIEWS PASS

The other ``NOTE`` lines give 0.0505 and 0.0230 ns for ``func`` at typ and
fast, and 0.0429 and 0.0186 ns for ``shift``. The arcs with a path in
neither are the resets' hold arcs and falling setup arcs, which the SDC's
false paths and the resets' sense leave without a path, and in ``shift``
also those of ``bist_en``, which ``scan_mode`` holds off.

Findings on the way
-------------------

* The flow's ``6_final.v`` leaves out every master that it takes for
  physical only, the 630 antenna diodes among them. Timed with it, OpenSTA
  warned on each diode pin of the SPEF (STA-1648, STA-1650), and at slow
  ``bist_dout[0]`` came out at 2.6361 ns where the netlist with the diodes
  gives 2.6676 ns. ``flow/view_netlist.tcl`` now leaves out only the
  masters without a signal pin (fillers and decaps).
* Under the same SDC without drivers, a model timed in OpenSTA gives its
  Liberty values back: ``pix_in_data[0]`` hold rise is 1.43942 ns in
  ``jsf_func_slow.lib`` and 1.4394 ns in the model's session, so the
  model's clock tree path arcs add no latency to its checks.
* A first version of the comparison took each arc's figure from its path of
  least slack, and ``shift`` failed on the resets (``rst_n`` setup: block
  0.3238 ns, model 0.4445 ns at slow). Their paths are bounded by
  ``set_max_delay -ignore_clock_latency``, whose slack leaves the capture
  latency out, so the path of least slack is not the one with the largest
  figure. The comparison now takes the largest figure over all endpoints,
  as ``write_timing_model`` does.
* A first version of the check wrote one comparison SDC for each mode, and
  the last corner's sample overwrote the others' before the sessions ran,
  so at slow and typ some sampled ports had no port delay and no path on
  either side. At slow in ``func`` it compared 158 arcs, now 176. Each
  mode and corner now has its own SDC, and the check counts the arcs with
  a path in neither.
* With the SDC's drivers on both sides the block moves from the model by up
  to 0.105 ns (``NOTE`` lines above). With the drivers on the data inputs
  alone, ``ring_in_data[0]`` setup at slow in ``func`` read 1.0234 ns in
  the block and 0.9320 ns in the model. Adding the clock pins' drivers
  moved the block's clock-to-output delays on ``ring_clk`` by 0.081 ns from
  the model's. The models take every pin at an ideal edge.
* Sign-off reads the standard cells from the flow scripts' platform folder
  (``/opt/orfs/flow/platforms/ihp-sg13g2/lib``, revision 0.1.3), the flow
  and the views from the kit (revision 0.1.4). We timed ``jsf.v`` with the
  corner's SPEF and ``jsf_func.sdc`` as sign-off does, with this session:

  .. code-block:: tcl

     foreach lef $::env(JSF_LEFS) { read_lef $lef }
     foreach lib $::env(JSF_LIBS) { read_liberty $lib }
     read_verilog $::env(JSF_VERILOG)
     link_design jsf
     read_spef $::env(JSF_SPEF)
     read_sdc $::env(JSF_SDC)
     sta::set_analysis_type_cmd on_chip_variation
     sta::set_recovery_removal_checks_enabled 1
     sta::set_gated_clk_checks_enabled 1
     read_spef $::env(JSF_SPEF)
     puts "WNS setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]"
     report_checks -path_delay max -format end -group_path_count 3
     report_checks -path_delay min -format end -group_path_count 3

  =======================  ===============  ===============
  worst slack (ns)         kit, 0.1.4       platform, 0.1.3
  =======================  ===============  ===============
  setup at slow            +0.0513          +0.1162
  hold at fast             -0.0082          +0.0366
  =======================  ===============  ===============

  With the platform's files the session is within 0.003 ns of sign-off
  (+0.113 and +0.036 ns). With the kit's, hold fails at fast:

  .. code-block:: text

     g_memory[6].u_sram.u_macro/A_BIST_DIN[2] (RM_IHPSG13_1P_512x64_c2_bm_bist)    1.43    1.43   -0.01 (VIOLATED)

  The comparison's block session with the platform's file at slow in
  ``func`` gave setup figures lower by 0.032 ns at the median and 0.130 ns
  at most (``pix_out_ready``), hold figures by up to 0.055 ns and
  clock-to-output delays by up to 0.046 ns. The check times both sides with
  the kit's files, as the models are written.

The check on bad input
----------------------

Each bad folder held links to the good views with one or two files
replaced, and the check ran on it as ``make views`` runs it (the kit's
LEF and Liberty paths in ``JSF_TECH_LEF``, ``JSF_CELL_LEFS`` and
``JSF_LIBS_slow``, ``_typ`` and ``_fast``). Each ended with ``VIEWS FAIL``
and exit status 1.

The slow model checked as fast (``jsf_func_slow.lib`` with its library
renamed ``jsf_func_fast``, in place of ``jsf_func_fast.lib``):

.. code-block:: text

   FAIL  func: 244 of 244 arcs are not slower at slow than typ than fast, such as ('bist_dout[0]', 'clk', 'rising_edge', 'cell_fall'): 2.57855, 1.67464, 2.57855 ns
   FAIL  arcs func fast: 176 of 176 sampled arcs differ by more than 0.005 ns, 0 are in one of block and model alone; bist_dout[13] output rise: block 1.5799, model 3.7102 ns; scan_out[6] output rise: block 1.5400, model 3.6232 ns; bist_dout[13] output fall: block 1.5336, model 3.5743 ns

The typical model checked as fast, the same way, differed on 179 of 180
arcs, by 0.234 ns at the median and 0.775 ns at most:

.. code-block:: text

   FAIL  arcs func fast: 179 of 180 sampled arcs differ by more than 0.005 ns, 0 are in one of block and model alone; bist_dout[13] output rise: block 1.5799, model 2.3553 ns; scan_out[6] output rise: block 1.5400, model 2.2998 ns; bist_dout[13] output fall: block 1.5336, model 2.2576 ns

The ``shift`` model checked as ``func`` (``jsf_shift_slow.lib`` renamed
``jsf_func_slow``, in place of ``jsf_func_slow.lib``). The two modes'
models differ by more than 0.001 ns only on the resets, and in the arcs of
``bist_en``, which ``scan_mode`` holds off in ``shift``:

.. code-block:: text

   FAIL  arcs func slow: 2 of 180 sampled arcs differ by more than 0.005 ns, 4 are in one of block and model alone; rst_n setup rise: block -1.8303, model 0.4445 ns; ring_rst_n setup rise: block -0.3510, model 1.0461 ns; bist_en hold fall (block alone); bist_en hold rise (block alone); bist_en setup fall (block alone)

The LEF as ``write_abstract_lef -bloat_occupied_layers`` writes it, with
the TopMetal1 obstruction, and with the VDD strap at x = 2328.38 um taken
out:

.. code-block:: text

   FAIL  jsf.lef: obstructions on ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1'], not the outline on each of ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5']
   FAIL  jsf.gds: 3210.944 um2 of TopMetal1 outside the LEF's supply pins, 0.000 um2 on TopVia2 and TopMetal2

The flow's ``6_final.v`` as ``jsf.v``, beside a ``jsf_power.v`` whose
``FILLER_0_1080`` has its VDD pin on VSS. The comparison's block sessions
failed on the SPEF's warnings:

.. code-block:: text

   FAIL  jsf_power.v: without VDD or VSS: 1 instance, such as FILLER_0_1080; with a supply pin off its supply or a signal pin on one: 1 instance, such as FILLER_0_1080/VDD; with signal pins but not in the netlist without supplies: 630 instances, such as ANTENNA_1
   FAIL  arcs func slow block: func_slow_block: exit 0, ['[WARNING STA-1648] build/scratch/views/bad_netlists/jsf_slow.spef line 195119, instance ANTENNA_1:A not found.', '[WARNING STA-1650] build/scratch/views/bad_netlists/jsf_slow.spef line 195124, net ANTENNA_1 not found.'] (log /tmp/views_arcs_te4l6r02/func_slow_block.log)

Not run
-------

No top level was built with these views. The comparison's drivers pass is
printed and not judged. The fast corner's figures join the cells at -40 C
with the SRAM's characterization at -55 C, as the kit ships it.
