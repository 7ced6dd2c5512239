.. ===========================================================================
.. integration.rst   Brambling-EHP notes for chip integration
.. ===========================================================================

===============================
Brambling-EHP integration notes
===============================

Brambling-EHP is the IPv6 extension-header parser of one 400GbE ingress
port, and the chip holds 16 of them. Each is one flat ASAP7 hard block of
67,452 synthesized cells (90,486 after layout, run 015) and 14 SRAM
macros, clocked by ``clk`` at 0.840 ns (1.19 GHz). Its ports and
behaviour are given in the Brambling-EHP interface specification, and its
floorplan, clocks and grid in the Brambling-EHP implementation plan.
Every figure names its run. Run 3d is the sign-off of the base revision
at commit ``5057927``, run 007 is release 1.1, and run 015 is release
1.4, whose ``make handoff`` wrote the views that these notes describe for
every level: GDS, LEF, netlist, SPEF, the neighbours' SDC, and a Liberty
view of each mode at SS, TT and FF.

1 Outline and pins
==================

The outline and the pin edges are given in the following table (run 3d,
and the abstract and ``doc/pin_order`` of run 004).

=======================  ====================================================
Item                     Value
=======================  ====================================================
Die                      259.74 x 129.87 um (33,732 um2), a LEF of class BLOCK
Core                     257.58 x 127.71 um, 1.08 um inside the die
North edge, 1,120 pins   head-in and head-out on M5, pin centres at
                         y = 129.828 um and x = 3.228 to 256.812 um
South edge, 37 pins      ``scan_in``, ``scan_mode``, ``rst_n``, ``clk``,
                         ``scan_clk``, ``scan_en``, ``scan_out`` on M5, at
                         y = 0.042 um and x = 126.636 to 133.116 um
=======================  ====================================================

The north pins follow the byte lanes from west to east. Lanes 0 to 31 come
first, then the head-in sideband, the head-out sideband and the verdict
over the spine (x = 121.548 to 138.732 um), then lanes 32 to 63. Within a
lane the ``in_data`` and ``out_data`` bits are interleaved bit by bit. The
position, layer and lane of every pin are listed in ``doc/pin_order``,
which ``make pin-order`` writes from the final database and the abstract
check compared pin by pin with the DEF (1,157 pins, run 004).

The abstract of each revision is also compared with its own GDS
(``make handoff-check``). Every pin rectangle of the abstract, ``VDD`` and
``VSS`` included, must stand as a pin shape of the same layer and
coordinates in the GDS's top cell, and every pin shape and label of the
GDS must belong to a pin of the abstract. Each port must carry a text
label of its name on one of its pin shapes, and the abstract's size must
equal the GDS's die area, with both origins at the die's lower left
corner. The layer numbers are read from the kit's KLayout technology file,
which the GDS merge also reads. Both revisions matched in run 007: 1,243
pin shapes (1,157 on M5, 38 on M8 and 48 on M9) and 1,161 labels, and an
outline of 259.74 by 129.87 um.

Signals inside the block use M1 to M7, and the abstract blocks these layers
with the block's own shapes (19,525 of them). It has no blockage on M8 or
M9, which carry only the supply pins (section 6). The specification gives
M8 and M9 to power, and the top must route no signal over the block on any
layer, although the abstract leaves the space between the straps open.

2 Clocks
========

``clk`` runs at 0.840 ns (1.19 GHz) in the ``func`` mode and ``scan_clk``
at 4.000 ns (250 MHz) in the ``shift`` and ``capture`` modes. The two are
asynchronous and meet in one clock mux at the south pins, selected by
``scan_mode``, and no register crosses between them. In the views of run
007 the ``clk`` pin presents 1.69, 1.78 and 1.92 fF at SS, TT and FF.

The insertion delay from the ``clk`` pin is given in the following table.
It was measured for these notes on the base's final database (whose DEF
equals run 3d's), in one timing session per corner with only that corner's
libraries, the functional constraints, a propagated clock and the SPEF of
run 004, midway between early and late arrival. The figures equal those of
the flow's clock report of the final stage. The last column is the mean
that sign-off reports with its check of 1,168 port registers (run 3d,
check clocks). All values are in ps.

======  ==============  =====  ==============  =====  ==============  =========
Corner  All 15,250      Mean   1,136 port      Mean   22 macro        Sign-off
        flip-flops             registers              clock pins      mean
