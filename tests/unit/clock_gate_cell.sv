// ============================================================================
// clock_gate_cell.sv  Clock-gate cell model for unit tests and proofs
// ============================================================================

// The PDK cell as its Liberty gives it: a latch that is open while CLK is
// low, and GCLK as CLK and the latch
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
