// ============================================================================
// hdc_clk_rst.sv  Clock roots, domain resets and reset flags
// ============================================================================

module hdc_clk_rst (
  input  logic smp_clk,
  input  logic cal_clk,
  input  logic reg_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic smp_rst_n,
  input  logic cal_rst_n,
  input  logic reg_rst_n,
  input  logic smp_clk_valid,
  output logic smp_clk_root,
  output logic cal_clk_root,
  output logic reg_clk_root,
  output logic smp_ctl_rst_n,
  output logic cal_ctl_rst_n,
  output logic reg_ctl_rst_n,
  output logic cal_smp_stop_seen,
  output logic cal_smp_reset_seen,
  output logic cal_reg_reset_seen,
  output logic smp_reg_reset_seen
);

  // --------------------------------------------------------------------------
  // Clock roots
  // --------------------------------------------------------------------------

  hdc_clock_mux u_smp_clock_mux (
    .clk_func    (smp_clk),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (smp_clk_root)
  );

  hdc_clock_mux u_cal_clock_mux (
    .clk_func    (cal_clk),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (cal_clk_root)
  );

  hdc_clock_mux u_reg_clock_mux (
    .clk_func    (reg_clk),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (reg_clk_root)
  );

  // --------------------------------------------------------------------------
  // Domain resets
  // --------------------------------------------------------------------------

  // Scan shift holds every asynchronous source off, so no chain flop is cleared
  logic smp_run_n;
  logic smp_source_n;
  logic cal_source_n;
  logic reg_source_n;
  logic valid_source;
  logic smp_reset_source_n;

  assign smp_run_n    = smp_rst_n & smp_clk_valid;
  assign smp_source_n = smp_run_n | scan_mode;
  assign cal_source_n = cal_rst_n | scan_mode;
  assign reg_source_n = reg_rst_n | scan_mode;
  assign valid_source = smp_clk_valid | scan_mode;
  assign smp_reset_source_n = smp_rst_n | scan_mode;

  hdc_reset_sync u_smp_reset_sync (
    .clk       (smp_clk_root),
    .arst_n    (smp_source_n),
    .test_mode (scan_mode),
    .rst_n     (smp_ctl_rst_n)
  );

  hdc_reset_sync u_cal_reset_sync (
    .clk       (cal_clk_root),
    .arst_n    (cal_source_n),
    .test_mode (scan_mode),
    .rst_n     (cal_ctl_rst_n)
  );

  hdc_reset_sync u_reg_reset_sync (
    .clk       (reg_clk_root),
    .arst_n    (reg_source_n),
    .test_mode (scan_mode),
    .rst_n     (reg_ctl_rst_n)
  );

  // --------------------------------------------------------------------------
  // Reset flags
  // --------------------------------------------------------------------------

  // The reset-sync cell holds an event while the observing clock is stopped, and
  // the bit synchronizer behind it turns its asynchronous assertion into a level
  // that logic may read.
  logic cal_stop_event_n;
  logic cal_smp_event_n;
  logic cal_reg_event_n;
  logic smp_reg_event_n;

  hdc_reset_sync u_cal_stop_event (
    .clk       (cal_clk_root),
    .arst_n    (valid_source),
    .test_mode (scan_mode),
    .rst_n     (cal_stop_event_n)
  );

  hdc_sync_bit #(.RESET_VALUE(1'b1)) u_cal_stop_sync (
    .clk   (cal_clk_root),
    .rst_n (1'b1),
    .d     (~cal_stop_event_n),
    .q     (cal_smp_stop_seen)
  );

  hdc_reset_sync u_cal_smp_event (
    .clk       (cal_clk_root),
    .arst_n    (smp_reset_source_n),
    .test_mode (scan_mode),
    .rst_n     (cal_smp_event_n)
  );

  hdc_sync_bit #(.RESET_VALUE(1'b1)) u_cal_smp_sync (
    .clk   (cal_clk_root),
    .rst_n (1'b1),
    .d     (~cal_smp_event_n),
    .q     (cal_smp_reset_seen)
  );

  hdc_reset_sync u_cal_reg_event (
    .clk       (cal_clk_root),
    .arst_n    (reg_source_n),
    .test_mode (scan_mode),
    .rst_n     (cal_reg_event_n)
  );

  hdc_sync_bit #(.RESET_VALUE(1'b1)) u_cal_reg_sync (
    .clk   (cal_clk_root),
    .rst_n (1'b1),
    .d     (~cal_reg_event_n),
    .q     (cal_reg_reset_seen)
  );

  hdc_reset_sync u_smp_reg_event (
    .clk       (smp_clk_root),
    .arst_n    (reg_source_n),
    .test_mode (scan_mode),
    .rst_n     (smp_reg_event_n)
  );

  hdc_sync_bit #(.RESET_VALUE(1'b1)) u_smp_reg_sync (
    .clk   (smp_clk_root),
    .rst_n (1'b1),
    .d     (~smp_reg_event_n),
    .q     (smp_reg_reset_seen)
  );

endmodule
