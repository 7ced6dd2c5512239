# ===========================================================================
# unknown_master.def   Placed block with a cell of no flavour
# ===========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN no_flavour ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 13 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 1000 2160 ) FS ;
    - table_0 fakeram_256x64 + FIXED ( 20000 1000 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - gate_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 6000 1080 ) N ;
    - gate_1 NOR2x1_ASAP7_75t_SL
      + PLACED ( 7000 1080 ) N ;
    - gate_2 INVx2_ASAP7_75t_SL + PLACED ( 8000 1080 ) N ;
    - gate_3 AO21x1_ASAP7_75t_SL + PLACED ( 9000 1080 ) N ;
    - gate_4 AND2x2_ASAP7_75t_L + PLACED ( 10000 1080 ) N ;
    - gate_5 OR2x2 + PLACED ( 11000 1080 ) N ;
    - buffer_0 BUFx4_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 13000 1080 ) N ;
END COMPONENTS
END DESIGN
