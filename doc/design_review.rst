.. ===========================================================================
.. design_review.rst   Brambling-EHP plan review findings and coverage
.. ===========================================================================

===========================
Brambling-EHP design review
===========================

The implementation plan was reviewed against the specification by working
concrete cases through it and recomputing its area, pin, timing, clock and
power budgets. Every fault that could be shown with a failing case is
listed here, together with its severity, the fix now in the Brambling-EHP
implementation plan or the Brambling-EHP interface specification, and the
test or run that covers it.

Tests are runs of ``tb/brambling_tb.sv``, named by their ``test=`` argument
and listed in the Brambling-EHP implementation plan, section 10.1. Flow
runs are named by their number in ``runs/runs.rst``.

1 Plan review
=============

The faults found in the plan are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Ranks 0 to 14 were 15 registers in series, so a beat on head-in in
       cycle *c* left head-out in cycle *c* + 15, one more than the
       latency limit of 14.
     - The profile select moved ahead of the read capture. The head-out
       register is rank 13, the head buffer delay is 11 cycles, and
       latency is counted from pin to pin.
     - ``test=workload``, ``FIGURE verdict_latency_cycles`` measured at the
       pins against the limit of 14.
   * - R2
     - high
     - Eight slot columns of 27 um left a spine of 14 um for about 11,700
       cells, close to 190% density, so the carry loops and the selector
       would spread out and become longer.
     - The spine is about 40 um and the columns about 25 um. The tops of
       the head buffer macros lie 7 um below the north edge, so their halos
       stay out of the port band.
     - Run 002 (``runs/002_placed_timing.rst``) and run 3d: spine density
       52.3% at placement, from ``scripts/check_floorplan.tcl`` in CI.
   * - R3
     - high
     - Two routing headers in one head (type 2 permitted, then type 0
       dropped). The routing-type table is read once per head, so the
       second header was never looked up, and a sender could hide a dropped
       type behind a permitted one.
     - A second routing header in a head is a cause that traps (reason 10).
     - ``test=chain``, with the two headers in both orders, in one beat and
       across beats.
   * - R4
     - high
     - The options end at byte 256 and the upper-layer header starts at
       256. No cause applied, the offset of 256 read as 0 and the head was
       forwarded. A 128-byte head whose headers end at byte 128 was
       forwarded in the same way.
     - An upper-layer header at or past byte 256 traps, and one at or past
       the end of a shorter head drops. A forwarded transport offset is
       therefore at most 248.
     - ``test=ends``, at exactly byte 256 and at the end of a short head.
   * - R5
     - medium
     - The head-out rank was gated on valid. In the idle cycle after a
       one-beat head, data and verdict still showed the old beat, and after
       reset they were unknown until the first beat.
     - Head-out loads zero in every cycle without a beat, and its control
       bits are reset.
     - ``test=reset``, which checks every head-out field in idle cycles,
       and the four-state reset simulation.
   * - R6
     - medium
     - The tables hold no data after power-up, so the verdict of the first
       head was unknown in simulation and random in silicon.
     - The host writes all 768 entries before the first head, as the
       interface specification states (section 6.2).
     - Every testbench run loads all 768 entries first, and so does the
       four-state reset simulation.
   * - R7
     - medium
     - Reset sampled while a head of four beats is half out. Head-out shows
       a start with no end and no verdict.
     - The behaviour is specified. Head-out is invalid and zero while reset
       is asserted, and the neighbour drops an open head at the next start
       (interface specification, section 9).
     - ``test=reset``, with a reset at each edge from 13 to 16 of a
       four-beat head, each followed by a head in the first cycle after
       reset.
   * - R8
     - medium
     - The second fragment of a UDP datagram (fragment offset 181) was
       parsed as UDP, or as AH and options, which gave wrong offsets and
       random drops or traps.
     - A fragment header with a non-zero offset ends the chain, with no
       transport offset and no upper-layer lookup.
     - ``test=chain``, with a later fragment followed by UDP, by AH bytes
       and by destination-options bytes.
   * - R9
     - medium
     - Ranks 5 and 9 need the bytes of the beat, which no unit carried. The
       missing delay line is about 4,100 flops outside the area estimate.
     - ``beat_pipeline`` carries the 512 bits through ranks 1 to 8 in the
       slot columns, gated on valid. Area and core size were recomputed
       (about 242 x 121 um).
     - Run 001 (``runs/001_first_synthesis.rst``): cell count by unit,
       7,464 cells in ``beat_pipeline``.
   * - R10
     - medium
     - Three rounds of pointer doubling over 48 states, with wire across
       the beat, take about 1.2 to 1.6 ns against one rank.
     - The chain resolution is spread over ranks 2 and 3, and the chain
       carry stays at rank 4.
     - Run 002: placed timing at SS with the worst paths. Run 3d
       (``runs/003_first_full_pass.rst``): routed timing at SS.
   * - R11
     - medium
     - The plan crossed the beat on M5 to M7, but M5 and M7 run north to
       south. Over the head buffer only M6 runs east to west, about 437
       tracks and fewer with straps.
     - The east-west wiring of the networks is budgeted on M2, M4 and M6 in
       the band between the macro rows, and M6 carries no straps over the
       head buffer row.
     - Run 3d: global route usage by layer with no overflow, the
       congestion picture, and 25 M6 tracks under the via stacks over the
       row from ``scripts/check_floorplan.tcl``.
   * - R12
     - medium
     - ``rst_n`` and the head state fed registers all over the die directly
       from ports, so every one of them was a port register held to the
       30 ps window.
     - ``rst_n`` is registered once on the port branch, and the head state
       is computed at rank 1 from rank 0.
     - Run 3d: sign-off clocks check, and the port registers' spread
       (16.5 ps at SS) in the run record.
   * - R13
     - medium
     - The IR budget counted only the 38 mW of macros, but the drop is taken
       at the full power of the workload.
     - The grid is sized for macros and cells (40 to 80 mW estimated) until
       the workload power is measured.
     - Runs 3a to 3d (``runs/003_first_full_pass.rst``): sign-off ir at the
       power of the workload run. The first grid failed (28% and 34%, then
       3.77% and 3.67%, then 2.48% and 3.57%) and was mended in three
       steps, as the record of run 003 says.
       Run 3d passed with 1.46% on VDD and 2.01% on VSS.
   * - R14
     - medium
     - The ECO needs the top bits of the option types at ranks 10 and 11
       and a multicast flag per head from the spine, 20 to 28 flops, some of
       them outside the table channels.
     - The ECO is sized at about 100 cells. Placement room and clock leaf
       headroom are kept in the table channels and along the profile
       pipeline of the spine.
     - Run 3d: free sites and clock leaf fan-out in the table channels and
       the spine (``make eco-room``). The ECO's own run is not made yet.
   * - R15
     - low
     - The register budget took a scan flop clock to output of 90 ps at SS,
       where it is about 110 ps.
     - The budget was corrected to about 630 ps of logic and wire per rank.
     - Run 002 and run 3d: placed and routed timing at SS.
   * - R16
     - low
     - Hold into the SRAM inputs was to come from early macro clocks, but it
       is met mostly by the clock to output of the launching flop at FF.
     - The macro clock pins are leaves of the register tree, with no early
       skew planned.
     - Runs 3c and 3d: sign-off hold at FF, and the hold repair after
       global routing in the run record.

