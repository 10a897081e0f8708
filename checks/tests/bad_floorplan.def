VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN taimen_hdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2618880 1648080 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 5414 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 10080 264600 FS DO 5414 BY 1 STEP 480 0 ;
ROW ROW_156 CoreSite 10080 601020 N DO 5414 BY 1 STEP 480 0 ;
ROW ROW_267 CoreSite 10080 1020600 FS DO 5414 BY 1 STEP 480 0 ;
ROW ROW_429 CoreSite 10080 1632960 FS DO 5414 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_capture_mem_0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 77280 292000 ) N ;
    - u_regs.enable_reg sg13g2_dfrbpq_1 + PLACED ( 120000 264600 ) FS ;
    - u_capture_wr.data_reg sg13g2_sdfrbpq_1 + PLACED ( 1000000 601020 ) N ;
    - u_capture_wr.data_mux sg13g2_mux2_1 + PLACED ( 1200000 1020600 ) FS ;
    - spare_r0c00_flop_smp sg13g2_dfrbpq_1 + FIXED ( 2000160 11340 ) N ;
    - spare_r0c00_flop_cal sg13g2_dfrbpq_1 + FIXED ( 2013600 11340 ) N ;
END COMPONENTS
PINS 3 ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 100080 0 ) N ;
    - adc_data[1] + NET adc_data[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 50160 0 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -500 ) ( 100 0 ) + PLACED ( 400080 1648080 ) N ;
END PINS
NETS 3 ;
    - adc_data[0] ( PIN adc_data[0] ) ;
    - adc_data[1] ( PIN adc_data[1] ) ;
    - reg_clk ( PIN reg_clk ) ;
END NETS
REGIONS 2 ;
    - channel_0_1 ( 337050 290000 ) ( 411200 980000 ) + TYPE FENCE ;
    - capture_writer ( 10080 1020600 ) ( 2608800 1028160 ) + TYPE FENCE ;
END REGIONS
GROUPS 2 ;
    - channel_0_1 u_capture_wr.data_reg + REGION channel_0_1 ;
    - capture_writer u_capture_wr.data_mux + REGION capture_writer ;
END GROUPS
END DESIGN
