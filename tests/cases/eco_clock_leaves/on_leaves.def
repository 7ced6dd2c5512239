VERSION 5.8 ;
DESIGN eco_clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - clkbuf_leaf_0 BUFx12_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - clkbuf_leaf_1 BUFx12_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_a SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_b SDFHx1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - u_new0 SDFHx1_ASAP7_75t_L + PLACED ( 2500 1080 ) N ;
    - u_new1 SDFHx1_ASAP7_75t_L + PLACED ( 6500 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - clknet_0 ( clkbuf_leaf_0 A ) ( clkbuf_leaf_1 A ) + USE CLOCK ;
    - clknet_leaf_0 ( clkbuf_leaf_0 Y ) ( u_a CLK ) ( u_new0 CLK ) + USE CLOCK ;
    - clknet_leaf_1 ( clkbuf_leaf_1 Y ) ( u_b CLK ) ( u_new1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
