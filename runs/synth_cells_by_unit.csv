# made from cells_by_unit.csv and the area report of tools/synth.tcl; *_trial columns have hdc_cal_ctrl as a black box; order4_3a1f807 is the synthesis at commit 3a1f807
unit,order3,order4_trial,order5,order6_trial,order4_3a1f807
u_goertzel_bank,74494,83273,86799,89305,49672
u_evaluator,30280,41154,51461,62297,40785
u_solver,14092,16144,18512,21598,14120
u_normal_eq,6346,6302,6276,6325,6242
u_regs,2184,3008,3854,4631,3025
u_coef_store,1312,1971,2557,3271,1919
u_cordic,1510,1479,1513,1496,1509
u_capture_wr,804,806,811,806,807
u_capture_rd,748,749,750,750,748
u_capture_mem_0..6,273,273,273,273,273
u_cal_ctrl,168,,168,,189
(top),112,65,148,61,153
u_clk_rst,36,36,35,37,35
unit clock gates,7,5,7,5,7
total (synthesis),132366,155265,173165,190855,119484
registers,10772,13343,17101,19662,13482
cell area um2 without macros,1671752,1992830,2304983,2574616,1646633
