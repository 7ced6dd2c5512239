.. ===========================================================================
.. plan.rst   Brambling-EHP implementation plan and floorplan
.. ===========================================================================

=================================
Brambling-EHP implementation plan
=================================

1 Design
========

Brambling-EHP is the IPv6 extension-header parser in the ingress pipeline of
a 400GbE router chip. The chip contains 16 of these blocks, one per port.
Each block takes the head of every packet (its first 1 to 256 bytes, 64
bytes per beat), walks the extension-header chain and the hop-by-hop and
destination options, and looks the options, the upper-layer protocol and
the routing type up in policy tables held per profile. Every beat leaves
14 cycles after it entered, and the last beat of a head carries a 32-bit
verdict.

The block is one flat partition in ASAP7 of about 67,000 cells at
synthesis (67,452 for the frozen RTL, about 88,000 after layout) and 14
SRAM macros, clocked at 1.19 GHz. The specification asked for about
50,000 cells, and section 4 gives the causes of the difference. What is seen at its ports is given in the
Brambling-EHP interface specification, which this plan does not restate.
Where the two differ, the interface specification applies.

The number of options looked up per beat (``OPTS_PER_BEAT``) sets the size
of the block more than anything else. It is 4, and the specification
accepts 3. The number of option policy table copies and the option limit
follow it.

The following names are used by the sign-off limits and are fixed.

=======================  ==================================================
Item                     Name
=======================  ==================================================
Top module and level     ``brambling``
ECO revision             ``brambling_eco``
Core clock               ``clk``, 0.840 ns
Scan clock               ``scan_clk``, 4.000 ns
Modes                    ``func``, ``shift``, ``capture``
Head-in, head-out ports  ``in_*``, ``out_*``
=======================  ==================================================

2 Targets
=========

The targets of the specification are given in the following table.

=========================  ================================================
Target                     Value
=========================  ================================================
Setup corner               SS, 0.63 V, 100 C
Hold corners               SS and FF
Core clock ``clk``         0.840 ns (1.19 GHz)
Clock uncertainty          25 ps setup, 10 ps hold
Scan clock ``scan_clk``    4.000 ns (250 MHz), own pin, asynchronous to
                           ``clk``
Head-in input delay        340 ps maximum, 0 ps minimum
Head-out output delay      380 ps maximum, 0 ps minimum
Port driver and load       ``BUFx2_ASAP7_75t_R``, 4 fF
SLVT cells                 at most 35% of all cells
Outline                    2:1 rectangle at 48% starting utilization
Routing layers             M1 to M7 for signals, M8 and M9 for power
Static IR drop             at most 3% on each rail
Macro power for IR drop    3 mW per 256x64 table, 2.5 mW per two-port macro
Latency                    at most 14 cycles from the last head beat on
                           head-in to the verdict on head-out
Throughput                 595 Mpps and 609 Gb/s
Cells                      about 50,000 in the specification; planned
                           about 67,000 at synthesis (67,452 for the
                           frozen RTL) and about 88,000 after layout
ECO                        at most 300 cells added or moved, with macros,
                           power grid and clock tree frozen
=========================  ================================================

A period of 0.840 ns is 1.190 GHz. One 512-bit beat per cycle is then
609.5 Gb/s, and one head every two cycles is 595.2 Mpps, the minimum-frame
rate of 400GbE. The latency limit is met by construction when the head-out
register is the 14th register after the head-in pins (section 3.2).

3 Architecture
==============

3.1 Data flow
-------------

A beat is sampled into the head-in register and written into the head
buffer at the next edge. It waits there while the chain and the options are
resolved and looked up, and is read out so that it reaches the head-out
register together with the verdict of its head.

The header chain starts at byte 40 and every header of a well-formed chain
starts on a multiple of 8 bytes, so a header can start in one of eight
slots of a beat. A length decoder at each slot gives the successor of a
header of every class that could start there. The chain network composes
these over two ranks for every entry slot and entry class, and the chain
carry then picks the one resolution that applies, in a loop of one cycle.

Options are walked in the same way at byte granularity. The option network
gives the exit of each of 65 entry bytes (the 64 lanes, and an option whose
type byte ends the previous beat), and the option carry picks one exit per
beat in its own loop of one cycle. Start masks, the selector and the type
extraction then give up to ``OPTS_PER_BEAT`` option types per beat. These
are looked up in their own table copies, together with the upper-layer
protocol and the routing type. The first cause over the beats of a head
sets the verdict. The rules for chains, options, causes and the verdict are
those of the Brambling-EHP interface specification, sections 3 to 6.

3.2 Pipeline ranks
------------------

Rank *k* is the register rank loaded *k* edges after the edge that samples
a beat into rank 0. A beat on head-in in cycle *c* is on head-out in cycle
*c* + 14, because the head-out register is rank 13. Only rank 0 and the
reset register take inputs from ports. The ranks are given in the following
table.

====  ======================================================  =============================
Rank  Work                                                    Unit
====  ======================================================  =============================
0     head-in register, reset register                        ``ingress_stage``
1     head state, slot length decoders, byte option           ``chain_decoder``,
      decoders, head buffer write                             ``option_network``,
                                                              ``head_buffer``
2     chain resolution (first half), option slot walks        ``chain_decoder``,
                                                              ``option_network``
3     chain resolution (second half), suffix network (first   ``chain_decoder``,
      half)                                                   ``option_network``
4     chain carry loop, suffix network (second half)          ``chain_carry``,
                                                              ``option_network``
5     option carry loop, chain results (header map,           ``option_carry``,
      protocol, transport offset, routing type)               ``chain_carry``
6     option start masks of slots 0 to 3, malformed checks    ``option_walk``
7     option start masks of slots 4 to 7, malformed checks    ``option_walk``
8     selector and option limit                               ``option_selector``
9     option type extraction to table addresses,              ``option_selector``,
      configuration commands                                  ``config_decoder``
10    table read (the macros clock the address at this edge)  ``policy_lookup``
11    profile select and read capture beside the tables       ``policy_lookup``
12    first-cause merge over the beats of the head, head      ``verdict_merge``,
      buffer read (the macros clock at this edge)             ``head_buffer``
