VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_classes_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 15120 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 64 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 64 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - input1 sg13g2_buf_1 + PLACED ( 4800 3780 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 9600 3780 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 19200 3780 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 4800 7560 ) FS ;
    - u_spare sg13g2_spare_gate + PLACED ( 9600 7560 ) FS ;
    - u_spare_nand markab_spare_gate + PLACED ( 14400 7560 ) FS ;
END COMPONENTS
END DESIGN
