// ============================================================================
// taimen_hdc_xcheck_tb.sv  Four-state check of control outputs
// ============================================================================

module taimen_hdc_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         smp_clk = 1'b0;
  logic         smp_clk_valid;
  logic         smp_rst_n;
  logic [95:0]  adc_data;
  logic [127:0] cor_data;
  logic         cor_valid;
  logic         cal_clk = 1'b0;
  logic         cal_rst_n;
  logic         cal_stop_req;
  logic         cal_stop_ack;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         reg_irq;
  logic         scan_clk = 1'b0;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  taimen_hdc dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #4.0  smp_clk  = ~smp_clk;
  always #20.0 scan_clk = ~scan_clk;

  // reg_clk rising edges aligned with every other cal_clk rising edge
  always begin
    #5.0 cal_clk = 1'b1;
    reg_clk = ~reg_clk;
    #5.0 cal_clk = 1'b0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  string undriven;
  int    errors;
  int    checks;
  bit    checking;

  // Every control output must be 0 or 1 once the resets have acted
  task automatic check_controls(input string phase);
    logic [8:0] controls;
    controls = {cor_valid, cal_stop_ack, reg_irq, s_axi_awready, s_axi_wready, s_axi_bvalid,
                s_axi_arready, s_axi_rvalid, 1'b0};
    checks++;
    if ($isunknown(controls)) begin
      errors++;
      if (errors <= 10)
        $error("XCHECK %s at %0.1f ns: cor_valid %b cal_stop_ack %b reg_irq %b awready %b wready %b bvalid %b arready %b rvalid %b",
               phase, $realtime, cor_valid, cal_stop_ack, reg_irq, s_axi_awready, s_axi_wready,
               s_axi_bvalid, s_axi_arready, s_axi_rvalid);
    end
  endtask

  always @(negedge reg_clk)
    if (checking)
      check_controls(reg_rst_n === 1'b1 ? "after reset" : "during reset");

  // ==========================================================================
  // AXI access
  // ==========================================================================

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    repeat (8) begin
      @(negedge reg_clk);
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
        break;
    end
    @(negedge reg_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    repeat (4) @(negedge reg_clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic read_word(input logic [11:0] address);
    @(negedge reg_clk);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    repeat (8) begin
      @(negedge reg_clk);
      if (s_axi_arready === 1'b1)
        break;
    end
    @(negedge reg_clk);
    s_axi_arvalid = 1'b0;
    repeat (4) @(negedge reg_clk);
    s_axi_rready = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // +undriven=NAME leaves one reset port floating, to show that the check fails
  initial begin
    if (!$value$plusargs("undriven=%s", undriven))
      undriven = "";

    smp_clk_valid = 1'b1;
    cal_stop_req  = 1'b0;
    adc_data      = '0;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    smp_rst_n     = (undriven == "smp_rst_n") ? 1'bz : 1'b0;
    cal_rst_n     = (undriven == "cal_rst_n") ? 1'bz : 1'b0;
    reg_rst_n     = (undriven == "reg_rst_n") ? 1'bz : 1'b0;

    // Resets held for four reg_clk cycles, checks from the second edge on
    repeat (2) @(posedge reg_clk);
    checking = 1'b1;
    repeat (2) @(posedge reg_clk);
    #3.0;
    if (undriven != "smp_rst_n")
      smp_rst_n = 1'b1;
    if (undriven != "cal_rst_n")
      cal_rst_n = 1'b1;
    if (undriven != "reg_rst_n")
      reg_rst_n = 1'b1;

    // Traffic, calibration start and a stop request
    repeat (6) @(negedge reg_clk);
    read_word(12'h000);
    write_word(12'h014, 32'hF);
    write_word(12'h100, 32'h0000_1234);
    write_word(12'h018, 32'h1);
    write_word(12'h004, 32'h1);
    read_word(12'h00C);
    repeat (100) @(negedge reg_clk);
    cal_stop_req = 1'b1;
    repeat (60) @(negedge reg_clk);
    cal_stop_req = 1'b0;
    repeat (40) @(negedge reg_clk);
    read_word(12'h010);
    read_word(12'h200);

    if (errors == 0)
      $display("XCHECK PASS: %0d checks, no unknown control output", checks);
    else
      $fatal(1, "XCHECK FAIL: %0d of %0d checks saw an unknown control output", errors, checks);
    $finish;
  end

endmodule
