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

5 Review of release 1.0
=======================

Release 1.0 (run 006) was read as a chip team reads a block before it
takes it. The faults found and their fixes in release 1.1 are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - high
     - The views' input hold arcs were up to 9.4 ps optimistic against the
       sign-off's timing at SS (run 004), and only 13 of the 1,157 ports
       were compared. Measured on every port in run 007, the release 1.0
       method left input hold arcs up to 13.7 ps optimistic, because the
       layout tool's extraction lumps coupling capacitance to ground.
     - The views are written from an OpenROAD extraction equal to the
       sign-off's, and the remaining difference of each kind of arc is
       added as an explicit margin with its cause
       (``flow/handoff_liberty_margin.tcl``). Every port, check and edge
       of every view is compared with the sign-off's flat timing and may
       be at most 1 ps optimistic.
     - ``make handoff-signoff-compare``, ``make handoff-check``, and their
       tests on an optimistic view (``tests/cases/handoff/``), run 007.
   * - H2
     - medium
     - The views modelled ``func`` only, so the top could not time scan
       shift into ``scan_in`` and out of ``scan_out`` on ``scan_clk``.
     - Views of ``shift`` and ``capture`` at SS, TT and FF for both
       revisions, checked as in H1, and the neighbours' constraints for
       all three modes. The integration notes, section 3.1, give the view
       for each mode of the top.
     - ``make handoff-signoff-compare``, run 007.
   * - H3
     - medium
     - Run 004 compared the LEF abstract with the DEF only, not with the
       GDS.
     - Each pin rectangle of the abstract, its label and the outline are
       compared with the GDS of each revision, with the layer numbers of
       the kit's layer map.
     - ``make handoff-check`` (``handoff-gds-check-*`` and its test on a
       moved pin, a missing label and a taller outline), run 007.
   * - H4
     - medium
     - ``test=scan_clock`` runs the function on ``scan_clk`` with
       ``scan_en`` low, the capture cycle of every scan pattern, and no
       constraint timed that state.
     - The mode ``capture`` (``constraints/brambling_capture.sdc``) is in
       both sign-off configurations. Its hold slack equals that of
       ``func`` at every one of 32,129 hold endpoints at SS, TT and FF, so
       the layout needs no repair of its own (implementation plan,
       section 6.1).
     - The sign-off of both revisions, run 007.
   * - H5.1
     - medium
     - ``option_network.sv:53``, ``pair_value[631]`` (lane 63, bit 1)
       inverted in ``{10{take}} & choices[lane]`` of ``quad_value``,
       survivor 1 of ``--seed 3``. A walk that steps from a lane of slots
       4 and 5 onto a Pad1 in lane 63 resumed at lane 2 of the next beat
       instead of lane 0. No run had a Pad1 in lane 63 reached in one step
       from slots 4 to 7.
     - ``test=walks`` steps onto a Pad1 in lane 63 of beat 1 from every
       lane 32 to 62, entered there or from a lane of slots 2 and 3. The
       trap option of profile 1 opens beat 2, so a walk that resumes at
       any other lane misses it.
     - ``test=walks``; mutant draw ``--seed 3``.
   * - H5.2
     - medium
     - ``chain_decoder.sv:472``, ``res_exit_pos_d[210]`` (bit 3 of the
       exit position of an AH entered at slot 7) stuck at 0, survivor 5 of
       ``--seed 3``. A head cut in the last eight bytes of such an AH
       whose length byte has bit 1 set (a 129-byte head with an AH of
       length byte 2 at byte 120) was reported with the type of the
       header after the AH instead of 51, and an AH of length byte 18 at
       byte 120 put the next header at byte 192 instead of 200. No run cut
       a head there.
     - ``test=chain`` cuts heads at every length in the last eight bytes
       of an AH entered at slot 7 of beat 1 or 2, with length bytes 2, 6,
       10 and 14, and runs AHs of length bytes 18 and 22 from byte 120
       over beat 2.
     - ``test=chain``; mutant draw ``--seed 3``.
   * - H5.3
     - medium
     - ``option_selector.sv:46``, bit 4 of the lane number of the option
       limit stuck at 0 after lane 17, survivor 21 of ``--seed 3``. A
       fifth option at lane 16 or 17 of a beat was placed 16 bytes early,
       before an overrun or a second hop-by-hop header at lane 8 of the
       same beat, and trapped with reason 9 instead of dropping with
       reason 4 or 6. No run had the option limit and a header cause in
       one beat.
     - ``test=options`` puts four options in lanes 0 to 7 of beats 1 to
       3, an overrun or a hop-by-hop header at lane 8, and the fifth
       option at each lane from 10 to 21.
     - ``test=options``; mutant draw ``--seed 3``.
   * - H5.4
     - medium
     - ``option_walk.sv:45``, ``code_rank5[387]`` (exit code of lane 55,
       bit 2) stuck at 0 in its comparison with lane 58, survivor 31 of
       ``--seed 3``. An option at lane 55 whose walk goes on at lane 62
       also entered lane 58 of slot 7, so a byte of its data was looked up
       as an option.
     - ``test=slots`` walks from every entry lane 32 to 55 to an option or
       Pad1 at lane 55 that leads to each lane 56 to 63. The trap option
       of profile 1 stands there, and the option data holds the drop type
       of profile 1.
     - ``test=slots``; mutant draw ``--seed 3``.
   * - H5.5
     - medium
     - ``option_carry.sv:71``, ``exit_pending[2]`` stuck at 0 in
       ``restart_select[slot] & exit_pending[8 * slot + 2]``, control
       survivor 94 of ``--seed 3``. The walk of an options header that
       starts at lane 0 of a beat and stops on a type byte in lane 63
       resumed at lane 1 of the next beat instead of after the option.
       No run had a type byte in lane 63 in a header that starts at a
       beat boundary.
     - ``test=options`` has destination headers at bytes 64 and 128 with a
       type byte in lane 63 and data lengths 1 to 6, the data bytes
       holding the drop type of profile 1 and the trap option after them.
     - ``test=options``; mutant draw ``--seed 3``.
   * - H5.6
     - low
     - ``option_selector.sv:37``, ``low[m] || high[m]`` stuck at 0 as the
       first input of the term ``low[1] && high[3]`` of one count of
       ``partial``, survivor 0 of ``--seed 3``.
     - None, the mutant is equivalent at the ports. The term differs only
       when three checked option starts lie in the four lanes of one
       window of the first three prefix levels. A checked option is two
       bytes long at least, so no legal head has two checked starts in
       adjacent lanes.
     - The reason given here. The mutant stays a survivor of the draw.
   * - H5.7
     - low
     - ``verdict_merge.sv:279`` (282 in the ECO revision),
       ``any_option & option_before[LATER_UPPER]`` stuck at 0 in
       ``win_upper``, survivor 24 of ``--seed 3``.
     - None, the mutant is equivalent at the ports. Every option start
       lies in an options header of the chain, before the upper-layer
       stop header, so an option cause always precedes an upper-layer
       cause of its beat. When the option loses, it loses to an overrun,
       chain or routing cause that also precedes the upper layer and is
       taken ahead of ``win_upper``.
     - The reason given here. The mutant stays a survivor of the draw.
   * - H5.8
     - low
     - ``verdict_merge.sv:257`` (260 in the ECO revision), ``upper_hit``
       stuck at 0 in ``~upper_hit`` of ``win_option``, control survivor 95
       of ``--seed 3``.
     - None, the mutant is equivalent at the ports.
       ``option_before[LATER_UPPER]`` is 1 whenever an option and an
       upper-layer cause hit in one beat, for the reason of H5.7, so the
       term is 1 with or without ``upper_hit``.
     - The reason given here. The mutant stays a survivor of the draw.
   * - H5.9
     - low
     - ``option_selector.sv:37``, ``low[m] || high[m]`` inverted as the
       first input of the term ``low[1] && high[2]`` at lane 45 of the
       second prefix level, survivor 6 of ``--seed 2``.
     - None, the mutant is equivalent at the ports. The term is 0 in both
       forms unless lanes 44 and 45 both hold checked option starts,
       which no legal head has (H5.6).
     - The reason given here. The mutant stays a survivor of the draw.
   * - H5.10
     - low
     - ``chain_decoder.sv:468``, ``decode3[526]`` (the class stop bit of a
       fragment at slot 5) stuck at 1 in
       ``jump_full[state] & stop_column[bit_index]``, survivor 22 of
       ``--seed 2``.
     - None, the mutant is equivalent at the ports. A walk that ends on a
       fragment at slot 5 stops there for another reason already (beyond
       the head, short, payload, or an end exactly at *L*). The class bit
       adds nothing to the stop, which is taken or cleared for a header
       beyond *L* anyway, and it can only request an upper-layer lookup
       when the last header is of class upper, which a fragment is not.
     - The reason given here. The mutant stays a survivor of the draw.
   * - H5.11
     - medium
     - ``option_walk.sv:58``, ``slot6_entry_next[109]`` stuck at 0 in
       ``boundary8_hit_next``, survivor 31 of ``--seed 4`` (32 in the ECO
       revision). A walk that stands at lane 45 after slot 3 and enters
       slot 6 at lane 53 no longer landed on the beat end, so an options
       area that ends exactly at byte 128 was dropped with reason 4 at
       byte 128. The walks of ``test=slots`` have this shape, but they meet
       the trap option of profile 1 before the beat end.
     - ``test=options`` walks PadN options from lane 45 of beat 1 over lane
       53 to an options area that ends at byte 128, added after the first
       draw with seed 4.
     - ``test=options``; mutant draw ``--seed 4``.
   * - H5.12
     - medium
     - ``option_carry.sv:102``, bit 6 of ``wrapped_position`` stuck at 0 in
       the arm for ``wrap_entry`` 18, control survivor 109 of ``--seed 4``
       in both revisions. A type byte in lane 63 with length byte 17 puts
       the option at lane 18 of the next beat. When that option runs over
       the whole of the beat after it, the walk resumed 64 bytes early and
       took a byte of the skipped beat as a type byte. The heads with a
       type byte in lane 63 had other length bytes, or shorter options.
     - ``test=options`` has a type byte in lane 63 of beat 0 with length
       byte 17 and an option at lane 18 of beat 1 that runs to byte 192,
       with a drop type and an overrunning length at bytes 128 and 129,
       added after the first draw with seed 4.
     - ``test=options``; mutant draw ``--seed 4``.
   * - H5.13
     - low
     - ``chain_carry.sv:229``, ``pick_next[5]`` stuck at 0 in
       ``carry_stop_entry_d``, survivor 34 of ``--seed 4`` (36 in the ECO
       revision).
     - None, the mutant is taken as equivalent at the ports, by reasoning
       and not by proof. A No Next Header that the chain carries into the
       next beat loses its stop entry there. That beat then has neither an
       entry nor a stop entry, so the carry stays live at the header's
       position with next type 59 and visits no header in a later beat.
       On the head's last beat the tail takes the stop instead, with
       protocol 59, offset 0 and the same end cause. The header map is
       unchanged because No Next Header sets no bit of it, and no routing,
       chain or upper-layer cause can arise without a visit. The
       upper-layer type and position differ, but they reach only the
       protocol table's address while its read is off.
     - The reason given here. A scratch run of 31 directed heads (No Next
       Header carried into a middle, last or past-*L* beat, and after a
       second hop-by-hop header, under three profiles) and of
       ``test=random`` with seeds 3 to 8 passed with the mutant in. The
       proofs tried in section 7 did not decide. The mutant stays a
       survivor of the draw.
   * - H5.14
     - low
     - ``verdict_merge.sv:284`` of the ECO revision, ``chain_hit &
       order11.chain_first`` stuck at 0 in ``win_upper``, survivor 26 of
       ``--seed 4`` in the ECO revision.
     - None, the mutant is equivalent at the ports. The term counts only
       when a chain cause precedes an upper-layer cause of the same beat,
       so the upper-layer cause is not the first. The order bits compare
       the positions of one beat, and with the tie rule they make one
       total order, so the first cause's own term wins ahead of
       ``win_upper``. A SAT proof of ``verdict_merge`` against the mutant,
       with ranks 10 and 11 cut and ``order11`` assumed to hold the same
       beat's comparisons while its side is valid, found the verdict and
       the held values equal. The same term stuck at 1 failed the proof.
     - The reason given here, and the proof of section 7 (``make
       mutant-proofs``), which reruns it. The mutant stays a survivor of
       the draw.

