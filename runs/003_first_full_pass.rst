.. ===========================================================================
.. 003_first_full_pass.rst   First full pass to GDS and sign-off
.. ===========================================================================

============================================
Run 003: first full pass to GDS and sign-off
============================================

1 Runs
======

Each run took the frozen RTL (``rtl/`` of commit ``cdb67d8``, synthesis
stamp ``6a0d9c6e8d37``) from synthesis through scan, placement, clock tree,
repair at SS and FF, global and detailed routing, fill and GDS (``make
final``, 8 threads), and then through the whole sign-off in both modes
(``signoff run signoff/brambling.toml``, 8 cores). The runs are given in
the following table.

=====  =========  ========================================  ===============================================
Run    Commit     Change                                    Sign-off
=====  =========  ========================================  ===============================================
3a     (earlier)  first layout, no M8 over the head buffer  FAIL: ir (VDD 28%, VSS 34%), electrical
                  row                                       (10 pins at 0.327 ns), record
3b     f1b14fd    M8 mesh over the whole core               FAIL: ir (VDD 3.77%, VSS 3.67%), electrical
                                                            (10 pins at 0.330 ns), record
3c     39d9d21    head buffer macro grid, repair stage on   FAIL: ir (VDD 2.48%, VSS 3.57%)
                  the routed database, hold repaired after
                  slew repair
3d     5057927    M8 pairs doubled over the head buffer     PASS (28 checks passed)
                  row
=====  =========  ========================================  ===============================================

Run 3a was made on an earlier build machine, and its sign-off folder was
not kept, so its figures are those read from the sign-off output at the
time. Runs 3b and 3c were made from a second work tree of their commits
(``build/signoff/full1`` and ``full2``), where the sign-off could not
compare the locked limits and reported lock as not applicable. Run 3d is
``make signoff`` in the project's own tree (``build/signoff/full``).

The flow's own figures of each stage of runs 3c and 3d are given in the
following table, timed with the flow's extraction after routing (``make
final`` appends them to ``build/flow/runs.txt``).

=====  =========  =======  =======  ==========  ==========  ========  =====  ========  ======
Run    Stage      WNS ps   TNS ps   Hold FF ps  Hold SS ps  Overflow  DRC    Cell um2  Cells
=====  =========  =======  =======  ==========  ==========  ========  =====  ========  ======
3c     place      +31.1    0.0      -           -           -         -      11,278    73,347
3c     cts        +4.8     0.0      +5.5        +15.3       -         -      12,523    87,748
3c     grt        +10.6    0.0      +7.7        +19.2       1         -      12,771    90,523
3c     route      +17.7    0.0      +6.0        +19.6       -         0      12,771    90,523
3c     final      +17.4    0.0      +5.9        +19.6       -         0      12,771    90,525
3d     place      +29.7    0.0      -           -           -         -      11,278    73,348
3d     cts        +16.3    0.0      +5.3        +17.9       -         -      12,402    86,363
3d     grt        +15.6    0.0      +6.2        +20.7       0         -      12,578    88,398
3d     route      +13.3    0.0      +5.3        +17.9       -         0      12,578    88,398
3d     final      +13.3    0.0      +5.3        +17.9       -         0      12,578    88,398
=====  =========  =======  =======  ==========  ==========  ========  =====  ========  ======

The overflow of 1 in run 3c is one gcell edge on M6 one track over the
router's reserve, with free tracks left, so detailed routing started. Run
3d has none. Its utilization at the final stage is 57.3% and its SLVT
share 2.6%. The clock tree of run 3d has 953 buffers against 1,409 in run
3c, on the same netlist and tree settings. The placement moved with the
grid, and the cause of the smaller tree was not studied further.

2 Power grid and drop
=====================

