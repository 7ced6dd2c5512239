.. ===========================================================================
.. 004_handoff_views.rst   Hand-off views of the base revision
.. ===========================================================================

======================================
Run 004: hand-off views of the base
======================================

1 Runs
======

The views were written from the final layout of run 3d (the base
revision, whose DEF is the one that sign-off read), with the scripts of
the working tree on commit ``50fb8dc``, 4 threads. The ECO revision was
not built yet, so only its rules exist. The targets are given in the
following table with their wall times on the base.

=====================================  ======================================================  ========
Target                                 Builds                                                  Time
=====================================  ======================================================  ========
``make handoff``                       GDS, database, netlist, LEF, SDC, and Liberty and       66 s
                                       SPEF at SS, TT and FF in ``build/handoff/REVISION``
``make handoff-check``                 abstract against DEF and pin order, Liberty against     39 s
                                       flat timing, and the tests of both checks
``make pin-order``                     ``doc/pin_order`` from the base, and the ECO's table    1 s
                                       compared with it once its database exists
``make handoff-signoff-compare``       views' port slack against the sign-off run's, and the   25 s
                                       test of that check (``-test``)
=====================================  ======================================================  ========

``HANDOFF_REVISIONS=brambling`` limits ``handoff`` and ``handoff-check``
to the base. The first ``make handoff`` ran with ``FLOW_THREADS=4`` while
its rules still named the flow's final GDS as a prerequisite. The flow's
stamps hash the thread count, so that run rebuilt the whole flow from
synthesis (13 minutes) before it wrote the views. The rebuilt final DEF
equals the DEF of sign-off run 3d line for line, apart from the tool's
first line, so the figures below are those of run 3d's layout. Each
revision's layout is now made by its own target first, which does nothing
when it is up to date at the default thread count, and the views follow
a stamp of their inputs' sizes and dates.

2 Views
=======

The abstract is written by ``write_abstract_lef`` with its default
merging. It holds the 1,157 signal pins on M5 and the VDD and VSS pins
with every M8 and M9 strap of the grid (38 on M8, 48 on M9), with the
shapes of the DEF. Its blockages also covered M8 and M9, where the merged
shapes ran across the supply pins and joined VDD straps to VSS straps, and
the six threshold implant layers. ``flow/handoff_lef.tcl`` keeps the
blockages of M1 to M7 only (19,525 shapes), so that M8 and M9 carry the
supply pins alone.

The platform's extraction rules hold a single model (``DensityModel 0``).
The three SPEF files named for SS, TT and FF are therefore one and the
same nominal extraction of the routed wires, and no maximum or minimum RC
corner exists. The extraction gives the vias no resistance, because the
technology LEF has none, while sign-off's own extraction sets one for each
cut layer. The views' SPEF is compared with sign-off's through timing in
section 5.

Each Liberty model is written in a session of its own with only that
corner's libraries, the SPEF, and the functional constraints with the
driving cell kept off the clock port (``[all_inputs -no_clocks]``). The
macros have their typical view at every corner, with the constraints'
10% derate. The first models failed the comparison in section 3 on every
clock to output arc at SS, by about 5% of the delay:

.. code-block:: text

   SS out_data[0] early: view 418.1, flat 397.3 ps
   SS out_data[0] late: view 437.7, flat 459.3 ps
   FAIL  liberty_flat  14 of 26 arcs off by more than 5 ps or not timed

The layout tool writes the setup, hold and clock tree arcs with the
constraints' 5% timing derates, but the clock to output delays without
them. A flat run with the early cell derate set to 1.0 gave 416.9 ps on
that port, within 1.2 ps of the model. ``flow/handoff_liberty_derate.tcl``
now scales the late clock to output tables by the constraints' late
derate (1.05) and the early ones by the early derate (0.95). All three
views therefore hold the block's own derates, and a top must not derate
the block's cell again.

The neighbours' constraints (``constraints/brambling_neighbours.sdc``,
copied as ``brambling.sdc``) stand alone. They declare clk at 840 ps and
scan_clk at 4,000 ps as asynchronous, and give the port budgets and both
modes as numbers. Read in the shift mode on the TT view, they load
without error, and no path is timed, because the views model the
functional mode only.

3 Liberty against flat timing
=============================