6 Review of the speed grade plan
================================

The plan of the 1.25 GHz speed grade ``brambling_1250`` (Brambling-EHP
implementation plan, section 12) was reviewed against the specification.
The faults found and their fixes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - medium
     - Synthesis at 0.800 ns with the base's 150 ps margin aims at 625 ps
       in place of 665 ps, so the netlist grows. At 3% more cell area a
       die sized for 48% is 262.09 x 131.05 um (34,347 um2, over the
       34,070 um2 goal, and no longer the base's abstract), and the base's
       die starts at 48.9%.
     - The die is the base's, fixed in the grade's settings and never
       sized from a utilization. Synthesis keeps the base's 665 ps target
       with a 110 ps margin at 0.800 ns. The starting utilization must be
       at most 48%, and the time is found in the layout.
     - The grade's floorplan check in CI (outline equal to the settings'
       die and core, starting utilization at most 48%), which refuses a
       die grown to 262.09 x 131.05 um (``check-floorplan-1250-test``).
       ``handoff-lef-compare-1250``, which requires the grade's abstract
       to give the base's outline and pins and refuses a moved pin. The
       first synthesis against the base's in run 008.
   * - S2
     - medium
     - The port budgets count from the mean clock arrival at the port
       registers. A new tree that clocks the port registers 15 ps later
       at FF takes 15 ps from head-in hold at the chip and from
       match-action's 380 ps on head-out, though the block's own sign-off
       passes.
     - The grade keeps the mean clock arrival at the port registers
       within 10 ps of the base's at SS and at FF, and its views give it.
     - ``clock-arrival-1250``, which fails beyond 10 ps and refuses port
       registers 15 ps late at FF (``clock-arrival-1250-test``). The
       views' clock arrival in ``doc/integration.rst``, section 10, and
       run 008.
   * - S3
     - medium
     - A chip at 1.25 GHz built on the base's function forwards an option
       whose policy reads default where the ECO revision acts on the top
       bits of its type. Repair and hold buffers can also fill the room
       that the ECO needs.
     - The grade is the base's function, and ``doc/integration.rst`` says
       so. The ECO is not carried to it while its change waits for
       approval. The room of section 11 of the plan is kept and reported.
     - ``make eco-room-1250`` on the grade's final layout beside the
       base's, in run 008.
   * - S4
     - medium
     - A miss at 0.800 ns (the worst path starts at 22.9 - 40 = -17.1 ps
       before any layout fix) would make the last ``make signoff`` show a
       level that is not signed off, though the released revisions pass.
     - The grade is signed off by its own target, ``make signoff-1250``,
       and joins ``make signoff`` only once a whole run of it passes.
       After three layout attempts a grade-only patch that rebalances
       ranks within 14 cycles may be tried, else the miss is listed with
       its figure and path.
     - The grade's sign-off runs in run 008 and the README's table per
       level.

