// ============================================================================
// accumulator_start.sv  Solver accumulator start value, traced
// ============================================================================

module accumulator_start;
  logic [42:0] start_value;

  // Set once the resets have acted and before the first solve, which is the
  // state that a reset leaves. +accumulator_force holds it for the whole run.
  initial begin
    if ($value$plusargs("accumulator_start=%h", start_value)) begin
      #600;
      if ($test$plusargs("accumulator_force")) begin
        force taimen_hdc_tb.dut.u_solver.accumulator = start_value;
      end else begin
        taimen_hdc_tb.dut.u_solver.accumulator = start_value;
      end
    end
  end

  // What software and the solver's user see, at every solver clock edge
  always @(posedge taimen_hdc_tb.dut.u_solver.clk) begin
    $display("TRACE %0t state %0d phase %0d staging %h done %b", $time,
      taimen_hdc_tb.dut.u_solver.state, taimen_hdc_tb.dut.u_solver.phase,
      taimen_hdc_tb.dut.u_solver.staging, taimen_hdc_tb.dut.u_solver.done);
  end

  always @(taimen_hdc_tb.cal_stop_ack or taimen_hdc_tb.reg_irq) begin
    $display("PORT %0t cal_stop_ack %b reg_irq %b", $time, taimen_hdc_tb.cal_stop_ack, taimen_hdc_tb.reg_irq);
  end
endmodule

bind taimen_hdc_tb accumulator_start u_accumulator_start ();