2 Review cases of the specification
===================================

Four more cases were found by reading the plan against the specification.
Each is settled in the Brambling-EHP interface specification, in the
sections named in the fix. They are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A legal 56-byte packet with one mobility header that ends in No Next
       Header (byte 6 = 135, byte 40 = 59, byte 41 = 1) was dropped as
       malformed, because the plan took type 59 for an upper-layer header
       starting at the end of the head.
     - No Next Header has no upper-layer header, no lookup and no end
       check, and the transport offset reads 0 (sections 3.2, 5.1 and
       6.1).
     - ``test=chain``.
   * - S2
     - high
     - Bytes past ``in_count`` could decide the verdict of a truncated head.
       A 48-byte head whose options header runs to byte 56 walked absent
       bytes from byte 48, and a 42-byte head with a fragment header at
       byte 40 read its fragment offset from absent bytes.
     - A header that does not lie inside the head stops the chain with the
       end cause at *L*, and causes taken from bytes at or past *L* are
       ignored (sections 3.2, 5.1 and 5.2).
     - ``test=ends``.
   * - S3
     - medium
     - The drop and trap rules overlapped with no byte position to order
       them. Examples are a 128-byte head whose hop-by-hop header runs past
       byte 256, and a 256-byte head with an overrunning header and an
       option that drops at byte 100.
     - Every cause has one position and a fixed rule for ties
       (section 5.1).
     - ``test=ends``.
   * - S4
     - medium
     - The verdict of a configuration packet was undefined, so a command
       beat parsed as IPv6 could be dropped together with its read reply.
     - A configuration packet gets a zero verdict and no cause
       (section 7.2).
     - ``test=config``.

3 Findings after the plan review
================================

