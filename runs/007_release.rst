.. ===========================================================================
.. 007_release.rst   Release 1.1 from a clean checkout
.. ===========================================================================

=====================================
Run 007: release 1.1, both levels
=====================================

1 What changed since release 1.0
================================

Release 1.1 changes no RTL and no layout input. The base layout still
gives the figures of run 3d and the ECO layout those of run 5c. The
changes answer the review of
release 1.0 (design review, section 5):

* The mode ``capture`` (``scan_mode`` 1, ``scan_en`` 0, ``clk`` stopped,
  ``scan_clk`` at 4.0 ns) is in both sign-off configurations, with the
  tester's 1,000 ps budgets on every port (commit ``97508e5``).
* The hand-off has a Liberty view for each of ``func``, ``shift`` and
  ``capture`` at SS, TT and FF. The views are written from an OpenROAD
  extraction equal to the sign-off's SPEF, with explicit margins, and are
  compared with the sign-off's flat timing at every port. The abstract is
  compared with the GDS (commits ``02f1210`` and ``899a344``).
* The testbench has directed heads for five survivors of the mutant
  draws with seeds 2 and 3, and the other five are shown equivalent at
  the ports (commit ``c77b762``).
* Every stamp of the flow now depends on the files that it hashes
  (commit ``c253eb1``). A stamp had hashed the ECO's patch netlist while
  make was still writing it, reported the ECO stage changed and rebuilt
  it. The rebuilt ECO layout equals run 5c.
* ``runs/signoff.csv`` was written again with ``--only timing --record``
  for both revisions, because ``capture`` adds timed endpoints and three
  case analyses (commit ``01c0656``).
* ``make handoff`` builds the views of both revisions again (commit
  ``ee5ac1a``). The rewrite of the views' rules had dropped the target.
* ``test=options`` has two heads for the survivors of the draw with seed
  4 that the ports can see, and the other two are shown equivalent
  (commit ``8f27c83``).

2 Views against the sign-off
============================

2.1 Cause
---------

The views of release 1.0 were timed on every port for the first time
here, as one cell under the neighbours' constraints with zero port
delays and the sign-off's ``BUFx2_ASAP7_75t_R`` on the clock port, against
the sign-off's flat timing of the same layout (its database, parasitics
and mode constraints, in OpenROAD). At ``func`` SS they were up to
13.7 ps optimistic on input hold (``in_data[55]``), 9.8 ps on output
setup and 8.3 ps on output hold, on ports that run 004 had not sampled.