For each corner a flat session reads the routed database, that corner's
libraries and SPEF and the views' constraints. A second session reads the
view as one cell under a top that wires its ports through, with the
neighbours' constraints and a propagated clock. Both put a zero delay on
the sampled ports, so that setup is the period less the setup slack, hold
is the negative hold slack, and the clock to output is the late and early
arrival at the port. Bits 0, 255, 256 and 511 are the first or last bit of
lanes 0, 31, 32 and 63. The results are given in the following table in
ps, where A is setup for inputs and the late clock to output for outputs,
and B is hold or the early clock to output.

======  ================  ========  ========  ======  ========  ========  ======
Corner  Port              A view    A flat    Diff    B view    B flat    Diff
======  ================  ========  ========  ======  ========  ========  ======
SS      in_data[0]        -90.3     -90.3     0.0     211.2     211.5     -0.3
SS      in_data[255]      -100.0    -100.0    0.0     222.0     222.2     -0.2
SS      in_data[256]      -94.4     -94.4     0.0     218.0     218.2     -0.2
SS      in_data[511]      -97.1     -97.1     0.0     221.5     221.7     -0.2
SS      in_valid          51.0      51.0      0.0     231.4     231.5     -0.2
SS      in_start          62.8      62.8      0.0     228.8     229.0     -0.2
SS      out_data[0]       459.6     459.3     +0.3    397.2     397.3     -0.2
SS      out_data[255]     461.5     461.2     +0.3    398.0     398.1     -0.1
SS      out_data[256]     466.5     466.2     +0.2    401.4     401.6     -0.2
SS      out_data[511]     482.9     482.6     +0.2    417.3     417.4     -0.2
SS      out_valid         466.8     466.6     +0.2    399.6     399.8     -0.3
SS      out_verdict[0]    463.4     463.2     +0.2    396.5     396.6     -0.2
SS      out_verdict[31]   459.0     458.8     +0.2    393.6     393.8     -0.2
TT      in_data[0]        -77.3     -77.3     0.0     172.2     172.4     -0.2
TT      in_data[255]      -82.5     -82.5     0.0     176.8     176.9     -0.1
TT      in_data[256]      -78.2     -78.2     0.0     173.4     173.5     -0.1
TT      in_data[511]      -81.8     -81.8     0.0     177.4     177.5     -0.1
TT      in_valid          22.7      22.7      0.0     181.3     181.4     -0.1
TT      in_start          29.7      29.7      0.0     182.3     182.4     -0.2
TT      out_data[0]       333.0     332.9     +0.2    289.5     289.7     -0.2
TT      out_data[255]     333.5     333.3     +0.2    289.6     289.7     -0.1
TT      out_data[256]     336.7     336.6     +0.1    291.1     291.4     -0.2
TT      out_data[511]     350.1     349.9     +0.1    303.1     303.3     -0.3
TT      out_valid         337.5     337.4     +0.2    291.3     291.5     -0.2
TT      out_verdict[0]    334.8     334.6     +0.1    288.8     289.1     -0.2
TT      out_verdict[31]   332.1     332.0     +0.1    286.9     287.0     -0.2
FF      in_data[0]        -65.3     -65.4     0.0     148.0     148.2     -0.2
FF      in_data[255]      -69.1     -69.1     0.0     151.3     151.3     -0.1
FF      in_data[256]      -64.5     -64.6     0.0     147.0     147.1     -0.1
FF      in_data[511]      -68.7     -68.7     0.0     151.7     151.8     -0.1
FF      in_valid          10.2      10.2      0.0     152.8     152.9     -0.1
FF      in_start          13.2      13.2      0.0     154.4     154.5     -0.1
FF      out_data[0]       261.4     261.2     +0.2    227.5     227.7     -0.1
FF      out_data[255]     261.1     260.9     +0.2    227.1     227.2     -0.1
FF      out_data[256]     263.1     263.0     +0.1    228.2     228.3     -0.1
FF      out_data[511]     273.4     273.3     +0.1    237.7     237.8     -0.1
FF      out_valid         264.2     264.1     +0.1    229.0     229.0     -0.1
FF      out_verdict[0]    262.0     261.9     +0.1    226.7     226.8     -0.1
FF      out_verdict[31]   260.4     260.3     +0.1    225.3     225.4     -0.1
======  ================  ========  ========  ======  ========  ========  ======

Every arc lies within 0.3 ps of flat timing, against the limit of 5 ps.
The inputs end at the ingress registers (``u_ingress_stage``) and the
outputs start at the egress registers (``u_egress_stage``), so none of
these paths passes a macro. The views' arcs of ports whose paths run
through the tables or the head buffer rest on the macros' typical view
and are estimates.