======  ==============  =====  ==============  =====  ==============  =========
SS      302.5 to 329.5  315.3  311.1 to 327.6  316.7  300.3 to 320.8  317.6
TT      221.7 to 243.9  231.5  228.0 to 241.8  234.0  221.5 to 237.7  233.3
FF      175.9 to 195.7  183.9  180.9 to 193.6  186.9  176.9 to 190.5  185.7
======  ==============  =====  ==============  =====  ==============  =========

With the 5% derates the early and late arrivals at SS span 279.9 to
354.3 ps. Sign-off found the port registers within 11.7 ps of its mean at
SS (limit 42 ps) and a clock pin slew of at most 32.0 ps at TT (limit
60 ps).

The top must balance this delay. The block's budgets count from the mean
arrival at its port registers, so the edge must reach the ``clk`` pin
earlier than the neighbours' registers by about the insertion delay. The
range of that advance is given in the following table for every level,
from its ``func`` views (``make clock-advance`` on the views of release
1.4, run 015, which gave the first four levels' rows of release 1.3
again). The least advance is the largest hold requirement of any data
input: the delay of the sign-off's ``BUFx2_ASAP7_75t_R`` at the ``clk``
pin, the 10 ps of hold uncertainty and the input's hold arc, less the
load delay of the same cell driving the input. The most advance is the
smallest early clock to output with 4 fF, with the clock driver's delay
and less the uncertainty. The views' margins are inside their arcs. With
minimum delays of 0 ps both ends are hold checks, and setup leaves more
room. All values are in ps.

==================  ======  ==========================  =============================  =========
Level               Corner  Least advance (input)       Most advance (output)          Port reg.
                                                                                       mean
==================  ======  ==========================  =============================  =========
``brambling``       SS      266.5 (``scan_in[11]``)     378.8 (``out_end``)            316.3
                    TT      202.2 (``scan_in[11]``)     271.9 (``out_end``)            233.5
                    FF      169.5 (``in_count[2]``)     211.0 (``out_end``)            186.7
``brambling_eco``   SS      265.8 (``scan_in[11]``)     378.9 (``out_end``)            316.5
                    TT      201.7 (``scan_in[11]``)     272.0 (``out_end``)            233.6
                    FF      169.5 (``in_count[2]``)     211.0 (``out_end``)            186.7
``brambling_1250``  SS      255.0 (``in_count[6]``)     385.2 (``out_data[238]``)      316.9
                    TT      199.5 (``in_count[6]``)     275.4 (``out_data[238]``)      232.8
                    FF      166.3 (``in_count[6]``)     212.2 (``out_data[238]``)      184.9
``brambling_meco``  SS      266.5 (``scan_in[11]``)     378.8 (``out_end``)            316.3
                    TT      202.2 (``scan_in[11]``)     271.9 (``out_end``)            233.5
                    FF      169.5 (``in_count[2]``)     211.0 (``out_end``)            186.7
``brambling_lp``    SS      257.0 (``in_valid``)        419.5 (``out_handle[0]``)      319.6
                    TT      194.7 (``in_valid``)        294.2 (``out_handle[0]``)      235.8
                    FF      159.7 (``in_valid``)        223.7 (``out_handle[0]``)      188.5
==================  ======  ==========================  =============================  =========

An advance that suits every level lies between the largest least advance
and the smallest most advance of a corner: 266.5 to 378.8 ps at SS, 202.2
to 271.9 ps at TT and 169.5 to 211.0 ps at FF. The metal-only revision's
figures equal the base's; in run 011, before its changed nets were routed
at twice the spacing, they were up to 0.4 ps later. The same script gives
release 1.2's base figures (258.4 to 387.0 ps at SS) from release 1.2's
views. It also shows that release 1.2's ECO views were not within 0.5 ps
of the base's at SS, as this section said: their least advance was
253.4 ps (``in_valid``), 5.0 ps below the base's. Release 1.2's grade
needed 262.3 to 393.9 ps at SS, 203.2 to 282.6 ps at TT and 172.8 to
219.2 ps at FF.

Without an advance, ``out_data[168]`` at SS (520.1 ps of late clock to
output in its view) and the 380 ps output budget exceed the 815 ps that the
period leaves after uncertainty.

3 Port budgets
==============

