VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_hold ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER li1 WIDTH 170 SPACING 170
      + LAYER met1 WIDTH 140 SPACING 140
      + LAYER met2 WIDTH 140 SPACING 140
      + LAYER met3 WIDTH 600 SPACING 600
      + LAYER met4 WIDTH 600 SPACING 600
      + LAYER met5 WIDTH 1600 SPACING 1600 ;
END NONDEFAULTRULES
COMPONENTS 3 ;
    - u1 sky130_fd_sc_hd__buf_1 + PLACED ( 10000 2720 ) N ;
    - u2 sky130_fd_sc_hd__buf_1 + PLACED ( 20000 2720 ) N ;
    - u3 sky130_fd_sc_hd__buf_1 + PLACED ( 10000 8160 ) N ;
END COMPONENTS
NETS 3 ;
    - held ( u1 X ) ( u2 A )
      + ROUTED met1 ( 11205 4000 ) L1M1_PR
        NEW met1 ( 11205 3890 ) ( 20275 * ) L1M1_PR
        NEW met1 ( 11205 3890 ) ( * 4000 ) ;
    - spare ( u3 A ) ;
    - trunk
      + ROUTED met3 ( 5000 14000 ) ( 30000 * )
      + NONDEFAULTRULE clock_trunk ;
END NETS
END DESIGN
