.. ===========================================================================
.. 012_release.rst   Release 1.3 from a clean checkout
.. ===========================================================================

=========================================
Run 012: release 1.3, four levels
=========================================

1 What changed since release 1.2
================================

Release 1.3 lays the base, the ECO revision and the speed grade out again
with spare cells, and adds the metal-only revision ``brambling_meco``. No
RTL of the base revision, the ECO revision or the grade changed. The
changes are:

* The locked limits of the metal-only revision (commit ``e230c0b``).
* 57 clusters of spare cells, fixed on the rows before global placement
  in every level, freed for the clock tree and fixed again after it, with
  a grid point free to move up to 12 um sideways off a macro (commits
  ``6248b78`` and ``4149448``, run 010).
* The register ``hbh_trap`` in the interface specification, section 12,
  with the revision's patches of the RTL, model and testbench (commit
  ``ba310fd``); a synthesis call that maps a patch onto the spare masters
  alone (commit ``30bd7f6``); the metal-only stage and its level (commit
  ``764b759``), which taps buffered copies of a register's output and
  holds the nearby clock nets as fixed wiring while it routes (commit
  ``dde83ec``, run 011), and routes the changed nets at twice the spacing
  on M4 to M7 (commit ``77b8cf8``).
* The project's checks of the spares, of every level's port register
  clock arrival against release 1.2's base figures and of the metal-only
  revision's routes and base layers (commit ``df2ce6f``), the revision in
  ``make signoff`` (commit ``5a0ecf1``), its views and their comparison
  with the base's (commit ``619f970``), the clock edge advance at the
  chip from each level's views (commits ``9a164a1`` and ``b90e94a``), and
  the class table of the worst endpoints (commit ``e951762``).
* Two fixes of the build: each stage stamp is written through a temporary
  file of its own (commit ``feb1102``), and the flow steps of one call run
  in order under ``make -j`` (commit ``2908a23``), after a first attempt
  of this release raced two floorplan steps of the grade.
* The records of runs 010 and 011 and the documents (commits ``f2b2c79``,
  ``ad7a0d1``, ``da188b8``, ``bd60ed6``, ``8744d7d`` and others).

2 Run
=====

The release is commit ``2908a23``. On a fresh clone of it, beside the
lock, with ``build/`` linked to an empty folder, ``make -j2 signoff
SIGNOFF_FLAGS=--release JOBS=12`` built every layout at 8 threads and
signed off the four levels in turn, each followed by the project's own
checks. The whole target took 149 minutes. ``make -j6 handoff
handoff-check handoff-signoff-compare pin-order`` then ran in the same
clone. A first run of this release on an earlier machine was cut off
when that machine stopped, and none of its results are used here; this
run started again from an empty build.

The figures of the base, the ECO revision and the grade equal those of
runs 010a to 010c in every row of section 4, as their layouts were built
from the same inputs at the same thread count. The metal-only revision's
layout is the first signed off with the stage's wider spacing (commit
``77b8cf8``), so its figures differ from run 011's.

3 Sign-off lines
================

The verdict lines of each level and the project's own checks after it
are given below, from ``make signoff``'s output, with the notes, the
per-region spare distances and the per-layer XOR lines left out.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS brambling: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   RESET-XCHECK PASS: 69 cycles after reset checked, no unknown or stray head-out bit, 2 beats out
   SCAN-SHIFT PASS: 16 chains, 15346 flops, shortest 959, longest 960
   PASS  slvt_share  0.9% of 90486 standard cells are SLVT, limit 35%
   PASS  spare_used       none of 1179 spares used
   PASS  spare_same       all 1179 spares as placed: names, masters, places and orientations
   SPARES PASS

   PASS  frozen       11 of 11 items passed, 590 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS brambling_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   RESET-XCHECK PASS: 69 cycles after reset checked, no unknown or stray head-out bit, 2 beats out
   SCAN-SHIFT PASS: 16 chains, 15365 flops, shortest 960, longest 961
   PASS  slvt_share  0.9% of 90668 standard cells are SLVT, limit 35%
   PASS  eco_cells  182 added or moved, at most 300 (182 added, 0 removed, 0 resized, 0 moved)
   PASS  eco_clock_leaves  19 new flip-flops on base clock leaves
   ECO-EQUIVALENCE PASS: the ECO netlist equals the patched RTL
   SPARES PASS

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS brambling_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN-SHIFT PASS: 16 chains, 15346 flops, shortest 959, longest 960
   PASS  slvt_share  1.4% of 92069 standard cells are SLVT, limit 35%
   SPARES PASS
   PASS  port_clock_arrival  within 10 ps of the base's at slow and fast

   PASS  frozen       10 of 10 items passed, 651 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS brambling_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Spares used: 41
   Nets changed: 83
   drc 0
   routes: 110 nets differ from the base (27 neighbour, 38 new, 45 rewired); 83 listed as changed
   ROUTES PASS  no clock net routed again, every changed net listed
   RESET-XCHECK PASS: 69 cycles after reset checked, no unknown or stray head-out bit, 2 beats out
   SCAN-SHIFT PASS: 16 chains, 15346 flops, shortest 959, longest 960
   PASS  slvt_share  0.9% of 90486 standard cells are SLVT, limit 35%
   PASS  meco_map  33 port bits on 30 registers, each found once in build/flow/brambling/final/brambling.def
   GDS-XOR PASS: 17 layers below M1 equal
   PASS  spare_used       41 of 1179 spares used, as the metal-only revision may
   SPARES PASS
   CLOCK-ARRIVAL PASS: 4 levels within 10 ps of the released figures at slow and fast
   signoff: 0 of 27 steps failed

