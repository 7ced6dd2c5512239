.. ===========================================================================
.. 014_power_recovery.rst   Power recovery revision brambling_lp (run 014)
.. ===========================================================================

=====================================================
Run 014: the power recovery revision ``brambling_lp``
=====================================================

1 Summary
=========

The level ``brambling_lp`` is the base revision with its macro clocks
gated, three hold multiplexers replaced by clock gates, a clock tree of
larger sink clusters and power recovery after routing. Its whole sign-off
with ``--record`` (``signoff run signoff/brambling_lp.toml --record``)
gave ``SIGNOFF PASS`` on the layout built at commit ``c44e291`` by
``make final-lp`` at 8 threads: 28 checks passed, none failed, the power
at the workload 157.58 mW against the goal of at most 158.9 mW and the
base's 176.64 mW (run 013), 10.8% below it. It is not a release run: the
release bars were not applied, and the four released levels were not
signed off again in this run.

The baseline is run 013 (``runs/013_power_baseline.rst``). Every figure
of power below is the sign-off's power check at TT on the workload of
4,416 cycles, each from a run of that check alone on the trial's final
layout (``signoff run signoff/brambling_lp.toml -D lp_flow=FOLDER --only
power``), except run 014's, which is from its whole sign-off.

2 Attempts
==========

Each trial was built by the flow from synthesis or from the stage that
its change touched, at 8 threads, and judged on the power groups against
the base's, with its timing. Setup and hold are the flow's own final
report at SS and FF (the sign-off read run 014's setup 5.4 ps better and
its hold 0.9 ps worse). Arrival is the port registers' mean clock arrival
at SS in the flow's final clock report.

=====  ==========================================  =======  ======  =====  =====  =====  =======  ======  ======  =======
Run    Change                                      Power    Macro   Seq.   Comb.  Clock  Setup    Hold    Clock   Arrival
                                                   mW       mW      mW     mW     mW     ps       FF ps   bufs    SS ps
=====  ==========================================  =======  ======  =====  =====  =====  =======  ======  ======  =======
013    base revision (release 1.3's layout)        176.64   110.66  33.56  19.31  13.10  +18.7    +5.1    1003    316.3
14a    eight macro clock gates, own macro clock    161.60   94.00   33.46  20.43  13.72  +24.7    +5.4    1038    -
       step, base settings otherwise
14b    14a with power recovery after routing       160.84   94.00   33.37  19.75  13.72  +5.1     +5.3    1038    -
       (no cell barred in that step)
14c    three register enables; the recovery with   159.66   94.02   33.63  18.65  13.36  +14.0    +8.8    976     332.6
       the flow's barred cells
14d    14c with sink clusters of up to 40          160.44   94.02   33.55  18.65  14.22  +4.4     +8.7    1325    319.2
14e    14c with sink clusters of up to 64          159.64   94.02   33.71  19.44  12.47  -1.1     +8.2    906     319.9
14f    14e with the xp sizes in the recovery       159.21   94.02   33.68  19.05  12.46  +13.1    +8.3    906     319.9
14g    14f with RVT flip-flops where slack allows  157.58   94.02   32.23  19.00  12.34  +10.1    +8.3    906     319.6
014    14g, built from the committed settings      157.58   94.02   32.23  19.00  12.34  +10.1    +8.3    906     319.6
=====  ==========================================  =======  ======  =====  =====  =====  =======  ======  ======  =======

What each trial showed:

- 14a: gating the six tables took 16.10 mW off the tables' Liberty power
  and the head buffer's two gates 0.55 mW, as the plan estimated (16.1 and
  0.5 mW). The layout came out 3,425 cells larger than the base's, mostly
  repair buffers, and combinational and clock power rose by 1.7 mW. Its
  synthesized netlist took 15,791.2 um2, 1.4 um2 over 48% of the fixed
  core, so its floorplan check would have failed (design review, L1).
  Its arrival was not kept.
- 14b: the first recovery ran with no barred cells at all, by an
  omission in its script; it took 0.76 mW off. The script now bars the
  flow's barred cells unless the level gives its own list.