13    head-out register                                       ``egress_stage``
====  ======================================================  =============================

The bytes of a beat are needed up to rank 9, so the beat pipeline carries
the 512 data bits through ranks 1 to 8. These 4,096 flip-flops are clock
gated on the valid bit and placed in the slot columns under their lanes.
The head buffer is written with the beat of rank 0 at edge 1 and read at
edge 12 by a free-running pointer, which is a delay of 11 cycles. It is 64
entries deep, so a read never meets a write on one address.

Every rank is written for about 630 ps of logic and wire at SS (section 9),
which is roughly 12 to 14 gate levels.

4 Units
=======

Each unit is one module in its own file. The region is the floorplan
region of section 7. The units are given in the following table, with the
plan's estimate and the count of the synthesis of commit ``b24ce41``
(run 2e, 150 ps synthesis margin).

===================  ======================================  =====  ==============  =================  ======
Unit                 Work                                    Ranks  Region          Cells (estimate)   Cells
===================  ======================================  =====  ==============  =================  ======
``option_network``   byte decoders, slot walks, suffix       1-4    slot columns    18,000             26,386
                     network
``option_carry``     option carry loop                       5      spine           1,500              1,530
``option_walk``      start masks, malformed checks           6-7    slot columns    4,000              8,019
``option_selector``  selector, option limit, type            8-9    spine           5,000              4,359
                     extraction
``chain_decoder``    slot length decoders, chain resolution  1-3    slot columns    3,000              10,907
``chain_carry``      chain carry loop, chain results         4-5    spine           2,500              1,960
``beat_pipeline``    beat bytes through ranks 1 to 8         1-8    slot columns    4,300              7,464
``policy_lookup``    SRAM wrappers, profile select, capture  10-11  table channels  2,500              848
``verdict_merge``    first-cause merge, verdict packing      12     spine           1,500              1,089
``config_decoder``   configuration commands, read data       9      spine           1,200              293
``head_buffer``      macro wrappers, pointers, output mux    1, 12  slot columns    1,500              59
``ingress_stage``,   head-in and head-out registers,         0, 13  port band       3,000              2,894
``egress_stage``     sideband pipeline, reset register
``brambling``        top, clock mux, scan ports                     spine           100                1,658
Wrappers             ``sram_256x64``, ``sram_64x64_2p``,                            0                  0
                     ``clock_gate``, ``clock_mux``
===================  ======================================  =====  ==============  =================  ======

The plan's sum was about 48,100 cells, and synthesis gives 67,466. The
first synthesis (run 001) found three causes, none of which the estimate
held:

* the chain decoder keeps the pointer-doubling state of every entry slot
  over two ranks (11,087 cells in run 001, against 3,000 estimated);
* the option network carries the walk tables of every slot to rank 6
  (25,710 cells, against 18,000);
* the scan flip-flop of the kit has only an inverted output, so every beat
  pipeline flop needs an inverter (7,485 cells, against 4,300).

The planned size is therefore about 67,000 cells at synthesis, 67,452 for
the frozen RTL of commit ``cdb67d8``, and about 88,000 after layout, where
repair buffers, scan and the clock tree are added (88,398 in run 3d).
``OPTS_PER_BEAT`` stays at 4. At 3, synthesis counts 63,784 cells against
65,491 (run 001), because one option table copy and its capture go, which
is 2.6% of the cells and still far from 50,000, while every beat with four
options would then end in the option limit. Nothing was added to reach a
size, and nothing was removed to meet one.

5 Memories
==========

The 14 macros are given in the following table. Sizes and pins are taken
from the LEF of the kit and timing from its Liberty.

=====================  =====  ===============  ==========  ===========  ==========  =============  =====
Macro                  Count  Size (um)        Area (um2)  Signal pins  Read (ps)   Setup, hold    Power
=====================  =====  ===============  ==========  ===========  ==========  =============  =====
``fakeram_256x64``     6      16.72 x 42.00    702.2       139, M4,     218         50 ps, 50 ps   3 mW
                                                           west edge
``fakeregfile_64x64``  8      8.36 x 28.00     234.1       208, M4,     218         50 ps, 50 ps   2.5 mW
                                                           west edge
=====================  =====  ===============  ==========  ===========  ==========  =============  =====

The six tables are the four option policy copies (indexed by option type),
the upper-layer protocol table and the routing-type table. The eight
two-port macros form the head buffer, one for each 8-byte slot, with the
write masks tied high. The macros take 6,086 um2 in all.

Both macros have a typical view only (0.7 V, 25 C). They are therefore
timed with a 10% derate at every corner, which gives 240 ps from clock to
read data and 55 ps of setup and hold, and every timing figure that depends
on them is an estimate. The kit's simulation model of the two-port macro
has the pins of a single-port memory, so the project keeps its own model
with the pins of the LEF (``rclk``, ``wclk``, ``raddr_in``, ``waddr_in``,
``ren_in``, ``wen_in``, ``wmask_in``).

6 Clocks, reset and test
========================

6.1 Clocks and modes
--------------------

``clk`` and ``scan_clk`` meet in one ``clock_mux`` at the south pins, which
is selected by ``scan_mode``. The modes are given in the following table.

===========  =============  ===========  ============
Mode         ``scan_mode``  ``scan_en``  Clock
===========  =============  ===========  ============
``func``     0              0            ``clk``
``shift``    1              1            ``scan_clk``
``capture``  1              0            ``scan_clk``
===========  =============  ===========  ============

No register crosses between the two clocks, and they are timed as exclusive
clocks behind the mux. The ``capture`` mode is the capture cycle of every
scan pattern: the function runs for one ``scan_clk`` edge with ``scan_en``
low. Each mode has its own constraints (``constraints/brambling_func.sdc``,
``brambling_shift.sdc`` and ``brambling_capture.sdc``), and the scan modes
give every port the tester's budget of a quarter of the scan period. The
mux is a plain AND-OR select, so ``scan_mode`` must only change while both
clocks are stopped.