Every level passed the lock (3 of 3) and its record. The spare report
of every level found 57 clusters of 1,179 fixed cells, every tie cell
driving its cluster's inputs, every region within its bound (at most
19.5 um in the rows, 13.8 um in the spine, 21.6 um in the port band and
22.0 um in the channels) and the final spares those placed.

4 Figures against release 1.2
=============================

Each level's sign-off figures in this run are given in the following
table, with release 1.2's (run 009) in parentheses. The metal-only
revision is new in this release; its figures stand against the base's
of this run.

========================  ====================  ====================  ====================  ====================
Figure                    ``brambling``         ``brambling_eco``     ``brambling_1250``    ``brambling_meco``
========================  ====================  ====================  ====================  ====================
Setup at SS               +30.4 ps (+22.9)      +27.8 ps (+21.7)      +30.6 ps (+31.7)      +30.3 ps
Hold at FF, every mode    +4.9 ps (+5.4)        +4.9 ps (+3.9)        +7.6 ps (+4.2)        +4.9 ps
Hold at SS                +14.7 ps (+17.7)      +14.8 ps (+17.8)      +21.6 ps (+21.1)      +14.7 ps
Scan setup at SS          +2.60 ns              +2.60 ns              +2.62 ns              +2.60 ns
Static IR drop, VDD and   1.46%, 2.01% (1.46%,  1.46%, 2.01% (1.46%,  1.51%, 2.08% (1.51%,  1.46%, 2.01%
VSS                       2.01%)                2.01%)                2.09%)
Power at the workload     176.6 mW (175.6)      176.7 mW (175.7)      183.0 mW (183.9)      176.6 mW
(TT)
Clock network power (TT)  13.10 mW (12.91)      13.12 mW (12.94)      13.79 mW (14.50)      13.11 mW
Placed cells              90,486 (88,398)       90,668 (88,565)       92,069 (89,124)       90,486
Scan chains               959 to 960 flops      960 to 961 flops      959 to 960 flops      959 to 960 flops
                          (953 to 954)          (954 to 955)          (953 to 954)
Port registers, flow      316.3 / 186.7 ps      316.5 / 186.7 ps      316.9 / 184.9 ps      316.3 / 186.7 ps
report SS / FF            (316.7 / 186.9)       (316.7 / 186.9)       (324.3 / 191.8)
Port registers, sign-off  318.9 / 186.6 ps      319.1 / 186.7 ps      320.2 / 185.9 ps      318.9 / 186.6 ps
SS / FF                   (317.6 / 185.7)       (318.1 / 186.0)       (325.6 / 190.5)
DRC markers of stock-     58,275, 0             58,387, 0             58,606, 0             58,286, 0
block rules, judged
violations
SLVT share                0.9% (2.6%)           0.9% (2.7%)           1.4% (1.4%)           0.9%
========================  ====================  ====================  ====================  ====================

Release 1.2's figures stand in parentheses. The base's setup slack is
7.5 ps better than release 1.2's and its hold at FF 0.5 ps thinner, from
the placement and tree that the spares brought about (run 010). Every
level's port registers are within 10 ps of release 1.2's base figures,
the grade's now 0.2 ps later at SS and 2.0 ps earlier at FF in the flow's
report. The metal-only revision's setup slack is 0.1 ps below the base's,
and its hold, IR drop and port register arrival equal the base's to the
figures shown.

5 The metal-only revision
=========================

The metal-only stage took 41 spare cells of the 60 allowed (3 flip-flops,
17 NAND2, 15 NOR2 and 6 inverters, as in run 011), changed the pins of 83
nets, and left no router violation. The figures of its checks in this
run are given in the following table.

