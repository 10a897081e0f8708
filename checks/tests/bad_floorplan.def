VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN taimen_hdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2880000 1800000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 5958 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 10080 446040 FS DO 5958 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 10080 767340 N DO 5958 BY 1 STEP 480 0 ;
ROW ROW_469 CoreSite 10080 1784160 FS DO 5958 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_capture_mem_0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 96000 472000 ) N ;
    - u_regs.enable_reg sg13g2_dfrbpq_1 + PLACED ( 120000 446040 ) FS ;
    - u_capture_wr.data_reg sg13g2_sdfrbpq_1 + PLACED ( 1000000 767340 ) N ;
END COMPONENTS
PINS 3 ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 100080 0 ) N ;
    - adc_data[1] + NET adc_data[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 50160 0 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -500 ) ( 100 0 ) + PLACED ( 400080 1800000 ) N ;
END PINS
NETS 3 ;
    - adc_data[0] ( PIN adc_data[0] ) ;
    - adc_data[1] ( PIN adc_data[1] ) ;
    - reg_clk ( PIN reg_clk ) ;
END NETS
REGIONS 1 ;
    - channel_0_1 ( 355770 470000 ) ( 467360 1160000 ) + TYPE FENCE ;
END REGIONS
GROUPS 1 ;
    - channel_0_1 u_capture_wr.data_reg + REGION channel_0_1 ;
END GROUPS
END DESIGN
