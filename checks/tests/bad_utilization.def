VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN taimen_hdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 CoreSite 5280 3780 N DO 50 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5280 7560 FS DO 50 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 5280 11340 N DO 50 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 5280 15120 FS DO 50 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 5280 18900 N DO 50 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_regs.enable_reg sg13g2_dfrbpq_1 + PLACED ( 5280 3780 ) N ;
    - u_regs.enable_buf sg13g2_buf_1 + PLACED ( 5280 7560 ) FS ;
    - u_regs.enable_inv sg13g2_inv_1 + PLACED ( 9600 7560 ) FS ;
    - u_regs.enable_nand sg13g2_nand2_1 + PLACED ( 5280 11340 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 5280 18900 ) N ;
END COMPONENTS
END DESIGN