The check's test times the SS view as the FF view, which is what a
session with several corners loaded gave, and the SS model as the layout
tool wrote it. It refused both (all 26 arcs off by 67 to 210 ps, and the
14 clock to output arcs off by 20.6 to 22.8 ps).

4 Abstract against the layout
=============================

The check of the abstract against the final DEF and ``doc/pin_order``
gave the following lines.

.. code-block:: text

   PASS  outline        LEF 259.74 by 129.87 um, DEF die 0.0 0.0 259.74 129.87 um
   PASS  signal_pins    1157 pins match the DEF
   PASS  supply_pins    VDD and VSS hold the DEF's 86 straps on M8 and M9
   PASS  blockages      19525 shapes on M1, M2, M3, M4, M5, M6, M7 only
   PASS  pin_order      1157 pins where the table puts them

Its test moves ``in_data[0]`` by two tracks, takes a VDD strap off M9 and
adds an M8 blockage, and the check failed signal_pins, supply_pins,
blockages and pin_order on it.

5 Liberty against sign-off
==========================

The views were compared with the last whole sign-off run of the base
(``build/signoff/full``), whose layout is the one the views were written
from. Sign-off counts the port budgets from the clock at one reference
register's clock pin, the register nearest the mean arrival of its
corner. A top that reads the view sees the clock at the block's clk port,
so the reference register's clock arrival is added to the budgets. The
late arrival is added for setup and the early one for hold, on inputs and
outputs alike, as sign-off does. The arrivals are timed
flat with the views' constraints, so that they and the view leave the
driving cell off the clock port alike. They are given in the following
table in ps.

======  =================================================================  ========  ========
Corner  Reference register clock pin                                       Late      Early
======  =================================================================  ========  ========
SS      ``u_option_network.exit_position[326]$_DFF_P_/CLK``                329.1     283.5
TT      ``u_beat_pipeline.g_rank[7].g_slot[7].slot_data[53]$_DFF_P_/CLK``  241.7     208.9
FF      ``u_option_selector.overrun_position_rank8[7]$_DFF_P_/CLK``        192.8     167.2
======  =================================================================  ========  ========

The view's slack then follows from the arcs of section 3, the budgets of
the neighbours' constraints (340 ps in, 380 ps out, 25 ps setup and 10 ps
hold uncertainty) and these arrivals. Sign-off's slack is the worst
slack in its table of slacks (``timing/func/CORNER/sta.tsv``) among the
endpoints whose path starts at the input, or the output's own. That
table holds both setup and hold slack. A third column times the same
paths flat with sign-off's SPEF in place of the views' extraction, so
that the view less flat is the part of the difference that the
extraction makes. The results are given in the following table in ps,
where Diff is the view less sign-off.