7 Proofs of the equivalent survivors
====================================

Two survivors of the mutant draw with seed 4 were taken as equivalent at
the ports in section 5 (H5.13 and H5.14), one on a scratch proof and one
on reasoning alone. The proofs are now scripts of the project (``make
mutant-proofs``, ``mk/proof.mk``). Each applies the mutant to a copy of
the sources, synthesizes the mutant, and proves the mutant's netlist
against the mutant's own RTL and then against the design's RTL, from
reset with free registers. Only two decided proofs of equivalence pass,
and a counterexample, an undecided run, a missing tool or an unread
result fails. The results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - Case
     - Method
     - Result
     - Test of the method
   * - H5.14
     - ``verdict_merge`` of the ECO revision with ranks 7 to 11 cut to
       wires (``tests/cases/proof/verdict_merge_cut.patch``), so that rank
       12 reads the comparisons of rank 10 on the module's inputs, free
       in every cycle. That stands for the assumption that ``order11``
       holds the same beat's comparisons while its side is valid.
     - ``PROOF PASS verdict_upper_chain_stuck0``, both checks equivalent,
       in about 5 s.
     - The same term stuck at 1 is refused with a counterexample at
       ``verdict[25]`` (``make mutant-proofs-test``, in CI).
   * - H5.13
     - The chain decoder, chain carry and verdict merge with the option
       results free, proved by the equivalence checker (1,200 s for each
       check), and a miter of the two carries behind one upstream, given
       to ABC's BMC, PDR and ``dprove`` (up to 50 minutes).
     - Undecided by every method. BMC found no difference through frame
       10, fewer than the 13 cycles that a beat needs to reach the
       verdict, so it shows nothing about the ports.
     - A control mutant (the upper-layer term of the same line stuck at
       0) was refuted by ``dprove`` once in 698 s, and not within 900 s by
       the committed target, so the open-tool method is not shown to
       catch a bad mutant either.

