VERSION 5.8 ;
DESIGN brambling ;
UNITSDISTANCE MICRONS 1000 ;
NETS 5 ;
    - clknet_0 ( leaf_0 Y ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK
      + ROUTED M4 ( 1000 2000 ) ( 5200 * ) ;
    - data_a ( flop_a QN ) ( nand_0 A ) ( spare_1_1_nand0 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 3000 ) ( 6000 * ) ;
    - spare_1_1_low ( spare_1_1_tie0 L ) ( spare_1_1_nand0 B ) + USE SIGNAL
      + ROUTED M1 ( 6000 7000 ) ( 6200 * ) ;
    - data_b ( nand_0 Y ) ( flop_b D ) + USE SIGNAL
      + ROUTED M2 ( 2000 3000 ) ( 3100 * ) ;
    - meco_trap ( spare_1_1_nand0 Y ) + USE SIGNAL
      + ROUTED M2 ( 6000 3000 ) ( 7000 * ) ;
END NETS
END DESIGN