The layout is repaired in the ``func`` mode alone, and ``capture`` needs no
repair of its own. Every register-to-register path of ``capture`` is a
path of ``func``, launched and captured through the same tree below the
mux, so its hold slack is that of ``func`` and its setup has the 3.16 ns
that the longer period adds. The port paths of ``capture`` have 1,000 ps
budgets against the 340 ps and 380 ps of ``func``. The sign-off timing of
the base found the same 32,129 hold endpoints in both modes, each within
1.1 ps of its ``func`` slack and never below it, at SS, TT and FF (run
007).

``scan_en`` is held at 0 in ``func`` alone. In ``shift`` and ``capture`` it
is an input with the scan ports' budget, because the tester lowers it
between the last shift edge and the capture edge and raises it after the
capture edge. Its buffer tree (section 6.3) is repaired for slew, and its
paths to the scan enables of the flops and the test enables of the clock
gates are left to the sign-off, which finds more than 1.4 ns of setup
slack and 74 ps of hold slack on them in the base (run 015).

6.2 Reset
---------

``rst_n`` is sampled by one reset register on the port branch of the clock
tree. Its output is the registered reset (``rst``, active high), which
resets the control registers synchronously and has a full cycle to reach
them. Data registers, the tables and the head buffer are not reset. The
behaviour of the ports around a reset is given in the Brambling-EHP
interface specification, section 9.

6.3 Scan and clock gating
-------------------------

Every flip-flop is a scan flop with a synchronous reset in its data logic,
because ASAP7 has no scan flop with an asynchronous reset. The flops are
stitched into 16 chains of equal length by location after the first
placement. The chains run from ``scan_in`` to ``scan_out`` on the south
edge.

The wide rank registers are clocked through ``clock_gate``, which holds the
kit's integrated clock gate (``ICGx1_ASAP7_75t_R``). Its enable is the valid
bit of the loading rank, and its test enable is ``scan_en``, so every gated
flop shifts in the ``shift`` mode. The stock ASAP7 platform settings mark
the integrated clock gates as cells not to use, so the flow must release
this one. ``scan_en`` and ``rst`` are each given a buffer tree.

6.4 Clock tree
--------------

The tree enters at the south centre, runs up the spine and branches east
and west along the slot columns. The 1,120 head port registers (544 on
head-in and 576 on head-out) hang on one balanced branch along the north
edge. The reset register sits by its pin on the south edge and is balanced
to the same mean arrival. At every corner the clock arrivals of all 1,121
port registers must lie within 30 ps of their mean, and clock pin slew at
the typical corner must stay within 60 ps.

The clock pins of all 14 macros are leaves of the register tree, not of a
separate macro tree, so they arrive close to the flip-flops. Hold into the
macros is met by the clock to output of the launching flop at FF, with wire
or a hold buffer for the rest (section 9), and no early clock is planned
for them.

7 Floorplan
===========

7.1 Outline
-----------

The core is sized so that cells and macros fill 48% of it, and the die is a
2:1 rectangle with a margin of four rows (1.08 um) on every side. The cell
area is taken from the synthesized netlist by the outline script, so the
outline follows the RTL. The plan's derivation from its estimate and the
outline of the synthesis of commit ``b24ce41`` are given in the following
table.

===============================  ==========================================  ==========================
Quantity                         Plan estimate                               Synthesis of ``b24ce41``
===============================  ==========================================  ==========================
Cell area                        8,000 um2                                   9,700 um2
Macro area                       6 x 702.2 + 8 x 234.1 = 6,086 um2           6,086 um2
Core area needed at 48%          14,086 / 0.48 = 29,346 um2                  32,888 um2
Die                              245.70 x 122.85 um                          259.74 x 129.87 um
Core                             243.54 x 120.69 um                          257.58 x 127.71 um
Starting utilization             47.9%                                       48.0%
===============================  ==========================================  ==========================

The coordinates below were derived on the plan's estimate. The floorplan
script derives them from the core that it is given, so the built floorplan
keeps the same proportions on the larger core.

Coordinates below are in um from the lower-left corner of the core and are
snapped to the site (0.054 um) and row (0.27 um) grid. The floorplan script
must derive them from the core it is given, so that they move with the
outline.

7.2 Spine and slot columns
--------------------------

The beat runs from west to east, with lane 0 at the west edge. It is cut
into eight slot columns, one for each 8-byte slot, four on each side of a
central spine. A slot column holds the pins of its lanes, their port
registers, its head buffer macro, the slot decoders, the beat pipeline and
its share of the option and chain networks. The spine holds the control,
both carry loops, the selector, the configuration decoder and the verdict
merge. The regions are given in the following table.

=========================  ===========  ===========================
Region                     Width (um)   West edge x (um)
=========================  ===========  ===========================
Slot column k, k = 0 to 3  25.38        25.38 k
Spine                      40.50        101.52
Slot column k, k = 4 to 7  25.38        142.02 + 25.38 (k - 4)
=========================  ===========  ===========================

With the cell estimate, the spine holds about 11,800 cells (1,970 um2) in
the 2,820 um2 that it has outside the table row and the port band, a
density of about 70%. The slot columns hold about 5,130 um2 of cells in
15,160 um2, about 34%. The placer is expected to spread the spine logic
into the neighbouring columns, and the first placement is the check. If the
spine stays too dense there, it is widened. At about 59 um it reaches 48%,
and the columns are then 23.1 um wide, just above the 23.0 um that their
pins need (section 7.4).

7.3 Macro rows
--------------

The head buffer macros form a row near the north edge, so that the 512-bit
write and read buses stay short, and the tables form a row along the south
edge. All macros have a halo of 2 um.

Each head buffer macro is centred in its column in R0, so its pins face
west. Its lower-left corner lies at the west edge of column k plus 8.53 um
and at y = 85.59 um, which puts its top 7.10 um below the north edge of the
core. That is the 2 um halo and a port band of 18 rows (4.86 um), which
holds the 1,120 head port registers and their port buffers at about 41%
density.

The tables stand on the south edge (y = 0 to 42.00 um) in three facing
pairs. Their x ranges in um are given in the following table.

