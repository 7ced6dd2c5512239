.. ===========================================================================
.. 015_release.rst   Release 1.4 from a clean checkout
.. ===========================================================================

=========================================
Run 015: release 1.4, five levels
=========================================

1 What changed since release 1.3
================================

Release 1.4 adds the power recovery revision ``brambling_lp`` and times
``scan_en`` in the modes ``shift`` and ``capture`` in every level. No RTL
of the base revision, the ECO revision, the grade or the metal-only
revision changed, and no input of their layouts but the shift mode's
constraints, which the placement stage reads for its report alone. The
changes are:

* The power recovery revision: its locked limits (commit ``9b607d9``),
  its two RTL patches, flow settings, macro clock step, power recovery
  after routing and own checks (commits ``bd9c133`` to ``f2df530``, runs
  013 and 014), and its lane in CI.
* ``scan_en`` timed as an input against ``scan_clk`` in ``shift`` and
  ``capture``, with the scan ports' budget of 1,000 ps maximum and 0 ps
  minimum, in the mode constraints of every level and in the neighbours'
  constraints, and listed with that budget in every level's sign-off
  configuration (commit ``d391fdb``). ``scan_mode`` stays held in every
  mode and ``scan_en`` in ``func``. The check ``make
  port-budgets-LEVEL`` follows each level's sign-off (section 2).
* The timed endpoints and exception counts of every level renewed in
  ``runs/signoff.csv`` by a timing-only sign-off with ``--record`` (runs
  15a to 15e, commits ``d391fdb`` and ``ba1934b``).
* Six rules of the interface specification settled, with no change to
  the block (commit ``f7ceac4``).

2 The scan enable
=================

Before the change, the shift and capture constraints held ``scan_en`` at
1 and 0 by case analysis, so neither of its edges was timed to any scan
flop or clock gate, and the views carried no ``scan_en`` arc. With the
``scan_en`` entries added to the configuration and the old constraints,
a timing-only sign-off of the base on release 1.3's layout passed every
timing check (``sdc`` 30 of 30, ``constrained`` 26 of 26), because the
sign-off judges the budgets of timed ports only and passes a budgeted
port that a mode holds constant. That check could therefore not be seen
to fail. The project's check ``scripts/check_port_budgets.py``, which
reads the sign-off's own tables of the constraints, refused the same
run:

.. code-block:: text

   shift SS: scan_en has an input budget but is held at 1 by case analysis
   shift SS: scan_en has no input delay -max or -min
   ...
   capture FF: scan_en has no input delay -max or -min
   FAIL  port_budgets  12 faults in 10383 budgeted port checks

With the new constraints it passes, and its test
(``make port-budgets-test``, in CI) refuses cases cut from the failing
run and a missing table. No level needed a change of layout. The timing
of ``scan_en`` in each level is given in the following table, from the
timing-only sign-off runs 15a to 15e on the layouts of this release
(their DEFs are byte for byte those of section 3). Both modes give the
same figures, as the same paths are timed in each.

==================  =========  ===============  ===============  ===============
Level               Endpoints  Setup at SS      Hold at SS       Hold at FF
==================  =========  ===============  ===============  ===============
``brambling``       15,458     +1,494 ps        +135.5 ps        +74.5 ps
``brambling_eco``   15,477     +1,501 ps        +136.1 ps        +74.1 ps
``brambling_1250``  15,458     +1,433 ps        +129.2 ps        +69.0 ps
``brambling_meco``  15,458     +1,495 ps        +135.4 ps        +73.7 ps
``brambling_lp``    15,469     +1,634 ps        +185.2 ps        +101.8 ps
==================  =========  ===============  ===============  ===============

The endpoints are the scan enables of every scan flop and the test
enables of every clock gate (15,346 flops and 112 gates in the base;
the ECO revision has 19 more flops, the lp level 11 more gates). The
worst setup is at the test enable of a clock gate of the option network
(``u_option_network.u_rank4_gate``, ``u_rank2_gate`` in the lp level):
the input delay of 1,000 ps and about 1.1 ns through the slew-repaired
buffer tree of ten stages. The worst hold is at flops of the option
network in four levels and of the beat pipeline in the lp level. The
worst hold of each mode as a whole is unchanged, so the sign-off's hold
figure of every level stays as recorded. The timed endpoints rose from
96,675 to 127,591 in the base and the exception count fell from 9 to 7,
the two ``scan_en`` case analyses being gone.