The sign-off extracts with OpenROAD and keeps coupling capacitance. The
layout tool's extraction, which the views used, lumps it to ground
(``in_data[0]``: 0.603 fF to ground there, 0.564 fF with coupling in the
sign-off's SPEF). An OpenROAD extraction of the final DEF with the kit's
rules and the via resistances of the platform's RC settings gives the
sign-off's SPEF byte for byte apart from its date. With it the views of
``func`` SS were at most 6.7 ps optimistic (input hold of
``in_data[73]``), and the clock to output arcs at most 1.5 ps.

2.2 Margins
-----------

What is left has two causes: the model presents each input as a lumped
pin capacitance behind its arc, where flat timing drives the routed net,
and the layout tool's timer, which writes the model, differs from the
sign-off's on some paths. The largest optimism of any port of either
revision before margins, against the sign-off and against the layout
tool's own flat timing, is given in the following table in ps. The
margins in ``flow/handoff_liberty_margin.tcl`` are these figures rounded
up.

=======  ======  =====  ====  =====  =====
Mode     Corner  Setup  Hold  Late   Early
=======  ======  =====  ====  =====  =====
func     SS      0.9    6.7   1.5    0.5
func     TT      0.4    5.9   0.7    0.4
func     FF      0.3    4.8   0.4    0.3
shift    SS      4.1    6.8   1.5    3.8
shift    TT      2.7    5.7   0.3    2.8
shift    FF      2.3    4.2   -0.2   2.4
capture  SS      4.1    6.8   1.5    3.8
capture  TT      2.7    5.7   0.3    2.8
capture  FF      2.3    4.2   -0.2   2.4
=======  ======  =====  ====  =====  =====

In ``shift`` the sign-off's timing of the gated registers needs the
sign-off's own copies of the sequential libraries, whose clock gate arcs
have no ``when`` condition. With the kit's libraries, OpenROAD passed no
clock through a gate whose test enable is held at 1, and all but 19 of
the 561 data inputs showed no arc in ``shift``, which the check reported
as ports that sign-off lists and flat timing does not time.

2.3 Release figures
-------------------

``make handoff``, ``make handoff-check``, ``make handoff-signoff-compare``,
``make handoff-signoff-compare-test`` and ``make pin-order`` passed for
both revisions in the release checkout. The comparison with the
sign-off's flat timing printed, for the base revision:

.. code-block:: text

   func    SS   1155 ports  2 constant  4612 arcs    0 untimed  most optimistic   -0.2 ps (in_data[98] setup rise)
   func    FF   1155 ports  2 constant  4612 arcs    0 untimed  most optimistic   -0.2 ps (in_data[73] hold fall)
   shift   TT   1155 ports  2 constant  4612 arcs    0 untimed  most optimistic   -0.3 ps (in_data[73] hold fall)
   capture FF   1155 ports  2 constant  4612 arcs    0 untimed  most optimistic   -0.2 ps (out_handle[14] setup rise)
   func    SS  in_start           hold  fall    -251.3    -233.1     -18.2  pessimistic: timers -11.6 ps, model and margin -6.6 ps
   PASS  view_ports  41508 arcs of 1157 ports, none over 1 ps optimistic

No arc of either revision is optimistic against the sign-off: the arc
that comes closest is 0.1 ps pessimistic, and the integration notes,
section 3.1, give the closest arc of every mode and corner. Against the
layout tool's own flat timing the closest arc is 0.1 ps pessimistic as
well (``func`` SS, ``in_data[98]``). The only arcs more than 10 ps
pessimistic are the hold checks of ``in_start`` on a falling edge at SS
and TT, up to 18.2 ps, of which 11.6 ps is the layout tool's timer
against OpenROAD's. The abstract matched the DEF, the pin order and the
GDS for both revisions, and each check refused its bad inputs:

.. code-block:: text

   PASS  gds_outline    LEF SIZE 259.74 by 129.87 um at ORIGIN 0 0, GDS boundary on DIEAREA 235/0 0 0 259.74 129.87 um
   PASS  gds_pins       1157 signal pins, VDD and VSS: 1243 shapes and 1161 labels match the GDS
   PASS  pin_order      1157 ports in the same order and place as doc/pin_order
   HANDOFF-LEF-CHECK-TEST PASS: the check refused a moved pin, a missing strap and an M8 blockage
   HANDOFF-GDS-CHECK-TEST PASS: the check refused a moved pin and a taller outline in the LEF, a lost label and a moved pin in the GDS
   HANDOFF-LIBERTY-CHECK-TEST PASS: the check refused an optimistic view and the slow view as the fast one
   HANDOFF-SIGNOFF-COMPARE-TEST PASS: the check refused an optimistic view and a view without a port

3 The mode capture
==================

A timing-only sign-off of the base layout with ``capture`` passed all
three modes before the release. Its hold endpoints are those of
``func``: 32,129 at each of SS, TT and FF, each within 1.1 ps of its
``func`` slack and never below it, so the layout needed no repair of its
own. ``capture`` reads +2.61 ns of setup at SS, on a path from head-in
with its 1,000 ps budget, and +5.4 ps of hold at FF on
``u_chain_decoder.res_exit_pos[82]``, the endpoint of ``func``.

4 Mutant draws
==============

The draws with other seeds are not part of the sign-off. They were run
on the working tree, with the scores given in the following table. Seed
4 was drawn first with the testbench of commit ``01c0656``, which answers
seeds 2 and 3, and drawn again with the two heads of commit ``8f27c83``.
Seeds 2 and 3, drawn again with those heads, read the same.

==============  ========================  ========================
Draw            ``brambling``             ``brambling_eco``
==============  ========================  ========================
seed 2          28 of 30, 20 of 20        28 of 30, 20 of 20
seed 3          28 of 30, 19 of 20        28 of 30, 19 of 20
seed 4, first   28 of 30, 19 of 20        27 of 30, 19 of 20
seed 4, again   29 of 30, 20 of 20        28 of 30, 20 of 20
==============  ========================  ========================

The survivors are listed and answered in the design review, cases H5.1
to H5.14. The two left by seed 4 are taken as equivalent at the ports,
one (H5.13) by reasoning and a scratch simulation only.

5 Failed attempts
=================

The first release run, of commit ``c77b762`` with ``SIGNOFF_FLAGS="--release
--record"``, built both layouts and ran the project's own checks, and
then stopped at both levels before any check:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The figures were therefore recorded by the timing-only runs above, and
the release was run again without ``--record``. CI on a clean checkout of
the same commit failed two of its eleven steps, ``reset-xcheck-test`` and
``scan-shift-test``, because the views' tests had defined a make macro
under the name of the checks' own (``refused``), which replaced it. The
macro was renamed (commit ``f0d4e27``). A first release run of commit
``01c0656`` was stopped by a replacement of its machine before any
verdict. The next, from empty build folders, passed the whole sign-off of
both revisions with the figures of section 6, but its hand-off step
stopped at once:

.. code-block:: text

   make: *** No rule to make target 'handoff'.  Stop.
   FAIL  gds_pins       GDS build/handoff/brambling/brambling.gds cannot be read: Unable to open file: ...

The views' checks, which ran next, built the views that they read, but
the GDS check reads the hand-off GDS without building it, and failed.
With the target restored (commit ``ee5ac1a``) the same checkout built the
rest of the views and passed every hand-off check. The release was then
run again from a clean checkout of commit ``8f27c83``, which also holds
the heads for seed 4.

6 Sign-off
==========

Commit ``8f27c83`` was cloned into a new folder beside the locked limits,
with ``build/`` linked to an empty folder. ``make signoff SIGNOFF_FLAGS=--release`` (8 cores) built
both revisions from synthesis to GDS (8 threads), ran the whole sign-off
of each with the release bars in the modes ``func``, ``shift`` and
``capture``, and ran the project's own checks. Both revisions passed,
with the lock and the record checks passing against
``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  sdc          30 of 30 items passed, 3318 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS brambling: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       11 of 11 items passed, 842 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS brambling_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: 0 of 11 steps failed

The main figures of both revisions are given in the following table. The
flow's own summary of each final stage (88,398 and 88,565 cells,
12,577.5 and 12,596.8 um2, setup +13.3 and +12.4 ps) equals that of runs
3d and 5c, and the sign-off's figures equal those recorded from them.
Every figure of both sign-offs but the simulation time equals that of
the earlier run of commit ``01c0656`` (section 5), and the final DEF of
each revision equals that run's line for line, apart from the tool's first line,
so the flow repeats exactly from empty folders at 8 threads. The DEFs of
runs 3d and 5c were no longer on the machine, and were not compared.