Reading the landed base revision after its first sign-off found the
faults given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - medium
     - The testbench never drove ``scan_mode`` high, so the clock mux's
       select and its scan clock input were untested on the RTL. In the
       second mutant draw (``--seed 2``) the scan clock input of the mux,
       inverted, survived.
     - The Brambling-EHP interface specification, section 10, gives the
       behaviour with ``scan_mode`` high, ``scan_clk`` running and
       ``scan_en`` low. ``test=scan_clock`` runs 200 random heads with
       ``clk`` held low, inputs driven a quarter period after each rising
       edge of ``scan_clk`` and head-out sampled three quarters after it,
       so a block clocked on the falling edge, or by ``clk``, fails. The
       second draw now catches that mutant (28 of 30). Its survivors 6
       (an OR term of the selector's prefix count, which differs only for
       option starts in both lane 44 and lane 45, which no legal head
       has) and 22 (a stop class bit forced for a fragment after an AH,
       where the stop is taken anyway) are equivalent at the ports.
     - ``test=scan_clock``, ``test=chain``; mutant draws with the default
       seed and ``--seed 2``.
   * - B2
     - low
     - The plan still planned about 50,000 cells, against 67,452 for the
       frozen RTL and 88,398 after layout.
     - The Brambling-EHP implementation plan, sections 1, 2 and 4, gives
       the planned size with the three causes found by run 001, and why
       ``OPTS_PER_BEAT`` stays at 4.
     - Run 001 and run 3d.
   * - B3
     - low
     - The README's row on DRC, LVS and routing said that no marker was
       judged, not what the decks found.
     - The row gives the drc and lvs results of the run that it names, as
       the sign-off prints them.
     - The release run.
   * - B4
     - medium
     - The sign-off of commit ``5057927`` from a clean checkout failed
       ``record``, because ``runs/signoff.csv`` was committed later, and
       could not compare the lock, because that checkout did not stand
       where the locked limits are found.
     - The figures of the README and ``runs/signoff.csv`` come from one
       run from a clean checkout whose record and lock checks both
       passed.
     - The release run.

4 ECO plan review
=================

The ECO plan (Brambling-EHP implementation plan, section 11) was reviewed
against the specification, the ECO revision's specification and the
frozen layout of run 3d, with the patched RTL and the netlist patch, before
its database change was run. The faults found are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - The first netlist patch replaced reason 1 on the D inputs of
       ``held_reason`` and verdict bits 29 to 24 after comparing the base
       D with 1, in series with the base merge. The patch alone added
       203 ps of cells behind ``held_reason[0]``, whose sign-off slack in
       run 3d was 122.9 ps, and it rebuilt the winning option in 597 ps of
       cells mapped for area.
     - The replace condition is taken from registers alone (the reset
       register, the valid, first, last, configuration and limit bits of
       rank 11, ``held``, and the winning option), so one gate follows each
       base D. The patch is synthesized with delay goals that give the
       base D nets one gate.
     - ECO layout and sign-off timing of the ECO revision.
   * - E2
     - medium
     - The new D inputs of the option action registers passed three
       gates after the base D (140.5 ps), against sign-off slacks of 161
       to 186 ps in run 3d, and the two bits of copies 2 and 3 lie up to
       71 um apart.
     - The patch is written as ``d[1] | (~d[0] & K1)`` and
       ``d[0] | (~d[1] & K0)``, with K1 and K0 from registers, and each bit's
       gates are placed at its register. Synthesis still maps it to three
       levels after the base D, within the slack.
     - ECO layout and sign-off timing of the ECO revision.
   * - E3
     - high
     - The sign-off configuration froze the M1 layer, which the ECO's
       rerouted nets and new cell pins use (the D net of
       ``held_reason[0]`` has one of its five segments on M1).
     - The frozen layers are M8, M9, V7 and V8, which hold the supply
       mesh alone.
     - The ``frozen`` check of the ECO revision.
   * - E4
     - low
     - The plan placed every option action register in the table
       channels. Only copies 0 and 1 sit in the west channel. Copies 2
       and 3 sit between the routing table and table 2, and in the spine.
       It also named one leaf for ``type_code10`` where the rule picks the
       nearest, and gave 43 sinks as the spine's largest leaf (40).
     - The plan gives the places from the frozen layout and the rule by
       which a new flop picks its leaf.
     - ``make eco-room``, the ECO stage's clock report.
   * - E5
     - low
     - Four cells of the patch only buffered reason bits 5 and 4, which
       reasons 11 to 14 leave at 0.
     - Bits 5 and 4 of ``held_reason`` and the verdict keep their base D
       nets.
     - The ECO cell count and the equivalence check.
