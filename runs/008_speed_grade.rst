.. ===========================================================================
.. 008_speed_grade.rst   Speed grade brambling_1250 at 0.800 ns
.. ===========================================================================

======================================
Run 008: speed grade brambling_1250
======================================

1 Run
=====

The grade is the base revision's RTL with the functional constraints at
0.800 ns, built by ``make final-1250`` at 8 threads from the settings of
``flow/brambling_1250.mk``. Those override the base's in three places
only: the functional constraints, the synthesis margin (110 ps, which
keeps the base's 665 ps target) and the outline, fixed at the base's
coordinates. Every other setting, script and repair of the flow is the
base's. One attempt was run, and it met 0.800 ns, so no SLVT rule,
placement fence or grade-only RTL patch was tried (plan, section 12).

The first synthesis of the grade is close to the base's, as the following
table shows. The base's figures are those of the release 1.1 build.

=============================  ==========  ==========
Figure                         Base        Grade
=============================  ==========  ==========
Synthesis target               665 ps      665 ps
Cells                          67,466      67,528
Cell and macro area            15,786.2    15,787.1
                               um2         um2
Starting utilization           48.0%       47.99%
Die                            259.74 x    259.74 x
                               129.87 um   129.87 um
=============================  ==========  ==========

The cell count here is that of the unit report (``synth/units.txt``).
The sign-off counts 67,514 synthesized cells for the grade.

2 Stages
========

The flow's own figures of each stage are given in the following table,
beside those of the base at 0.840 ns. Placement is timed with ideal
clocks, the later stages with the built tree.

=============  ============  ============  ========  ========  =====
Stage          Base WNS,     Grade WNS,    Grade     Overflow  SLVT
               840 ps        800 ps        hold FF
=============  ============  ============  ========  ========  =====
Placement      +29.7 ps      -33.6 ps      -         -         2.4%
Clock tree     +16.3 ps      +23.2 ps      +5.1 ps   -         1.6%
Global route   +15.6 ps      +12.6 ps      +7.2 ps   1         1.4%
Detailed       +13.3 ps      +24.7 ps      +6.3 ps   -         1.4%
route
Final          +13.3 ps      +24.7 ps      +6.3 ps   -         1.4%
=============  ============  ============  ========  ========  =====

The placed endpoints, grouped by class, are given in the following table
(worst slack at SS with the stage's estimates, from a scratch timing
session on each placed database that is not part of the flow).

====================================  ==========  ==========  =========  =======
Class (unit of the endpoint)          Endpoints   Base        Grade      Failing
====================================  ==========  ==========  =========  =======
Option walk                           3,336       +29.7 ps    -33.6 ps   1
Option network compare and select     10,317      +65.4 ps    +53.0 ps   0
Table read to verdict                 1,491       +44.2 ps    +96.4 ps   0
Carry loops                           896         +62.2 ps    +59.3 ps   0
Port registers and head-out pins      3,947       +113.7 ps   +99.8 ps   0
Other units                           12,142      +72.7 ps    +39.8 ps   0
====================================  ==========  ==========  =========  =======

One endpoint failed at placement, ``u_option_walk.state_rank6[60]``,
from ``pair_code_rank5[39]`` through 13 cells of the walk's select logic.
The last 31.5 ps of the path are the wire into the endpoint behind a
slew buffer, and the next endpoint had +10.4 ps. The flow's repair after
the tree resized and buffered that cone against the 0.800 ns constraints,
and from the clock tree on no endpoint failed. The base layout's repair
had met 0.840 ns with room to spare and stopped there, which is why the
grade ends with more slack at the flow's last stage than the base has.

Global routing left one gcell edge over the router's reserve with free
tracks, and none short of tracks (the base's run left none). Detailed
routing left no marker, and the repair stage on the routed database
changed two cells and rerouted three nets.

3 Clock and ECO room
====================

The grade's tree has 1,288 cells against the base's 1,064, and the port
registers hang on 103 leaf nets against 64. The mean clock arrival at the
port registers is given in the following table (``make
clock-arrival-1250``, final layouts).

=======  ==========  ==========  ========
Corner   Base        Grade       Delta
=======  ==========  ==========  ========
SS       316.7 ps    324.3 ps    +7.6 ps
FF       186.9 ps    191.8 ps    +4.9 ps
=======  ==========  ==========  ========

Both are within the 10 ps that the grade is held to. The check refused a
clock report with the port registers 15 ps later at FF.

The room kept for the ECO (``make eco-room-1250``) is given in the
following table. Fillers and decaps count as free.

==============  ===========  ===========  ============  ============
Region          Free, base   Free, grade  Leaf fan-out  Leaf fan-out
                                          max, base     max, grade
==============  ===========  ===========  ============  ============
West channel    55.6%        56.0%        43            29
Centre channel  81.0%        83.8%        40            23
East channel    76.8%        73.0%        32            22
Spine           59.4%        59.0%        40            41
==============  ===========  ===========  ============  ============

4 Sign-off
==========

The grade was signed off three times, as the following table shows. Runs
8b and 8c started from a clean checkout with an empty build folder, and
each built the grade's layout again at 8 threads. Every run gave the
same figures.

=====  =========  ===================================  =========================================
Run    Commit     Command                              Verdict
=====  =========  ===================================  =========================================
8a     d9fd3ca    ``make signoff-1250``                28 checks passed, record failed: no row
                                                       for the grade yet
8b     bf03ca6    ``make signoff-1250                  ``SIGNOFF PASS``, 28 passed, record not
                  SIGNOFF_FLAGS=--record``             applicable; rows written to
                                                       ``runs/signoff.csv``
8c     b0ec478    ``make signoff-1250                  stopped unfinished, because the release
                  SIGNOFF_FLAGS=--release``            run 009 signs the grade off with the
                                                       release bars
=====  =========  ===================================  =========================================

The lines below are from run 8b, with the notes left out.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 1604 s
   PASS  coverage     3 of 3 items passed, 878 s
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  mutants      2 of 2 items passed, 2582 s
   PASS  exceptions   3 of 3 items passed, 3134 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS brambling_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN-SHIFT PASS: 16 chains, 15250 flops, shortest 953, longest 954
   PASS  slvt_share  1.4% of 89124 standard cells are SLVT, limit 35%
   signoff-1250: 0 of 3 steps failed

Run 8a gave the same figures and failed only the record:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for brambling_1250: run once with --record, and commit it
   figures: bench_cycles=4416 bench_head_rate_mpps=625 bench_beat_rate_gbps=640 bench_verdict_latency_cycles=14
     synth_cells=67514 die_area_um2=33732 cell_area_um2=12665 power_mw=183.91 period_ns=0.8
     setup_slack_ns=0.031669 hold_slack_ns=0.004176

A run of the bench, size, routing, power and timing checks with
``--record`` was started after run 8a and stopped unfinished, because a
whole run with ``--record`` took about as long. Run 8b was started once before and was killed by
the machine when it ran out of memory, because a whole sign-off of the
base had been started beside it by mistake.

The sign-off's figures against the base's (run 007) are given in the
following table.

===============================  ===============  ===============
Figure                           Base             Grade
===============================  ===============  ===============
Period                           0.840 ns         0.800 ns
Setup at SS                      +22.9 ps         +31.7 ps
Hold at FF, every mode           +5.4 ps          +4.2 ps
Hold at SS                       +17.7 ps         +21.1 ps
Scan clock setup at SS           +2.61 ns         +2.61 ns
Head and beat rate               595.24 Mpps,     625 Mpps,
                                 609.52 Gb/s      640 Gb/s
Latency                          14 cycles        14 cycles
Power at the workload (TT)       175.6 mW         183.9 mW
Static IR drop                   1.46% VDD,       1.51% VDD,
                                 2.01% VSS        2.09% VSS
SLVT share                       2.6%             1.4%
Cell area                        12,577.5 um2     12,664.8 um2
===============================  ===============  ===============

The hold slack at FF is thinner than the base's. It is the same in
``func``, ``shift`` and ``capture``, and the flow's hold repair, which
runs at FF with a 5 ps margin, left it there. The grade ends with less
SLVT than the base (1.4% against 2.6%). Whether any of it lies on the
scan inputs or the port registers, whose hold is tight, was not traced.

5 Views
=======

``make handoff`` builds the grade's views as the base's, from its own
functional constraints, and ``handoff-lef-compare-1250`` finds its
abstract equal to the base's: the outline, and 1,159 pins with 3,561
lines of direction, use, layer and shape. The test with ``in_data[0]``
moved by two tracks was refused. The abstract matches the grade's DEF
and GDS (1,243 pin shapes and 1,161 labels), as the base's does.

With the base's margins the grade's ``shift`` and ``capture`` views were
up to 2.5 ps optimistic against the sign-off of run 8a (``scan_in[0]``
setup at TT, ``scan_out[14]`` hold at SS), and the input hold of ``func``
at FF 1.1 ps. The grade has its own rows of margins now, the base's plus
that optimism rounded up, and one ps more on input hold in ``func`` at SS
and TT. The comparisons after that change are given in the following
table, each over 41,508 arcs of 1,157 ports.

====================================  =========================  =======================
Comparison                            Closest arc                Verdict
====================================  =========================  =======================
Views against the layout tool's flat  0.2 ps pessimistic         none over 1 ps
timing                                (``in_count[2]`` setup,    optimistic
                                      ``func`` SS)
Views against the sign-off's flat     0.0 ps (``in_data[74]``    none over 1 ps
timing (run 8a)                       hold, ``func`` SS)         optimistic
====================================  =========================  =======================

Pessimism above 10 ps, printed with its cause, reaches 14.9 ps on 17
input hold arcs.

6 Not run or not checked
========================

* No second or third layout attempt was needed, so the SLVT limit on
  critical cones and the placement of the carry loops' trees were not
  tried.
* While the first sign-off ran, the grade's layout was rebuilt by a
  mistaken call of a grade target at another thread count and then at 8
  threads again. The rebuilt final DEF equals the one that the sign-off
  exported at its start, apart from the tool's header line.
* The class table above comes from a scratch timing session, not from a
  script of the project.
* The base and the ECO revision were not signed off again in this run.
  Their layouts were rebuilt from an empty build folder with the flow of
  this run's commits, and their final DEFs equal those of release 1.1
  byte for byte. Release 1.2 (run 009) then signed off all three
  levels.