======================  ================  ================  ================
Pair                    West table (MY)   Pin channel       East table (R0)
======================  ================  ================  ================
Option copies 0 and 1   33.61 to 50.33    50.33 to 62.33    62.33 to 79.05
Upper layer, routing    99.05 to 115.77   115.77 to 127.77  127.77 to 144.49
Option copies 2 and 3   164.49 to 181.21  181.21 to 193.21  193.21 to 209.93
======================  ================  ================  ================

In each pair the western table is mirrored so that both pin edges face one
channel of 12 um between them, which holds the profile select and read
capture of the two tables. The centre pair sits on the spine, and the other
two pairs leave 20 um to it. The three channels hold about 420 um2 of cells
in about 1,010 um2 of rows (about 41%), which leaves room for the ECO
(section 11). The band between the two macro rows
runs from y = 42.00 to 85.59 um (43.59 um) and holds the decode networks,
spread by slot.

The rows between neighbouring head buffer macros are 13.0 um long, and
those in the table channels 8 um. The stock tap insertion leaves rows
shorter than about 14 um beside a macro without taps, so the floorplan
script places the taps in these rows itself, to keep every cell within
30 um of a tap.

7.4 Pins
--------

Both head buses share the north edge on M5, which is 1,120 pins over the
243.54 um of the core, an average pitch of 0.217 um (4.5 tracks of the
0.048 um M5 pitch). The order follows the lanes. Lanes 0 to 31 run from the
west corner, then come the head-in sideband, the head-out sideband and the
verdict over the spine, then lanes 32 to 63. The in and out bits of each
lane are interleaved bit by bit, so the 128 pins of a slot column lie over
that column at an average of 0.198 um.

The M5 straps of the power grid (section 8) take 9 of every 45 M5 tracks
(2.16 um), so pins are placed on the 36 free tracks of each strap pitch,
with at least 3 tracks (0.144 um) between neighbours. A column takes 11
pins per strap pitch, and at most 12 fit, which sets the smallest column
width at 128 / 12 x 2.16 = 23.0 um.

Clocks, reset and the scan ports (37 pins) are on the south edge at the
spine, also on M5.

7.5 East-west tracks
--------------------

Both decode networks are bound by wire across the beat. The macros block
M1 to M4, and M5 and M7 run north to south, so east-west wires use M2, M4
and M6 in the cell rows and only M6 over a macro. The horizontal track
density is given in the following table, from the pitches of the
technology LEF.

=====================  =========  ===================================  ===========
Layer                  Pitch      Taken by power                       Tracks/um
=====================  =========  ===================================  ===========
M2                     0.036 um   1 of the 7 tracks of a row (rail)    22.2
M4                     0.048 um   none                                 20.8
M6                     0.064 um   4 tracks under each M8 strap, for    14.9
                                  the via stacks
M6, head buffer row    0.064 um   13 tracks under the M8 via stacks    15.1
=====================  =========  ===================================  ===========

The fewest tracks cross the beat at a cut that passes through a head buffer
macro and a table (in slot columns 1, 2, 5 and 6). The tracks at such a cut
are given in the following table.

===========================  ==========  =====  =====  =====  =====
Band                         Height      M2     M4     M6     Sum
===========================  ==========  =====  =====  =====  =====
Port band                    7.10 um     158    148    106    412
Head buffer row              28.00 um    0      0      424    424
Band between the macro rows  43.59 um    969    908    649    2,526
Table row                    42.00 um    0      0      625    625
Total                                    1,127  1,056  1,804  3,987
===========================  ==========  =====  =====  =====  =====

M2 is left to local wiring and to short hops between neighbouring slots,
because its resistance makes it slow over the beat. The long wires are
therefore planned on M4 and M6, which give 2,860 tracks, or 2,145 after the
25% that the global router keeps in reserve.

The wires that cross a cut are estimated from the data flow of section 3,
assuming that each network passes the results from beyond the cut across it
once and that the carries select in the slots, so that only the carried
value goes out and the selected result comes back. The suffix results run
from east to west, so the western half of the beat carries more. The
estimate for the two busiest cuts is given in the following table.

===================================  ============  ===========  ==========================================
Wires                                East of       West edge    Basis
                                     column 0      of spine
===================================  ============  ===========  ==========================================
Option suffix network                504           288          9-bit exit of each entry byte beyond
                                                                the cut (56 or 32 bytes)
Chain resolution                     700           400          20 bits (exit position, exit class,
                                                                visited slots) for 5 classes at each
                                                                slot beyond the cut
Chain and option carry fan-out       48            48           12 and 7 bits out, 20 and 9 bits back
Selector                             24            96           start bit in and selection back,
                                                                3 bits per byte west of the cut
Option type extraction               32            32           four 8-bit buses
Configuration                        24            152          command lanes 0 to 2, entry data and
                                                                read data in lanes 8 to 15
Control and causes                   40            60           beat sideband, malformed causes
Total (estimate)                     1,372         1,076
===================================  ============  ===========  ==========================================

The busiest cuts lie at the west end of the beat, and in slot column 1
such a cut also passes through a macro and a table. Its 1,372 wires take
64% of the reserved M4 and M6 tracks, and 48% of their raw count. The share is high enough that the
first global route is the check, with overflow read by layer at these cuts.
If it overflows, the chain resolution is the first candidate to narrow,
since it carries the most wires.

