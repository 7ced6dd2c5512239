.. ===========================================================================
.. 010_spare_cells.rst   Run 010: spare cells in every level
.. ===========================================================================

=====================================
Run 010: spare cells in every level
=====================================

Every level now carries 57 clusters of spare cells (1,179 cells, 96 of
them flip-flops), fixed on the rows before global placement
(``flow/spares.tcl``, plan section 13). The base, the ECO revision and the
speed grade were laid out again with them and signed off with
``--record``. The RTL, constraints and settings of every level are those
of release 1.2, and the die, pins and macros stand where they stood.

1 Layout attempts
=================

The attempts on the base are given in the following table. Each was
judged at the clock tree stage and on the final stage's clock report,
against release 1.2's port register arrival (316.7 ps at SS, 186.9 ps at
FF, limit 10 ps).

=======  ================================================  ===================  ==========================
Attempt  Spares                                            Port registers,      Result
                                                           SS / FF
=======  ================================================  ===================  ==========================
10a      fixed from the floorplan on, flip-flops on the    339.5 / 194.3 ps     23 ps late at SS
         clock root before the tree
10b      fixed, flip-flops off the clock until after the   -                    skew 77.7 ps, 142 endpoints
         tree, then on the nearest ungated leaf                                 unclocked at placement
10c      freed for the tree and fixed again after it,      317.0 / 185.9 ps     rows 24 to 29 um from a
         flip-flops on the clock root                                           spare at the die's edges
10d      10c, with a grid point free to move 12 um         316.3 / 186.7 ps     final
         sideways off a macro
=======  ================================================  ===================  ==========================

In 10a the tree builder, which keeps its cells clear of fixed cells, made
1,393 buffers where it made 1,031 on the same placement without spares,
and the tree's insertion rose by 7 ps on that placement and by 29 ps
against release 1.2's (``CTS-0901``, 352.0 to 373.5 ps against 322.8 to
344.3 ps). A scratch run of the tree on the same placement with the
spares merely placed, not fixed, gave the 1,031 buffers again. In 10b the
spare flip-flops had too few ungated leaves to choose from (85 that
clock no port register), and those far from theirs arrived 60 ps after
the mean. The placement report also refused the flip-flops' unclocked D
and SI pins. From 10c on, ``flow/cts.tcl`` frees the spares for the tree
and ``flow/post_cts.tcl`` fixes them again at their places, and the
flip-flops are sinks of the ungated root like any other. The tree then
had 929 buffers and its insertion was 324.9 to 346.0 ps.

The spare report of 10c found every kind 24 to 29 um from cells at the
west and east edges between y = 104 and 123 um, where the 110 um row's
first and last grid points fall on head buffer macros 0 and 7 and moved
no further than 8 um. With 12 um allowed (10d), both clusters stand
beside those macros, and the largest distance in the rows is 19.5 um.

2 Sign-off
==========

Each level's whole sign-off with ``--record`` gave ``SIGNOFF PASS``:

::

  SIGNOFF PASS brambling: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS brambling_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS brambling_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

They are runs 010a (base), 010b (ECO revision) and 010c (grade), on the
layouts that the flow of commit ``4149448`` built. The figures
against release 1.2's (run 009) are given in the following table.

==============================  ==================  ==================  ==================
Figure                          ``brambling``       ``brambling_eco``   ``brambling_1250``
==============================  ==================  ==================  ==================
Setup at SS                     +30.4 ps (+22.9)    +27.8 ps (+21.7)    +30.6 ps (+31.7)
Hold at FF, every mode          +4.9 ps (+5.4)      +4.9 ps (+3.9)      +7.6 ps (+4.2)
Hold at SS                      +14.7 ps (+17.7)    +14.8 ps (+17.8)    +21.6 ps (+21.1)
Static IR drop, VDD and VSS     1.46%, 2.01%        1.46%, 2.01%        1.51%, 2.08%
                                (1.46%, 2.01%)      (1.46%, 2.01%)      (1.51%, 2.09%)
Power at the workload (TT)      176.6 mW (175.6)    176.7 mW (175.7)    183.0 mW (183.9)
Clock network power (TT)        13.10 mW (12.91)    13.12 mW (12.94)    13.79 mW (14.50)
Placed cells                    90,486 (88,398)     90,668 (88,565)     92,069 (89,124)
Scan chains                     959 to 960 flops    960 to 961 flops    959 to 960 flops
                                (953 to 954)        (954 to 955)        (953 to 954)
