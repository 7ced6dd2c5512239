.. ===========================================================================
.. 005_eco_revision.rst   ECO revision on the base database
.. ===========================================================================

===================================
Run 005: ECO revision brambling_eco
===================================

1 Runs
======

Each run read the final database of the base revision (the layout of run
3d, rebuilt at commit ``50fb8dc`` with a DEF equal to run 3d's), added the
ECO with ``flow/eco_change.tcl`` and took the result through the base
flow's fill, report and GDS steps in the flow variant ``eco``. The runs of
the ECO stage that decided something are given in the following table,
with the flow's own figures of the changed endpoints (the D pins that the
patch drives and the scan inputs that it rewired) and of the whole block.

=====  ==========================================  ===========  ==========  =======================================
Run    Stage script                                Cells added  Base cells  Result
                                                                moved
=====  ==========================================  ===========  ==========  =======================================
5a     first patch (reason replace after a         112          not         setup -1,434 ps at ``held_reason``:
       compare with the base D), no repair                      counted     unbuffered nets up the core's height
5b     patch of the review (conditions from        155          3           changed endpoints -2.8 ps at SS,
       registers), repair on estimates                                      ``NOR3xp33`` from the repair
5c     cells barred as in the flow, extraction     167          0           changed endpoints +21.6 ps at SS and
       for timing, base fixed during repairs                                +12.5 ps hold, block +12.4 ps, hold
                                                                            +4.1 ps at FF
=====  ==========================================  ===========  ==========  =======================================

Run 5c is the script of commit ``247ce4a`` at 8 threads (``make
eco-layout``), whose sign-off is given in section 3.

2 Causes and fixes
==================

The first patch replaced reason 1 on the D inputs of ``held_reason`` and
verdict bits 29 to 24 after comparing the base D with 1. The review of the
ECO plan (case E1 of the design review) showed that this put about 200 ps
of cells in series with the merge, and run 5a confirmed it. The patch now
takes the replace condition from registers alone, and one gate follows
each base D.

In run 5b the stage's own timing read +11.7 ps on the changed endpoints,
and the flow's final report then read -2.8 ps at ``option_code[2]``. The
stage had called the extraction without ``-for_timing``, so its timing
still used the wires of the base, and new nets had none. The repair had
also sized a patch gate down to ``NOR3xp33``, because the stage did not
bar the cells that the flow bars. With both mended, the first round read
+3.4 ps on the changed endpoints, under the 10 ps margin, and a second
round of repair on the extracted wires reached +21.6 ps:

.. code-block:: text

   ECO: round 1, setup 3.4 ps at SS (3.4 on the changed endpoints), hold 4.1 ps (7.5)
   ECO: 0 base cells moved after the repair on extracted wires
   ECO: round 2, 48 nets to route again
   ECO: round 2, setup 12.5 ps at SS (21.6 on the changed endpoints), hold 4.1 ps (12.5)

In run 5b the count script found three base cells moved by 0.1 to 0.16 um
(``hold21224`` and two ``cfg_rdata`` flops beside the west channel). The
stage's own check showed that the repairs moved them, since they legalize
the buffers that they add. Base cells are now fixed during every step that
places cells, and no base cell moves.

The figures of the flow before and after the ECO are given in the
following table (final stage, the flow's extraction).

=====================  ===========  ===========
Figure                 Base (3d)    ECO (5c)
=====================  ===========  ===========
WNS at SS              +13.3 ps     +12.4 ps
Hold at FF             +5.3 ps      +4.1 ps
Hold at SS             +17.9 ps     +18.0 ps
Cells                  88,398       88,565
Cell area              12,578 um2   12,597 um2
SLVT share             2.6%         2.7%
Scan chain lengths     953, 954     954, 955
=====================  ===========  ===========

The 167 cells are 19 flip-flops, 104 cells of the netlist patch and 44
buffers and inverters of the repairs. Hold at FF fell by 1.2 ps on a base
path, because new sinks changed the load and the routing of their clock
leaves.

3 Sign-off
==========

The whole sign-off of run 5c (``signoff run signoff/brambling_eco.toml
--record``, 8 cores, in the project's own tree, on the working tree of
commit ``9892608``) ended as follows:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 766 s
           note: clock_tree: frozen.except allows 19 changes
   PASS  ir           2 of 2 items passed, 2100 s
   PASS  drc          3 of 3 items passed, 2486 s
   PASS  mutants      2 of 2 items passed, 2514 s
           note: survivor 16 (all): ... sram_64x64_2p.sv:15: ... stuck at 1 at pin ren_in of u_head_buffer.u_slot7.u_macro
   SIGNOFF PASS brambling_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its main figures, against those of the base (run 3d), are given in the
following table. They were written to ``runs/signoff.csv``.

============================  ============  ============
Figure                        Base (3d)     ECO (5c)
============================  ============  ============
Setup slack at SS             +22.9 ps      +21.7 ps
Hold slack at FF              +5.4 ps       +3.9 ps
Hold slack at SS              +17.7 ps      +17.8 ps
Shift setup slack at SS       +2.61 ns      +2.61 ns
Static drop VDD, VSS          1.46%, 2.01%  1.46%, 2.01%
Power at the workload (TT)    175.6 mW      175.7 mW
Placed cells                  88,398        88,565
Cells added, moved (frozen)   -             167, 0
Nets rerouted (frozen)        -             369
DRC violations judged         0             0
Mutants caught                29 of 30      29 of 30
============================  ============  ============

The project's own checks of the ECO layout passed: 167 cells added or
moved of 300 (``make eco-count``), all 19 new flip-flops on base clock
leaves (``make eco-clock-leaves``), the scan shift through all 16 chains
of the ECO netlist (954 and 955 flops), SLVT 2.7%, the four-state reset
run of the patched RTL, and the proof of the ECO netlist against the
patched RTL (``make eco-equivalence``). The hold slack at FF is the
lowest of the block, at 3.9 ps on a scan shift path. The DRC deck ran on
68 of the die's 338 windows, as for the base.
