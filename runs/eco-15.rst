Run 15: what the ECO cost in setup slack
========================================

Sign-off read +0.492 ns of setup slack at slow on run 15's flow layout
(``base``) and +0.113 ns on the ECO's layout (``eco2``, the first ECO
round passed on). We timed the worst paths of both layouts on sign-off's
own parasitics, and each layout's worst paths on the other layout too, to
find what took the 0.379 ns. Paths below are in run 15's build folder,
``/var/cache/jsf-clean3/build``, whose sign-off of ``base`` is in
``signoff-base15/`` and of ``eco2`` in ``signoff/jsf/``.

How we timed
------------

``scripts/eco_paths.tcl`` reads one corner's Liberty, a layout, its SPEF
and ``constraints/func.sdc`` as sign-off does. It reads the parasitics
before and after the SDC, propagates the clocks, turns on on-chip
variation and the recovery, removal and clock-gating checks, writes the
constraints back and compares them with sign-off's ``effective.sdc``. It
reports the five worst setup paths at slow or hold paths at fast, and with
``JSF_PATHS_PAIRS`` also the other layout's five worst paths by the same
start, through and end pins. Each row gives the slack and the clock latency
at launch and capture. For a path from a port, the launch latency is the
clock arrival at the reference pin that ``at_mean_arrival`` chose for the
port's input delay.

Sign-off reads the standard cells from the ORFS platform's copy
(``/opt/orfs/flow/platforms/ihp-sg13g2/lib``, revision 0.1.3) and the SRAM
from a file of its own, equal to the kit's. The kit under ``$PDK_ROOT``
holds standard cells of revision 0.1.4, which the flow reads and the
script takes by default. With
sign-off's files the script gave sign-off's worst slack to the last digit
on all four layout and corner pairs, and its constraints equal
``effective.sdc`` line for line. The tables below use sign-off's files, and
the kit's figures follow in a section of their own.

For ``base`` at slow, with ``eco2``'s worst paths as pairs:

.. code-block:: sh

   B=/var/cache/jsf-clean3/build
   S=build/scratch/ecocost
   JSF_PATHS_LIBERTY="/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
     $B/signoff-base15/liberty/opt/orfs/flow/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" \
   JSF_PATHS_EFFECTIVE=$B/signoff-base15/timing/func/slow_1p08V_125C/effective.sdc \
   JSF_PATHS_LAYOUT=$B/signoff-base15/layout/final.odb \
   JSF_PATHS_SPEF=$B/signoff-base15/parasitics/slow_1p08V_125C.spef \
   JSF_PATHS_CORNER=slow_1p08V_125C JSF_PATHS_OUT=$S/base-slow-so-2 \
   JSF_PATHS_PAIRS=$S/eco2-slow-so-1/paths.tsv \
     openroad -exit -no_init -no_splash -threads 4 scripts/eco_paths.tcl