3 Run
=====

The layouts of the release were built on a fresh clone of commit
``d391fdb``, beside the lock, with ``build/`` linked to an empty folder:
``make -j2 final eco-layout eco-synth final-1250 meco-layout meco-synth
final-lp JOBS=12`` built all five at 8 threads in about 14 minutes. The
clone was then moved to commit ``ba1934b``, which adds rows to
``runs/signoff.csv`` only, and ``make -j2 signoff
SIGNOFF_FLAGS=--release JOBS=12`` found every layout up to date and
signed off the five levels in turn, each followed by the project's own
checks and ``make port-budgets-LEVEL``. It took 101 minutes and ended
with ``signoff: 0 of 41 steps failed``.

``make -j6 handoff handoff-check handoff-signoff-compare pin-order``
then ran in the same clone and stopped at the comparison of the power
recovery revision's views with its sign-off (``FAIL view_ports 2 faults
in 41532 arcs``, section 6). The machine was replaced before the cause
was read, and the build folder, with the logs of both targets, was lost
with it.

On the new machine the layouts were built again from a fresh build of
commit ``ba1934b`` with the same command (15 minutes). The final DEF of
every level equals, byte for byte, that of the release clone and that of
a third clean build at commit ``52abe45``, as the following table of
their MD5 sums shows.

==================  ================================
Level               MD5 of the final DEF
==================  ================================
``brambling``       ``4f8cebc1f869b8d4ffb0bf42efcebdbb``
``brambling_eco``   ``675c602ec24e99423608578e96274a5e``
``brambling_1250``  ``5bb0a3102654661dba9a5e93b97c340d``
``brambling_meco``  ``9955c4a29157ae403936617c0e208f61``
``brambling_lp``    ``be93fdd51ec7d62e08c0825fb65694e7``
==================  ================================

On that build the scan shift of every level was run again
(``make scan-shift eco-scan-shift grade-scan-shift meco-scan-shift
lp-scan-shift``, all passing with the chains of the integration notes,
section 5), a timing-only sign-off of each level (``signoff run
signoff/LEVEL.toml --only timing``, without ``--record``, runs 15f to
15j) gave the views' comparison its sign-off database, parasitics and
tables, and the views were built and checked (section 6).

4 Sign-off lines
================

The verdict of each level and the steps after it, as read from ``make
signoff``'s output during the run, are given in the following table. The
log itself was lost with the machine, so no excerpt of it is given.

==================  ==============================  ===================================
Level               Verdict                         Own checks after it
==================  ==============================  ===================================
``brambling``       ``SIGNOFF PASS``, 29 passed;    reset run, scan shift (15,346 flops,
                    lock 3 of 3, record 20 of 20    959 to 960), SLVT 0.9%, spares,
                                                    port budgets (10,383 checks)
``brambling_eco``   ``SIGNOFF PASS``, 30 passed;    reset run, scan shift (15,365 flops,
                    record 21 of 21                 960 to 961), SLVT 0.9%, ECO cells
                                                    (182 added, 0 moved), clock leaves,
                                                    equivalence, spares, port budgets
``brambling_1250``  ``SIGNOFF PASS``, 29 passed;    scan shift (959 to 960), SLVT 1.4%,
                    record 20 of 20                 spares, clock arrival, port budgets
``brambling_meco``  ``SIGNOFF PASS``, 30 passed;    patch map, routes (no clock net
                    record 24 of 24                 routed again), GDS XOR (17 layers),
                                                    reset run, scan shift (959 to 960),
                                                    SLVT 0.9%, spares, port budgets
``brambling_lp``    ``SIGNOFF PASS``, 29 passed;    reset run, scan shift (959 to 960),
                    record 20 of 20                 SLVT 1.2%, spares, macro clock pins,
                                                    equivalence, 12 of 12 mutants as
                                                    expected, clock arrival (+2.9 ps SS,
                                                    +1.6 ps FF), port budgets
==================  ==============================  ===================================

The timing-only runs 15f to 15j of the new build passed every timing
check of every level (8 of 8 groups: corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions) and gave the timing figures of
section 5 again to the figures shown.

5 Figures against release 1.3
=============================

Each level's sign-off figures in this run equal those of release 1.3
(run 012) and, for the power recovery revision, those of run 014, to the
rounding of ``runs/signoff.csv``, which the record check compared. The
figures are given in the following table.

