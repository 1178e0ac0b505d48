Scan flush of run 13 with the chain order check
===============================================

``make scan-flush`` now also traces each chain in the netlist from
``scan_in[i]`` to ``scan_out[i]`` and requires the report's flops in the
report's order (``tests/scan/chains.py``). Before, a difference only went
into the log. On run 13's final netlist and the flow's chain report, every
chain passed in order and in the flush simulation, and the self-test with
chain 3 one flop short failed on chain 3 alone, in both tests:

.. code-block:: text

   SCAN chain 3 order: PASS (1187 flops as the report lists them)
   SCAN chain 3 length 1187: PASS (1253 bits checked)
   SCAN PASS
   == chain 3 broken (self-test)
   SCAN chain 3 order: FAIL, traced 592 flops to no single next flop (2 reached), the report lists 1187, first difference at flop 593
   SCAN chain 3 length 1187: FAIL, 644 of 1253 bits wrong (first at shift 1190), 0 X; measured length 1186
   scan-flush PASS

A shift simulation alone cannot tell the order of flops inside a chain. To
see the order check fail where the simulation passes, we swapped two
neighbouring flops of chain 5 in a scratch copy of the report and ran
``tests/scan/run.sh`` on it. The flush passed, and the run failed with exit
status 1 on the order:

.. code-block:: text

   SCAN chain 5 order: FAIL, traced 1187 flops to scan_out[5], the report lists 1187, first difference at flop 396
   SCAN chain 5 length 1187: PASS (1253 bits checked)
   SCAN PASS

Capture and the reset state of the flops are still not simulated.
