VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 100000 ) ;
ROW ROW_0 unithd 0 0 N DO 652 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 0 2720 FS DO 652 BY 1 STEP 460 0 ;
COMPONENTS 2 ;
    - flop_a sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1000 0 ) N ;
    - flop_b sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1000 2720 ) FS ;
END COMPONENTS
END DESIGN
