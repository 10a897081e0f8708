// ============================================================================
// hdc_goertzel_engine.sv  Goertzel recurrences and powers of its lanes
// ============================================================================

module hdc_goertzel_engine #(
  parameter int ORDER = 5,
  parameter int LANES = 1,
  parameter int SLOTS = 2
) (
  input  logic                      clk,
  input  logic                      root_clk,
  input  logic                      unit_enable,
  input  logic                      test_enable,

  input  logic [12*LANES-1:0]       sample_raw,
  input  logic [16*LANES-1:0]       sample_cor,
  input  logic                      sample_load,
  input  logic [LANES*(ORDER-1)-1:0] power_load,

  input  logic [17:0]               coef_k,
  input  logic [17:0]               coef_cos,
  input  logic [17:0]               coef_sin,

  input  logic [SLOTS-1:0]          stage_a_first,
  input  logic [SLOTS-1:0]          stage_a_cos,
  input  logic [SLOTS-1:0]          stage_a_sin,
  input  logic [SLOTS-1:0]          stage_b_cos,
  input  logic [SLOTS-1:0]          stage_b_sin,
  input  logic [LANES*ORDER-1:0]    stage_b_select,

  input  logic                      bin_shift,
  input  logic [63:0]               bin_in,
  output logic [63:0]               bin_out
);

  // Recurrences, as lane * ORDER + r, and the cycles of one step
  localparam int WORDS    = LANES * ORDER;
  localparam int PRODUCTS = LANES * (ORDER - 1);
  localparam int CYCLES   = (WORDS + SLOTS - 1) / SLOTS;

  // --------------------------------------------------------------------------
  // Sample registers
  // --------------------------------------------------------------------------

  logic signed [11:0] x      [LANES];
  logic signed [15:0] y      [LANES];
  logic signed [15:0] y_late [LANES];

  always_ff @(posedge clk) begin
    if (sample_load) begin
      for (int lane = 0; lane < LANES; lane++) begin
        x[lane] <= sample_raw[12*lane +: 12];
        y[lane] <= sample_cor[16*lane +: 16];
      end
    end
  end

  // Lanes after the first use their corrected sample after the next sample
  // loads, and the last sample of a pass has no next one, so the copy is
  // taken with the last power
  always_ff @(posedge clk) begin
    if (power_load[PRODUCTS-1]) begin
      for (int lane = 1; lane < LANES; lane++) begin
        y_late[lane] <= y[lane];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Powers
  // --------------------------------------------------------------------------

  // p_2 is formed as rnd(16 x * x, 11), which equals rnd(x * x, 7), so one
  // rounding path serves every power.
  logic signed [15:0] power [LANES][ORDER:2];

  function automatic logic signed [15:0] scale_power(
    input logic signed [15:0] operand,
    input logic signed [11:0] sample
  );
    logic signed [27:0] product;
    logic signed [16:0] rounded;
    product = operand * sample + 28'sd1024;
    rounded = product[27:11];
    if (rounded > 17'sd32767) begin
      scale_power = 16'sh7fff;
    end else if (rounded < -17'sd32768) begin
      scale_power = 16'sh8000;
    end else begin
      scale_power = rounded[15:0];
    end
  endfunction

  if (SLOTS == 1) begin : g_one_multiplier

    // Every power of every lane in turn, p_2 of lane 0 first
    logic signed [15:0] operand;
    logic signed [11:0] sample;
    logic signed [15:0] result;

    always_comb begin
      operand = {x[0], 4'd0};
      sample  = x[0];
      for (int j = 0; j < PRODUCTS; j++) begin
        if (power_load[j]) begin
          sample = x[j / (ORDER - 1)];
          if (j % (ORDER - 1) == 0) begin
            operand = {x[j / (ORDER - 1)], 4'd0};
          end else begin
            operand = power[j / (ORDER - 1)][j % (ORDER - 1) + 1];
          end
        end
      end
    end

    assign result = scale_power(operand, sample);

    always_ff @(posedge clk) begin
      for (int j = 0; j < PRODUCTS; j++) begin
        if (power_load[j]) begin
          power[j / (ORDER - 1)][j % (ORDER - 1) + 2] <= result;
        end
      end
    end

  end else begin : g_two_multipliers

    // One lane. The late powers of a sample are formed after the next sample
    // is loaded, from a copy of it.
    logic signed [11:0] x_late;
    logic signed [15:0] early_operand;
    logic signed [15:0] early_power;
    logic signed [15:0] late_operand;
    logic signed [15:0] late_power;

    always_ff @(posedge clk) begin
      if (power_load[CYCLES-1]) begin
        x_late <= x[0];
      end
    end

    always_comb begin
      early_operand = {x[0], 4'd0};
      for (int k = 3; k <= ORDER && k <= CYCLES + 1; k++) begin
        if (power_load[k-2]) begin
          early_operand = power[0][k-1];
        end
      end
    end

    always_comb begin
      late_operand = '0;
      for (int k = CYCLES + 2; k <= ORDER; k++) begin
        if (power_load[k-2]) begin
          late_operand = power[0][k-1];
        end
      end
    end

    assign early_power = scale_power(early_operand, x[0]);
    assign late_power  = scale_power(late_operand, x_late);

    always_ff @(posedge clk) begin
      for (int k = 2; k <= ORDER; k++) begin
        if (power_load[k-2]) begin
          if (k <= CYCLES + 1) begin
            power[0][k] <= early_power;
          end else begin
            power[0][k] <= late_power;
          end
        end
      end
    end

  end

  // --------------------------------------------------------------------------
  // Recurrence inputs
  // --------------------------------------------------------------------------

  logic signed [15:0] word_input [WORDS];

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      if (w % ORDER != 0) begin
        word_input[w] = power[w / ORDER][w % ORDER + 1];
      end else if (w == 0) begin
        word_input[w] = y[0];
      end else begin
        word_input[w] = y_late[w / ORDER];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Recurrence slots
  // --------------------------------------------------------------------------

  logic [63:0] slot_word [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot

    logic signed [35:0] ring_s1 [1:CYCLES-1];
    logic signed [35:0] ring_s2 [1:CYCLES-1];
    logic signed [35:0] state_s1;
    logic signed [35:0] state_s2;

    // Stage A: product
    logic signed [17:0] coef;
    logic signed [35:0] operand;
    logic signed [53:0] product;
    logic signed [37:0] product_q;
    logic signed [35:0] s1_q;
    logic signed [35:0] s2_q;

    assign state_s1 = stage_a_first[slot] ? 36'sd0 : ring_s1[CYCLES-1];
    assign state_s2 = stage_a_first[slot] ? 36'sd0 : ring_s2[CYCLES-1];

    always_comb begin
      if (stage_a_cos[slot]) begin
        coef = coef_cos;
      end else if (stage_a_sin[slot]) begin
        coef = coef_sin;
      end else begin
        coef = coef_k;
      end
    end

    assign operand = (stage_a_cos[slot] | stage_a_sin[slot]) ? state_s2 : state_s1;
    assign product = coef * operand + 54'sd32768;

    always_ff @(posedge clk) begin
      product_q <= product[53:16];
      s1_q      <= state_s1;
      s2_q      <= state_s2;
    end

    // Stage B: sum
    logic signed [15:0] v;
    logic signed [38:0] addend;
    logic signed [38:0] subtrahend;
    logic signed [38:0] sum;
    logic signed [31:0] sum_sat;
    logic               invert;

    // The slot's last recurrence needs no select: the sum of a cycle with
    // no select is never kept, because the pass clears the states at its
    // first step and the bins come only from selected recurrences
    localparam int LAST = ((WORDS < (slot + 1) * CYCLES) ? WORDS : (slot + 1) * CYCLES) - 1;

    always_comb begin
      v = word_input[LAST];
      for (int w = slot * CYCLES; w < LAST; w++) begin
        if (stage_b_select[w]) begin
          v = word_input[w];
        end
      end
    end

    // COS: s1 - p, SIN: p, step: 4 v + p - s2
    always_comb begin
      invert = stage_b_cos[slot];
      if (stage_b_cos[slot]) begin
        addend     = 39'(s1_q);
        subtrahend = '0;
      end else if (stage_b_sin[slot]) begin
        addend     = '0;
        subtrahend = '0;
      end else begin
        addend     = 39'(signed'({v, 2'b00}));
        subtrahend = 39'(s2_q);
      end
    end

    assign sum = addend + (39'(product_q) ^ {39{invert}}) + 39'(invert) - subtrahend;

    always_comb begin
      if (sum > 39'sh007fffffff) begin
        sum_sat = 32'sh7fffffff;
      end else if (sum < -39'sh0080000000) begin
        sum_sat = 32'sh80000000;
      end else begin
        sum_sat = sum[31:0];
      end
    end

    assign slot_word[slot] = {sum_sat, s1_q[31:0]};

    // Ring of states, one entry per cycle of a step
    always_ff @(posedge clk) begin
      if (stage_b_cos[slot]) begin
        ring_s1[1] <= 36'(sum_sat);
        ring_s2[1] <= s2_q;
      end else begin
        ring_s1[1] <= sum[35:0];
        ring_s2[1] <= s1_q;
      end
      for (int i = 2; i < CYCLES; i++) begin
        ring_s1[i] <= ring_s1[i-1];
        ring_s2[i] <= ring_s2[i-1];
      end
    end

  end

  // --------------------------------------------------------------------------
  // Bin buffer
  // --------------------------------------------------------------------------

  logic [63:0] bin_buffer [WORDS];
  logic [63:0] bin_next;
  logic        bin_write;

  always_comb begin
    bin_next  = bin_in;
    bin_write = bin_shift;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (stage_b_sin[slot]) begin
        bin_next  = slot_word[slot];
        bin_write = 1'b1;
      end
    end
  end

  // The buffer moves only as a bin enters or leaves it
  logic bin_clk;

  hdc_clock_gate u_bin_gate (
    .clk         (root_clk),
    .enable      (unit_enable & bin_write),
    .test_enable (test_enable),
    .gclk        (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    for (int i = 0; i < WORDS - 1; i++) begin
      bin_buffer[i] <= bin_buffer[i+1];
    end
    bin_buffer[WORDS-1] <= bin_next;
  end

  assign bin_out = bin_buffer[0];

endmodule
