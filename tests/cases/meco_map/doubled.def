VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brambling ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - u_ingress_stage.rst$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_ingress_stage.rst$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_config_decoder.cfg_write$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_egress_stage.out_verdict\[31\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_egress_stage._0715_ INVx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
END COMPONENTS
END DESIGN
