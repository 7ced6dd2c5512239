.. ===========================================================================
.. runs.rst   Table of flow runs
.. ===========================================================================

===========
Flow runs
===========

Every run that decided something is listed in the following table, with its
record. Timing is at SS with the functional constraints unless the column
says otherwise; hold is the worst of SS and FF. A dash marks a figure that
the stage does not give.

=====  =========  ==========  =======  =======  =======  ========  =====  ========  ======  =====================
Run    Commit     Stage       WNS ps   TNS ps   Hold ps  Overflow  DRC    Cell um2  Cells   Record
=====  =========  ==========  =======  =======  =======  ========  =====  ========  ======  =====================
001    f49c0e9    synthesis   -81.4    -5,335   -        -         -      9,428     65,491  001_first_synthesis
2a     (flow)     placement   +14.7    0.0      -        -         -      11,036    72,017  002_placed_timing
2b     e10f826    placement   -42.9    -101.7   -        -         -      11,042    71,963  002_placed_timing
2c     cdb67d8    placement   -77.3    -270.6   -        -         -      11,196    72,333  002_placed_timing
2d     (scratch)  placement   -19.0    -45.2    -        -         -      11,303    74,008  002_placed_timing
2e     b24ce41    placement   +21.5    0.0      -        -         -      11,279    73,361  002_placed_timing
3b     f1b14fd    final       +18.1    0.0      +4.4     1         0      12,625    88,502  003_first_full_pass
3c     39d9d21    clock tree  +4.8     0.0      +5.5     -         -      12,523    87,748  003_first_full_pass
3c     39d9d21    global rt   +10.6    0.0      +7.7     1         -      12,771    90,523  003_first_full_pass
3c     39d9d21    final       +17.4    0.0      +5.9     -         0      12,771    90,525  003_first_full_pass
3d     5057927    clock tree  +16.3    0.0      +5.3     -         -      12,402    86,363  003_first_full_pass
3d     5057927    global rt   +15.6    0.0      +6.2     0         -      12,578    88,398  003_first_full_pass
3d     5057927    final       +13.3    0.0      +5.3     -         0      12,578    88,398  003_first_full_pass
004    50fb8dc    views       -        -        -        -         -      -         -       004_handoff_views
5b     (scratch)  ECO final   -2.8     -2.8     +5.2     -         0      12,596    88,551  005_eco_revision
5c     247ce4a    ECO final   +12.4    0.0      +4.1     -         0      12,597    88,565  005_eco_revision
006    709bfd0    final       +13.3    0.0      +5.3     -         0      12,578    88,398  006_release
006    709bfd0    ECO final   +12.4    0.0      +4.1     -         0      12,597    88,565  006_release
007    8f27c83    final       +13.3    0.0      +5.3     -         0      12,578    88,398  007_release
007    8f27c83    ECO final   +12.4    0.0      +4.1     -         0      12,597    88,565  007_release
008    d9fd3ca    placement   -33.6    -33.6    -        -         -      11,281    73,475  008_speed_grade
008    d9fd3ca    clock tree  +23.2    0.0      +5.1     -         -      12,486    87,042  008_speed_grade
008    d9fd3ca    global rt   +12.6    0.0      +7.2     1         -      12,665    89,123  008_speed_grade
008    d9fd3ca    final       +24.7    0.0      +6.3     -         0      12,665    89,124  008_speed_grade
8b     bf03ca6    final       +24.7    0.0      +6.3     -         0      12,665    89,124  008_speed_grade
009    b132822    final       +13.3    0.0      +5.3     -         0      12,578    88,398  009_release
009    b132822    ECO final   +12.4    0.0      +4.1     -         0      12,597    88,565  009_release
009    b132822    1250 final  +24.7    0.0      +6.3     -         0      12,665    89,124  009_release
010    4149448    final       +18.7    0.0      +5.1     -         0      12,827    90,486  010_spare_cells
010    4149448    ECO final   +15.9    0.0      +5.1     -         0      12,848    90,668  010_spare_cells
010    4149448    1250 final  +18.0    0.0      +8.0     -         0      12,868    92,069  010_spare_cells
011    dde83ec    meco final  +18.9    0.0      +5.1     -         0      12,827    90,486  011_metal_only_eco
012    2908a23    final       +18.7    0.0      +5.1     -         0      12,827    90,486  012_release
012    2908a23    ECO final   +15.9    0.0      +5.1     -         0      12,848    90,668  012_release
012    2908a23    1250 final  +18.0    0.0      +8.0     -         0      12,868    92,069  012_release
012    2908a23    meco final  +18.6    0.0      +5.1     -         0      12,827    90,486  012_release
013    f045a07    final       +18.7    0.0      +5.1     -         0      12,827    90,486  013_power_baseline
14a    (trial)    lp final    +24.7    0.0      +5.4     -         0      13,117    93,911  014_power_recovery
14b    (trial)    lp final    +5.1     0.0      +5.3     -         0      12,977    93,912  014_power_recovery
14c    (trial)    lp final    +14.0    0.0      +8.8     -         0      12,879    92,164  014_power_recovery
14d    (trial)    lp final    +4.4     0.0      +8.7     -         0      12,932    92,788  014_power_recovery
14e    (trial)    lp final    -1.1     -1.2     +8.2     -         0      12,999    94,063  014_power_recovery
14f    (trial)    lp final    +13.1    0.0      +8.3     -         0      12,929    94,061  014_power_recovery
14g    (trial)    lp final    +10.1    0.0      +8.3     -         0      12,929    94,061  014_power_recovery
014    c44e291    lp final    +10.1    0.0      +8.3     -         0      12,929    94,061  014_power_recovery
015    ba1934b    final       +18.7    0.0      +5.1     -         0      12,827    90,486  015_release
015    ba1934b    ECO final   +15.9    0.0      +5.1     -         0      12,848    90,668  015_release
015    ba1934b    1250 final  +18.0    0.0      +8.0     -         0      12,868    92,069  015_release
015    ba1934b    meco final  +18.6    0.0      +5.1     -         0      12,827    90,486  015_release
015    ba1934b    lp final    +10.1    0.0      +8.3     -         0      12,929    94,061  015_release
=====  =========  ==========  =======  =======  =======  ========  =====  ========  ======  =====================

