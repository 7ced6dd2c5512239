.. ===========================================================================
.. 013_power_baseline.rst   Where the base revision's power goes (run 013)
.. ===========================================================================

==============================================
Run 013: where the base revision's power goes
==============================================

This record is the baseline of the power recovery revision
``brambling_lp``. The base revision was built again from commit f045a07
(release 1.3) with ``make final`` at 8 threads; its final layout has the
same 90,486 cells as release 1.3's. The sign-off's power check alone was
run on it (``make power-base``: ``signoff run signoff/brambling.toml
--only power``), and gave 176.637 mW, the figure that release 1.3
recorded in ``runs/signoff.csv``. The tables below are the output of
``make power-table-base`` (``scripts/power_table.py``) on that run,
unedited; the script is the generator of this record's tables.

What the tables show:

- The macros draw 110.7 mW: the specification's figures (6 tables at 3.0
  mW and 8 head buffer macros at 2.5 mW, 38.0 mW, added whatever the macro
  does) and their Liberty power, 72.7 mW, which is almost all clock-pin
  energy. Every one of the 22 macro clock pins sees all 4,416 clock
  edges of the run. The tables are accessed in 332 to 1,974 cycles and
  the head buffer in 4,368, so 22,160 table pin-cycles are idle.
- Flip-flops draw 33.6 mW in the sequential group, most of it in their
  clock pins. The units' register powers are listed by unit and by the
  rank that a register's name gives; a dash marks a register whose name
  gives none.
- The top-level cells are the clock tree (12.5 mW in its buffers), the
  timing repair buffers (5.1 mW in 4,010 cells) and the hold buffers
  (4.4 mW in 14,714 cells, of which 7,398 cells and 1.9 mW lead only to
  the scan inputs of flip-flops). These figures were summed from the same
  instance table by name and from the final DEF's nets, by a scratch
  script that is not part of the project.
- The candidates for enables are the registers whose clock runs in every
  cycle while they hold their value in at least half of the cycles. Only
  seven groups qualify, none over 1.3 mW. The head-out data register
  loads zero when there is no beat and the ingress sideband shifts in
  every cycle, so neither has a hold condition that a gate could use.
  Every wide register of the option network, walk and selector already
  sits behind its rank's gate, open in each of the 98.9% of cycles that
  hold a beat. The registers whose hold multiplexers a gate can replace
  (the chain state of rank 6, the option carry of rank 5 and the held
  verdict of rank 12) load on almost every beat, so a gate there saves
  area rather than power.

Workload: 4416 cycles of clk at 1.190 GHz

Power groups (mW)
-----------------

===================  =======
group                base
===================  =======
power                176.637
macro_power          110.663
sequential_power     33.557
combinational_power  19.313
clock_power          13.105
internal_power       111.425
switching_power      25.346
leakage_power        1.866
===================  =======

Instance power by unit and kind of cell (mW, Liberty power, without the macro figures)
--------------------------------------------------------------------------------------

=================  ==========  =======
unit               kind        base
=================  ==========  =======
(top)              other cell  24.280
(top)              register    0.144
u_beat_pipeline    clock gate  0.132
u_beat_pipeline    other cell  0.722
u_beat_pipeline    register    10.800
u_chain_carry      clock gate  0.006
u_chain_carry      other cell  0.258
u_chain_carry      register    0.698
u_chain_decoder    clock gate  0.006
u_chain_decoder    other cell  0.755
u_chain_decoder    register    2.513
u_clock_mux        other cell  0.003
u_config_decoder   clock gate  0.001
u_config_decoder   other cell  0.014
u_config_decoder   register    0.059
u_egress_stage     other cell  0.292
u_egress_stage     register    1.392
u_head_buffer      macro       52.622
u_head_buffer      other cell  0.010
u_head_buffer      register    0.026
u_ingress_stage    clock gate  0.042
u_ingress_stage    other cell  0.104
u_ingress_stage    register    2.738
u_option_carry     clock gate  0.002
u_option_carry     other cell  0.121
u_option_carry     register    0.145
u_option_network   clock gate  0.008
u_option_network   other cell  5.062
u_option_network   register    10.752
u_option_selector  clock gate  0.004
u_option_selector  other cell  0.060
u_option_selector  register    0.656
u_option_walk      clock gate  0.006
u_option_walk      other cell  0.338
u_option_walk      register    2.733
u_policy_lookup    clock gate  0.008
u_policy_lookup    macro       20.041
u_policy_lookup    other cell  0.106
u_policy_lookup    register    0.231
u_verdict_merge    clock gate  0.010
u_verdict_merge    other cell  0.070
u_verdict_merge    register    0.670
all                all         138.637
=================  ==========  =======