============================  ==================  ==================
Figure                        ``brambling``       ``brambling_eco``
============================  ==================  ==================
Setup slack at SS, ``func``   +22.9 ps            +21.7 ps
Hold slack at FF, each mode   +5.4 ps             +3.9 ps
Hold slack at SS, each mode   +17.7 ps            +17.8 ps
Setup slack at SS, ``shift``  +2.61 ns            +2.61 ns
and ``capture``
Port registers about mean     11.7 ps             11.5 ps
Static drop, worst rail       2.01%               2.01%
Power at the workload (TT)    175.6 mW            175.7 mW
Placed cells                  88,398              88,565
Cells added, moved            -                   167, 0
DRC violations judged         0 (58,110 markers   0 (58,296 markers
                              not judged)         not judged)
Timed endpoints, exceptions   96,387, 9           96,501, 9
Mutants caught                29 of 30, 20 of 20  29 of 30, 20 of 20
============================  ==================  ==================

The project's own checks passed for both revisions: the four-state reset
run of each RTL (69 cycles after reset), the scan shift through all 16
chains of each final netlist (15,250 and 15,269 flops), the SLVT share
(2.6% and 2.7%), and for the ECO revision the cell count (167 added or
moved of 300), the clock leaves of its 19 new flip-flops and the proof of
its netlist against the patched RTL. CI (``.ci/run``, with an empty home
folder) ran beside the release on a second clean checkout of the same
commit and passed 11 steps of 11 in 21 minutes.

7 Not run
=========

No top has read the views. The views' arcs were compared with flat
timing of the block alone, with zero port delays and the sign-off's clock
driver, and not with a chip's clock tree.
