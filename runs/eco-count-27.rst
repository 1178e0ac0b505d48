Run 27: the frame count's ECO, not signed off
=============================================

Run 27 is one ``make signoff`` call on a fresh clone of commit f7d3358, the
first commit with the whole ECO of the frame count (specification, ECO: frame
count). Release 1.1's branch of the call ended with SIGNOFF PASS and figures
equal to run 24's. The ECO's branch did not reach sign-off: on the ECO's
layout, sign-off found setup at slow -1.354 ns on the count adder, and the
repair round stops on a setup miss, as planned. Release 1.2 is therefore not
declared, and release 1.1 stays the signed-off release.

Call
----

The clone's ``build`` folder was a link to a new folder that held a copy of
run 25's ``build/flow``, ``build/signoff-routing-base`` and
``build/signoff-routing-eco``, made with ``cp -a``. Run 25 is ``make eco`` on
a fresh clone of ea1a0d1 in an empty folder, started 22:08:44 UTC and ended
01:12:21 UTC with exit status 0. Its ``eco2/6_final.odb`` has the SHA-256
``ca07391d564211fa524373e05f774885fd1a9662f5aada67b30eac3b6f86d4cd`` that
release 1.1 recorded (``runs/release-1.1.rst``, Checksums), so the flow
rebuilt release 1.1's database bit for bit. The content keys of the flow's
stages were equal in the clone, so the call took release 1.1's database
from run 25 and did not rebuild it. ``make eco-count-start`` printed ``PASS
start database ... equals release 1.1's``.

The environment held only ``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and
``PYTHON_EXE``, with an empty home. The call ran from 02:33:06 UTC to
03:38:56 UTC and ended with exit status 2. Our own scratch runs of the ECO
stage shared the machine until about 02:33.

=====================================  ===========  ================================
step                                   end (UTC)    result
=====================================  ===========  ================================
release 1.1 branch: ``signoff run``    03:12:39     SIGNOFF PASS (29 passed)
release 1.1 branch: own checks, views  03:18:25     all passed, VIEWS PASS
patched copy, synthesis, cone          02:34:30     46 changed pins, 190 cells to copy
ECO edit, placement, timing repair     02:35:06     242 cells added, 75 removed
ECO detailed routing                   03:05:34     one DRT-1231 stop, routed again
antenna rounds, fill, report, GDS      03:26:38     2 rounds, 0 violations left
sign-off checks on the ECO layout      03:32:09     setup -1.354 ns, rest passed
repair round ``eco_count2``            03:32:30     stops on the setup miss (FLW-0959)
``signoff run`` of the ECO             03:38:56     SIGNOFF FAIL, no layout to judge
=====================================  ===========  ================================

Release 1.1's branch
--------------------

``signoff run signoff/jsf.toml --record`` ended with SIGNOFF PASS: 29 passed,
and frozen, rebuilt, levels, faults and record had nothing to judge. Every
figure equals run 24's: setup func +0.262, +2.010, +2.984 ns and hold
+0.179, +0.078, +0.021 ns at slow, typ and fast, shift setup +5.581, +6.638,
+7.254 ns, IR drop VDD 0.22% (2.68 mV) at 94.69 mW, 49,156 cells, 1.0253 mm2,
0 DRC. ``make check-clock``, ``check-slices``, ``scan-flush``, ``xcheck``,
``check-floorplan`` and ``views`` passed. The clone's ``runs/signoff.csv``
was changed by the ECO branch's failing ``--record`` and is not committed.

The ECO's branch
----------------

The ECO stage (``make eco-count``) copied 190 cells of the patched
synthesis, added the three registers, 33 buffers on new nets over 400 um, 5
buffers for the kit's fanout limit and the timing repair's buffers, and
removed the 75 cells of release 1.1's count adder that nothing read any more
(``eco_count.txt`` in the variant's results, equal line for line to the
scratch trial on run 24's database). No start cell moved. It routed 551 nets
again before detailed routing, 192 of them because their wires lay over a
new cell, and the router routed the 314 clock nets with a non-default rule
again. With placement parasitics the session's worst setup slack was -0.04 ns.

.. image:: eco-count-27.png
   :width: 600
   :alt: run 27's ECO layout by unit

The picture is run 27's ECO layout (``scripts/layout_picture.py`` on
``eco_count/6_final.odb``).