The budgets of the block's sign-off, which run 007 passed in all three
modes at SS, TT and FF, are given in the following table. They count from the port
registers' mean clock arrival.

================================  ===========================================
Item                              Value
================================  ===========================================
Head-in input delay               340 ps maximum, 0 ps minimum
Head-out output delay             380 ps maximum, 0 ps minimum
``rst_n``, ``scan_in`` in func    340 ps maximum, 0 ps minimum
``scan_out`` in func              380 ps maximum, 0 ps minimum
Every port in shift and capture   1,000 ps maximum, 0 ps minimum
Clock uncertainty                 25 ps setup, 10 ps hold
Derates                           5% on cells and wires, 10% on the macros
Input driver, output load         ``BUFx2_ASAP7_75t_R``, 4 fF
================================  ===========================================

The 340 ps assume the L2 parser abutting head-in, and the 380 ps assume
match-action one channel away from head-out. In ``shift`` and ``capture``
every port but ``scan_mode`` has the tester's budget of a quarter of the
scan period. ``scan_mode`` is held by case analysis in every mode, and
``scan_en`` in ``func`` alone. In ``shift`` and ``capture`` the tester
lowers ``scan_en`` after the last shift edge and raises it after the
capture edge, and both edges are timed to all 15,346 scan flops and 112
clock gates of the base (run 015). The
neighbours' constraints (``constraints/brambling_neighbours.sdc``,
``brambling.sdc`` in the hand-off) stand alone. They hold both clocks as
asynchronous, the same uncertainty, driver (kept off the clocks), load and
budgets as numbers, and take the mode from the Tcl variable
``brambling_mode`` (``func`` by default, ``shift`` or ``capture``). Their
budgets count from the edge at the ``clk`` or ``scan_clk`` pin.

3.1 Timing views
----------------

``make handoff`` writes one Liberty view for each mode and corner,
``brambling_MODE_CORNER.lib``, each in a timing session of its own with
only that corner's libraries. The view that the top reads in each of its
modes is given in the following table.

=================  ===============  ===========================  ===============================
Top mode           Block's mode     Views                        ``brambling_mode``
=================  ===============  ===========================  ===============================
Function           ``func``         ``brambling_func_SS.lib``,   ``func``
                                    ``_TT``, ``_FF``
Scan shift         ``shift``        ``brambling_shift_*.lib``    ``shift``
Scan capture       ``capture``      ``brambling_capture_*.lib``  ``capture``
=================  ===============  ===========================  ===============================