- 14c: the enables of the chain state (45 bits), the option carry (20
  bits) and the held verdict (9 bits) brought the synthesized netlist to
  15,753.9 um2, 47.89% of the core. The tree builder gave this netlist
  a tree one level deeper than the base's (10 levels against 9), and the
  port registers came 15.9 ps after release 1.2's base at SS, over the
  10 ps bound. The recovery with the flow's barred cells resized 1,768
  cells.
  The three enables, each with its unit, rank, synthesized area (run 14a
  against 14c, from ``units.txt`` of synthesis) and power in its unit
  (14a against 14c, registers, gates and other cells together) are
  given in the following table. The area figures include the mapping's
  own spread between two syntheses, which was several um2 in units that
  did not change.

  ==========================  ====  =====  ====================  ==================
  Register                    Rank  Bits   Unit area, um2        Unit power, mW
  ==========================  ====  =====  ====================  ==================
  chain state, chain carry    6     45     282.1 to 280.2        0.947 to 0.955
  option carry                5     20     176.8 to 162.5        0.294 to 0.231
  held verdict, verdict       12    9      170.5 to 170.7        0.751 to 0.757
  merge
  ==========================  ====  =====  ====================  ==================

- 14d and 14e: two sink cluster sizes were tried at the tree stage, to
  give the tree builder fewer, larger leaves. Up to 40 sinks gave 1,325
  buffers and 0.8 mW more; up to 64 gave 906 buffers and the arrival
  within the bound, 0.9 mW less in the clock group but 0.8 mW more in the
  hold buffers (19,383 hold cells against 17,505), for the tree's larger
  skew. A third setting (buffers at most 100 um apart) gave an 11-level
  tree with the port registers at 358.3 ps at the tree stage, and was
  taken no further. 14e's whole timing was signed off alone (``--only
  slack,clocks``): setup +13.3 ps at SS, hold +7.5 ps at FF.
- 14f: the smallest size of most gates is an xp size, which the flow
  bars; with it allowed in the recovery alone, 4,625 cells were resized in
  place of 1,869, 114 um2 of cells and 0.43 mW came off, and the router
  left no marker. Two further recoveries were run and not taken: one with
  a setup margin of 0 in place of 10 ps resized 4,649 cells for 0.7 um2
  less, and was not measured further; one that let the recovery swap
  thresholds, with the scan flip-flops allowed, ended with a total
  negative slack of 0.1 ps in its estimate and took itself back, changing
  nothing.
- 14g: the RVT scan flip-flop's clock pin draws about 4% less energy per
  edge than the LVT one's at TT (Liberty, SDFHx1). 14,772 flip-flops had
  30 ps of setup slack at their data input and output; 14,511 kept the
  RVT master after 261 went back for the setup margin of 10 ps. The
  sequential group fell by 1.45 mW.

The three different, well-founded attempts that the goal asked for are
the RTL change (14a to 14c), the clock tree (14d, 14e) and the recovery
after routing (14b, 14f, 14g). 14g met the goal, and run 014 is its
settings committed and built again: its final DEF equals 14g's byte for
byte.

3 Sign-off of run 014
=====================

::

    PASS  lock, design, bench (16 of 16), coverage (100% lines and branches),
          mutants (29 of 30 drawn, 100% in control logic), gatesim,
          equiv, rtl, structure, crossings, macros, placement, grid, routing,
          power, ir, drc, lvs, parasitics, corners, slack (54 of 54),
          clocks, electrical, sdc, constrained, exceptions, goals
    figures: power_mw=157.58 setup_slack_ns=0.015471 hold_slack_ns=0.007446
             synth_cells=66636 cell_area_um2=12929 wire_length_um=7.4325e+05
    SIGNOFF PASS brambling_lp: 28 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults, record

The figures against the base's (release 1.3, run 012, and run 013 for
power) are given in the following table.

