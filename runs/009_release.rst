.. ===========================================================================
.. 009_release.rst   Release 1.2 from a clean checkout
.. ===========================================================================

=========================================
Run 009: release 1.2, three levels
=========================================

1 What changed since release 1.1
================================

Release 1.2 adds the speed grade ``brambling_1250`` and changes no RTL
and no layout input of the two released revisions. The changes are:

* The flow builds a level named by ``LEVEL`` from its own settings,
  constraints and build folder, and synthesis reads the level's
  constraints and margin (commits ``d2339a5`` and ``e15bd52``).
* The level ``brambling_1250``, its checks (sources, floorplan with a
  fixed outline, port register clock arrival, ECO room) and its lane in
  CI (commits ``d9fd3ca`` and ``f1e1fc0``), after the locked limits (commit
  ``46f3c72``).
* The grade's hand-off views, the comparison of its abstract with the
  base's, and margins of its own for its views (commits ``bf03ca6`` and
  ``0582f17``).
* The proof of the survivor H5.14 as a script in CI, and the attempts on
  H5.13 (commits ``eb8686d`` and ``64df135``).
* The grade's figures in ``runs/signoff.csv`` from its whole sign-off
  with ``--record`` (run 8b, commit ``a36e762``), the grade in ``make
  signoff`` (commit ``b0ec478``), and its plan, review and notes (commits
  ``a4b7bc8`` and ``b132822``).

2 Run
=====

The release is commit ``b132822``. On a fresh clone of it, with
``build/`` linked to an empty folder, ``make signoff
SIGNOFF_FLAGS=--release JOBS=12`` built every layout at 8 threads and
signed off the three levels in turn, each followed by the project's own
checks. ``make handoff``, ``make handoff-check``, ``make
handoff-signoff-compare`` and ``make pin-order`` then ran in the same
clone.

The final DEFs of the clean build equal release 1.1's byte for byte for
``brambling`` and ``brambling_eco``, and run 008's for ``brambling_1250``
apart from the tool's header line.

3 Sign-off lines
================

The verdict lines of each level and the project's own checks after it
are given below, from ``make signoff``'s output, with the notes left
out.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS brambling: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   RESET-XCHECK PASS: 69 cycles after reset checked, no unknown or stray head-out bit, 2 beats out
   SCAN-SHIFT PASS: 16 chains, 15250 flops, shortest 953, longest 954
   PASS  slvt_share  2.6% of 88398 standard cells are SLVT, limit 35%

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS brambling_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   RESET-XCHECK PASS: 69 cycles after reset checked, no unknown or stray head-out bit, 2 beats out
   SCAN-SHIFT PASS: 16 chains, 15269 flops, shortest 954, longest 955
   PASS  slvt_share  2.7% of 88565 standard cells are SLVT, limit 35%
   PASS  eco_cells  167 added or moved, at most 300 (167 added, 0 removed, 0 resized, 0 moved)
   PASS  eco_clock_leaves  19 new flip-flops on base clock leaves
   ECO-EQUIVALENCE PASS: the ECO netlist equals the patched RTL


   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS brambling_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN-SHIFT PASS: 16 chains, 15250 flops, shortest 953, longest 954
   PASS  slvt_share  1.4% of 89124 standard cells are SLVT, limit 35%
   slow            324.3        316.7       +7.6
   fast            191.8        186.9       +4.9
   PASS  port_clock_arrival  within 10 ps of the base's at slow and fast
   signoff: 0 of 15 steps failed

The whole target took 152 minutes at ``JOBS=12``.

4 The grade against the base
============================

The figures of the speed grade's sign-off against the base's are given
in the following table. Both come from this run.

===============================  ===============  ===============
Figure                           Base             Grade
===============================  ===============  ===============
Period                           0.840 ns         0.800 ns
Setup at SS                      +22.9 ps         +31.7 ps
Hold at FF, every mode           +5.4 ps          +4.2 ps
Head and beat rate               595.24 Mpps,     625 Mpps,
                                 609.52 Gb/s      640 Gb/s
Latency                          14 cycles        14 cycles
Power at the workload (TT)       175.6 mW         183.9 mW
Synthesized cells                67,452           67,514
Cell area after layout           12,577 um2       12,665 um2
Die                              33,732 um2       33,732 um2
Port register clock arrival      316.7 ps SS,     324.3 ps SS,
                                 186.9 ps FF      191.8 ps FF
SLVT share                       2.6%             1.4%
===============================  ===============  ===============

5 Views
=======

``make handoff`` built the views of all three levels in the same clone,
and ``make handoff-check`` passed: for each level the abstract against
its DEF, the pin order and the GDS (1,243 pin shapes and 1,161 labels),
the views against the layout tool's flat timing (41,508 arcs of 1,157
ports, none over 1 ps optimistic), the grade's abstract against the
base's (1,159 pins and the outline equal), and the tests of each check
on bad inputs. ``make pin-order`` left ``doc/pin_order`` unchanged and
found the ECO revision's and the grade's tables equal to it.
``make handoff-signoff-compare`` compared every level's views with its
sign-off in this run, as the following table shows.

==================  ==================  ==================================
Level               Arcs                Closest arc, every mode and corner
==================  ==================  ==================================
``brambling``       41,508, none        0.1 ps pessimistic
                    optimistic
``brambling_eco``   41,508, none        0.1 ps pessimistic
                    optimistic
``brambling_1250``  41,508, none        0.0 ps (``in_data[74]`` hold,
                    optimistic          ``func`` SS)
==================  ==================  ==================================

Pessimism above 10 ps, printed with its cause, reaches 14.9 ps on 17
input hold arcs of the grade.

6 Not run
=========

* The hand-off targets ran while the sign-off of the later levels was
  still going: ``make handoff`` and ``make handoff-check`` after the base
  had passed, and ``make handoff-signoff-compare`` of each level once
  that level had passed. They read the same layouts.
* No top has read the views, and the grade's clock edge advance at the
  chip was not worked out.
* Mutant draws with seeds other than the sign-off's own were not run on
  the grade.