The views hold the clock tree and the block's own derates inside their
arcs, and the top must not derate the block's cells again. They are
written from the parasitics that the sign-off extracts (OpenROAD's
extraction with the kit's rules and via resistances, coupling kept), which
are also the hand-off SPEF, and from the mode's own constraints without a
driving cell on the clock ports, because the model would count that cell
into every arc. The model leaves the derates off its clock to output
tables, which are scaled by the derates afterwards.

A view may be pessimistic but never optimistic. The model presents each
input as a lumped pin capacitance behind its arc, while flat timing drives
the routed net, and the layout tool's timer, which writes the model,
differs from the sign-off's by a few ps on some paths. What is left after
the derates is therefore added to each kind of arc as an explicit margin,
which ``flow/handoff_liberty_margin.tcl`` holds with its cause. Each
margin is the largest optimism of any port before margins, rounded up.
The base's margins, which the ECO and metal-only revisions take, are
given in the following table, in ps (setup and hold on inputs, late and
early clock to output). The grade's have 2 ps more setup and early
margin in ``shift`` and ``capture`` and 1 to 2 ps more hold in
``func``, and the power recovery revision's have 2 ps more hold at SS
and 1 ps at TT and FF in ``shift`` and ``capture``, for its ``scan_en``
hold arcs (run 015).

=======  ======  =====  ====  ====  =====
Mode     Corner  Setup  Hold  Late  Early
=======  ======  =====  ====  ====  =====
func     SS      1      7     2     1
func     TT      1      6     1     1
func     FF      1      5     1     1
shift    SS      5      7     2     5
shift    TT      4      6     1     4
shift    FF      4      5     0     4
capture  SS      5      7     2     5
capture  TT      4      6     1     4
capture  FF      4      5     0     4
=======  ======  =====  ====  ====  =====

``make handoff-signoff-compare`` times every view as one cell under the
neighbours' constraints and the sign-off's flat timing of the same layout
(its database, its parasitics and its mode constraints, with the same
driver on the clock port and zero port delays) for all 1,157 ports, both
checks and both edges, and fails where a view is more than 1 ps
optimistic. ``make handoff-check`` does the same against the layout tool's
own flat timing. Differences above 10 ps on the pessimistic side are
printed with their cause. The figures of release 1.4 (run 015) are
given in the following table, for every mode and corner together.

==================  ===================================================
Level               Most optimistic arc against sign-off, in ps
==================  ===================================================
``brambling``       +0.8, ``in_data[112]`` setup rise, ``shift`` and
                    ``capture`` SS
``brambling_eco``   +0.8, ``in_data[112]`` setup rise, ``shift`` and
                    ``capture`` SS
``brambling_1250``  +0.5, ``scan_en`` hold fall, ``shift`` and
                    ``capture`` SS
``brambling_meco``  +0.8, ``in_data[112]`` setup rise, ``shift`` and
                    ``capture`` SS
``brambling_lp``    -0.0, ``scan_en`` hold fall, ``shift`` and
                    ``capture`` FF
==================  ===================================================

Optimism is the view's slack less the flat slack, so a negative figure
is pessimistic, and no arc of any level is more than 1 ps optimistic.
Each view has 4,612 arcs in ``func`` and 4,616 in ``shift`` and
``capture``, where ``scan_en`` is timed too (41,532 in the nine views),
on the 1,155 ports besides the two clocks. ``scan_mode``, held by case
analysis in every mode, and ``scan_en`` in ``func`` are held alike in the
view and in flat timing. The arcs more than 10 ps pessimistic are hold
checks of ``in_valid`` and ``in_start`` in the base, the ECO and the
metal-only revision, up to 20.8 ps (``in_valid`` falling, SS, scan
modes), of which 13.3 ps is the difference between the layout tool's
timer, which writes the model, and OpenROAD's, and 7.6 ps the model and
its margin; checks of ``in_profile[1]`` and ``in_profile[3]`` in the
grade, up to 11.1 ps; and checks of ``in_profile[0]`` to
``in_profile[2]`` and ``in_start`` in the power recovery revision, up to
15.5 ps.

4 Reset and configuration
=========================

``rst_n`` is active low and is sampled at every rising edge of ``clk`` by
one reset register beside its pin. The reset is synchronous and needs
``clk`` running while ``rst_n`` is low, and it clears the pipeline's
control registers. From the edge after the one that first samples ``rst_n``
low, every head-out port reads zero until the first beat accepted after the
reset comes out 14 cycles later. A start beat in the first cycle after the
edge that samples ``rst_n`` high is accepted. The four-state simulation of
run 3d found no unknown or stray head-out bit in 69 cycles after reset.

The reset does not clear the policy tables, the head buffer or the data
registers. The tables are unknown after power-up, and the host must write
all 768 entries (256 each of the option policy, upper-layer protocol and
routing-type tables) before the first head, each with one configuration
packet. A write to option table 0 to 3 fills all four copies, and a head in
the next cycle already sees it. Every configuration packet leaves head-out
14 cycles later with ``out_config`` high, and match-action must not take it
for a packet. The host must not reset the block with a write in flight. The
rules are those of the Brambling-EHP interface specification, sections 6.2,
7 and 9.

5 Scan
======

The test ports are set as given in the following table. ``scan_mode`` must
change only while both ``clk`` and ``scan_clk`` are stopped low, because
the clock mux is a plain AND-OR gate.

=============  ===========  ============  ================================
``scan_mode``  ``scan_en``  Clock         Use
=============  ===========  ============  ================================
0              0            ``clk``       ``func``, normal operation
1              1            ``scan_clk``  ``shift``, 16 chains at 250 MHz
1              0            ``scan_clk``  ``capture``, one edge a pattern
0              1            ``clk``       not used
=============  ===========  ============  ================================

Every flip-flop is a scan flop (``SDFHx1`` or ``SDFHx2``), and every clock
gate lets its flops shift when ``scan_en`` is 1. The chains are stitched in
the layout, one to each strip of the die from west to east, and in the RTL
``scan_out`` reads zero. Each chain's length in flops and its polarity at
``scan_out`` are given in the following table for every level, from the
scan shift simulation of that level's final netlist at 4.0 ns, which
passed (run 015).

======  ====================  ====================  ====================  ====================  ====================
Chain   ``brambling``         ``brambling_eco``     ``brambling_1250``    ``brambling_meco``    ``brambling_lp``
======  ====================  ====================  ====================  ====================  ====================
0       959, inverted         960, true             959, inverted         959, inverted         959, inverted
1       959, inverted         960, true             959, inverted         959, inverted         959, inverted
2       959, inverted         960, true             959, inverted         959, inverted         959, inverted
3       959, inverted         960, true             959, inverted         959, inverted         959, inverted
4       959, inverted         960, true             959, inverted         959, inverted         959, inverted
5       959, inverted         960, true             959, inverted         959, inverted         959, inverted
6       959, inverted         960, true             959, inverted         959, inverted         959, inverted
7       960, true             960, true             960, true             960, true             960, true
8       959, inverted         961, inverted         959, inverted         959, inverted         959, inverted
9       959, inverted         960, true             959, inverted         959, inverted         959, inverted
10      959, inverted         961, inverted         959, inverted         959, inverted         959, inverted
11      959, inverted         961, inverted         959, inverted         959, inverted         959, inverted
12      959, inverted         960, true             959, inverted         959, inverted         959, inverted
13      959, inverted         961, inverted         959, inverted         959, inverted         959, inverted
14      959, inverted         961, inverted         959, inverted         959, inverted         959, inverted
15      960, true             960, true             960, true             960, true             960, true
======  ====================  ====================  ====================  ====================  ====================

The scan flop has only an inverted output, and each stage feeds the next
from it, so every stage inverts. A bit that leaves a chain of *n* flops is
inverted when *n* is odd, and the *k*-th flop from ``scan_in`` captures
the bit shifted in, inverted when *k* is even. The tester's
patterns and expected responses must allow for this. The ``shift`` and
``capture`` modes each read +1.49 ns of setup slack at SS, at the test
enable of a clock gate fed by ``scan_en``, and +4.9 ps of hold slack at
FF in the sign-off of the base (run 015). Their budgets and views are
given in section 3.

6 Supply and IR drop
====================

The supply pins are the block's ``VDD`` and ``VSS`` grid straps (run 004):
24 of each net on M9, 0.48 um wide and running the core's height, and 38 on
M8 (15 ``VDD`` and 23 ``VSS`` shapes in the abstract). The top's grid
connects to the M9 straps. The static drop at the workload, against the
specification's 3% on each rail, is given for every level in the following
table (check ir, at 0.70 V): the four released levels from release 1.3's
sign-off (run 012), the power recovery revision from its sign-off (run
014). The worst point of every level is at head buffer slot 0 on ``VDD``
and slot 1 on ``VSS``.

==================  ==========  ==========  ===============================
Level               VDD         VSS         Run
==================  ==========  ==========  ===============================
``brambling``       1.46%       2.01%       012 (release 1.3)
``brambling_eco``   1.46%       2.01%       012 (release 1.3)
``brambling_1250``  1.51%       2.08%       012 (release 1.3)
``brambling_meco``  1.46%       2.01%       012 (release 1.3)
``brambling_lp``    1.45%       2.00%       014 (whole sign-off, not a
                                            release)
==================  ==========  ==========  ===============================

The drops of the chip's grid and of the block add. Where the chip keeps the
3% limit for the whole path, the top's grid from the bumps to the block's
M9 straps therefore has the remainder, 10.8 mV on ``VDD`` and 6.9 mV on
``VSS`` at 0.70 V. The block's figure was taken with ideal supplies on the
24 M9 pin shapes of each net, at the instance powers of the workload run at
TT. Each macro draws its Liberty power plus the specification's figure, 3
mW per 256x64 table and 2.5 mW per two-port macro, which gave 6.34 mW per
table and 9.08 mW per head buffer macro in the base (run 3d). Release
1.4 (run 015) passed the check in all five levels; its drop figures were
not copied from that run.

7 Power
=======

The power of one block at the workload (``test=workload``: 595.24 Mpps
and 609.52 Gb/s, ``func`` mode, TT, ``clk`` at 0.84 ns; the grade at 625
Mpps and 0.800 ns) is given for every level in the following table (check
power). The four released levels' figures come from release 1.3's
sign-off (run 012) and the power recovery revision's from its sign-off
(run 014); the groups of the base come from run 013, a power check of
the base built again at release 1.3's commit, which gave the same total.
Release 1.4 (run 015) gave the same five figures.
Sixteen blocks of the base draw 2.83 W, and sixteen of the power recovery
revision 2.52 W.

==================  =========  ===============================
Level               Power      Run
==================  =========  ===============================
``brambling``       176.64 mW  012 (release 1.3), 013
``brambling_eco``   176.72 mW  012 (release 1.3)
``brambling_1250``  182.97 mW  012 (release 1.3)
``brambling_meco``  176.65 mW  012 (release 1.3)
``brambling_lp``    157.58 mW  014 (whole sign-off), 015
                               (release 1.4)
==================  =========  ===============================

===================================  =========  =========
Group, base                          Run 013    Run 3d
===================================  =========  =========
Macros                               110.66 mW  110.69 mW
Sequential cells                     33.56 mW   33.37 mW
Combinational cells                  19.31 mW   18.66 mW
Clock network                        13.10 mW   12.91 mW
Total                                176.64 mW  175.63 mW
===================================  =========  =========

The total holds internal, switching and leakage power (1.87 mW of
leakage in run 013). The macros' group holds their Liberty power (72.7 mW
in the base, almost all of it clock-pin energy on every edge) and the
specification's figures (38.0 mW). The activity comes from a simulation without cell delays and
leaves out glitch power. Scan shift was not simulated for power.