Sign-off's routing, antenna, parasitics, slack and electrical checks on the
ECO layout (``build/signoff-routing-eco_count``):

==================  ==============================================================
check               result
==================  ==============================================================
routing             pass, 0 violations, 3,928,960 um of wire
antenna             pass
electrical          pass (no slew, capacitance or fanout miss)
hold                func +0.154 slow, +0.086 typ, +0.023 ns fast
setup               func -1.354 ns slow (12 endpoints, -7.283 ns in all), +1.935 typ,
                    +2.946 fast; shift +4.089, +5.820, +6.815 ns
==================  ==============================================================

The worst path runs from ``u_out.counted[0]`` through 25 cells, the new
count adder with the timing repair's buffers, to ``u_out.total[21]``: 8.83 ns
from the register's clock pin to the D pin, with loads of 24 to 73 fF between
the adder's cells. The placement
left out the nets of start registers for every new cell, so the adder's
cells, which read ``u_out.total`` and ``u_out.counted``, were drawn from
the count registers towards the blender and spread over about 1.3 mm. The
repair round then stopped on the setup miss, and ``signoff run
signoff/jsf_eco_count.toml --record`` found no ECO layout to judge.
Of its checks that need no layout, lock, design, size, bench, coverage,
mutants (29 of 30 and 20 of 20, survivor 23 as in release 1.1) and faults
passed, and gate simulation of the patched synthesis passed.

Commit 3c99acb changes the placement: only a cell that also reads start
logic leaves out the nets of start registers, so that the adder stays beside
its registers while the moved flags' logic stays beside the multipliers. On
run 24's database, with placement parasitics, the new paths then read
+0.687 ns at ``u_out.counted[0]`` and -0.047 ns at ``u_out.total[21]``. That
commit has not been through ``make signoff``.

Trials before the call
----------------------

All on run 24's database, with the ECO stage of the day:

* The first trial stopped its detailed routing on DRT-1231 at a new
  register's SCD pin, whose padding the placement had not found (names
  with brackets), and ran past the one-hour limit of its session.
* The second trial, with padding, stopped on DRT-1231 at new cells under
  other nets' wires. From then on, nets whose Metal1 or Metal2 wires or
  Via1 or Via2 cuts lie over a new cell lose their wires.
* The third trial routed (543 nets again, 314 clock nets, two detailed
  routings) and was stopped during its antenna rounds. Sign-off's ``frozen`` check on its
  routed database passed with the 75 removed cells and 3 added registers
  listed, with cells_added 226, cells_removed 75, cells_moved 0 and
  nets_rerouted 15,169 (``scripts/wire_changes.py``: 12,390 nets with changed
  wires, 189 of them with a non-default rule). ``equiv``, ``structure`` and
  ``crossings`` passed on its database before routing.
* The fourth trial, with the new registers beside their data sources,
  found setup -0.285 ns at slow to ``u_out.counted[0]`` and five fanout
  misses in sign-off. The call's commit answered both.
* Holding every untouched net's wires (``make eco-count-hold``) did not
  route clean on this block (specification, ECO: frame count, Routing).

The bench
---------

The patched bench fails on release 1.1's RTL in all twelve runs (``signoff
run signoff/jsf.toml --only design,bench`` with release 1.1's RTL and the
patched model and bench). The first failing line of the edges run:

.. code-block:: none

   test=edges,seed=3: BENCH FAIL [33811.1 ns] frame 3 (finding_2 kind 1 64x12): ring reads count 50 framing 0, model gives count 43 framing 0

and the new contrast-1 frame along rows reads 150 where the model gives 0.
With the patched RTL the bench passes, and the ``faults`` entry of
``signoff/jsf_eco_count.toml`` puts release 1.1's RTL back into the copy on
every sign-off run, where the bench must fail. It did in run 27.