Port registers, flow report     316.3 / 186.7 ps    316.5 / 186.7 ps    316.9 / 184.9 ps
SS / FF                         (316.7 / 186.9)     (316.7 / 186.9)     (324.3 / 191.8)
Port registers, sign-off        318.9 / 186.6 ps    319.1 / 186.7 ps    320.2 / 185.9 ps
SS / FF                         (317.6 / 185.7)     (318.1 / 186.0)     (325.6 / 190.5)
Clock tree cells                1,114 (1,064)       1,114 (1,064)       1,100 (1,288)
SLVT share                      0.9% (2.6%)         0.9% (2.7%)         1.4% (1.4%)
==============================  ==================  ==================  ==================

Release 1.2's figures stand in parentheses. The ECO revision added 182
cells to the new base (167 to release 1.2's) and moved none. Every level's
port registers are within 10 ps of release 1.2's base figures. The
grade's are now 0.6 ps later than the base's at SS and 1.8 ps earlier at
FF, where they were 7.6 and 4.9 ps later. The base's setup slack is 7.5
ps better and its hold at FF 0.5 ps thinner, from the new placement and
tree that the spares brought about. No path runs through a spare.

The worst setup slack of each class of endpoint at SS, from ``make
classes`` on each final database with the flow's extraction, is given in
the following table.

====================================  =========  =========  =========  =========
Class                                 Endpoints  Base       ECO        Grade
====================================  =========  =========  =========  =========
Option walk                           3,336      +18.7 ps   +15.9 ps   +29.4 ps
Option network compare and select     10,317     +21.7 ps   +21.7 ps   +18.0 ps
Table read to verdict                 1,491      +69.1 ps   +19.4 ps   +112.5 ps
Carry loops                           896        +33.9 ps   +34.0 ps   +37.1 ps
Port registers and head-out pins      2,279      +77.9 ps   +65.1 ps   +75.2 ps
Other units                           13,906     +23.2 ps   +23.3 ps   +24.9 ps
====================================  =========  =========  =========  =========

The ECO revision has 38 more endpoints in the table read class (1,529).
No endpoint fails in any class.

3 Own checks
============

The project's own checks passed on every level: the spare report (57
clusters, every bound met, the final spares those placed), the scan shift
through all 16 chains, the SLVT share, the clock arrival of all four
levels, and for the ECO revision its count (182 added, 0 moved), clock
leaves and equivalence with the patched RTL. The floorplan check gives a
starting utilization of 47.99% synthesized and 48.43% placed with the
spares, which take 0.44% of the core.

4 Hand-off views
================

The views of every level were built again on these layouts (``make
handoff`` of each level, not in one release run) and compared with the
level's sign-off of this run at every port, arc and mode. With the base's
old margins, its scan-mode views were up to 1.7 ps optimistic on the
head-out hold arcs and 1.6 ps on the ``scan_in`` setup arcs, so the
base's shift and capture rows gained 1 ps of early margin at every corner
and of setup at TT and FF. The results are given in the following table.

==================  ================================  ===================================
Level               Most optimistic arc               Other checks
==================  ================================  ===================================
``brambling``       +0.8 ps (shift and capture, SS)   LEF and GDS checks pass
``brambling_eco``   +0.8 ps (shift and capture, SS)   none run beyond the comparison
``brambling_1250``  -0.4 ps (func, SS)                abstract equal to the base's in
                                                      outline and all 1,159 pins
``brambling_meco``  +0.8 ps (shift and capture, SS)   abstract equal to the base's;
                                                      port registers 0.4, 0.2 and 0.1 ps
                                                      from the base's at SS, TT and FF
==================  ================================  ===================================

The metal-only revision's views match the base's within 1 ps at every
port but two: ``scan_in[8]`` and ``scan_out[7]`` differ by up to 1.46 ps
at SS in every mode and by 1.0 to 1.1 ps at TT, so ``handoff-meco-compare``
fails. Both shifts are those of a later clock at the registers of the two
ports, whose clock wires the stage left as they were, and are probably
the coupling of the change's new wires beside that leaf; the cause was
not traced. The action bits differ by at most 0.2 ps. The clocks' minimum
periods are listed and not judged: the change lengthens them by 26.7 ps
at TT and 45.5 ps at FF, still well inside 0.840 ns. ``make clock-advance``
on these views gives the advance table of the integration notes, section
2.

5 Not run
=========

* Release 1.3 (``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone)
  was not run. Every figure here comes from the layouts of the working
  build at the commits named above.
* The ECO revision's and the grade's views had only the sign-off
  comparison (and the grade's abstract comparison); their LEF, GDS and
  flat-timing checks (``handoff-check``) were not run on these layouts.
  ``make pin-order`` passed for all four levels against ``doc/pin_order``,
  which it left unchanged.
* The metal-only revision's view comparison with the base's fails at two
  scan ports (section 4).
* The tree's 10a to 10c numbers come from the flow's own logs and clock
  reports, not from a sign-off.