The carried values also cross half the beat within their loop. Out and
back over 121 um of buffered M6 costs about 2 x 60 ps at SS (estimate, from
the platform's 11.9 ohm and 0.18 fF per um of M6), which is charged to the
carry loops in section 9.

8 Power grid
============

8.1 Layers
----------

The grid is built from the rails up to a mesh whose M9 straps are the
supply pins of the block. M6 carries no straps. Over the head buffer row,
where M6 is the only layer that crosses the beat, it holds only the via
stacks under the M8 straps. The grid is given in the following table.

===========================  ============  ==================  ===============================
Layer                        Width (um)    Pitch (um)          Use
===========================  ============  ==================  ===============================
M1, M2                       0.018         0.54 per net        rails on every row boundary
M5                           0.120         2.16 per pair       straps over the cell rows
M5                           0.504         four per net over   macro grid of each table and
                                           each macro          head buffer macro, joined to
                                                               the M4 power pins of the macro
M8                           0.48          10.8 per pair       horizontal mesh over the whole
                                                               core
M8                           0.48          10.8 per pair,      second set over the head buffer
                                           2.7 above the mesh  row
M9                           0.48          10.8 per pair       vertical mesh, supply pins
===========================  ============  ==================  ===============================

M2 joins M5 through a via stack at every crossing, and M5 joins M8
through stacks of up to four cuts per level at every crossing. Each macro
grid meets the M8 straps that cross its macro, about five of each net for
a head buffer macro. The via stacks under the M8 straps over the head
buffer row take 25 of the 437 M6 tracks there, as the floorplan check
reports.

8.2 IR drop
-----------

The supply at the setup corner is 0.63 V, so a drop of 3% is 18.9 mV on
each rail (21.0 mV at the typical 0.70 V, where sign-off measures it).
The drop is taken at the power of the workload, with 3 mW for each table
and 2.5 mW for each head buffer macro added to its own Liberty power, and
is measured from the M9 pins, so the 3% is the share of this block alone.

The M5 strap of 0.12 um has about 5 ohm/um (the platform's 19.3 ohm/um at
the minimum width of 0.032 um), so M5 can carry current only a few
microns. With M8 every 5.4 um for each net, no cell is more than 5.4 um of
M5 from an M8 strap of its net. The head buffer macros draw the most
current in the smallest area, about 9 mA each at the workload, so their
own grid and the denser M8 over their row set the drop. The grid was
reached in three steps, each after a sign-off run that failed on this
drop at the head buffer macros, as the record of run 003 says (28% and
34% without M8 over the row, 3.77% and 3.67% with the core's narrow
straps over the macros, 2.48% and 3.57% with one M8 set). The final grid
reads 1.46% on VDD and 2.01% on VSS (run 3d).

9 Timing budgets
================

The budgets at SS, with the 5% derate on cells and wires, a scan flop clock
to output of about 110 ps and a setup of about 30 ps, are given in the
following table. Port registers may be clocked up to 30 ps from the mean,
which the port budgets count from.

==================================  ========================================  ==============================
Path                                Arithmetic (ps)                           Budget
==================================  ========================================  ==============================
Register to register                (840 - 25 - 30) / 1.05 - 110, less about  about 630 ps of logic and wire
                                    10 of derate on separate clock branches
Head-in pin to rank 0               (840 - 340 - 25 - 30 - 30) / 1.05         395 ps for the port buffer and
                                                                              about 5 um of wire
Rank 13 to head-out pin             (840 - 380 - 25 - 30) / 1.05 - 110        276 ps for the port buffer and
                                                                              wire
Rank 9 to table address             (840 - 25 - 55) / 1.05 - 110              614 ps for wire from the spine
                                                                              to the tables
Table read to capture               (840 - 25 - 240 - 30) / 1.05              519 ps for the profile select
                                                                              and the channel wire
Head buffer read to rank 13         (840 - 25 - 240 - 30) / 1.05              519 ps for the output mux and
                                                                              wire to the port band
Carry loops                         630 - 2 x 60 of fan-out and return        about 510 ps of select logic
Hold into macros at FF              50 x 1.1 + 10 = 65 needed                 about 30 ps of wire or hold
                                                                              buffer beyond a clock to
                                                                              output of about 35 ps
Hold at head-in registers at FF     10 + up to 30 of late clock               up to 40 ps of port buffer
                                                                              and wire
==================================  ========================================  ==============================

The macro figures (240 ps read, 55 ps setup and hold) are estimates, as
section 5 says. The FF clock to output is that of the kit's Liberty at
light load.

A long path is fixed in the RTL while the placed slack at SS, with scan
flops, clock gates, derates and uncertainty in, is worse than -42 ps (5% of
the period). Every timing exception carries a written reason.

10 Verification and sign-off
============================

10.1 Testbench runs
-------------------

The self-checking testbench (``tb/brambling_tb.sv``) is written from the
Brambling-EHP interface specification against the reference model. Every
run first writes all 768 table entries. The runs are given in the following
table.

=========================  ================================================
Run                        Covers
=========================  ================================================
``test=workload``          sustained traffic, with ``FIGURE head_rate_mpps``,
                           ``FIGURE beat_rate_gbps`` and
                           ``FIGURE verdict_latency_cycles`` measured at the
                           pins, and the activity for power
``test=chain``             the chain walk, header classes, fragments,
                           routing headers and No Next Header
``test=options``           the option walk, selection and option limit
``test=ends``              heads that end inside a header, causes from
                           absent bytes, the window and cause order
``test=config``            configuration writes and reads, and their order
                           against lookups
``test=reset``             reset in traffic, idle head-out and the first
                           cycle after reset
``test=sequence``          head sequences, gaps and beats outside a head
``test=random``            random heads against the model, with
                           ``seed=1`` and ``seed=2``
``test=walks``             option walks designed lane by lane across beats,
                           whose filler bytes hold a dropping type
``test=slots``             headers entering at every slot, with idle cycles
                           inside heads
=========================  ================================================

The workload figures are held to the goals of the sign-off limits
(``bench_head_rate_mpps`` at least 595, ``bench_beat_rate_gbps`` at least
609, ``bench_verdict_latency_cycles`` at most 14).

10.2 Checks
-----------

The sign-off command ``signoff`` is configured for the base revision, and
the ECO revision will add a configuration with a frozen table. The project
adds its own scripts for the targets that the command does not measure.
The block is one flat level with no hardened partition, so flat timing
across a hierarchy does not apply. The checks are given in the following
table.

==============================================  ===============================  =====================
Check                                           By                               When
==============================================  ===============================  =====================
Testbench on the RTL, design and lock           sign-off command                 CI, every landing
Mutants                                         sign-off command                 CI, from the first
                                                                                 passing testbench
Coverage                                        sign-off command                 CI, from RTL freeze
Flow through global placement, early sign-off   flow, sign-off command,          CI
on it, equivalence of its netlist to the RTL    equivalence checker
Utilization, keep-outs, pin sides and order,    ``scripts/check_floorplan``      CI
macro orientation, chains, routing layers
Gate simulation, equivalence, timing in both    sign-off command                 ``make signoff``
modes at SS and FF with extracted parasitics,
clocks, electrical, layout, IR drop, DRC, LVS,
goals
Scan shift simulation through all 16 chains     ``tests/scan_shift_tb.sv``       CI on the placed
                                                                                 netlist, and
                                                                                 ``make signoff``
Four-state reset simulation, no control         ``tests/reset_xcheck_tb.sv``     CI, and
output unknown after reset                                                       ``make signoff``
SLVT share at most 35%                          ``scripts/check_slvt.tcl``       CI, and
                                                                                 ``make signoff``
Outline 2:1 and 48% starting utilization        ``scripts/check_floorplan.tcl``  CI
ECO cells added or moved, at most 300           own script                       ECO run
==============================================  ===============================  =====================

Until one sign-off run passes at both revisions, every miss is listed in
``signoff/pending`` with its figure. Figures in this plan that depend on
the cells or the layout are estimates unless a run is named, and the run
records in ``runs/`` give the measured ones.

10.3 RTL freeze
---------------

The RTL is frozen at commit ``cdb67d8``, the last commit that changed
``rtl/``, and the freeze was declared with the first full pass to GDS
(run 003). Its synthesis at 48% starting utilization gives a die of
259.74 x 129.87 um (core 257.58 x 127.71 um), which is the outline that the
layout uses. From the freeze on, coverage runs in CI, and a change to the
RTL needs a reason from a report, a review or a failing test.

11 ECO revision
===============

11.1 Change
-----------

The ECO revision ``brambling_eco`` gives an option whose policy entry
reads default the action coded in the top two bits of its type, with
reasons 11 to 14 and the multicast rule of the Brambling-EHP interface
specification, section 11. It is built on the base revision's routed
database. Macros, power grid and clock tree stay as they are, at most 300
cells are added or moved, and the new flip-flops join existing clock
leaves and scan chains.

Before the ECO, ``make eco-room`` found 55.6%, 81.0% and 76.8% of the west,
centre and east table channels free in the final layout of run 3d, and
59.4% of the spine, with clock leaves of at most 43 sinks in the west
channel and 40 in the spine.

11.2 Registers and logic
------------------------

The change is made where the option tables' read data is captured. A
default entry turns into an action at rank 11, so the option action
registers already hold the effective action and the base merge at rank
12 picks the first cause unchanged. Only the reason of a winning option
needs new logic at rank 12. The new registers are given in the following
table.

===========================  ====  =====  ===============================  ==========================
Register                     Bits  Rank   Clock                            Placed at
===========================  ====  =====  ===============================  ==========================
``multicast9``               1     9      rank 9 gate of the lookup        ``upper_type_wait``
                                          (``side[8].valid``)
``type_code10``              8     10     ``clk``                          the option action
                                                                           register of its bit
``multicast10``              1     10     ``clk``                          ``option_read[0]``
``option_code``              8     11     rank 11 gate of the lookup       the option action
                                                                           register of its bit
``option_multicast``         1     11     rank 11 gate of the lookup       ``option_action[0]``
===========================  ====  =====  ===============================  ==========================

``multicast9`` loads byte 24 of a head's first beat from the rank 8 beat
register of slot 3 (lane 24) and holds it for the rest of the head.
``type_code10`` holds bits 7 and 6 of each selected option type.
``option_code`` holds them again for an option whose entry reads default,
and zero otherwise. In the frozen layout the option action registers of
copies 0 and 1 sit in the west table channel (x 65 to 67 um), those of
copies 2 and 3 at x 132 to 155 um, between the routing table and table 2
and in the spine, and the merge registers near the north edge (y 109 to
122 um).

The logic is written as one module, ``eco/option_code_patch.sv``, whose
ports are the nets of base registers, read from their inverted outputs,
and the D pins that it drives. Synthesis maps it with the delay goals of
``eco/option_code_patch.sdc`` to 104 cells. It holds three groups:

* rank 9 and 10: the byte compare, the hold of ``multicast9`` and the
  inverters into the new flops;
* rank 11: a new D input for each of the eight option action registers,
  ``d[1] | (~d[0] & K1)`` and ``d[0] | (~d[1] & K0)``, where K1 and K0
  come from ``option_read``, ``type_code10`` and ``multicast10``, so that
  the base D, which is zero only for a default entry or no lookup, passes
  few gates;
* rank 12: the first looked-up option that wins the beat, found from the
  option action and order registers as the base merge finds it, and its
  reason. Where that option wins a beat that is valid, not reset and not
  held (and, for the verdict, the last beat of a head of 40 bytes or more
  that is no configuration packet), the base D inputs of ``held_reason``
  and verdict bits 27 to 24 are exactly 1, and one gate replaces them by
  the option's reason. Bits 5 and 4 of both keep their base nets.

Every changed D input is a function of register outputs alone, for every
state of the registers, so the ECO netlist can be proved equal to the
patched RTL register by register.

11.3 Database change
--------------------

The ECO stage (``flow/eco_change.tcl``, ``make eco-layout``) is one script
on the base revision's final database. It makes the following changes.

1. The 19 flip-flops are added as ``SDFHx1_ASAP7_75t_L``, the master of
   every base flop, under the register names that synthesis gives the
   patched RTL, and the patch cells under names that begin with ``eco_``.
2. Each port of the patch module is connected to the net that it names.
   The D pins of the eight option action registers, of ``held_reason``
   bits 3 to 0 and of verdict bits 27 to 24 are taken off their nets and
   driven by the patch.
3. Each new flop is placed at its register of the table above, and each
   patch cell at the mean place of what it connects to.
4. Each new flop's clock pin joins the leaf net, of the clock root of its
   reference register (the ``clk`` mux output, or the lookup's rank 9 or
   rank 11 gate), whose driver is nearest. Each new flop is stitched into
   a chain that is shortest at that moment, in front of a base flop on the
   same leaf where there is one, else the nearest, so that chain lengths
   stay within one flop of each other. Its scan enable joins that flop's.
5. Filler is taken out around the new cells only, and they are legalized
   with every base cell locked, so that no base cell moves.
6. Base cells, and base nets whose pins the ECO left alone, are marked
   untouchable. The new nets, which run up to the core's height from the
   channels to the merge, are buffered and sized on placement estimates.
7. Global routing is updated incrementally, the wires of every net whose
   pins changed are removed, and the router routes those nets alone.
8. Setup at SS and hold at FF are read on extracted parasitics. Where a
   path misses the margin (10 ps setup, 5 ps hold), the repair runs again
   on the new cells and nets, and steps 5 and 7 are repeated. Filler is
   put back in the gaps.

The ECO's final steps (fill report, netlist, GDS) are the base flow's own,
run in a flow variant of its own.

11.4 Cell budget
----------------

The cell budget is given in the following table.

============================  ======
Item                          Cells
============================  ======
New flip-flops                19
Patch logic (synthesis)       104
Repair buffers, estimated     up to 40
Base cells moved              0
Total, at most                163
Limit                         300
============================  ======

``scripts/eco_count.tcl`` compares the base and the ECO database and counts
the cells added, removed, resized and moved, leaving filler and decap
cells out. It fails above 300 cells added or moved, and
``make eco-count-test`` shows it failing on a database with cells moved on
purpose. Sign-off counts the same with its ``[frozen]`` table.

11.5 Scan and clock
-------------------

The base chains hold 953 or 954 flops. With 19 more, five chains hold 955
and eleven 954. The scan shift simulation of the ECO netlist flushes all
16 chains, and a check of the ECO layout shows that every new flop's clock
pin is on a leaf net that existed in the base database.

11.6 Verification
-----------------

The patched testbench adds runs for every code of the top two bits, with
and without a multicast destination, and with options of several profiles
in one beat. The base testbench keeps passing on the base RTL. The ECO
netlist is proved equal to the patched RTL by the equivalence check, and
the ECO has its own sign-off configuration, ``signoff/brambling_eco.toml``,
with the same limits and a ``[frozen]`` table on the base database.

12 Speed grade at 1.25 GHz
==========================

12.1 Level
----------

The level ``brambling_1250`` is the base revision's RTL, unchanged,
implemented again for a 0.800 ns clock (625 Mpps and 640 Gb/s at one head
every two cycles and one beat a cycle). It has its own design description
(``designs/brambling_1250.json``), functional constraints
(``constraints/brambling_1250_func.sdc``, whose only difference from the
base's is the period), layout settings (``flow/brambling_1250.mk``, which
include the base's), build folder and targets. The ``shift`` and
``capture`` modes keep ``scan_clk`` at 4.0 ns with the tester's budgets.
Its function is the base revision's: the ECO revision's option-type
actions are not in it.

Everything that the chip sees is the base revision's: the outline, pin
order, layer and shape of every pin, the supply straps on M8 and M9, the
14 macros, the 16 scan chains, the port budgets in absolute terms, the
uncertainty, the derates and the 14-cycle latency. The port budgets count
from the mean clock arrival at the port registers, so that arrival is held
within 10 ps of the base's at SS and FF.

12.2 Synthesis margin
---------------------

Synthesis raises the setup uncertainty by a margin for the wire and
fan-out that its estimate misses. The base aims at 840 - 25 - 150 = 665 ps.
With the same 150 ps margin at 0.800 ns synthesis would aim at 625 ps, and
a netlist 3% larger would need a die of 262.09 x 131.05 um at 48%, or start
at 48.9% on the base's die. The grade therefore keeps the 665 ps target:

  margin = 800 - 25 - 665 = 110 ps

The head-in and head-out budgets are absolute, so their synthesis targets
(800 - 340 - 25 - 110 = 325 ps and 800 - 380 - 25 - 110 = 285 ps) also
equal the base's. The time is found in the layout, where the flow repairs
against the 0.800 ns constraints: threshold swaps to SLVT, sizing and
buffering after the clock tree and after global routing, and hold repair
at FF.

12.3 Timing budgets
-------------------

The budgets at SS, worked as in section 9, are given in the following
table.

==================================  ========================  ============  ==============
Path                                Arithmetic (ps)           Base (ps)     Grade (ps)
==================================  ========================  ============  ==============
Register to register                (T - 25 - 30) / 1.05      about 630     about 590
                                    - 110, less about 10
Head-in pin to rank 0               (T - 340 - 25 - 30 - 30)  395           357
                                    / 1.05
Rank 13 to head-out pin             (T - 380 - 25 - 30)       276           238
                                    / 1.05 - 110
Rank 9 to table address             (T - 25 - 55) / 1.05      614           576
                                    - 110
Table read to capture               (T - 25 - 240 - 30)       519           481
                                    / 1.05
Head buffer read to rank 13         (T - 25 - 240 - 30)       519           481
                                    / 1.05
Carry loops                         register to register      about 510     about 470
                                    - 2 x 60
Hold into macros at FF              50 x 1.1 + 10             65 needed     65 needed
==================================  ========================  ============  ==============

T is the period, 840 or 800 ps. The hold budgets do not depend on the
period. SLVT, which ASAP7 gives the same footprint as LVT and which is 13
to 19% faster at SS, is allowed on at most 35% of the cells. It speeds up
short paths too, so the hold repair runs at FF in all three modes.

13 Spare cells and metal-only ECO
=================================

13.1 Spare clusters
-------------------

Every level carries 57 clusters of spare cells, placed and fixed after the
taps and before global placement (``flow/spares.tcl``). A full cluster
holds 21 cells: two scan flip-flops, four NAND2, four NOR2, two
inverters, two buffers, two AOI22, two OAI22, an XOR2, an XNOR2 and a
tie-low cell. The clusters stand on a grid of ten columns and five rows,
about 25 um apart, and the spine, which holds the control, the
configuration decoder and the verdict merge, gets a grid of its own at
twice that density. A grid point on a macro or its halo moves sideways by
at most 12 um, or is left out. The port band and the three table channels
get clusters of gates only, six and three, so that no spare flip-flop
joins a port register's clock leaf. The channel's cells fill it from the
core's edge to the tables' top, so its cluster stands at half its height.

.. image:: layout.png
   :width: 600
   :alt: Base layout with its 57 spare clusters framed

The picture shows the base's routed layout with every cluster framed
(``make layout-picture``). The cost is given in the following table.

===============================  ================================================
Item                             Value
===============================  ================================================
Cells                            1,179, of which 96 flip-flops (6 a chain)
Area                             145.5 um2, 0.44% of the core
Starting utilization             47.99% synthesized, 48.43% placed with spares
Largest distance to a spare      20 um in the rows and the spine, 25 um in the
                                 port band and the channels, for every kind
===============================  ================================================

The tree builder keeps its cells clear of fixed cells, and with the
clusters fixed the base's tree took about 360 more buffers and clocked
the port registers 23 ps later at SS than release 1.2's. The spares are
therefore freed for the tree and fixed again at their places once it
stands (``flow/cts.tcl``, ``flow/post_cts.tcl``). Every level's port
registers must stay within 10 ps of release 1.2's 316.7 ps at SS and
186.9 ps at FF, which the chip's clock and the neighbours' budgets assume.

13.2 Metal-only ECO
-------------------

The metal-only revision ``brambling_meco`` adds the control register
``hbh_trap`` (interface specification, section 12) on the base's spares.
The change is stated twice: as a patch of the RTL, model and testbench,
like the ECO revision's, and as a module on the base netlist's
registers (``meco/hbh_trap_patch.sv``) that synthesis maps onto the spare
masters alone. Table 6 is decoded from the raw rank-8 table byte, so the
change needs 38 gates and 3 flip-flops, and the bit is read once for each
head at the input of the head-out verdict register.

.. image:: layout_meco.png
   :width: 600
   :alt: Metal-only revision with the used spare clusters framed in red

The stage (``flow/meco.tcl``) starts from the base's final database. Each
cell of the patch takes the nearest free spare of its kind, and a pin that
reads a base register takes the nearest net of that register's buffer
tree with the same polarity. Only the nets whose pins changed are routed
again, at twice the usual spacing on M4 to M7 to keep their coupling into
the wires beside them small, and every clock net near them is held as
fixed wiring meanwhile. The picture frames in red the 12 clusters whose
spares the change uses.

14 Power recovery revision
==========================

14.1 Level
----------

The power recovery revision ``brambling_lp`` has the base revision's
function in every cycle, outline, pins and pin order, macros and their
places, supply straps, spare clusters, 16 chains, clocks, modes and port
budgets, so that it drops into the base's place in the chip. Its goal is
the power at the workload at TT, at most 158.9 mW, 10% below the base's
176.64 mW (release 1.3). Its RTL is the base's with two patches applied to
a copy (``lp/rtl.patch``, ``lp/enables.patch``); its model and testbench
are the base's, unpatched. Its layout is built by the shared flow with the
settings of ``flow/brambling_lp.mk`` and signed off by
``signoff/brambling_lp.toml``, which holds the base's modes and ports.

14.2 Where the power goes
-------------------------

The base's power at the workload is set out by ``scripts/power_table.py``
from its sign-off power run: the groups, the instance powers by unit and
kind of cell, the 22 macro clock pins with the cycles in which each macro
is accessed, the registers by unit and rank, and the registers clocked
while they hold their value. Each table macro's clock pin draws its
energy on every edge of its clock whether ``ce_in`` is high or not, and
the tables are accessed in 332 to 1,974 of the workload's 4,416 cycles.

14.3 Changes
------------

- Each table's clock goes through a clock gate of the design's own kind
  (``clock_gate``) inside the table wrapper, enabled by the signal on its
  ``ce_in``. The head buffer's eight write clocks share one gate enabled by
  its write, and its eight read clocks one enabled by its read; the
  wrapper of a head buffer macro takes the two clocks apart. Every gate's
  test enable is ``scan_en``, which holds it open in shift.
- The chain state of rank 6 (45 bits), the option carry of rank 5 (20 bits)
  and the held verdict of rank 12 (9 bits) load on their rank's beat and
  hold otherwise. A gate open in those beats and in reset replaces their
  hold multiplexers. The other wide registers already sit behind their
  rank's gate, open on every beat, or load in every cycle.
- The lp level's own macro clock step (``flow/cts_lp.tcl`` and
  ``flow/post_cts_lp.tcl``) takes the eight gates' clock inputs and the 22
  macro clock pins off their nets before the tree. After it, each pin gets
  a BUFx12 of its own, 3 um out from its macro's pin edge, on a net of its
  own. A table's gate stands beside its buffer and drives it; each head
  buffer gate stands in the middle of the eight macros and drives a BUFx12
  that drives one BUFx12 for each side's four macro buffers. Each gate's
  clock input is tapped from the built tree at the level, up to five
  above the ungated leaf nearest the gate, that brings its macro pins
  nearest the flip-flops' mean arrival at SS.
- The tree builder takes sink clusters of up to 64 registers. With the
  base's settings it built this netlist a tree one level deeper than the
  base's, which clocked the port registers 15.9 ps after release 1.2's
  base at SS.
- After routing and the slew and hold repair, the cells of paths with
  setup slack are made smaller, keeping 10 ps of setup slack at SS on the
  extracted wires, with the xp sizes, the smallest of most gates, allowed
  in this step alone. Then each flip-flop with at least 30 ps of setup
  slack at its data input and output takes the RVT scan flip-flop, whose
  clock pin draws about 4% less energy per edge, on the same wires, and
  gives it back where a path keeps less than the setup or hold margin.
  Only what changed is routed again (``flow/recover_power.tcl``).

14.4 Verification
-----------------

The locked testbench runs unedited on the lp RTL (``make bench-lp``), and
the four-state reset run on it (``make lp-reset-xcheck``). Each gate
enable of the patch is stuck at 0 and at 1 on a copy of the patched RTL,
and the locked testbench runs on each (``make lp-mutants``): every enable
stuck at 0 must be killed; a macro gate's enable stuck at 1 only clocks
idle macros, and survives. ``make macro-clocks-lp`` finds each macro clock
pin of the routed layout driven from its gate through buffers alone, with
the gate enabled by that macro's access net.