The other runs change the layout folder (``signoff/jsf`` for ``eco2``) and
the corner (``fast_1p32V_m40C``, with the SRAM's ``fast_1p32V_m55C``). A
first pass without ``JSF_PATHS_PAIRS`` wrote the ``-1`` folders whose
tables the second pass reads. The same runs without ``JSF_PATHS_LIBERTY``
and ``JSF_PATHS_EFFECTIVE`` gave the kit's figures (``-kit-`` folders).
Each session took about 20 seconds.

The script was seen to fail on two bad inputs. Timing ``eco2`` against
``base``'s ``effective.sdc`` stopped with "effective.sdc differs from
.../signoff-base15/timing/func/slow_1p08V_125C/effective.sdc in 646 of 1019
lines", and ``eco2`` with ``base``'s SPEF stopped with "38 of 381 drivers
with a load and 83 drivers in part without parasitics". Both exited with
status 1. In ``sta`` with ``base``'s netlist (``layout/final.v``) and
``effective.sdc`` as the SDC, it gave the same five rows as in openroad.
Read in sta, ``func.sdc`` itself picks other reference pins, since the
helper that places the port budgets can tell the SRAMs apart only through
the database, and the script stopped on the difference.

The same paths before and after
-------------------------------

Setup at slow, from ``base-slow-so-2`` and ``eco2-slow-so-2``. All start
at BIST input ports, so the launch latency is that of the reference pin,
``u_trace.row_match[1]$_DFF_P_/CLK`` in ``base`` and
``u_pixwin.row_pairs[1102]$_DFF_P_/CLK`` in ``eco2``.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack base
     - slack eco2
     - launch base
     - launch eco2
     - capture base
     - capture eco2
   * - ``bist_din[57]``
     - ``g_memory[0]`` ``A_BIST_DIN[57]``
     - +0.4923
     - +0.1135
     - 2.3254
     - 2.3026
     - 2.0316
     - 1.9740
   * - ``bist_din[57]``
     - ``g_memory[1]`` ``A_BIST_DIN[57]``
     - +0.4945
     - +0.1158
     - 2.3254
     - 2.3026
     - 2.0321
     - 1.9746
   * - ``bist_din[56]``
     - ``g_memory[0]`` ``A_BIST_DIN[56]``
     - +0.5233
     - +0.6294
     - 2.3254
     - 2.3026
     - 2.0316
     - 1.9740
   * - ``bist_din[56]``
     - ``g_memory[1]`` ``A_BIST_DIN[56]``
     - +0.5267
     - +0.6329
     - 2.3254
     - 2.3026
     - 2.0321
     - 1.9746
   * - ``bist_din[58]``
     - ``g_memory[0]`` ``A_BIST_DIN[58]``
     - +0.5383
     - +0.1491
     - 2.3254
     - 2.3026
     - 2.0316
     - 1.9740
   * - ``bist_din[58]``
     - ``g_memory[1]`` ``A_BIST_DIN[58]``
     - +0.5424
     - +0.1533
     - 2.3254
     - 2.3026
     - 2.0321
     - 1.9746
   * - ``bist_bm[57]``
     - ``g_memory[0]`` ``A_BIST_BM[57]``
     - +0.8273
     - +0.4229
     - 2.3254
     - 2.3026
     - 2.0316
     - 1.9740

Hold at fast, from ``base-fast-so-2`` and ``eco2-fast-so-2``. The first
five are ``base``'s worst, the others ``eco2``'s. ``u_codewin.live_raw`` is
shortened to ``live_raw``, and the BIST ports' reference pin is
``u_pixwin.row_pairs[1241]$_DFF_P_/CLK`` in ``base`` and
``row_codes[7]$_SDFF_PN0_/CLK`` in ``eco2``.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack base
     - slack eco2
     - launch base
     - launch eco2
     - capture base
     - capture eco2
   * - ``live_raw[83]``
     - ``live_raw[75]`` SCD
     - +0.0198
     - +0.3196
     - 0.8410
     - 0.8735
     - 1.0402
     - 1.0112
   * - ``live_raw[83]``
     - ``live_raw[75]`` D
     - +0.0223
     - +0.3196
     - 0.8410
     - 0.8735
     - 1.0402
     - 1.0112
   * - ``live_raw[82]``
     - ``live_raw[74]`` SCD
     - +0.0226
     - +0.3197
     - 0.8410
     - 0.8735
     - 1.0402
     - 1.0112
   * - ``live_raw[85]``
     - ``live_raw[77]`` SCD
     - +0.0242
     - +0.3233
     - 0.8414
     - 0.8739
     - 1.0403
     - 1.0112
   * - ``live_raw[82]``
     - ``live_raw[74]`` D
     - +0.0250
     - +0.3197
     - 0.8410
     - 0.8735
     - 1.0402
     - 1.0112
   * - ``bist_din[2]``
     - ``g_memory[6]`` ``A_BIST_DIN[2]``
     - +0.0717
     - +0.0355
     - 0.9348
     - 0.9446
     - 1.0293
     - 1.0508
   * - ``bist_din[0]``
     - ``g_memory[6]`` ``A_BIST_DIN[0]``
     - +0.0898
     - +0.0431
     - 0.9348
     - 0.9446
     - 1.0293
     - 1.0508
   * - ``u_lhc.g_queue[6].queue[66]``
     - ``u_lhc.g_queue[4].queue[172]`` SCD
     - +0.0880
     - +0.0463
     - 0.8721
     - 0.8463
     - 0.9945
     - 1.0128
   * - ``bist_din[0]``
     - ``g_memory[7]`` ``A_BIST_DIN[0]``
     - +0.0961
     - +0.0475
     - 0.9348
     - 0.9446
     - 1.0298
     - 1.0518
   * - ``row_codes[1]``
     - ``slot_tag[0]`` SCD
     - +0.0645
     - +0.0490
     - 0.9253
     - 0.9440
     - 1.0918
     - 1.1243

Latencies are in ns. The worst setup path is the same in both layouts, and
four of its neighbours lost 0.38 to 0.40 ns with it, while ``bist_din[56]``
gained 0.106 ns.

The worst setup path
--------------------

On ``bist_din[57]`` to ``A_BIST_DIN[57]`` of ``g_memory[0]``, the 0.3788 ns
splits as follows (from ``paths.rpt``, ``# worst 1`` of each layout).

.. list-table::
   :header-rows: 1

   * - part
     - base (ns)
     - eco2 (ns)
     - slack change (ns)
   * - data, port to SRAM pin
     - 4.7561
     - 5.1044
     - -0.3483
   * - of which ``place25117/A`` to ``wire25774/X``
     - 1.4583
     - 1.8095
     - -0.3512
   * - capture latency
     - 2.0316
     - 1.9740
     - -0.0576
   * - launch latency (reference pin)
     - 2.3254
     - 2.3026
     - +0.0228
   * - SRAM setup term
     - 0.7925
     - 0.7966
     - +0.0041

The data path took 92% of the loss. Its lines in ``base``:

.. code-block:: text

     2  135.9532    0.2292    0.3147    8.4916 ^ place25118/X (sg13g2_buf_4)
                    0.2301    0.0119    8.5035 ^ place25117/A (sg13g2_buf_1)
     2   98.8001    0.6274    0.6085    9.1120 ^ place25117/X (sg13g2_buf_1)
                                                 net25116 (net)
                    0.6287    0.0243    9.1364 ^ place25116/A (sg13g2_buf_4)
     1  143.0604    0.2472    0.5338    9.6701 ^ place25116/X (sg13g2_buf_4)
                    0.2542    0.0344    9.7045 ^ wire25774/A (sg13g2_buf_8)

and in ``eco2``:

.. code-block:: text

     2  139.2690    0.2344    0.3175    8.4679 ^ place25118/X (sg13g2_buf_4)
                    0.2353    0.0122    8.4801 ^ place25117/A (sg13g2_buf_1)
     2  154.0559    0.9727    0.8525    9.3326 ^ place25117/X (sg13g2_buf_1)
                                                 net25116 (net)
                    0.9747    0.0390    9.3715 ^ place25116/A (sg13g2_buf_4)
     1  143.3086    0.2549    0.6161    9.9876 ^ place25116/X (sg13g2_buf_4)
                    0.2645    0.0404   10.0281 ^ wire25774/A (sg13g2_buf_8)

``place25117``, an ``sg13g2_buf_1`` from placement's repair, drives
``net25116`` (about 590 um) across the SRAM strip. Its load rose from 98.8 to
154.1 fF, its delay by 0.244 ns, and the slower edge (0.63 to 0.97 ns)
cost ``place25116`` another 0.082 ns. The net kept its pins, and no hold
cell or diode sits on this path in either layout.

Why net25116 gained 55 fF
-------------------------

The ECO routed ``net25116`` again. In ``base`` its long Metal5 runs lie at
y = 1170.12 to 1176.42 um. In ``eco2`` it runs from x = 1437 um on the
middle one of three adjacent Metal5 tracks (0.42 um pitch), between
``net25387`` (``bist_bm[57]``) and ``net25112`` (``bist_din[58]``), each
driven by an ``sg13g2_buf_1`` too. From ``layout/final.def`` of ``eco2``:

.. code-block:: text

   - net25387   NEW Metal5 ( 1430400 1168860 ) ( 1589160 * )
   - net25116   NEW Metal5 ( 1437120 1169280 ) ( 1585880 * )
   - net25112   NEW Metal5 ( 1437600 1169700 ) ( 1582600 * )

Sign-off's SPEF (``C_UNIT 1.12 PF``) shows the change. We summed section
``*11594`` (``net25116``) of ``parasitics/slow_1p08V_125C.spef`` in each
layout's sign-off folder, in all and by the net on the other side of each
coupling capacitance:

.. code-block:: sh

   awk '$1 == "*D_NET" && $2 == "*11594" {on = 1; total = $3} on && /^\*CAP/ {cap = 1}
        on && /^\*RES/ {exit} cap && NF == 4 {coupled += $4} cap && NF == 3 {ground += $3}
        END {printf "total %.1f ground %.1f coupled %.1f fF\n", total * 1120, ground * 1120, coupled * 1120}' SPEF
   awk '/^\*NAME_MAP/ {map = 1} /^\*PORTS/ || /^\*D_NET/ {map = 0} map && /^\*[0-9]+ / {name[$1] = $2}
        $1 == "*D_NET" && $2 == "*11594" {on = 1} on && /^\*CAP/ {cap = 1} on && /^\*RES/ {on = 0; cap = 0}
        cap && NF == 4 {split($2, a, ":"); split($3, b, ":"); other = a[1] == "*11594" ? b[1] : a[1]; sum[other] += $4}
        END {for (n in sum) printf "%.1f fF %s\n", sum[n] * 1120, name[n]}' SPEF | sort -rn | head -2

============  ===========  ============  =============  ========================================
layout        total (fF)   ground (fF)   coupled (fF)   largest coupling (fF)
============  ===========  ============  =============  ========================================
base          91.5         54.0          37.6           ``capture[359]`` 18.1, ``net25112`` 10.7
eco2          146.8        37.6          109.2          ``net25387`` 56.4, ``net25112`` 35.8
============  ===========  ============  =============  ========================================

The timer counts coupling capacitance to ground, as sign-off does, and
adds the pin loads to reach the 98.8 and 154.1 fF of the report. The
same bundle explains ``bist_din[58]`` (``place25113``, 126.8 to 154.9 fF,
+0.144 ns) and ``bist_bm[57]`` (``place25388``, 84.7 to 146.4 fF, +0.271
ns), and ``bist_din[56]`` (``place25121``, 118.1 to 94.2 fF) gained from
its new route.

``net25116`` is one of many nets that the ECO routed again. We compared
the wire segments (vias and patches left out) of every net with the same
pins in two DEF files:

.. code-block:: python

   import re, sys

   def wires(path):
       nets = {}
       text = open(path).read()
       body = text[text.index('\nNETS '):text.index('\nEND NETS')]
       for record in body.split(';')[1:-1]:
           head, _, route = record.partition('+ ROUTED')
           segments = re.findall(r'(\w+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)', route)
           nets[head.split()[1]] = (re.findall(r'\( \S+ \S+ \)', head), set(segments))
       return nets

   before, after = wires(sys.argv[1]), wires(sys.argv[2])
   same = [name for name in after if name in before and before[name][0] == after[name][0]]
   print(len(same), 'nets with the same pins,', len([name for name in same if before[name][1] != after[name][1]]), 'with other wires')

The files are the flow's results in ``flow/results/ihp-sg13g2/jsf/``, and
``write_def`` ran in openroad on the databases named.

.. list-table::
   :header-rows: 1

   * - DEF files compared
     - nets with the same pins
     - of them with other wires
   * - ``base/6_final.def`` and ``eco/6_0_eco_route.odb`` (first ECO session)
     - 47,801
     - 15,058
   * - ``eco/6_0_eco_route.odb`` and ``eco2/6_final.def`` (antenna session)
     - 47,834
     - 474
   * - ``base/6_final.def`` and ``eco2/6_final.def``
     - 47,756
     - 15,117
   * - ``base/6_final.def`` and ``base/6_final.odb``
     - 47,841
     - 0

The last row shows that the comparison finds no change where there is
none. Of the 47,841 nets, the first ECO session gave 15,058 new wires, and
at most 344 of those had lost their wires by the ECO's own commands (the
300 clock nets with a non-default rule and the 44 nets on which detailed
routing stopped with DRT-1010). The detailed router runs with ``-verbose
0``, so its log does not say why it laid the other nets again.

The ECO session printed "worst slack max 0.69" before and after its
routing (``6_0_eco.log``). Both come from the parasitics it extracted at
its start, since ``flow/eco.tcl`` does not extract again, so the session
did not see the loss.

Clock latency
-------------

The clock paths took 0.035 ns of the 0.379 ns: the capture latency at
``g_memory[0]`` fell by 0.0576 ns and the reference pin's by 0.0228 ns.
The ECO routed the 300 clock nets with a non-default rule again. The
loads of the trunk and H-tree nets on this path fell (``clock_trunk_east_1`` 239.9 to 207.9 fF, ``clock_h1_0`` 148.0
to 128.0 fF), and single wires changed by up to 0.046 ns. The capture
branch in ``base``:

.. code-block:: text

                    0.1253    0.0213    8.9178 ^ clock_h1_0/A (sg13g2_buf_16)
     9  238.5493    0.1033    0.1522    9.2510 ^ clock_h2_0/X (sg13g2_buf_16)
                    0.1772    0.0681    9.3191 ^ clock_balance_98/A (sg13g2_dlygate4sd3_1)
     1   16.8723    0.1384    0.6758    9.9948 ^ clock_balance_98/X (sg13g2_dlygate4sd3_1)

and in ``eco2``:

.. code-block:: text

                    0.1447    0.0494    8.9150 ^ clock_h1_0/A (sg13g2_buf_16)
    10  231.7821    0.1106    0.1683    9.2659 ^ clock_h2_0/X (sg13g2_buf_16)
                    0.1187    0.0222    9.2881 ^ clock_balance_98/A (sg13g2_dlygate4sd3_1)
     1   16.9010    0.1385    0.6484    9.9365 ^ clock_balance_98/X (sg13g2_dlygate4sd3_1)

Antenna repair put diodes on two of these nets, as the fanout column
shows (``clock_h2_0`` 9 to 10, ``clock_h2_2`` 7 to 11). At 1.1 fF each
(``sg13g2_antennanp``), they weigh little against the 6.8 and 25.1 fF
that the two nets lost in all. At fast, the latencies in the hold table
moved by -0.029 to +0.033 ns. On ``bist_din[2]`` to ``g_memory[6]``, the
capture latency rose by 0.0215 ns and a sharper data edge at the SRAM pin
raised its hold term from 0.3009 to 0.3129 ns, which took the slack from
+0.0717 to +0.0355 ns.

Hold cells
----------

The first ECO session read hold at -0.013 ns and added 38
``sg13g2_dlygate4sd3_1`` cells (``hold27332`` to ``hold27371``). They
drive 53 register pins, found from their fanout in ``eco2``'s database.
Sign-off's slack lists (``timing/func/*/sta.tsv``) give those pins at
least +0.0198 ns of hold at fast in ``base``, so sign-off saw no miss
there, and at least +6.574 ns of setup at slow in ``eco2``. None of the 38
cells is on a path in the setup tables above. They took no setup slack
that matters, and they lifted hold on ``live_raw`` to about +0.32 ns.

The script reproduced the ECO's figure with the kit's Liberty on
``base/6_final.odb`` and the ECO's own extraction
(``JSF_PATHS_SPEF=.../eco/6_0_eco_start.spef``, folder
``base-fast_1p32V_m40C-flowrc``): -0.0130 ns at ``live_raw[75]`` SCD.
On sign-off's parasitics the same path reads -0.0077 ns with the kit's
Liberty and +0.0198 ns with sign-off's. The Liberty accounts for 0.028 ns
of the difference and the extraction for 0.005 ns.

The kit's Liberty
-----------------

The two revisions differ in some 1,800 rows of delay and constraint tables
and in pin capacitances (``diff`` of the two fast files). On sign-off's
parasitics, the script gave (``-kit-2`` folders):

=================================  ===========  ===========
worst slack (ns)                   base         eco2
=================================  ===========  ===========
setup at slow, sign-off Liberty    +0.4923      +0.1135
setup at slow, kit Liberty         +0.4334      +0.0482
hold at fast, sign-off Liberty     +0.0198      +0.0355
hold at fast, kit Liberty          -0.0077      -0.0049
=================================  ===========  ===========

The ECO cost 0.385 ns of setup with the kit's file and 0.379 ns with
sign-off's. With the kit's file, ``eco2`` misses hold at fast by 0.0049 ns
on ``bist_din[2]`` to ``g_memory[6]``, where sign-off reads +0.0355 ns.

Conclusion
----------

The ECO took the 0.379 ns by routing data nets again, not by its hold
cells or diodes. On the worst path, ``net25116`` (``bist_din[57]``) came
back on the Metal5 track between two other BIST nets, which raised its
coupling capacitance from 37.6 to 109.2 fF and cost 0.351 ns behind an
``sg13g2_buf_1``. The new routes of the clock nets cost another 0.035 ns,
and the SRAM's setup term gave 0.004 ns back. The ECO's first session gave
new wires to 15,058 nets, of which it had removed the wires of at most
344, and it judged its result on the parasitics from before its routing.

For the flow, we propose:

1. Keep the routing of every net the ECO does not change, the clock nets
   included. ``flow/eco_unroute.tcl`` now removes the clock nets' wires
   before each detailed routing call, because the router read Metal1
   spacing violations on their tapered pin wires, so keeping them needs
   another answer to that problem.
2. Extract again after the ECO's routing and time the result as sign-off
   does (this script, with sign-off's Liberty), and compare the worst
   paths with the input layout before passing the layout on.
3. Let hold repair act only where sign-off's timing of the input layout
   shows a miss. Timing on sign-off's parasitics (``JSF_ECO_SPEF``) alone
   would not have stopped the 38 cells, since the kit's Liberty still
   reads -0.0077 ns on that path.
4. Three BIST nets cross the SRAM strip behind an ``sg13g2_buf_1``
   (``place25117``, ``place25113``, ``place25388``), and 55 fF more load
   cost ``place25117`` 0.244 ns. A stronger driver from placement's repair
   would make them much less sensitive to where the router lays them.

Not done
--------

We changed no flow script and ran no ECO, so none of the proposals is
tried. The tables cover the ``func`` mode at slow (setup) and fast (hold)
only, not ``shift`` or ``typ``. We did not find why the detailed router
laid 15,058 nets again. No crosstalk analysis ran, as in sign-off. Which
Liberty revision the project should time with is open: the flow reads the
kit's 0.1.4 and sign-off the platform's 0.1.3, and with the kit's file
``eco2`` misses hold by 0.0049 ns.