In run 3a the head buffer row and the port band above it had no M8, so
that no via stack would take M6 tracks over the row. Their current ran
down M5 straps of 0.12 um, about 5 ohm/um, for up to 45 um to the nearest
M8 pair, and sign-off read 28% drop on VDD and 34% on VSS at the head
buffer macros. The M8 pairs now stand every 10.8 um over the whole core
(commit ``f1b14fd``). Their via stacks take 13 of the 437 M6 tracks over
the row, which the floorplan check reports.

Run 3b then read 3.77% and 3.67%, still worst at the head buffer macros,
whose current entered M8 through the core's narrow straps:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2497 s
         fail drop/VDD: 3.7654 % (at most 3), 26.4 mV at u_head_buffer.u_slot6.u_macro (217.858, 106.8)
         fail drop/VSS: 3.6726 % (at most 3), 25.7 mV at u_head_buffer.u_slot4.u_macro (163.48, 106.8)

The cells around those macros read about 13 mV, so half of the drop was
the macros' own path. Each head buffer macro now has a macro grid like the
tables', four 0.504 um M5 straps per net joined to its M4 pins and to the
M8 pairs over it (commit ``d0c1745``). An analysis of the placed database
with the sign-off's instance powers of run 3b, made outside the flow with
the layout tool's grid analysis and the sign-off's sheet resistances,
gave 3.17% worst drop with the old grid and 1.18% with the new one.
Run 3c then passed VDD with 2.48% but read 3.57% on VSS, again at a head
buffer macro, while the cells around the macros read under 8 mV:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2529 s
         fail drop/VSS: 3.5731 % (at most 3), 25 mV at u_head_buffer.u_slot1.u_macro (41.872, 106.8)

With M8 pairs 10.8 um apart, each 28 um macro met two straps of one net
and three of the other. A second set of pairs, a quarter pitch above the
mesh, now stands over the row alone (commit ``5057927``), so each macro
meets about five straps of each net. The same analysis gave 8.0 mV on VSS
and 4.6 mV on VDD in place of 14.1 and 8.3. The via stacks under these
straps take 25 of the 437 M6 tracks over the row.

Run 3d passed ir with 1.46% on VDD and 2.01% on VSS:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2710 s
         drop/VDD: 1.4583 % (at most 3), 10.2 mV at u_head_buffer.u_slot0.u_macro (14.656, 106.8)
         drop/VSS: 2.0126 % (at most 3), 14.1 mV at u_head_buffer.u_slot1.u_macro (41.872, 106.8)

3 Slew and hold
===============

Both sign-off runs 3a and 3b found ten pins over the 0.32 ns slew limit at
SS, all on one net of the ``scan_en`` buffer tree, where an INVx1 drives
ten inverters. Both modes hold ``scan_en`` constant, so the flow's repair
never timed that tree, but the tester switches it. The repair stage on the
routed database (``flow/eco.tcl``, commit ``5e473ce``) times the extracted
layout with ``scan_en`` live, repairs slew to a 10% margin, legalizes only
new and resized cells and routes only the nets that changed. On run 3b's
layout it resized that inverter and routed two nets again. In run 3c it
changed 3 cells and routed 4 nets, with no router marker.

The new grid moved placement, and in the first build of run 3c the slew
repair after global routing upsized the table write data drivers that
hold repair had just padded. Hold at FF fell to -11.6 ps into option table
2:

.. code-block:: text

   u_config_decoder.cfg_data[21]/CLK (SDFHx1)       175.6
   u_policy_lookup._1356_/Y (INVx6)                 226.4
   hold22358/Y (BUFx2)                              262.2
   u_policy_lookup.u_option_table2.u_macro/wd_in[21] 262.9   required 274.6
   slack (VIOLATED)                                 -11.6

Hold is now repaired once more after that slew repair (commit
``111b8bc``), which gave +7.7 ps at global route and +5.9 ps at the final
stage. The repair stage also repairs hold, but only when a path is short
of its 5 ps margin. Without that condition, one trial padded 4,765
endpoints that already met hold with 1,858 buffers.

