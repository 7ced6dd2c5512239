.. ===========================================================================
.. 011_metal_only_eco.rst   Run 011: the metal-only revision brambling_meco
.. ===========================================================================

===============================================
Run 011: metal-only ECO revision brambling_meco
===============================================

The metal-only revision adds the control register ``hbh_trap``
(interface specification, section 12) to the base revision of run 010,
on its spare cells alone. The change is stated as patches of the RTL,
model and testbench in ``meco/`` and as a module on the base netlist's
registers with its register map. Synthesis mapped that module onto the
spare masters alone: 41 cells (3 flip-flops, 17 NAND2, 15 NOR2 and 6
inverters), against the plan's estimate of about 40 and its limit of 60.
The stage ``flow/meco.tcl`` gave each cell the nearest free spare of its
kind and routed only the nets whose pins changed. It took three
attempts, all judged on the flow's final report and on a comparison of
the final DEF with the base's (``make meco-routes``). Attempt 11a ran on
an earlier base layout of run 010, before two clusters were added at the
die's edges, and 11b and 11c on the final one.

1 Attempts
==========

The attempts are given in the following table. Setup is the flow's own
at SS on the final database, against the base's +18.7 ps.

=======  ================================================  ========  ====================================
Attempt  Stage                                             Setup     Routes against the base
=======  ================================================  ========  ====================================
11a      each patch pin on the base register's QN net      +2.0 ps   4 signal neighbours and one clock
                                                                     leaf moved
11b      each pin on the nearest buffered copy of its      +18.8 ps  6 signal neighbours and one clock
         source                                                      leaf moved
11c      11b, with the nearby clock nets held as fixed     +18.9 ps  6 signal neighbours moved, no clock
         wiring while the changed nets route                         net
=======  ================================================  ========  ====================================

In 11a the patch's reset input took the reset register's QN net, which
drives the reset's buffer tree, and a 40 um wire from it to a spare in
the spine cost the reset's paths to head-out 17 ps (``u_ingress_stage.rst``
to ``out_data[71]``, +2.0 ps). From 11b on, a pin that reads a register
takes the nearest net of that register's buffer tree with the register's
polarity, up to six cells deep. Ten pins took such a copy, and the
reset's path returned to the base's slack.

In 11a and 11b the router moved the pin access of ``clknet_leaf_78`` at
``spare_11_14_dff0`` by 0.14 um, to reach the spare NAND above it. Three
other seeds of the router, a dont_touch on every other net, and the clock
nets as the router's first nets did not keep it off: the seeds moved the
same nets, and the last moved three clock leaves. The router leaves
special wiring alone, so in 11c every clock net whose wires come within
20 um of a changed cell (802 nets, 71,847 shapes) is held as fixed special
wiring during the route and gets its own wire back afterwards. The two
final DEFs then differ in 89 nets: 38 new, 45 whose pins changed, and 6
signal nets beside them that the router moved. None is a clock net.

2 Sign-off
==========

The whole sign-off of the revision on the layout of commit ``dde83ec``, with
``--record`` gave the following result.

::

  PASS  frozen       10 of 10 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        54 of 54 items passed
  PASS  goals        9 of 9 items passed
  SIGNOFF PASS brambling_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change against the base's final DEF in the
ports, pins, pin order, outline, base layers (the same cells at the same
places, fill included), clock tree, and M8, M9, V7 and V8, and the goals
held cells added, removed, resized and moved at 0. The revision's figures
against the base's (run 010) are given in the following table.

=================================  ===================  ===================
Figure                             ``brambling_meco``   ``brambling``
=================================  ===================  ===================
Setup at SS                        +30.6 ps             +30.4 ps
Hold at FF, every mode             +4.9 ps              +4.9 ps
Hold at SS                         +14.7 ps             +14.7 ps
Scan setup at SS                   +2.60 ns             +2.60 ns
Port register clock arrival        319.2 / 234.5 /      318.9 / 234.3 /
(sign-off, SS / TT / FF)           186.8 ps             186.6 ps
Static IR drop, VDD and VSS        1.46%, 2.01%         1.46%, 2.01%
Power at the workload (TT)         176.6 mW             176.6 mW
Placed cells                       90,486               90,486
Nets rerouted                      89                   -
=================================  ===================  ===================

The change's own endpoints at SS in ``func`` are given in the following
table.

====================================  =========  ===========  ===========
Endpoint                              Setup      Hold at SS   Hold at FF
====================================  =========  ===========  ===========
``cfg_rdata[0]`` (read-back)          +47.7 ps   +169.1 ps    +82.7 ps
``out_verdict[31]`` (action)          +198.9 ps  +90.7 ps     +36.8 ps
``out_verdict[30]`` (action)          +237.2 ps  +96.5 ps     +39.9 ps
``hbh_trap`` (``spare_11_12_dff1``)   +372.3 ps  +126.1 ps    +54.7 ps
====================================  =========  ===========  ===========

The read-back is the change's longest path: ``command_table`` at rank 10
to ``cfg_rdata[0]`` at rank 11, beside the tables, through two spares in
the spine. No path of the change needed a nearer spare or a spare buffer.

3 Own checks
============

The project's own checks of the revision passed:

* ``meco-routes``: 89 nets differ from the base, each listed by the
  stage or moved beside it, and no clock net.
* ``meco-xor``: the 17 layers below M1 of the two GDS files equal.
* ``spare-report-meco``: all 1,179 spares where they were placed, 41 of
  them used and listed.
* ``meco-map-check``: 33 port bits on 30 base registers, each found once.
* ``clock-arrival``: every level within 10 ps of release 1.2's base
  figures (this level +0.0 ps at SS and -0.1 ps at FF, flow report).
* ``meco-reset-xcheck``, ``meco-scan-shift`` (16 chains of 959 or 960
  flops) and ``meco-check-slvt`` (0.9%).

4 Not run or not met
====================

* The project's own equivalence run of the ECO revision's kind, with its
  checker, paired no spare flip-flop with the RTL's registers, which have
  other names, and ended without an answer. It is not among the
  revision's checks, and the sign-off's equivalence (which passed) stands
  alone.
* The revision's hand-off views are recorded in run 010, section 4.