Macro clock pins: accessed cycles and clock edges in the workload
-----------------------------------------------------------------

================================  ====  ========  ==========
macro                             pin   accessed  edges base
================================  ====  ========  ==========
u_head_buffer.u_slot0             wclk  4368      4416
u_head_buffer.u_slot0             rclk  4368      4416
u_head_buffer.u_slot1             wclk  4368      4416
u_head_buffer.u_slot1             rclk  4368      4416
u_head_buffer.u_slot2             wclk  4368      4416
u_head_buffer.u_slot2             rclk  4368      4416
u_head_buffer.u_slot3             wclk  4368      4416
u_head_buffer.u_slot3             rclk  4368      4416
u_head_buffer.u_slot4             wclk  4368      4416
u_head_buffer.u_slot4             rclk  4368      4416
u_head_buffer.u_slot5             wclk  4368      4416
u_head_buffer.u_slot5             rclk  4368      4416
u_head_buffer.u_slot6             wclk  4368      4416
u_head_buffer.u_slot6             rclk  4368      4416
u_head_buffer.u_slot7             wclk  4368      4416
u_head_buffer.u_slot7             rclk  4368      4416
u_policy_lookup.u_option_table0   clk   739       4416
u_policy_lookup.u_option_table1   clk   530       4416
u_policy_lookup.u_option_table2   clk   333       4416
u_policy_lookup.u_option_table3   clk   332       4416
u_policy_lookup.u_protocol_table  clk   1974      4416
u_policy_lookup.u_routing_table   clk   428       4416
================================  ====  ========  ==========

Registers by unit and rank (mW; rank as the register's name gives it, - where it gives none)
--------------------------------------------------------------------------------------------

=================  ====  ======
unit               rank  base
=================  ====  ======
(top)              0     0.072
(top)              1     0.072
u_beat_pipeline    -     10.800
u_chain_carry      -     0.431
u_chain_carry      4     0.051
u_chain_carry      5     0.215
u_chain_decoder    -     2.387
u_chain_decoder    2     0.126
u_config_decoder   -     0.056
u_config_decoder   10    0.002
u_config_decoder   11    0.001
u_egress_stage     -     1.392
u_head_buffer      -     0.026
u_ingress_stage    -     2.738
u_option_carry     -     0.145
u_option_network   -     5.075
u_option_network   1     0.021
u_option_network   2     2.087
u_option_network   3     3.570
u_option_selector  -     0.641
u_option_selector  8     0.015
u_option_walk      -     0.110
u_option_walk      5     1.594
u_option_walk      6     1.029
u_policy_lookup    -     0.231
u_verdict_merge    -     0.445
u_verdict_merge    10    0.112
u_verdict_merge    11    0.113
=================  ====  ======

Candidates for enables: registers clocked in every cycle that hold their value in at least 50% of the cycles, at least 0.02 mW (base run)
-----------------------------------------------------------------------------------------------------------------------------------------

=============================  ====  ====  =====  ======  =========
register                       rank  bits  mW     held %  mW x held
=============================  ====  ====  =====  ======  =========
u_egress_stage.out_data        -     512   1.274  51.1    0.651
u_ingress_stage.side           -     175   0.436  59.5    0.259
u_verdict_merge.verdict        -     32    0.056  87.8    0.050
u_egress_stage.out_verdict     -     32    0.056  87.8    0.049
u_chain_carry.carry_entry      -     24    0.036  100.0   0.036
u_egress_stage.out_handle      -     16    0.025  92.7    0.023
u_option_carry.carry_position  -     9     0.020  71.6    0.015
=============================  ====  ====  =====  ======  =========

