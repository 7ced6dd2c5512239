.. ===========================================================================
.. 006_release.rst   Release 1.0 from a clean checkout
.. ===========================================================================

===================================
Run 006: release 1.0, both levels
===================================

1 Run
=====

Commit ``709bfd0`` was cloned into a new folder beside the locked limits,
as a checkout of the project normally stands, with ``build/`` linked to an
empty folder. ``make signoff SIGNOFF_FLAGS=--release`` then built both
revisions from synthesis to GDS (8 threads), ran the whole sign-off of
each with the release bars (8 cores), and ran the project's own checks of
each. ``make handoff handoff-check handoff-signoff-compare pin-order``
followed in the same checkout. CI (``.ci/run``, with an empty home folder)
ran beside it on a second clean checkout of the same commit and passed
11 steps of 11 in 19 minutes.

The final DEF of each revision equals that of the working tree's runs 3d
(base) and 5c (ECO) line for line, apart from the tool's first line.

2 Sign-off
==========

Both revisions passed the whole sign-off with the release bars, with the
lock and the record checks passing against ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS brambling: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       11 of 11 items passed, 776 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS brambling_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: 0 of 11 steps failed

The main figures of both revisions are given in the following table. Each
equals the figure recorded from run 3d or run 5c.

============================  ==================  ==================
Figure                        ``brambling``       ``brambling_eco``
============================  ==================  ==================
Setup slack at SS             +22.9 ps            +21.7 ps
Hold slack at FF              +5.4 ps             +3.9 ps
Hold slack at SS              +17.7 ps            +17.8 ps
Shift setup slack at SS       +2.61 ns            +2.61 ns
Port registers about mean     11.7 ps             11.5 ps
Static drop VDD, VSS          1.46%, 2.01%        1.46%, 2.01%
Power at the workload (TT)    175.6 mW            175.7 mW
Placed cells                  88,398              88,565
Cells added, moved            -                   167, 0
DRC violations judged         0 (58,110 markers   0 (58,296 markers
                              not judged)         not judged)
LVS opens, shorts             0 of 89,897, 0      0 of 90,064, 0
Mutants caught                29 of 30            29 of 30
============================  ==================  ==================

The project's own checks passed for both revisions: the four-state reset
run of each RTL, the scan shift through all 16 chains of each final
netlist (15,250 and 15,269 flops), the SLVT share (2.6% and 2.7%), and for
the ECO revision the cell count (167 added or moved of 300), the clock
leaves of its 19 new flip-flops and the proof of its netlist against the
patched RTL.

3 Hand-off views
================

``make handoff handoff-check handoff-signoff-compare pin-order`` passed
for both revisions in the same checkout:

.. code-block:: text

   PASS  liberty_flat  78 arcs within 5 ps of flat timing, 3 corners
   PASS  signoff_ports  78 checks within 5 ps of sign-off or explained (8 explained)
   PASS  signoff_ports  78 checks within 5 ps of sign-off or explained (6 explained)
   PASS  pin_order  1157 ports in the same order and place as doc/pin_order

The abstracts of both revisions hold the 1,157 signal pins where the
DEF and the pin order table put them, the 86 supply straps on M8 and M9,
and blockages on M1 to M7 only. The explained differences of the views
against the sign-off's own timing are the input hold arcs and one
``in_valid`` setup entry, with the causes given in run 004. The pin order
written from the release's base equals the committed ``doc/pin_order``,
and the ECO's equals it.

4 Not run
=========

The mutant draws with other seeds are not part of the sign-off and were
not run here. No top has read the views.