==========================================  ==========================================
Check                                       Result
==========================================  ==========================================
Sign-off ``[frozen]`` against the base's    ports, pins, pin order, outline, base
final DEF                                   layers, clock tree, M8, M9, V7 and V8:
                                            0 changes each; 110 nets rerouted
Sign-off goals                              0 cells added, removed, resized and moved
``meco-routes``                             110 nets differ: 38 new, 45 rewired, 27
                                            signal nets beside them moved by the
                                            router; no clock net
``meco-xor``                                17 layers below M1 equal (wells, fins,
                                            gates, gate cut, active, implants, local
                                            interconnect, V0 and the Vt layers)
Spare report                                41 of 1,179 spares used, all where they
                                            were placed
``meco-map-check``                          33 port bits on 30 base registers, each
                                            found once
==========================================  ==========================================

Against run 011, the changed nets now route at twice the spacing on M4
to M7, and the router moved 27 neighbouring signal nets where it moved 6.

6 Views
=======

``make handoff`` built the views of all four levels in the same clone,
and ``make handoff-check`` passed: for each level the abstract against
its DEF (1,157 signal pins, 86 supply straps, blockages on M1 to M7
only), the pin order and the GDS (1,243 pin shapes and 1,161 labels),
the views against the layout tool's flat timing (41,508 arcs of 1,157
ports, none over 1 ps optimistic), the grade's and the metal-only
revision's abstracts against the base's (outline and all 1,159 pins
equal), the metal-only revision's views and port register clock arrival
against the base's, and the tests of each check on bad inputs, each of
which refused its bad input. ``make pin-order`` left ``doc/pin_order``
unchanged and found the other three levels' tables equal to it. ``make
handoff-signoff-compare`` compared every level's views with its
sign-off in this run, as the following table shows.

==================  ==================  ==================================
Level               Arcs                Most optimistic arc, every mode
                                        and corner
==================  ==================  ==================================
``brambling``       41,508, none over   +0.8 ps (``in_data[112]`` setup,
                    1 ps optimistic     ``shift`` and ``capture`` SS)
``brambling_eco``   41,508, none over   +0.8 ps (``in_data[112]`` setup,
                    1 ps optimistic     ``shift`` and ``capture`` SS)
``brambling_1250``  41,508, none        -0.4 ps (``in_count[0]`` setup,
                    optimistic          ``func`` SS)
``brambling_meco``  41,508, none over   +0.8 ps (``in_data[112]`` setup,
                    1 ps optimistic     ``shift`` and ``capture`` SS)
==================  ==================  ==================================

No arc of any level is more than 10 ps pessimistic. The metal-only
revision's views equal the base's within 1 ps and 0.1 fF at every port
but the action bits ``out_verdict[30]`` and ``out_verdict[31]`` in all
nine views; the largest difference at another port is 0.39 ps
(``out_verdict[20]``, ``shift`` and ``capture`` TT), where run 011 had
1.46 ps at ``scan_in[8]`` and ``scan_out[7]``. The action bits differ
by at most 0.2 ps. The clocks' minimum periods are listed and not
judged: the change lengthens them by 25.2 ps at TT and 45.4 ps at FF,
well inside 0.840 ns. The revision's port registers are clocked as the
base's at SS, TT and FF (316.3, 233.5 and 186.7 ps in the flow's
report, 0.0 ps apart).

``make layout-picture`` on this build's base and metal-only DEFs gave
``doc/layout.png`` and ``doc/layout_meco.png`` again byte for byte.

7 Not run
=========

* The metal-only revision's sign-off of this run checked its figures
  against the rows of ``runs/signoff.csv`` recorded in run 011, on the
  layout before the wider spacing (record 24 of 24 within its bars). The
  rows were renewed afterwards by a whole sign-off with ``--record`` on
  this run's layout (section 8), which is not a release run.
* The project's own equivalence run on the metal-only netlist is not
  among its checks (run 011, section 4); the sign-off's equivalence
  passed.
* No top has read the views. ``make clock-advance`` ran on this run's
  views after the hand-off targets and gave the advance table of the
  integration notes, section 2: the base's, the ECO revision's and the
  grade's rows as run 010 gave them, and the metal-only revision's now
  equal to the base's.
* Mutant draws with seeds other than the sign-off's own were not run.
* The grade's layout picture was not drawn again.

8 Record of the metal-only revision
===================================

After the release targets, ``signoff run signoff/brambling_meco.toml
--record`` ran in the same clone on this run's layout (run 12b) and gave
``SIGNOFF PASS brambling_meco: 29 passed``, with frozen and goals passing
as in section 5. It renewed three rows of ``runs/signoff.csv``: setup
slack 0.030592 to 0.030272 ns, power 176.65 to 176.647 mW and wire length
740,832 to 740,861 um; the other rows were unchanged.