========================  ===============  ===============  ===============  ===============  ===============
Figure                    ``brambling``    ``brambling_     ``brambling_     ``brambling_     ``brambling_lp``
                                           eco``            1250``           meco``
========================  ===============  ===============  ===============  ===============  ===============
Setup at SS, ``func``     +30.4 ps         +27.8 ps         +30.6 ps         +30.3 ps         +15.5 ps
Hold at FF, every mode    +4.9 ps          +4.9 ps          +7.6 ps          +4.9 ps          +7.4 ps
Setup at SS, ``shift``    +1.49 ns         +1.50 ns         +1.43 ns         +1.50 ns         +1.63 ns
and ``capture``
Power at the workload     176.64 mW        176.72 mW        182.97 mW        176.65 mW        157.58 mW
(TT)
Placed cells              90,486           90,668           92,069           90,486           94,061
Wire length               740,025 um       746,340 um       733,869 um       740,861 um       743,248 um
========================  ===============  ===============  ===============  ===============  ===============

The scan modes' setup was +2.54 to +2.62 ns before ``scan_en`` was
timed; it is now set by the ``scan_en`` paths (section 2). The other
rows are unchanged.

6 Views
=======

In the release clone, ``make -j6 handoff handoff-check
handoff-signoff-compare pin-order`` built the views of all five levels
and stopped at ``handoff-signoff-compare-brambling_lp`` with ``FAIL
view_ports 2 faults in 41532 arcs``. On the later build of the same
layouts (section 3) the cause was read: with the base's margin rows, the
power recovery revision's views were optimistic on one arc, the hold
check of a falling ``scan_en``, by the amounts given in the following
table. Its other arcs were not optimistic.

=========  ================  ================================
Corner     Against sign-off  Against the layout tool's timing
=========  ================  ================================
SS         +1.6 ps           +1.3 ps
TT         +0.9 ps           +0.7 ps
FF         +1.0 ps           +0.8 ps
=========  ================  ================================

These figures hold in ``shift`` and ``capture`` alike. The base's
``scan_en`` arcs were within 1 ps with the same rows. Commit ``906485e``
gives the revision rows of its own, the base's with the scan modes'
hold margin raised by 2 ps at SS and 1 ps at TT and FF, and the view
files alone were written again. Then ``make handoff-check pin-order``
passed for all five levels: each abstract against its DEF (1,157 signal
pins, 86 supply straps, blockages on M1 to M7 only), the pin order and
the GDS (1,243 pin shapes and 1,161 labels), the views against the
layout tool's flat timing (41,532 arcs of 1,157 ports, none over 1 ps
optimistic), the grade's, the metal-only revision's and the power
recovery revision's abstracts against the base's (outline and all 1,159
pins equal), the metal-only revision's nine views against the base's
(within 1 ps and 0.1 fF outside ``out_verdict[30]`` and
``out_verdict[31]``) and its port registers' clock (within 1 ps at all 3
corners), and the tests of each check, each of which refused its bad
input. ``make pin-order`` found every level's table equal to
``doc/pin_order``. ``make handoff-signoff-compare`` passed for all five
levels against runs 15f to 15j:

.. code-block:: text

   PASS  view_ports  41532 arcs of 1157 ports, none over 1 ps optimistic

The most optimistic arc of each level is given in the integration notes,
section 3.1: +0.8 ps (``in_data[112]`` setup, scan modes, SS) in the
base, the ECO and the metal-only revision, +0.5 ps (``scan_en`` hold
fall, SS) in the grade and -0.0 ps (``scan_en`` hold fall, FF) in the
power recovery revision. The lp level's closest arcs at the other
corners read -0.4 ps (SS) and -0.1 ps (TT). ``make clock-advance`` on
these views gave the first four levels' rows of release 1.3 and the
lp level's of the integration notes, section 2.

7 Not run
=========

* The views were compared with timing-only sign-off runs of a later
  clean build (runs 15f to 15j), not with the release run's whole
  sign-off folders, which were lost with the machine. Those runs read the
  same final DEFs, and each passed every timing check.
* The sign-off lines of section 4 were read during the run; the log is
  not kept, and the static IR drop figures of this run were not copied
  from it.
* No top has read the views. ``make clock-advance`` ran on the later
  build's views (integration notes, section 2).
* ``make layout-picture`` was not run in this release, so the pictures
  in ``doc/`` are those of the runs that the README names.
* Mutant draws with seeds other than the sign-off's own were not run.