4 Clock tree
============

The tree is built of LVT buffers with a skew bound of 25 ps. The macro
clock pins are taken off the net before the tree and hung on ungated
leaves after it. The arrivals of runs 3c and 3d, from ``make final``'s
clock report, are given in the following table.

=====  =======  ==========  ===========  ===========  ===============================
Run    Corner   Mean (ps)   Skew (ps)    Port regs    Port registers' spread (ps)
=====  =======  ==========  ===========  ===========  ===============================
3c     SS       325.6       24.9         1,136        315.6 to 330.6 (15.0)
3c     FF       189.4       21.7         1,136        185.4 to 196.3 (10.9)
3d     SS       315.3       27.0         1,136        311.1 to 327.6 (16.5)
3d     FF       183.9       19.7         1,136        180.9 to 193.6 (12.7)
=====  =======  ==========  ===========  ===========  ===============================

The port registers stay within the 30 ps window about their mean at both
corners. In run 3d the macro clock pins arrive from 300.3 to 320.8 ps at
SS, and the tree has 953 buffers.

5 Worst paths
=============

The worst setup path of run 3d at SS, from the flow's extraction, runs
inside ``option_walk`` from ``restart_rank5`` to ``state_rank6``, with
+13.3 ps, the path that run 002 had fixed in the RTL. The worst hold path
at FF runs from the option network's successor registers into the beat
pipeline through the scan input, with +5.3 ps.
Sign-off of run 3d reads +22.9 ps setup at SS on that same path and
+5.4 ps hold at FF, from ``res_stop[49]`` to the scan input of
``res_exit_pos[82]`` in the chain decoder.

6 Congestion
============

