VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_clock_moved ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 4 ;
    - u1 sky130_fd_sc_hd__buf_1 + PLACED ( 10000 2720 ) N ;
    - u2 sky130_fd_sc_hd__buf_1 + PLACED ( 20000 2720 ) N ;
    - u3 sky130_fd_sc_hd__buf_1 + PLACED ( 10000 8160 ) N ;
    - u4 sky130_fd_sc_hd__buf_1 + PLACED ( 20000 8160 ) N ;
END COMPONENTS
NETS 4 ;
    - joined ( u1 X ) ( u2 A )
      + ROUTED met1 ( 11205 4000 ) L1M1_PR
        NEW met1 ( 11205 3890 ) ( 20275 * ) L1M1_PR
        NEW met1 ( 11205 3890 ) ( * 4000 ) ;
    - broken ( u3 X ) ( u4 A )
      + ROUTED met1 ( 11205 9440 ) L1M1_PR
        NEW met1 ( 11205 9330 ) ( 15000 * )
        NEW met1 ( 15600 9330 ) ( 20275 * ) L1M1_PR
        NEW met1 ( 11205 9330 ) ( * 9440 ) ;
    - reordered
      + ROUTED met1 ( 11205 3890 ) ( * 4000 )
        NEW met1 ( 11205 3890 ) ( 15000 * )
        NEW met1 ( 15000 3890 ) ( 20275 * ) L1M1_PR
        NEW met1 ( 11205 4000 ) L1M1_PR ;
    - moved
      + ROUTED met1 ( 11205 4000 ) L1M1_PR
        NEW met1 ( 11205 3890 ) ( 20275 * ) L1M1_PR
        NEW met1 ( 11205 3890 ) ( * 4200 ) ;
END NETS
END DESIGN
