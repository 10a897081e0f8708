// ============================================================================
// taimen_hdc_coef_tb.sv  Goertzel engines' pass coefficients around the bench
// ============================================================================

module taimen_hdc_coef_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Engines of the bank at ORDER 4, one lane each
  localparam int ENGINES = 8;

  taimen_hdc_tb bench ();

  // --------------------------------------------------------------------------
  // Copies of K, COS and SIN
  // --------------------------------------------------------------------------

  logic        bank_clk;
  logic        coef_load;
  logic [53:0] copy [ENGINES];

  assign bank_clk  = bench.dut.u_goertzel_bank.clk;
  assign coef_load = bench.dut.u_goertzel_bank.coef_load;

  for (genvar e = 0; e < ENGINES; e++) begin : g_copy
    assign copy[e] = {bench.dut.u_goertzel_bank.g_engine[e].coef_k,
                      bench.dut.u_goertzel_bank.g_engine[e].coef_cos,
                      bench.dut.u_goertzel_bank.g_engine[e].coef_sin};
  end

  initial begin
    if (bench.dut.ORDER != 4)
      $error("this top is written for ORDER 4, the design has ORDER %0d", bench.dut.ORDER);
  end

  // With +coef_fault, bit 8 of engine 3's COS copy is held at 1, so that the
  // check is seen to fail
  initial begin
    if ($test$plusargs("coef_fault"))
      force bench.dut.u_goertzel_bank.g_engine[3].coef_cos[8] = 1'b1;
  end

  // Every engine takes the same CORDIC result at the start of a pass, so once
  // the first pass has loaded them the copies are equal at every edge
  bit      loaded = 1'b0;
  int      loads  = 0;
  int      checks = 0;

  always @(posedge bank_clk) begin
    #0.001;
    if (loaded) begin
      checks++;
      for (int e = 1; e < ENGINES; e++)
        if (copy[e] !== copy[0])
          $error("%0.3f ns: engine %0d holds K, COS, SIN %h, engine 0 holds %h",
                 $realtime, e, copy[e], copy[0]);
    end
  end

  always @(posedge bank_clk) begin
    if (coef_load === 1'b1) begin
      loaded = 1'b1;
      loads++;
    end
  end

  final begin
    $display("coefficient copies: %0d loads, %0d edges compared", loads, checks);
    if (loads == 0)
      $error("no pass coefficients were loaded, so nothing was compared");
  end

endmodule