Global routing of run 3d used the layers as given in the following
table (the router's final congestion report), with no overflow.

=======  ========  ========
Layer    Usage     Overflow
=======  ========  ========
M2       21.9%     0
M3       31.6%     0
M4       38.8%     0
M5       19.5%     0
M6       33.6%     0
M7       27.5%     0
=======  ========  ========

The router's tightest area, at 116% of what detailed routing can fill,
lies at (37.6, 106.0) um, at the pin edge of head buffer slot 1, and 1.4%
of the die is above 100%. The
congestion picture (``runs/congestion.png``, ``make congestion-picture``)
routes the clock tree stage's DEF again with OpenROAD's own global router
and the same layer adjustments, because OpenROAD cannot read the layout
tool's database. That router reads more demand than the flow's (much of
the band between the macro rows near 100%), so the picture shows where
the wires crowd, not the flow's overflow.

.. image:: congestion.png
   :width: 600
   :alt: Global route congestion of the clock tree stage

7 Room for the ECO
==================

``make eco-room`` on the final layout of run 3d gives the figures in the
following table. Fillers and decaps count as free.

==============  ========  ==========  ======  ===============  ==============
Region          Area um2  Free        Flops   Leaf fan-out     Leaf fan-out
                                              mean             max
==============  ========  ==========  ======  ===============  ==============
West channel    519.6     55.6%       370     25.9             43
Centre channel  519.6     81.0%       82      17.2             40
East channel    517.3     76.8%       44      29.7             32
Spine           5,108.4   59.4%       2,845   16.2             40
==============  ========  ==========  ======  ===============  ==============

About 100 cells need some 15 um2, about 4% of the free area of the
smallest channel. The leaves are fuller than in run 3c (a maximum of 27 in
the west channel), because the tree has fewer buffers. No limit on leaf
fan-out is set, and the clock slew at the leaves is judged by sign-off.

8 Sign-off of run 3c
====================

``make signoff`` on commit ``5057927`` ran the whole sign-off in both
modes at SS, TT and FF, and then the project's own checks on the final
DEF. The lines below are from its output (``build/signoff/full``), with
the notes left out.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 89 s
   PASS  size         2 of 2 items passed, 95 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  structure    6 of 6 items passed, 114 s
   PASS  grid         7 of 7 items passed, 125 s
   PASS  crossings    2 of 2 items passed, 354 s
   PASS  equiv        6 of 6 items passed, 512 s
   PASS  coverage     3 of 3 items passed, 767 s
   PASS  bench        15 of 15 items passed, 768 s
   PASS  lvs          7 of 7 items passed, 817 s
   PASS  electrical   13 of 13 items passed, 833 s
   PASS  parasitics   3 of 3 items passed, 841 s
   PASS  slack        36 of 36 items passed, 848 s
   PASS  corners      11 of 11 items passed, 849 s
   PASS  rtl          6 of 6 items passed, 905 s
   PASS  macros       11 of 11 items passed, 1656 s
   PASS  routing      6 of 6 items passed, 1785 s
   PASS  gatesim      22 of 22 items passed, 2045 s
   PASS  drc          3 of 3 items passed, 2387 s
   PASS  power        4 of 4 items passed, 2429 s
   PASS  mutants      2 of 2 items passed, 2459 s
   PASS  ir           2 of 2 items passed, 2710 s
   PASS  exceptions   3 of 3 items passed, 2944 s
   PASS  constrained  19 of 19 items passed, 2947 s
   PASS  clocks       10 of 10 items passed, 2947 s
   PASS  sdc          21 of 21 items passed, 2951 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... synth_cells=67452 die_area_um2=33732 core_area_um2=32896 cell_area_um2=12577
     wire_length_um=7.3197e+05 power_mw=175.63 period_ns=0.84 setup_slack_ns=0.022899
     hold_slack_ns=0.005355 timed_endpoints=64258 exceptions=6 excepted_endpoints=0
   SIGNOFF PASS brambling: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   RESET-XCHECK PASS: 69 cycles after reset checked, no unknown or stray head-out bit, 2 beats out
   SCAN-SHIFT PASS: 16 chains, 15250 flops, shortest 953, longest 954
   PASS  slvt_share  2.6% of 88398 standard cells are SLVT, limit 35%
   signoff: 0 of 4 steps failed

Record was not applicable because the run wrote ``runs/signoff.csv``
(``--record``), which later runs are compared with. Frozen, rebuilt,
levels and faults have nothing to judge in this configuration, and the
ASAP7 kit has no antenna rules. The drc check ran the flow's deck on 68
of the die's 338 windows and did not judge 58,110 markers in 14 rules that
stock blocks break too. The timing views of both macros are typical only, so sign-off
calls the paths that touch them estimates, and the constraints derate
the macros by 10% either way.

9 Not checked
=============

A ``make signoff`` from a clean checkout of commit ``5057927``, in a
folder of its own, rebuilt a final DEF identical byte for byte to that of
run 3d. Its sign-off passed 27 checks and failed record only, because
``runs/signoff.csv`` was committed after that commit:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL brambling (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SCAN-SHIFT PASS: 16 chains, 15250 flops, shortest 953, longest 954
   PASS  slvt_share  2.6% of 88398 standard cells are SLVT, limit 35%

Runs 3b and 3c, and that clean run, ran where the lock could not be
compared. The IR analyses outside the flow, with the layout tool's grid
analysis on the placed database, are not part of the flow and read about
half the sign-off's drop, because the placed database has no clock tree,
so they served only to compare grids. The congestion picture comes from
OpenROAD's own global route of the clock tree stage, not from the flow's
route. The ECO revision and the hand-off views (LEF, Liberty, SPEF) are
not built yet. The mutant survivor of the default draw (the head buffer
read enable of slot 7 stuck at 1) is not visible at the ports, because
head-out takes the buffer data only in cycles that read anyway. In the
second draw (``--seed 2``), which passes with 27 of 30, two survivors are
equivalent at the ports and one, the clock mux's scan clock input
inverted, shows only in shift mode, which the testbench never enters. The
scan shift simulation on the netlist runs that path.
