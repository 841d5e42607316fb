VERSION 5.8 ;
DESIGN frg_pool ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - rebuffer2 BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - in_valid ( PIN in_valid ) ( rebuffer1 A ) ;
    - net1 ( rebuffer1 Y ) ( rebuffer2 A ) ;
    - eg_valid ( PIN eg_valid ) ( rebuffer2 Y ) ;
END NETS
END DESIGN