8 Estimates
===========

Both macros (``fakeram_256x64`` and ``fakeregfile_64x64``) have a typical
timing view only, derated by 10% either way at every corner. The following
figures rest on that view and are estimates:

* every timing path into or out of a table or the head buffer, at every
  corner and in every mode, and the arrival at the 22 macro clock pins;
* the macros' power (110.7 mW), and with it the power and IR drop above.

Head-in and head-out are registered at the ports (ranks 0 and 13 of the
implementation plan, section 3.2), so the views' port arcs should pass no
macro. This was not traced path by path.

9 ECO revision
==============

The ECO revision ``brambling_eco`` can take the place of the base with no
change to the chip's floorplan. Its ports, pin positions, outline, supply
pins and clock tree are those of the base. Its 19 new flip-flops hang on
existing clock leaves, and they join the existing chains (section 5). Its
function differs in one rule: an option whose policy entry reads default
takes the action coded in bits 7 and 6 of its type, with reasons 11 to 14
(Brambling-EHP interface specification, section 11). The configuration
sequence of section 4 is unchanged.

Its layout figures come from the ECO revision's sign-off run, which the
README names, and are given in the README's table of results.

10 Speed grade brambling_1250
=============================

The speed grade ``brambling_1250`` runs ``clk`` at 0.800 ns (1.25 GHz,
625 Mpps and 640 Gb/s) and can take the place of the base revision with
no change at the chip's boundary. It has the base revision's function: an
option whose policy entry reads default is forwarded by its policy, and
the ECO revision's option-type actions (section 9) are not in it.

