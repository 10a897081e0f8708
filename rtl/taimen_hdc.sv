// ============================================================================
// taimen_hdc.sv  Harmonic-distortion corrector, top level
// ============================================================================

module taimen_hdc #(
  parameter int ORDER = 4
) (
  input  logic         smp_clk,
  input  logic         smp_clk_valid,
  input  logic         smp_rst_n,
  input  logic [95:0]  adc_data,
  output logic [127:0] cor_data,
  output logic         cor_valid,

  input  logic         cal_clk,
  input  logic         cal_rst_n,
  input  logic         cal_stop_req,
  output logic         cal_stop_ack,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         reg_irq,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int CW = 8 * (ORDER - 1) * 18;

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched in the layout flow
  logic [15:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = 16'd0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic smp_clk_root;
  logic cal_clk_root;
  logic reg_clk_root;
  logic smp_ctl_rst_n;
  logic cal_ctl_rst_n;
  logic reg_ctl_rst_n;
  logic cal_smp_stop_seen;
  logic cal_smp_reset_seen;
  logic cal_reg_reset_seen;
  logic smp_reg_reset_seen;

  hdc_clk_rst u_clk_rst (
    .smp_clk            (smp_clk),
    .cal_clk            (cal_clk),
    .reg_clk            (reg_clk),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .smp_rst_n          (smp_rst_n),
    .cal_rst_n          (cal_rst_n),
    .reg_rst_n          (reg_rst_n),
    .smp_clk_valid      (smp_clk_valid),
    .smp_clk_root       (smp_clk_root),
    .cal_clk_root       (cal_clk_root),
    .reg_clk_root       (reg_clk_root),
    .smp_ctl_rst_n      (smp_ctl_rst_n),
    .cal_ctl_rst_n      (cal_ctl_rst_n),
    .reg_ctl_rst_n      (reg_ctl_rst_n),
    .cal_smp_stop_seen  (cal_smp_stop_seen),
    .cal_smp_reset_seen (cal_smp_reset_seen),
    .cal_reg_reset_seen (cal_reg_reset_seen),
    .smp_reg_reset_seen (smp_reg_reset_seen)
  );

  // --------------------------------------------------------------------------
  // Calibration unit clock gates
  // --------------------------------------------------------------------------

  logic enable_goertzel;
  logic enable_cordic;
  logic enable_normal;
  logic enable_solver;
  logic enable_capture_rd;
  logic goertzel_clk;
  logic cordic_clk;
  logic normal_clk;
  logic solver_clk;
  logic capture_rd_clk;

  hdc_clock_gate u_goertzel_gate (
    .clk         (cal_clk_root),
    .enable      (enable_goertzel),
    .test_enable (scan_en),
    .gclk        (goertzel_clk)
  );

  hdc_clock_gate u_cordic_gate (
    .clk         (cal_clk_root),
    .enable      (enable_cordic),
    .test_enable (scan_en),
    .gclk        (cordic_clk)
  );

  hdc_clock_gate u_normal_gate (
    .clk         (cal_clk_root),
    .enable      (enable_normal),
    .test_enable (scan_en),
    .gclk        (normal_clk)
  );

  hdc_clock_gate u_solver_gate (
    .clk         (cal_clk_root),
    .enable      (enable_solver),
    .test_enable (scan_en),
    .gclk        (solver_clk)
  );

  hdc_clock_gate u_capture_rd_gate (
    .clk         (cal_clk_root),
    .enable      (enable_capture_rd),
    .test_enable (scan_en),
    .gclk        (capture_rd_clk)
  );

  // --------------------------------------------------------------------------
  // Evaluator
  // --------------------------------------------------------------------------

  logic [CW-1:0] store;
  logic          load_req;
  logic          load_ack;
  logic          need_load;
  logic [95:0]   cap_raw;
  logic [127:0]  cap_cor;
  logic          cap_valid;

  hdc_evaluator #(.ORDER(ORDER)) u_evaluator (
    .clk            (smp_clk_root),
    .rst_n          (smp_ctl_rst_n),
    .test_enable    (scan_en),
    .adc_data       (adc_data),
    .load_req       (load_req),
    .coef_store     (store),
    .reg_reset_seen (smp_reg_reset_seen),
    .cor_data       (cor_data),
    .cor_valid      (cor_valid),
    .load_ack       (load_ack),
    .need_load      (need_load),
    .cap_raw        (cap_raw),
    .cap_cor        (cap_cor),
    .cap_valid      (cap_valid)
  );

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  logic         cap_req;
  logic         cap_busy;
  logic         cap_done;
  logic         mem_wr_enable;
  logic [8:0]   mem_wr_addr;
  logic [223:0] mem_wr_data;
  logic         mem_rd_enable;
  logic [8:0]   mem_rd_addr;
  logic [223:0] mem_rd_data;
  logic         cap_rd_enable;
  logic [8:0]   cap_rd_addr;
  logic [95:0]  cap_rd_raw;
  logic [127:0] cap_rd_cor;
  logic         unit_abort;

  hdc_capture_wr u_capture_wr (
    .clk           (smp_clk_root),
    .rst_n         (smp_ctl_rst_n),
    .test_enable   (scan_en),
    .cap_req       (cap_req),
    .cap_raw       (cap_raw),
    .cap_cor       (cap_cor),
    .cap_valid     (cap_valid),
    .cap_busy      (cap_busy),
    .cap_done      (cap_done),
    .mem_wr_enable (mem_wr_enable),
    .mem_wr_addr   (mem_wr_addr),
    .mem_wr_data   (mem_wr_data)
  );

  hdc_sram_2p_512x32 u_capture_mem_0 (
    .test_mode (scan_mode),
    .wr_clk    (smp_clk_root),
    .wr_enable (mem_wr_enable),
    .wr_addr   (mem_wr_addr),
    .wr_data   (mem_wr_data[31:0]),
    .rd_clk    (capture_rd_clk),
    .rd_enable (mem_rd_enable),
    .rd_addr   (mem_rd_addr),
    .rd_data   (mem_rd_data[31:0])
  );

  hdc_sram_2p_512x32 u_capture_mem_1 (
    .test_mode (scan_mode),
    .wr_clk    (smp_clk_root),
    .wr_enable (mem_wr_enable),
    .wr_addr   (mem_wr_addr),
    .wr_data   (mem_wr_data[63:32]),
    .rd_clk    (capture_rd_clk),
    .rd_enable (mem_rd_enable),
    .rd_addr   (mem_rd_addr),
    .rd_data   (mem_rd_data[63:32])
  );

  hdc_sram_2p_512x32 u_capture_mem_2 (
    .test_mode (scan_mode),
    .wr_clk    (smp_clk_root),
    .wr_enable (mem_wr_enable),
    .wr_addr   (mem_wr_addr),
    .wr_data   (mem_wr_data[95:64]),
    .rd_clk    (capture_rd_clk),
    .rd_enable (mem_rd_enable),
    .rd_addr   (mem_rd_addr),
    .rd_data   (mem_rd_data[95:64])
  );

  hdc_sram_2p_512x32 u_capture_mem_3 (
    .test_mode (scan_mode),
    .wr_clk    (smp_clk_root),
    .wr_enable (mem_wr_enable),
    .wr_addr   (mem_wr_addr),
    .wr_data   (mem_wr_data[127:96]),
    .rd_clk    (capture_rd_clk),
    .rd_enable (mem_rd_enable),
    .rd_addr   (mem_rd_addr),
    .rd_data   (mem_rd_data[127:96])
  );

  hdc_sram_2p_512x32 u_capture_mem_4 (
    .test_mode (scan_mode),
    .wr_clk    (smp_clk_root),
    .wr_enable (mem_wr_enable),
    .wr_addr   (mem_wr_addr),
    .wr_data   (mem_wr_data[159:128]),
    .rd_clk    (capture_rd_clk),
    .rd_enable (mem_rd_enable),
    .rd_addr   (mem_rd_addr),
    .rd_data   (mem_rd_data[159:128])
  );

  hdc_sram_2p_512x32 u_capture_mem_5 (
    .test_mode (scan_mode),
    .wr_clk    (smp_clk_root),
    .wr_enable (mem_wr_enable),
    .wr_addr   (mem_wr_addr),
    .wr_data   (mem_wr_data[191:160]),
    .rd_clk    (capture_rd_clk),
    .rd_enable (mem_rd_enable),
    .rd_addr   (mem_rd_addr),
    .rd_data   (mem_rd_data[191:160])
  );

  hdc_sram_2p_512x32 u_capture_mem_6 (
    .test_mode (scan_mode),
    .wr_clk    (smp_clk_root),
    .wr_enable (mem_wr_enable),
    .wr_addr   (mem_wr_addr),
    .wr_data   (mem_wr_data[223:192]),
    .rd_clk    (capture_rd_clk),
    .rd_enable (mem_rd_enable),
    .rd_addr   (mem_rd_addr),
    .rd_data   (mem_rd_data[223:192])
  );

  hdc_capture_rd u_capture_rd (
    .clk           (capture_rd_clk),
    .root_clk      (cal_clk_root),
    .unit_enable   (enable_capture_rd),
    .test_enable   (scan_en),
    .rst_n         (cal_ctl_rst_n),
    .abort         (unit_abort),
    .rd_enable     (cap_rd_enable),
    .rd_addr       (cap_rd_addr),
    .mem_rd_data   (mem_rd_data),
    .mem_rd_enable (mem_rd_enable),
    .mem_rd_addr   (mem_rd_addr),
    .rd_raw        (cap_rd_raw),
    .rd_cor        (cap_rd_cor)
  );

  // --------------------------------------------------------------------------
  // Measurement
  // --------------------------------------------------------------------------

  logic         measure_start;
  logic         measure_busy;
  logic         measure_done;
  logic [8:0]   cal_tone_bin;
  logic         cordic_start;
  logic [8:0]   cordic_angle;
  logic         cordic_busy;
  logic         cordic_done;
  logic [17:0]  cordic_cos;
  logic [17:0]  cordic_sin;
  logic         bin_wr_enable;
  logic [8:0]   bin_wr_addr;
  logic [63:0]  bin_wr_data;

  hdc_cordic u_cordic (
    .clk     (cordic_clk),
    .rst_n   (cal_ctl_rst_n),
    .start   (cordic_start),
    .abort   (unit_abort),
    .angle   (cordic_angle),
    .busy    (cordic_busy),
    .done    (cordic_done),
    .cos_out (cordic_cos),
    .sin_out (cordic_sin)
  );

  hdc_goertzel_bank #(.ORDER(ORDER)) u_goertzel_bank (
    .clk           (goertzel_clk),
    .root_clk      (cal_clk_root),
    .unit_enable   (enable_goertzel),
    .test_enable   (scan_en),
    .rst_n         (cal_ctl_rst_n),
    .start         (measure_start),
    .abort         (unit_abort),
    .tone_bin      (cal_tone_bin),
    .cordic_busy   (cordic_busy),
    .cordic_done   (cordic_done),
    .cordic_cos    (cordic_cos),
    .cordic_sin    (cordic_sin),
    .cordic_start  (cordic_start),
    .cordic_angle  (cordic_angle),
    .cap_rd_raw    (cap_rd_raw),
    .cap_rd_cor    (cap_rd_cor),
    .cap_rd_enable (cap_rd_enable),
    .cap_rd_addr   (cap_rd_addr),
    .busy          (measure_busy),
    .done          (measure_done),
    .bin_wr_enable (bin_wr_enable),
    .bin_wr_addr   (bin_wr_addr),
    .bin_wr_data   (bin_wr_data)
  );

  // --------------------------------------------------------------------------
  // Normal equations and solver
  // --------------------------------------------------------------------------

  logic          normal_start;
  logic          normal_busy;
  logic          normal_done;
  logic          solve_start;
  logic          solve_busy;
  logic          solve_done;
  logic          term_rd_enable;
  logic [7:0]    term_rd_addr;
  logic [47:0]   term_rd_data;
  logic [3:0]    cal_mu_shift;
  logic          snap_load;
  logic [CW-1:0] staging;

  hdc_normal_eq #(.ORDER(ORDER)) u_normal_eq (
    .clk            (normal_clk),
    .root_clk       (cal_clk_root),
    .unit_enable    (enable_normal),
    .test_enable    (scan_en),
    .rst_n          (cal_ctl_rst_n),
    .test_mode      (scan_mode),
    .start          (normal_start),
    .abort          (unit_abort),
    .bin_wr_enable  (bin_wr_enable),
    .bin_wr_addr    (bin_wr_addr),
    .bin_wr_data    (bin_wr_data),
    .term_rd_enable (term_rd_enable),
    .term_rd_addr   (term_rd_addr),
    .term_rd_data   (term_rd_data),
    .busy           (normal_busy),
    .done           (normal_done)
  );

  hdc_solver #(.ORDER(ORDER)) u_solver (
    .clk            (solver_clk),
    .root_clk       (cal_clk_root),
    .unit_enable    (enable_solver),
    .test_enable    (scan_en),
    .rst_n          (cal_ctl_rst_n),
    .start          (solve_start),
    .abort          (unit_abort),
    .mu_shift       (cal_mu_shift),
    .snap_load      (snap_load),
    .store_bus      (store),
    .term_rd_data   (term_rd_data),
    .busy           (solve_busy),
    .done           (solve_done),
    .term_rd_enable (term_rd_enable),
    .term_rd_addr   (term_rd_addr),
    .staging        (staging)
  );

  // --------------------------------------------------------------------------
  // Calibration control
  // --------------------------------------------------------------------------

  logic       cal_run;
  logic [8:0] tone_bin;
  logic [3:0] mu_shift;
  logic       snap_req;
  logic       snap_ack;
  logic       commit_req;
  logic       commit_ack;
  logic       cal_active;
  logic       cal_abort_event;

  hdc_cal_ctrl u_cal_ctrl (
    .clk               (cal_clk_root),
    .rst_n             (cal_ctl_rst_n),
    .cal_run           (cal_run),
    .tone_bin_cfg      (tone_bin),
    .mu_shift_cfg      (mu_shift),
    .cal_stop_req      (cal_stop_req),
    .smp_stop_seen     (cal_smp_stop_seen),
    .smp_reset_seen    (cal_smp_reset_seen),
    .reg_reset_seen    (cal_reg_reset_seen),
    .cap_busy          (cap_busy),
    .cap_done          (cap_done),
    .snap_ack          (snap_ack),
    .commit_ack        (commit_ack),
    .measure_busy      (measure_busy),
    .measure_done      (measure_done),
    .normal_busy       (normal_busy),
    .normal_done       (normal_done),
    .solve_busy        (solve_busy),
    .solve_done        (solve_done),
    .cal_stop_ack      (cal_stop_ack),
    .cap_req           (cap_req),
    .snap_req          (snap_req),
    .commit_req        (commit_req),
    .snap_load         (snap_load),
    .measure_start     (measure_start),
    .normal_start      (normal_start),
    .solve_start       (solve_start),
    .unit_abort        (unit_abort),
    .tone_bin          (cal_tone_bin),
    .mu_shift          (cal_mu_shift),
    .cal_active        (cal_active),
    .cal_abort_event  (cal_abort_event),
    .enable_goertzel   (enable_goertzel),
    .enable_cordic     (enable_cordic),
    .enable_normal     (enable_normal),
    .enable_solver     (enable_solver),
    .enable_capture_rd (enable_capture_rd)
  );

  // --------------------------------------------------------------------------
  // Coefficient store and registers
  // --------------------------------------------------------------------------

  logic [CW-1:0] shadow;
  logic          sw_commit;
  logic          iter_done;
  logic          cal_drop;
  logic          commit_pending;
  logic          load_busy;

  hdc_coef_store #(.ORDER(ORDER)) u_coef_store (
    .clk            (reg_clk_root),
    .rst_n          (reg_ctl_rst_n),
    .test_enable    (scan_en),
    .shadow         (shadow),
    .sw_commit      (sw_commit),
    .staging        (staging),
    .snap_req       (snap_req),
    .commit_req     (commit_req),
    .load_ack       (load_ack),
    .need_load      (need_load),
    .store          (store),
    .snap_ack       (snap_ack),
    .commit_ack     (commit_ack),
    .load_req       (load_req),
    .iter_done      (iter_done),
    .cal_drop       (cal_drop),
    .commit_pending (commit_pending),
    .load_busy      (load_busy)
  );

  hdc_regs #(.ORDER(ORDER)) u_regs (
    .clk              (reg_clk_root),
    .rst_n            (reg_ctl_rst_n),
    .test_enable      (scan_en),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .reg_irq          (reg_irq),
    .store            (store),
    .iter_done        (iter_done),
    .cal_drop         (cal_drop),
    .commit_pending   (commit_pending),
    .load_busy        (load_busy),
    .cal_active       (cal_active),
    .cal_abort_event (cal_abort_event),
    .cal_run          (cal_run),
    .tone_bin         (tone_bin),
    .mu_shift         (mu_shift),
    .shadow           (shadow),
    .sw_commit        (sw_commit)
  );

endmodule