The synthesis figures of run 001 are the synthesis tool's own estimate with
ideal clocks, before any repair.

From run 3b on, the figures are the flow's own after the clock tree, with
propagated clocks, and after routing with the flow's extraction. The
overflow counts gcell edges over the router's reserve that still have free
tracks. The whole sign-off of runs 3b to 3d is in the record of run 003,
and ``runs/signoff.csv``, written by ``signoff run --record``, holds the
figures of the last recorded sign-off of each revision (run 3d for the
base, run 5c for the ECO revision), with the timed endpoints and the
count of exceptions renewed by a timing-only sign-off with the mode
``capture`` before run 007. Run 004 wrote and checked the hand-off
views, and the runs of 005 are the ECO stage on the base database, with
the flow's figures of the ECO's final stage. Run 006 is release 1.0,
``make signoff`` of both revisions from a clean checkout with the release
bars, whose layouts equal those of runs 3d and 5c. Run 007 is release
1.1: the same layouts signed off in the modes ``func``, ``shift`` and
``capture``, the views of every mode compared with the sign-off at every
port, and the abstract compared with the GDS. Run 008 is the speed grade
``brambling_1250``, timed at 0.800 ns with the base's settings otherwise,
and run 8b its whole sign-off with ``--record`` from a clean checkout,
whose layout equals run 008's. Run 009 is release 1.2: the three levels
from a clean checkout with the release bars, and their views. Run 010
lays the base, the ECO revision and the grade out again with spare
cells, and run 011 makes the metal-only revision on the base's spares;
each level's whole sign-off with ``--record`` is part of its run. Run
012 is release 1.3: the four levels from a clean checkout with the
release bars, and their views. The hold column of runs 010 to 012 is the
flow's own at FF, where the sign-off read +4.9 ps (+7.6 ps for the
grade).
Run 013 builds the base again at release 1.3's commit and sets out where
its power at the workload goes, the baseline of the power recovery
revision ``brambling_lp``. Runs 14a to 14g are trials of that revision,
each judged on the sign-off's power check alone; their commit is given
as "(trial)" because each was built from settings given on the command
line or from a working tree, as their record says. Run 014 is the
revision built from its committed settings, whose final DEF equals run
14g's, with its whole sign-off with ``--record``. Runs 14b and 14e were
not signed off for timing as a whole; 14e's timing alone read +13.3 ps of
setup at SS in the sign-off.
Run 015 is release 1.4: the five levels from a clean checkout with the
release bars, with ``scan_en`` timed in the scan modes, whose final DEFs
equal those of runs 012 and 014, and their views. Runs 15a to 15e are
timing-only sign-offs with ``--record`` of the base, the ECO revision,
the grade, the metal-only revision and the lp level, which renewed their
timed endpoints and exceptions in ``runs/signoff.csv`` with ``scan_en``
timed, and runs 15f to 15j timing-only sign-offs of the same five levels
without ``--record`` on a later clean build of the same layouts, read by
the views' comparison with sign-off.