What equals the base revision is given in the following table, with the
check that holds it.

=================================  ==============================================
Item                               Check
=================================  ==============================================
Outline, 259.74 x 129.87 um        the grade's floorplan check and
                                   ``handoff-lef-compare-1250``
Every pin's name, direction, use,  ``handoff-lef-compare-1250`` against the
layer and shape                    base's LEF, and ``pin-order`` against
                                   ``doc/pin_order``
Supply straps on M8 and M9         ``handoff-lef-compare-1250`` (the VDD and VSS
                                   pins)
14 macros, 16 scan chains          the grade's floorplan check and the scan shift
                                   simulation of its final netlist
Port budgets, uncertainty,         the grade's functional constraints, which
derates, 14-cycle latency          differ from the base's only in the period
                                   (``grade-sources-check``)
Mean clock arrival at the port     ``clock-arrival``: 316.9 ps at SS and 184.9
registers, within 10 ps of         ps at FF, against 316.7 and 186.9 ps
release 1.2's base
=================================  ==============================================

What differs is given in the following table (run 010, the grade's and
the base's sign-off with the spare cells).

=================================  ===============  ===============
Item                               Base             Grade
=================================  ===============  ===============
``clk`` period                     0.840 ns         0.800 ns
Setup slack at SS                  +30.4 ps         +30.6 ps
Hold slack at FF                   +4.9 ps          +7.6 ps
Power at the workload (TT)         176.6 mW         183.0 mW
Clock network power (TT)           13.10 mW         13.79 mW
Leakage (TT)                       1.87 mW          1.87 mW
Static IR drop, VDD and VSS        1.46%, 2.01%     1.51%, 2.08%
SLVT share                         0.9%             1.4%
Clock tree cells                   1,114            1,100
=================================  ===============  ===============

The grade's timing views are its own: Liberty of ``func``, ``shift`` and
``capture`` at SS, TT and FF, written from its layout with its functional
constraints, and a neighbours' SDC with ``clk`` at 0.800 ns. The top must
read the grade's views, not the base's, because the arcs differ. The
advance of the clock edge for the grade is given in section 2 beside the
other levels'.

11 Spare cells
==============

Every level carries 57 clusters of spare cells, 1,179 cells in all, for
a later change in metal alone. They stand on the rows at the same places
in every level, fixed before global placement, and no repair may resize,
remove or use them. Each cluster is named by its place, and each cell is
``spare_<column>_<row>_<kind><n>`` (``spare_11_14_nand2``, say). The
clusters are marked on the layout pictures of the README. The contents of
a cluster are given in the following table.

==============  ==========================  ============  =============
Kind            Cell                        Full cluster  Gates only
==============  ==========================  ============  =============
``dff``         ``SDFHx1_ASAP7_75t_L``      2             0
``nand``        ``NAND2x1_ASAP7_75t_L``     4             4
``nor``         ``NOR2x1_ASAP7_75t_L``      4             4
``inv``         ``INVx2_ASAP7_75t_L``       2             2
``buf``         ``BUFx2``, ``BUFx4`` (L)    2             2
``aoi``         ``AOI22x1_ASAP7_75t_L``     2             2
``oai``         ``OAI22x1_ASAP7_75t_L``     2             2
``xor``         ``XOR2x2_ASAP7_75t_L``      1             1
``xnor``        ``XNOR2x2_ASAP7_75t_L``     1             1
``tie``         ``TIELOx1_ASAP7_75t_L``     1             1
==============  ==========================  ============  =============

The clusters stand on a grid of ten columns and five rows about 25 um
apart, with the spine at twice that density. The port band and each of
the three table channels get clusters of gates only, so that no spare
flip-flop joins the port registers' clock leaves. The inventory by region
and the largest distance from a standard cell to the nearest spare of each
kind are given in the following table (``make spare-report``, identical in
every level but for the cells that the metal-only revision uses).

============  ========  ===========  =========  ==============  ======
Region        Clusters  Flip-flops   Gates      Largest         Bound
                                                distance
============  ========  ===========  =========  ==============  ======
Rows          36        72           648        19.5 um         20 um
Spine         12        24           216        13.8 um         20 um
Port band     6         0            108        21.6 um         25 um
Channels      3         0            54         22.0 um         25 um
============  ========  ===========  =========  ==============  ======

Every input of a spare is on its cluster's tie net,
``spare_<column>_<row>_low``, and every gate output is open. The spare
flip-flops are scan flops in the 16 chains (section 5)
and sinks of the ungated clock tree, on leaves that clock no port
register. They have no reset: a change that needs one gates the block's
registered reset with a spare gate. The spares take 0.44% of the core,
and the placed start is 48.43% beside 47.99% of the synthesized netlist.

A metal-only change is made as follows. The change is written as a patch
of the RTL, of the model and of the testbench, and again as a small
module on the base netlist's registers with a map of the registers that
its ports read and drive (``meco/`` holds the first one). Synthesis maps
that module onto the spare masters alone. The metal-only stage
(``flow/meco.tcl``) then gives each of its cells the nearest free spare
of its kind, takes the inputs off the tie nets, moves the base D pins
that the change drives, and routes only the nets whose pins changed,
with every nearby clock net held as fixed wiring and the changed nets
kept at twice the spacing on the clock's layers (M4 to M7), so that no
new wire runs beside a clock wire. A pin that reads a
register takes the nearest buffered copy of it, so that no loaded path
gets a long wire. ``make meco-routes``, ``meco-xor`` and the sign-off's
``[frozen]`` check hold the result to the base's layers below M1, its
cells, places, clock tree, pins and outline.

12 Metal-only ECO revision brambling_meco
=========================================

The metal-only revision ``brambling_meco`` is the base revision with the
control register ``hbh_trap`` (Brambling-EHP interface specification,
section 12). It can take the place of the base with no change to the
chip's floorplan, and its masks below M1 are the base's. The register is
given in the following table.

==============  =====================================================
Item            Value
==============  =====================================================
Address         table 6, entry 0, bit 0 of the configuration packets
Reset           0, reason 6 drops as in the base revision
Set             reason 6 traps, with reason 6
Read            lane 8, bit 0 of a read of table 6, entry 0
Write takes     from the cycle after the write's lookup stage
effect
Read per head   once, at *l* + 13, where *l* is the cycle of the head's
                last beat on head-in
==============  =====================================================

The host should write ``hbh_trap`` after each reset, before the first
head whose reason-6 verdict it wants trapped. A head sees a write whose
beat entered up to two cycles after the head's last beat.

The change took 41 spares (3 flip-flops, 17 NAND2, 15 NOR2 and 6
inverters) of the 60 that the plan allows, and changed 83 nets: 38 new
ones and 45 whose pins changed (the used clusters' tie nets, the nets
that the spares now read, and the nets that left the D pins of
``cfg_rdata[0]`` and ``out_verdict[31:30]``). The router also moved 27
signal nets beside them, and no clock net. No cell was added, removed,
resized or moved. The
revision's timing views equal the base's at every port except
``out_verdict[31:30]``, and its figures come from its own sign-off run,
which the README names.

13 Power recovery revision brambling_lp
=======================================

The power recovery revision ``brambling_lp`` has the base revision's
function in every cycle, its outline, pins and pin order, modes, port
budgets and 16 scan chains, and can take the base's place in the chip.
Its abstract equals the base's in outline and all 1,159 pins, and its
port registers are clocked at 319.6 ps at SS and 188.5 ps at FF in the
flow's final clock report, within 10 ps of release 1.2's base (run 014).
Its power at the workload against the base's is given in the following
table (check power at TT; the base from run 013, the lp level from run
014, its whole sign-off, which is not a release).

===================================  ==========  ==========  ==========
Group                                Base        lp          Difference
===================================  ==========  ==========  ==========
Macros (Liberty and the              110.66 mW   94.02 mW    -16.65 mW
specification's figures)
Sequential cells                     33.56 mW    32.23 mW    -1.33 mW
Combinational cells                  19.31 mW    19.00 mW    -0.32 mW
Clock network                        13.10 mW    12.34 mW    -0.77 mW
Total                                176.64 mW   157.58 mW   -19.05 mW
Internal                             111.43 mW   92.80 mW    -18.63 mW
Switching                            25.35 mW    24.95 mW    -0.39 mW
Leakage                              1.87 mW     1.84 mW     -0.03 mW
===================================  ==========  ==========  ==========

Sixteen blocks draw 2.52 W in place of 2.83 W at the workload, 0.30 W
less, and the static drop is 1.45% on ``VDD`` and 2.00% on ``VSS``, as the
base's. Most of the saving is in the tables, whose clocks now stop in
the cycles in which they are neither read nor written; it therefore
grows where the tables are used less than in the workload, and the head
buffer's two gates save about 51 mW more when head-in is idle (an
estimate from the macro's clock-pin energy, not measured).

Where it differs from the base for the chip:

* Setup slack at SS is +15.5 ps against the base's +30.4 ps, because
  the layout's power recovery gives paths' slack above 10 ps to smaller
  cells and to RVT flip-flops. Hold at FF is +7.4 ps (+4.9 in the base).
* Each table's clock and the head buffer's write and read clocks go
  through clock gates whose test enable is ``scan_en``: in ``shift``
  every gate is open, as the base's macros are clocked; in ``capture`` a
  gate follows its functional enable, so a table is clocked in a capture
  cycle only where the captured state reads or writes it.
* The macro clock pins are clocked at 299.1 to 325.2 ps at SS (the
  base's at 300.6 to 340.3 ps on the same extraction).
* Its views are built and checked as the base's, with 2 ps more hold
  margin at SS and 1 ps at TT and FF in ``shift`` and ``capture`` for
  its ``scan_en`` arcs (section 3.1, run 015).
