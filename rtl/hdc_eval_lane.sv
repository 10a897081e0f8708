// ============================================================================
// hdc_eval_lane.sv  Pipelined polynomial corrector, one lane
// ============================================================================

module hdc_eval_lane #(
  parameter int ORDER = 5
) (
  input  logic                    clk,
  input  logic                    test_enable,
  input  logic [11:0]             sample,
  input  logic                    bank_sel,
  input  logic                    load_bank0,
  input  logic                    load_bank1,
  input  logic [(ORDER-1)*18-1:0] coef_in,
  output logic [15:0]             result,
  output logic [11:0]             raw_out
);

  localparam int N     = ORDER - 1;
  localparam int LAST  = 2 * ORDER - 2;
  localparam int FINAL = ORDER - 1;

  // --------------------------------------------------------------------------
  // Coefficient banks
  // --------------------------------------------------------------------------

  // Each bank is clocked only by its own load
  logic [N*18-1:0] bank0;
  logic [N*18-1:0] bank1;
  logic            bank0_clk;
  logic            bank1_clk;

  hdc_clock_gate u_bank0_gate (
    .clk         (clk),
    .enable      (load_bank0),
    .test_enable (test_enable),
    .gclk        (bank0_clk)
  );

  hdc_clock_gate u_bank1_gate (
    .clk         (clk),
    .enable      (load_bank1),
    .test_enable (test_enable),
    .gclk        (bank1_clk)
  );

  always_ff @(posedge bank0_clk) begin
    bank0 <= coef_in;
  end

  always_ff @(posedge bank1_clk) begin
    bank1 <= coef_in;
  end

  // --------------------------------------------------------------------------
  // Sample, square and bank bit pipelines
  // --------------------------------------------------------------------------

  logic signed [11:0] x_pipe    [0:LAST];
  logic        [21:0] x2_pipe   [1:LAST-2];
  logic               bank_pipe [0:LAST-2];
  logic        [20:0] square_high;
  logic               square_bit0;
  logic [1:0]         square_unused;

  always_ff @(posedge clk) begin
    x_pipe[0]    <= sample;
    bank_pipe[0] <= bank_sel;
  end

  for (genvar stage = 1; stage <= LAST; stage++) begin : g_x
    always_ff @(posedge clk) begin
      x_pipe[stage] <= x_pipe[stage-1];
    end
  end

  for (genvar stage = 1; stage <= LAST - 2; stage++) begin : g_bank
    always_ff @(posedge clk) begin
      bank_pipe[stage] <= bank_pipe[stage-1];
    end
  end

  // A square is at most 2^22 and its bit 1 is always 0, so neither is stored
  assign {square_unused[1], square_high, square_unused[0], square_bit0} = x_pipe[0] * x_pipe[0];

  always_ff @(posedge clk) begin
    x2_pipe[1] <= {square_high, square_bit0};
  end

  for (genvar stage = 2; stage <= LAST - 2; stage++) begin : g_x2
    always_ff @(posedge clk) begin
      x2_pipe[stage] <= x2_pipe[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Horner steps, k = ORDER-1 down to 2
  // --------------------------------------------------------------------------

  logic signed [19:0] term [1:FINAL-1];

  for (genvar step = 1; step < FINAL; step++) begin : g_step
    localparam int K = ORDER - step;

    logic signed [19:0] multiplicand;
    logic        [21:0] product;
    logic        [9:0]  product_unused;
    logic        [21:0] product_high;
    logic        [17:0] coef;
    logic        [21:0] sum;
    logic               sum_unused;

    // Cycle A: sample times running term
    if (step == 1) begin : g_first
      logic [17:0] top_coef;

      assign top_coef     = bank_pipe[0] ? bank1[(N-1)*18 +: 18] : bank0[(N-1)*18 +: 18];
      assign multiplicand = {{2{top_coef[17]}}, top_coef};
    end else begin : g_next
      assign multiplicand = term[step-1];
    end

    assign {product, product_unused} = x_pipe[2*step-2] * multiplicand;

    always_ff @(posedge clk) begin
      product_high <= product;
    end

    // Cycle B: plus coefficient, rounded at bit 10 of the product
    assign coef = bank_pipe[2*step-1] ? bank1[(K-2)*18 +: 18] : bank0[(K-2)*18 +: 18];

    assign {sum, sum_unused} = {product_high[21], product_high}
                             + 23'd1
                             + {{4{coef[17]}}, coef, 1'b0};

    always_ff @(posedge clk) begin
      if (sum[21:19] == 3'b000 || sum[21:19] == 3'b111) begin
        term[step] <= sum[19:0];
      end else if (sum[21]) begin
        term[step] <= 20'sh80000;
      end else begin
        term[step] <= 20'sh7ffff;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Final step, y = x + x^2 t
  // --------------------------------------------------------------------------

  logic signed [23:0] square_signed;
  logic        [22:0] final_product;
  logic        [20:0] final_unused;
  logic        [22:0] final_high;
  logic        [21:0] y17_next;
  logic               y17_unused;
  logic signed [21:0] y17;

  assign square_signed = {1'b0, x2_pipe[LAST-2][21:1], 1'b0, x2_pipe[LAST-2][0]};

  assign {final_product, final_unused} = square_signed * term[FINAL-1];

  always_ff @(posedge clk) begin
    final_high <= final_product;
  end

  // Product rounded at bit 21, sample added at bit 7 of the product's high part
  assign {y17_next, y17_unused} = final_high
                                + 23'd1
                                + {{4{x_pipe[LAST-1][11]}}, x_pipe[LAST-1], 7'd0};

  always_ff @(posedge clk) begin
    y17 <= y17_next;
  end

  // --------------------------------------------------------------------------
  // Output register, round and saturate to 16 bits
  // --------------------------------------------------------------------------

  logic [19:0] rounded;
  logic [1:0]  rounded_unused;

  assign {rounded, rounded_unused} = y17 + 22'sd2;

  always_ff @(posedge clk) begin
    raw_out <= x_pipe[LAST];
    if (rounded[19:15] == 5'b00000 || rounded[19:15] == 5'b11111) begin
      result <= rounded[15:0];
    end else if (rounded[19]) begin
      result <= 16'h8000;
    end else begin
      result <= 16'h7fff;
    end
  end

endmodule
