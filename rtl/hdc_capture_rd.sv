// ============================================================================
// hdc_capture_rd.sv  Capture reader, calibration domain
// ============================================================================

module hdc_capture_rd (
  input  logic         clk,
  input  logic         root_clk,
  input  logic         unit_enable,
  input  logic         test_enable,
  input  logic         rst_n,
  input  logic         abort,
  input  logic         rd_enable,
  input  logic [8:0]   rd_addr,
  input  logic [223:0] mem_rd_data,
  output logic         mem_rd_enable,
  output logic [8:0]   mem_rd_addr,
  output logic [95:0]  rd_raw,
  output logic [127:0] rd_cor
);

  logic read_pending;

  // Macro ports are driven straight from the requester's registers
  assign mem_rd_enable = rd_enable;
  assign mem_rd_addr   = rd_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_enable & ~abort;
    end
  end

  // --------------------------------------------------------------------------
  // Output registers beside the macros
  // --------------------------------------------------------------------------

  // Each macro's word has its own gate, off the root like the unit gate, so
  // that the gate adds no stage to the tree
  logic [223:0] rd_word;

  for (genvar m = 0; m < 7; m++) begin : g_macro
    logic word_clk;

    hdc_clock_gate u_word_gate (
      .clk         (root_clk),
      .enable      (unit_enable & read_pending),
      .test_enable (test_enable),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      rd_word[32*m +: 32] <= mem_rd_data[32*m +: 32];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      rd_raw[12*lane +: 12] = rd_word[28*lane +: 12];
      rd_cor[16*lane +: 16] = rd_word[28*lane + 12 +: 16];
    end
  end

endmodule