======  ================  ======  ========  ========  ========  ======
Corner  Port              Check   View      Flat      Sign-off  Diff
======  ================  ======  ========  ========  ========  ======
SS      in_data[0]        setup      261.1     265.4     261.3    -0.1
SS      in_data[0]        hold        72.3      67.1      62.9    +9.4
SS      in_data[255]      setup      270.9     272.1     267.9    +2.9
SS      in_data[255]      hold        61.5      59.6      55.4    +6.1
SS      in_data[256]      setup      265.2     266.9     262.7    +2.5
SS      in_data[256]      hold        65.5      63.3      59.0    +6.5
SS      in_data[511]      setup      268.0     268.7     264.5    +3.4
SS      in_data[511]      hold        62.0      60.8      56.5    +5.5
SS      in_valid          setup      119.8     121.3     142.5   -22.6
SS      in_valid          hold        52.1      48.8      44.6    +7.5
SS      in_start          setup      108.1     109.8     105.6    +2.5
SS      in_start          hold        54.7      50.6      58.0    -3.3
SS      out_data[0]       setup      304.5     301.8     301.8    +2.7
SS      out_data[0]       hold       103.7     106.6     106.7    -3.0
SS      out_data[255]     setup      302.7     302.0     302.0    +0.6
SS      out_data[255]     hold       104.5     105.5     105.5    -1.0
SS      out_data[256]     setup      297.7     297.3     297.4    +0.3
SS      out_data[256]     hold       107.9     108.7     108.7    -0.7
SS      out_data[511]     setup      281.2     280.8     280.8    +0.5
SS      out_data[511]     hold       123.8     124.6     124.6    -0.8
SS      out_valid         setup      297.3     298.9     298.9    -1.5
SS      out_valid         hold       106.1     105.3     105.3    +0.8
SS      out_verdict[0]    setup      300.7     303.3     303.3    -2.6
SS      out_verdict[0]    hold       103.0     101.4     101.4    +1.6
SS      out_verdict[31]   setup      305.1     306.4     306.4    -1.3
SS      out_verdict[31]   hold       100.2      99.4      99.4    +0.8
TT      in_data[0]        setup      335.6     338.1     335.7    -0.2
TT      in_data[0]        hold        36.7      33.6      31.2    +5.5
TT      in_data[255]      setup      340.8     341.2     338.8    +2.0
TT      in_data[255]      hold        32.0      31.2      28.8    +3.2
TT      in_data[256]      setup      336.5     337.2     334.8    +1.7
TT      in_data[256]      hold        35.4      34.7      32.4    +3.0
TT      in_data[511]      setup      340.1     340.2     337.8    +2.2
TT      in_data[511]      hold        31.4      31.3      28.9    +2.5
TT      in_valid          setup      235.5     236.0     241.2    -5.7
TT      in_valid          hold        27.6      26.0      23.6    +4.0
TT      in_start          setup      228.5     229.4     227.0    +1.5
TT      in_start          hold        26.6      24.2      28.2    -1.7
TT      out_data[0]       setup      343.7     342.1     342.1    +1.6
TT      out_data[0]       hold        70.7      72.5      72.4    -1.8
TT      out_data[255]     setup      343.3     343.1     343.1    +0.1
TT      out_data[255]     hold        70.8      71.0      70.9    -0.1
TT      out_data[256]     setup      340.0     340.2     340.2    -0.2
TT      out_data[256]     hold        72.3      72.4      72.4    -0.1
TT      out_data[511]     setup      326.7     326.7     326.7    -0.1
TT      out_data[511]     hold        84.2      84.5      84.5    -0.3
TT      out_valid         setup      339.2     340.6     340.6    -1.4
TT      out_valid         hold        72.5      71.5      71.5    +1.0
TT      out_verdict[0]    setup      342.0     343.9     343.9    -1.9
TT      out_verdict[0]    hold        70.0      68.5      68.5    +1.4
TT      out_verdict[31]   setup      344.6     345.8     345.8    -1.2
TT      out_verdict[31]   hold        68.0      67.1      67.1    +0.9
FF      in_data[0]        setup      372.6     374.7     373.2    -0.6
FF      in_data[0]        hold        19.2      16.6      15.1    +4.1
FF      in_data[255]      setup      376.3     376.8     375.3    +1.0
FF      in_data[255]      hold        16.0      15.2      13.6    +2.3
FF      in_data[256]      setup      371.8     372.4     370.9    +0.9
FF      in_data[256]      hold        20.2      19.3      17.8    +2.4
FF      in_data[511]      setup      375.9     376.2     374.7    +1.2
FF      in_data[511]      hold        15.5      14.9      13.4    +2.1
FF      in_valid          setup      297.0     297.6     300.6    -3.6
FF      in_valid          hold        14.4      13.1      11.6    +2.9
FF      in_start          setup      294.0     294.7     293.2    +0.8
FF      in_start          hold        12.8      11.0      13.5    -0.6
FF      out_data[0]       setup      366.4     364.9     364.9    +1.5
FF      out_data[0]       hold        50.3      51.9      51.9    -1.6
FF      out_data[255]     setup      366.6     366.5     366.4    +0.2
FF      out_data[255]     hold        49.9      50.3      50.3    -0.4
FF      out_data[256]     setup      364.7     364.6     364.6    +0.1
FF      out_data[256]     hold        50.9      51.2      51.2    -0.2
FF      out_data[511]     setup      354.4     354.2     354.2    +0.2
FF      out_data[511]     hold        60.4      60.8      60.9    -0.4
FF      out_valid         setup      363.6     364.3     364.3    -0.8
FF      out_valid         hold        51.8      51.2      51.2    +0.6
FF      out_verdict[0]    setup      365.7     366.9     366.9    -1.1
FF      out_verdict[0]    hold        49.5      48.6      48.6    +0.9
FF      out_verdict[31]   setup      367.4     368.0     368.0    -0.6
FF      out_verdict[31]   hold        48.1      47.7      47.7    +0.4
======  ================  ======  ========  ========  ========  ======