H5.13 therefore stays shown by reasoning only, and it stays a survivor of
the draw. The traces of the attempts also showed that the reasoning of
section 5 is incomplete, although no difference reached the ports in
them:

* On a beat that is not the head's last, the design writes protocol 59
  at the stop beat and the mutant only at the tail of the last beat. The
  verdict reads the protocol only on the last beat.
* A head dropped without its last beat (a new ``in_start`` while it is
  open) leaves ``current_type`` at 59 in the design and at 51 in the
  mutant. A following head shorter than 40 bytes then takes its protocol
  from ``current_type``, and only the verdict merge's rule for short
  heads hides the difference. ``current_type`` is never cleared at a
  head's first beat.

The proof of H5.14 rests on two points outside the checker: that the cut
over-approximates the design, which is argued from the code and not
proved, and that the synthesized netlist of the mutant stands between the
two checks. On one run of H5.13 the equivalence checker reported a
difference at frame 240, and a rerun of the same job that asked for its
trace reported no trace and no answer. That job's input mask was
stricter than the design allows, so the difference was probably real, but
it shows that a real difference can also end without an answer.

8 Review of the spare cells and metal-only ECO plan
===================================================

The plan's section 14 (spare cells in every level, and the metal-only ECO
revision ``brambling_meco`` with the control register ``hbh_trap``) was
reviewed with the specification, the whole plan and the built design's
documents and RTL. The faults found and their fixes are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - high
     - Read inside the verdict merge, reason 6 comes from the merge's own
       output and the action is replaced behind it, on a path like the
       one that cost 203 ps in an earlier ECO case, and a metal-only
       change can add no buffer. The chain-cause branch merges on the
       beat that holds the cause, up to three cycles before the last
       beat, so heads would read the bit in different cycles, and a head
       that entered before a write could see the new value.
     - The bit is read once for each head at the input of the head-out
       verdict register, where the action of a verdict whose reason (from
       the rank-12 verdict register) is 6 is replaced. The specification
       (interface, section 12.3 and 12.4) gives the read at *l* + 13 and
       an ordering row for heads whose last beat entered up to two cycles
       before the write.
     - Sign-off setup at SS on the action bits (``out_verdict[31:30]``)
       in ``brambling_meco``'s run. The revision's bench cases: a
       four-beat head with its reason-6 cause in beat 0 and a write
       entering mid-head, and one-beat heads one, two and three cycles
       ahead of a write (``meco/tb.patch``), and its mutants.
   * - M2
     - high
     - The built decoder folds every table number above 5 to 7 at rank 9,
       so a 15-gate change could only decode the folded 7. Writes to
       tables 7, 14, 134 or 255 at entry 0 would then set the bit and read
       it back, and every listed test would still pass.
     - Table 6 is decoded exactly from the raw table byte at rank 8, with
       a rank-9 flag and a rank-10 read flag (``meco/rtl.patch``). The
       change takes 38 gates and 3 flip-flops, 41 spares in all.
     - The bench's writes and reads of tables 7, 14, 134 and 255 at entry
       0, which must leave the bit alone and read zero. The metal-only
       stage's count of spares used (41, against 60 at most).
   * - M3
     - medium
     - Spares add about 100 clock sinks and every level's tree is built
       again. Only the grade was held to an arrival, and against the
       freshly built base, so a shift common to both would pass while the
       chip's clock advance and the neighbours' budgets assume release
       1.2's arrival. The metal-only route could also move clock wires
       that the frozen tree check does not see.
     - Every level's mean port-register clock arrival stays within 10 ps
       of release 1.2's base figures (316.7 ps at SS, 186.9 ps at FF). The
       metal-only stage refuses to route a clock net, and its views match
       the base's at every port but the action bits within 1 ps.
     - ``make clock-arrival`` over the four levels against the recorded
       figures, which refuses port registers 11 ps late at SS
       (``clock-arrival-test``). ``make meco-routes``, which lists every
       net whose routing differs from the base's and refuses a rerouted
       clock net (``meco-routes-test``). The views' comparison of the
       metal-only revision with the base's (``handoff-meco-compare``),
       which lists the action bits' arcs and the clocks' minimum periods
       (which the change lengthens at TT and FF, well inside 0.840 ns),
       and the port registers' clock arrival held
       within 1 ps of the base's (``handoff-clock-compare-meco``). Run 011,
       whose stage holds every nearby clock net as fixed wiring. Its
       views missed the 1 ps at ``scan_in[8]`` and ``scan_out[7]`` (1.46
       ps at SS): one tapped net, rerouted beside two trunk nets of a
       gated clock branch, added 1.2 fF to each. The stage now routes the
       changed nets at twice the spacing on M4 to M7, and the comparison
       passes with 0.39 ps at most (run 012).
   * - M4
     - medium
     - With no cluster in the port-register band or the table channels,
       the port register of ``out_data[64]`` lies at least 33 um from any
       spare, and cells at the foot of a table channel about 25 um, while
       these regions hold the read reply, the table capture and all 1,120
       port registers.
     - Gate-only clusters (no flip-flop, so that the port registers'
       clock leaves keep their sinks) in the port band and in each table
       channel. The channel's cells fill it from the core's edge to the
       tables' top, so its cluster stands at half its height rather than
       at the north end. The bound is stated for each region: 20 um in the
       rows and the spine, 25 um in the port band and the channels.
     - ``make spare-report`` for each level, which gives the largest
       distance of each kind and region against its bound and checks that
       the final spares are those placed. Its test refuses a layout with
       a cluster removed and a spare resized (``spare-report-test``).
   * - M5
     - low
     - Spares placed before global placement take about 100 to 200 um2 of
       a die fixed at the base's coordinates, so every level starts at
       48.3 to 48.6% while the floorplan check, which reads the
       synthesized netlist, still prints 47.99% for the grade.
     - The 48% bound is a figure of the synthesized netlist. The placed
       start with the spares is reported beside it for every level, and
       the spares may take at most 1% of the core.
     - The floorplan check's two figures (``check-floorplan``), which
       refuse four times the spare set (``check-floorplan-spares-test``).

