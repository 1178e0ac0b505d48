ECO routing with held wires
===========================

Purpose
-------

The project's ECO routine (``flow/eco.tcl``) routes the nets that an ECO changed
with ``detailed_route`` on the whole routed database. That call also routes the
314 clock nets with a non-default rule again and moves wires of other nets.
``flow/eco_hold_route.tcl`` routes only a listed set of nets and keeps every
other net's wires as they are, and it fails if they are not.

Operation
---------

The stage reads the input database and writes its DEF. A scratch OpenROAD
session (``flow/eco_hold_scratch.tcl``) reads the kit's LEFs and that DEF, turns
every net that is not listed into a special net and copies its wire shapes into
special wiring, then runs global and detailed routing. The routers then see the
listed nets only and treat all other wires as fixed shapes. The listed nets'
wires are written out as records of ``flow/wire_codec.tcl`` and encoded into the
input database, which is written as the output. The scratch session starts from
the DEF because making nets special in a session read from the ``.odb`` has
crashed it.

The wire shapes come from the database's own path iterator, which draws segments
and vias with their tapers, extensions and non-default widths. The rectangle
patches of regular wiring are not in that iterator, so they are read from their
opcodes. Virtual points draw no shape. Power nets keep their special wiring.

.. list-table:: Interface
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``JSF_HOLD_IN``
     - Database whose listed nets have no wires, their cells placed and legal
   * - ``JSF_HOLD_NETS``
     - File with one listed net name per line
   * - ``JSF_HOLD_OUT``
     - Database written with the listed nets routed
   * - ``JSF_HOLD_DIR``
     - Scratch folder: DEF, records, digests, the router's report
   * - ``JSF_HOLD_LEFS``
     - Optional; the kit's LEFs of ``flow/config.mk`` by default
   * - ``JSF_HOLD_ITERATIONS``
     - Optional; detailed routing iterations, 20 by default
   * - ``JSF_HOLD_RELEASE``
     - Optional; number of held nets that may be released, 0 by default

Checks
------

The stage prints a line starting ``FAIL`` and exits with a nonzero code when

* the scratch routing leaves a violation or a listed net without wires,
* a listed net has no wires in the output,
* any held net's records differ between the input and the written output.

The records of every net (``scripts/wire_records.tcl``) list each opcode of the
decoded wire: paths with layer, type and rule, points with extension, vias and
rectangle patches, with junction numbers, plus the special boxes and vias.
``scripts/hold_compare.py`` reduces them to one SHA-256 digest per net and
compares the digests of all nets that are not listed.

Release of held nets
--------------------

A held wire can cross the pin of a new cell or leave a listed pin no clean
access. With ``JSF_HOLD_RELEASE`` set to a count, the held signal nets that the
router names beside a listed net in a violation lose their wires and join the
listed nets, and the scratch routing runs again, for up to three rounds. Clock
nets with a non-default rule and special nets are never released. Released nets
are named in the log and left out of the comparison.

Test
----

The test input comes from the signed-off layout of release 1.1's second ECO
round (``eco2/6_final.odb``) through ``scripts/eco_hold_case.tcl``. The 30 signal
nets in a window of 40 um around (1090, 100) um whose cells all lie inside it
lose their wires, none of them a clock net, a port net or a net with a
non-default rule. The fill cells in the window go, and three ``sg13g2_buf_1``
each take one load of one of those nets and are legalised with every other cell
locked. The stage then routes 33 nets.

.. list-table:: Results
   :header-rows: 1

   * - Run
     - Listed
     - Held
     - Violations
     - Time
     - Result
   * - 64 iterations, no release
     - 33
     - 48,827
     - 5 (3 spacing, 2 shorts, Metal2)
     - 690 s
     - FAIL
   * - 20 iterations, release of up to 10
     - 33, then 37
     - 48,827, then 48,823
     - 8, then 2 (spacing, Metal2)
     - 377 s
     - FAIL
   * - 20 iterations, release of up to 12, three rounds
     - 33, 37, 39, 41
     - 48,827 to 48,819
     - 8, 2, 1 (release rounds), then 0
     - 679 s
     - Pass, 8 nets released

In the first run the count fell to 5 by the sixth iteration and stayed there.
Both shorts are between the input pin of the new buffer ``eco_hold_buf_2`` and a
held Metal2 wire of ``net21502`` over it. The three spacing violations are
between listed nets and held wires of ``net21503``, ``net21505`` and
``frame_run_min[3]`` next to listed pins. In the second run the 4 nets named in
the first round were released. The second round left two spacing violations on
Metal2 between the released ``net21502`` and the held ``net21506`` and
``net21527``. The iteration count does not bound the result: the routing
oscillated between 5 and 10 violations after the sixth iteration. The third run
allowed three release rounds: 4, 2 and 2 held nets were released, and the last
scratch routing of 41 nets ended with no violation. In the written output all 41
listed nets have wires and none of the 48,821 nets not listed (held nets and the
two supply nets) changed its digest.

Each scratch session takes about 20 s to read the DEF and hold 731,141 shapes,
11 s for pin access and about 10 s for each routing iteration. Both record lists
take about 8 s each.

Check on a bad input
--------------------

``scripts/eco_hold_tamper.tcl`` removed the last record of the held net
``_00000_`` (a rectangle patch) from a copy of the test input. Compared with the
unchanged input, ``scripts/hold_compare.py`` found 1 of 48,829 held nets with
changed wires (45 records before, 44 after) and exited with code 1. The same
input compared with itself gave 0 changed held nets.

Limits
------

* The output has no fill cells where the ECO removed them. The stage does not add
  them again.
* Masks of multiple patterning are not recorded. IHP SG13G2 has none.
* Each routing iteration spends about 10 s outside the few windows with work, so
  the stage is slower than the whole-database routine for small ECOs.
