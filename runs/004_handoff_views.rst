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
cut layer. The views' SPEF was not compared with sign-off's.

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

5 Not checked
=============

The ECO revision's views, checks and pin order comparison have not run,
because its final database does not exist yet. The abstract was compared
with the DEF, not with the GDS, and the GDS is a copy of the flow's.
Only 13 ports of 1,157 were compared with flat timing, in the functional
mode, and no scan shift view was written. The SPEF files are one nominal
extraction, so the views at SS and FF carry no RC corner of their own.
No top has yet read the views, and sign-off's levels check has not judged
them.