9 Review of the power recovery plan
===================================

The plan's section 14 (the power recovery revision ``brambling_lp``) was
reviewed with the specification, the whole plan and the built design's
RTL, flow hooks, run records and macro views. The faults found and their
fixes are given in the following table. The runs named are those of
``runs/runs.rst`` from run 013 on.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - high
     - The base synthesizes to 15,786.2 of the 15,789.8 um2 that 48% of
       the fixed core allows. One gate for each table and for each head
       buffer clock pin (22 gates of 0.262 um2) adds 5.8 um2, 48.006%, and
       the floorplan check fails on the first synthesis, before any
       register enable adds its own gate.
     - The patch adds six table gates and one shared write gate and one
       shared read gate for the head buffer, and register enables only
       where the gate replaces hold multiplexers.
     - The floorplan check's starting utilization of the lp netlist, at
       most 48% of the fixed core (``check-floorplan-lp``), as for every
       level. With the eight macro gates alone the lp netlist came to
       15,791.2 um2 (run 14a), over the bound by 1.4 um2, because
       synthesis maps the changed design differently; the three register
       enables that replace hold multiplexers are part of the patch for
       that reason (run 14c onward).
   * - L2
     - high
     - The base's clock-tree hooks disconnect every macro clock pin,
       including those behind a gate, and hang each macro on a buffer
       from the nearest ungated leaf, so the gates drive nothing and the
       power stays at about 176.6 mW while every functional run passes.
     - The lp level has its own macro clock step (``flow/cts_lp.tcl``,
       ``flow/post_cts_lp.tcl``): each gate's clock input comes off the
       clock net before the tree and is tapped after it, a BUFx12 stands
       between the gate and each pin, and ``rclk`` and ``wclk`` are on
       separate nets. The released levels' hooks are unchanged.
     - ``make macro-clocks-lp``, which finds each of the 22 macro clock
       pins driven from its gate through buffers alone with the gate's
       enable on that macro's access net, and which refuses the base's
       layout, built with the base's hooks (``macro-clocks-lp-test``);
       the power check's macro group in the lp run records.
   * - L3
     - medium
     - The plan's 16 to 17 mW is 16.1 mW over the whole workload run,
       which includes the loading writes, 9.1%. With the head buffer's
       0.5 mW, 160.1 mW remains against the goal, so 10% rests on
       registers and layout that the plan did not estimate.
     - The goal is 158.9 mW. Register candidates are listed with their mW
       from the base's instance powers before any is changed, and the
       rest is named as coming from them and the layout; a miss after
       three well-founded attempts is listed with its best figure.
     - The baseline table by unit and rank (``runs/013_power_baseline.rst``,
       made by ``scripts/power_table.py``); the lp run records with the
       saving of each change (``runs/014_power_recovery.rst``).
   * - L4
     - medium
     - A gate within a few microns of the pin and driving it directly
       has an output edge of about 225 ps at TT and 370 ps at SS into the
       macro's 25 fF clock pin, against the 60 ps clock-pin bar, and
       repair does not resize clock cells.
     - A BUFx12 between each gate and its pin; each gate's tap early
       enough for the gate's and buffer's delay; the macro pins'
       arrivals held near the base's.
     - Sign-off's clock-pin slew (``clocks``) on the lp level; the 22
       macro pin arrivals against the base's in the lp run record; setup
       of the table-read and head-buffer classes (``classes-lp``).

The review also showed that the kit's macro model drives ``rd_out``
unknown when ``ce_in`` is low, so a stopped macro does not hold its
outputs. Every table output is masked by its read flag at rank 11 and
head-out takes the buffer's data only in cycles that read it; the
four-state reset run on the lp RTL (``lp-reset-xcheck``) and the locked
testbench on the lp RTL (``bench-lp``) cover that.
