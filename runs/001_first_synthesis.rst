.. ===========================================================================
.. 001_first_synthesis.rst   First synthesis count and option sizing
.. ===========================================================================

========================================
Run 001: first synthesis and the sizing
========================================

1 Run
=====

The whole RTL of commit ``f49c0e9`` was synthesized at SS with LVT, RVT and
SLVT cells, registers kept with their names and polarity, and the functional
constraints (``make synth``, flow settings of commit ``e10f826``). The count
by unit is given in the following table, next to the plan's estimate.

=====================  ======  ======  ===========
Unit                   Cells   Flops   Plan (est.)
=====================  ======  ======  ===========
option_network         25,710  4,773   18,000
chain_decoder          11,087  1,496   3,000
beat_pipeline          7,485   4,096   4,300
option_walk            6,868   1,512   4,000
option_selector        4,383   422     5,000
chain_carry            1,981   360     2,500
ingress_stage          1,670   1,091   3,000 (with egress)
egress_stage           1,219   576
option_carry           1,210   93      1,500
verdict_merge          1,085   379     1,500
policy_lookup          849     140     2,500
config_decoder         293     144     1,200
head_buffer            60      12      1,500
clock_mux              2       0
top level buffers      1,589   0       100
Total                  65,491  15,094  48,100
=====================  ======  ======  ===========

2 Sizing
========

The same RTL was synthesized again with ``OPTS_PER_BEAT`` at 3 (three option
table copies, option limit 3), with the same settings, in a scratch copy
outside the repository. The two counts are given in the following table.

=================  ======  =============  ======================
OPTS_PER_BEAT      Cells   Table macros   Distance from 50,000
=================  ======  =============  ======================
4                  65,491  14             +15,491 (+31%)
3                  63,784  13             +13,784 (+28%)
=================  ======  =============  ======================

Neither setting comes near 50,000 cells. The setting of 3 is nearer by
1,707 cells (2.6% of the total), because the option count changes only the
selector, one table copy and the cause merge, while the byte-level option
network, which sets the size, does not depend on it. ``OPTS_PER_BEAT`` stays
at 4, because the specification asks for 14 SRAMs (four option policy
copies) and 3 would remove one of them for a saving that is small against
the 30% miss. The design was neither padded nor cut.

3 Causes of the miss
====================

The plan underestimated three units:

* ``chain_decoder`` keeps the pointer-doubling tables of 24 entry states
  (slot and header kind) over two ranks, which the plan counted at 3,000.
* ``option_network`` carries the per-slot walk tables from rank 2 to rank 6
  (about 3,100 of its flops), so the later walk needs no second decode.
* ``beat_pipeline`` pays one inverter per flop, because the kit's scan
  flop has only an inverted output and the registers keep their polarity.

The floorplan was sized from this netlist (section 2 of the plan rests on
the estimate, and the outline script takes the real area).