=================================  ====================  ====================
Figure                             ``brambling``         ``brambling_lp``
=================================  ====================  ====================
Power at the workload (TT)         176.64 mW             157.58 mW (-10.8%)
Macro group                        110.66 mW             94.02 mW
Sequential group                   33.56 mW              32.23 mW
Combinational group                19.31 mW              19.00 mW
Clock group                        13.10 mW              12.34 mW
Leakage                            1.87 mW               1.84 mW
Setup at SS, ``func``              +30.4 ps              +15.5 ps
Hold at FF, every mode             +4.9 ps               +7.4 ps
Hold at SS                         +14.7 ps              +27.0 ps
Scan clock setup at SS             +2.60 ns              +2.54 ns
Static IR drop, worst rail         2.01%                 2.00%
Placed cells                       90,486                94,061
Synthesized netlist, start         15,786.2 um2, 47.99%  15,753.9 um2, 47.89%
SLVT share                         0.9%                  1.2%
Scan chains                        16, 959 to 960 flops  16, 959 to 960 flops
Port registers' clock, SS and FF   316.3 and 186.7 ps    319.6 and 188.5 ps
Clock tree buffers                 1,003                 906
Wire length                        740,025 um            743,248 um
=================================  ====================  ====================

The power by unit and kind of cell, by register rank and at the macro
clock pins, base against lp, is the output of ``make power-table-lp``
(``scripts/power_table.py``) on run 013's and run 014's power reports;
its rows that differ by more than 0.05 mW are:

=================  ==========  =======  ========  ==========
unit               kind        base     lp        difference
=================  ==========  =======  ========  ==========
(top)              other cell  24.280   23.363    -0.917
u_beat_pipeline    register    10.800   10.352    -0.448
u_chain_decoder    register    2.513    2.407     -0.106
u_egress_stage     register    1.392    1.323     -0.068
u_head_buffer      macro       52.622   52.074    -0.548
u_ingress_stage    register    2.738    2.644     -0.094
u_option_network   other cell  5.062    4.969     -0.093
u_option_network   register    10.752   10.358    -0.394
u_option_walk      register    2.733    2.623     -0.110
u_policy_lookup    macro       20.041   3.943     -16.097
all                all         138.637  119.583   -19.055
=================  ==========  =======  ========  ==========

The saving of each change, from the trials above: the table gates 16.10
mW and the head buffer gates 0.55 mW in the macro group (14a); the
register enables and the recovery with the flow's cells together 1.94 mW
(14a to 14c, mostly fewer repair buffers in a layout that closed more
easily; the three enables themselves load on 98.9% of the cycles and save
area, not power); the larger sink clusters 0.02 mW net (14c to 14e); the
xp sizes in the recovery 0.43 mW (14f); the RVT flip-flops 1.62 mW (14g).

4 Macro clocks and gates
========================

``make macro-clocks-lp`` passed on run 014's DEF: the 22 macro clock pins
are driven through buffers from their 8 gates, each gate enabled by its
macros' access net. On the base's DEF, built with the base's hooks, it
fails at all 22 pins (``make macro-clocks-lp-test``, run here).