Every output lies within 3.0 ps of sign-off, and flat timing with
sign-off's SPEF within 0.1 ps, so what is left there is extraction. Note
that the layout tool's own timer, given the same reference pin in an
SDC, counts an output's setup from the reference's early arrival with
the reconvergence credit, and its hold from the late arrival. That is
35.6 ps less slack on both checks of ``out_data[0]`` at SS. A top that
times the views that way is pessimistic by as much.

Eight checks differ by more than 5 ps. All of them are on inputs, and
``HANDOFF_SIGNOFF_EXPLAINED`` in ``mk/handoff.mk`` names them with a
bound.

Input hold (six checks, 5.5 to 9.4 ps, the view optimistic) has two
causes. The views' extraction makes the capture clock a little earlier
than sign-off's does, which accounts for the view less flat column (1.2
to 5.2 ps). Sign-off's constraints also put the BUFx2 driving cell on
clk, which the views' constraints keep off the clock port. With it, clk
arrives 6.4 ps late and 4.8 ps early at SS and the first clock buffer
is slower, so the late capture edge gains more than the early reference
edge. Flat timing with sign-off's effective SDC gave 64.4 ps for the
hold slack of ``in_data[0]`` at SS, against 67.1 ps without the driving
cell. The last 1.5 ps lie between the layout tool's timer and sign-off's.
The flat less sign-off part is the same on every input (4.2 ps at SS, 2.4
at TT, 1.5 at FF). The bound is 10 ps.

``in_valid`` setup (22.6 ps at SS, 5.7 ps at TT) is a limit of sign-off's
table, which keeps one path for each endpoint. The worst path of
``in_valid`` ends at ``u_ingress_stage.side[14]``, where the table keeps
the path of ``in_start`` (105.6 ps at SS), so its worst ``in_valid``
entry is the clock gate enable ``u_ingress_stage.g_data0[5].u_gate.u_icg/ENA``.
Flat timing with sign-off's effective SDC and SPEF gives 118.6 ps for
``in_valid`` to ``side[14]`` at SS, against 119.8 ps for the view. The
bound is 25 ps.

A smaller extraction difference could not be had from the view scripts.
Setting the platform's via resistances (``setRC.tcl``) on the cut layers
before the extraction in ``flow/handoff_views.tcl`` left every arc of
the views unchanged to 0.01 ps, so that change was taken back and the
views were written again without it.

The check's test compares the slow view with the fast corner's sign-off
run (all 26 checks refused), and the slow view with a copy of the SS
table of slacks that lost every path from ``in_data[0]`` and holds
400.0 ps for the setup slack of ``out_data[0]``
(``tests/cases/handoff/bad_signoff_slacks.sed``). It refused both: the
first with 26 of 26 checks, the second with both checks of
``in_data[0]`` not timed and ``out_data[0]`` setup off.

.. code-block:: text

   PASS  signoff_ports  78 checks within 5 ps of sign-off or explained (8 explained)
   FAIL  signoff_ports  26 of 26 checks off by more than 5 ps without a cause, or not timed
   FAIL  signoff_ports  3 of 24 checks off by more than 5 ps without a cause, or not timed

6 Not checked
=============

The ECO revision's views, checks and pin order comparison have not run,
because its final database does not exist yet. The abstract was compared
with the DEF, not with the GDS, and the GDS is a copy of the flow's.
Only 13 ports of 1,157 were compared with flat timing, in the functional
mode, and no scan shift view was written. The SPEF files are one nominal
extraction, so the views at SS and FF carry no RC corner of their own.
No top has yet read the views, and sign-off's levels check has not judged
them. The comparison with sign-off covers the base only, because the
ECO's sign-off run (``build/signoff/brambling_eco``) does not exist yet.
At SS the hold slack of ``in_start`` at ``u_ingress_stage.side[1]`` is
50.6 ps flat with sign-off's SPEF and 58.0 ps in sign-off. The cause of
that difference was not found, and the view lies within 3.3 ps of
sign-off there.

7 ECO revision and release
==========================

The views of the ECO revision were built and checked with the same
targets once its database existed, and again in the release run (run
006): its abstract holds the 1,157 signal pins, the 86 supply straps and
19,387 blockage shapes on M1 to M7, its 78 sampled arcs lie within 5 ps of
flat timing, its port slacks agree with the sign-off's within 5 ps or are
explained (6 explained), and its pin order equals the base's.
