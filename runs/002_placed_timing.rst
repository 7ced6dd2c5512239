.. ===========================================================================
.. 002_placed_timing.rst   Placed timing at SS, RTL and synthesis fixes
.. ===========================================================================

======================================
Run 002: placed timing at SS
======================================

1 Runs
======

Each run below went through synthesis, floorplan, power grid, scan flop
swap, global placement with 16 stitched chains and detailed placement
(``make place``, 6 threads), and was timed at SS with the functional
constraints: scan flops and clock gates in, 5% derates, 10% on the macros,
25 ps setup uncertainty, ideal clocks and placement-estimated wires, before
any timing repair. The figures are given in the following table.

====  =========  ==============================  =======  =======  ======  ========
Run   Commit     Change                          WNS ps   TNS ps   Cells   Cell um2
====  =========  ==============================  =======  =======  ======  ========
2a    (flow)     first floorplan                 +14.7    0.0      72,017  11,036
2b    e10f826    floorplan of the plan           -42.9    -101.7   71,963  11,042
2c    cdb67d8    option_walk rank 7 rewritten    -77.3    -270.6   72,333  11,196
2d    (scratch)  synthesis margin 80 ps          -19.0    -45.2    74,008  11,303
2e    b24ce41    synthesis margin 150 ps         +21.5    0.0      73,361  11,279
====  =========  ==============================  =======  =======  ======  ========

Run 2a placed the first RTL on a floorplan whose tables sat at the die's
corners. Moving the table pairs inward and centring the head buffer macros
in their slot columns, as the plan asks, cost about 58 ps on the worst path
(run 2b), because the option units spread further across the beat.

2 Worst paths and fixes
=======================

In run 2b every failing endpoint was in ``option_walk``, from
``state_rank6`` to ``option_start[53..63]`` through 16 gates, the serial
walk of slots 4 to 7 at rank 7:

.. code-block:: text

   u_option_walk.state_rank6[45]/QN (SDFHx1)        117.8
   ... 14 cells ...
   u_option_walk.option_start[60]/D (SDFHx1)        833.6   required 790.7
   slack (VIOLATED)                                 -42.9

The walk of the upper half now runs at rank 6 from every single entry lane
32 to 63, and rank 7 selects the rows of the one-hot entry state, which is
6 gates deep (commit ``cdb67d8``). That path then had +87.3 ps.

Run 2c exposed the option network's rank 4, where each lane below 32
follows its walk into the upper half through a 32-way compare and select.
Synthesis had mapped it to OR5 chains and single inverters driving 12 fF,
because its own layout estimate met 840 ps:

.. code-block:: text

   u_option_network.quad_rank3[144]/QN (SDFHx1)     123.6
   u_option_network._25936_/Y (INVx1, 6 loads)      287.1
   ... AND2, AND2, AND3, AO332, OR4, OR5, OR5 ...
   u_option_network.exit_position[131]/D            863.6   required 786.3
   slack (VIOLATED)                                 -77.3

The same RTL placed at +189 ps on this path in another synthesis draw, so
the path is fan-out and cell choice, not depth. Synthesis now runs with the
setup uncertainty raised by 150 ps (commit ``b24ce41``), in synthesis alone.
Run 2e meets at placement with +21.5 ps, and its worst path runs from the
option table capture in ``policy_lookup`` to the verdict in
``verdict_merge``.

3 Not checked
=============

These are placement figures before clock tree and repair. Hold is not
timed at this stage. Run 2d was made in a scratch build folder and is not
a committed setting.