``make macro-clock-arrival`` gives the clock arrival at each pin at SS on
the flow's extraction of the final layouts. The base's pins lie at 300.6
to 340.3 ps, the lp level's at 299.1 to 325.2 ps: the head buffer's 16
pins at 321.3 to 325.2 ps, the option tables 0 and 1 at 299.1 and 299.5
ps (the base's 321.6 and 328.1), tables 2 and 3 at 320.6 and 317.7 ps, and
the upper-layer and routing tables at 321.7 and 317.5 ps. Each gate's tap
was chosen on the placed design's estimate, and routing moved tables 0
and 1 about 20 ps earlier than it chose.

The same target gives the slack at the enables of the patch's 11 gates on
the flow's extraction, in the functional constraints, worst over SS, TT
and FF: setup 164.1 to 410.4 ps and hold 96.6 to 207.3 ps. The sign-off's
slack check, which includes the gating checks, passed in all three modes.

The worst setup slack at SS of each endpoint class (``make classes`` on
the base and the lp level's final databases, the project's class script)
is lower in the lp level, because the recovery gives every path's slack
above 10 ps to smaller cells and RVT flip-flops: table read to verdict
+41.0 ps (base +69.1), port registers and head-out pins +48.3 ps (+77.9),
option walk +10.3 ps (+18.7), option network +10.1 ps (+21.7), carry loops
+15.8 ps (+33.9), other units +10.2 ps (+23.2).

5 Function and the project's checks
===================================

- The locked testbench, unedited, passes its 12 runs on the lp RTL
  (sign-off's bench check) and on its netlists (gatesim), and the
  sign-off's coverage is 100% of lines and branches of the lp design.
- The four-state reset run passes on the lp RTL (``make lp-reset-xcheck``).
- Mutants of the patch (``make lp-mutants``, 12 mutants): every gate
  enable stuck at 0 is killed (the table gates, the head buffer's write
  and read gates and the three register gates); the three macro gates
  stuck at 1 survive, as expected, since they only clock idle macros:
  their cost is the power that the gates save, 16.10 mW for the table
  gates and about 0.55 mW for the two head buffer gates together (14a);
  the chain state's and the option carry's enables stuck at 1 are killed;
  the held verdict's enable stuck at 1 survives. That register is read
  only through ``keep_held``, which is low on a head's first beat, and a
  head's beats come without gaps (interface specification, section 2.1),
  so the loads it adds in cycles without a beat are overwritten before
  they are read; this is reasoning, not a proof. The script refuses a
  survivor listed as killed (``make lp-mutants-test``).
- Scan shift through all 16 chains of the final netlist (``make
  lp-scan-shift``), the SLVT share, the spare report (all 1,179 spares as
  placed, every region within its bound), the floorplan check (47.89% at
  synthesis, 48.33% with the spares) and the port register clock arrival
  of the base and the lp level against release 1.2 (+2.9 ps at SS, +1.6
  ps at FF) passed. The arrival comparison of all five levels was not
  run here, as the other three levels were not built on this machine.
- The project's own equivalence run of the final netlist, after the
  recovery's resizing and threshold swaps, against the patched RTL
  (``make lp-equivalence``) ended ``EQUIVALENT`` (exit 0), with scan held
  off, registers free and the 14 macros compared at their pins; the
  99,626 instances that it dropped from the netlist are its fill, tap and
  decap cells.

6 Views
=======

``make handoff-brambling_lp`` built the lp level's views as the base's.
Its abstract equals the base's in outline and all 1,159 pins
(``handoff-lef-compare-lp``), its LEF and GDS checks passed, and no arc
of its 1,157 ports is more than 1 ps optimistic against the flow's flat
timing of the same layout. ``make pin-order`` wrote ``doc/pin_order``
from the base again, unchanged, and the lp level's 1,157 ports stand in
the same order and places. Against the sign-off's own flat timing of run
014 (``make handoff-signoff-compare-brambling_lp``), none of the 41,508
arcs of the 1,157 ports is more than 1 ps optimistic in any mode and
corner; the views' margins are the base's.

::

    func    SS   1155 ports  2 constant  4612 arcs    0 untimed  most optimistic   -0.3 ps (rst_n setup rise)
    func    TT   1155 ports  2 constant  4612 arcs    0 untimed  most optimistic   -0.5 ps (in_data[81] hold fall)
    func    FF   1155 ports  2 constant  4612 arcs    0 untimed  most optimistic   -0.5 ps (in_data[81] hold fall)
    shift   SS   1155 ports  2 constant  4612 arcs    0 untimed  most optimistic   -0.8 ps (in_data[81] hold rise)
    shift   FF   1155 ports  2 constant  4612 arcs    0 untimed  most optimistic   -0.5 ps (out_handle[1] setup fall)
    capture SS   1155 ports  2 constant  4612 arcs    0 untimed  most optimistic   -0.8 ps (in_data[81] hold rise)
    PASS  view_ports  41508 arcs of 1157 ports, none over 1 ps optimistic

The views of the lp level were not written into the clock advance table
of the integration notes (``make clock-advance``), which reads every
level's views.

7 The lp level from a clean checkout with the release bars
==========================================================

On a fresh clone of commit ``7f53506`` beside the lock, with ``build/``
linked to an empty folder, ``make final-lp`` built the lp level in 7
minutes at 8 threads, and its final DEF equals run 014's byte for byte.
``signoff run signoff/brambling_lp.toml --release`` then gave::

    PASS  lock, record (20 of 20 figures equal to runs/signoff.csv), and
          every check of run 014
    SIGNOFF PASS brambling_lp: 29 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults

This is the lp level alone, not release 1.4: the four released levels
were not signed off in this clone, and ``make signoff`` was not run.

8 Not run
=========

- Release 1.4: no fresh clone was signed off with the release bars; the
  base was built again and its power measured (run 013), and the ECO
  revision, the grade and the metal-only revision were not built in this
  run.
