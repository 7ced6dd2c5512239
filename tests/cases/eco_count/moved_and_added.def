VERSION 5.8 ;
DESIGN eco_count_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1216 1080 ) N ;
    - u_b NAND2xp5_ASAP7_75t_R + PLACED ( 2000 2160 ) FS ;
    - u_c SDFHx1_ASAP7_75t_L + PLACED ( 3000 2160 ) FS ;
    - u_d BUFx4_ASAP7_75t_R + PLACED ( 4000 2160 ) FS ;
    - eco_0 INVx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - eco_1 AND2x2_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - ECO_FILL_0_1 FILLER_ASAP7_75t_R + PLACED ( 5000 3240 ) N ;
END COMPONENTS
END DESIGN
