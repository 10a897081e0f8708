// ============================================================================
// hdc_goertzel_engine.sv  Goertzel recurrences and powers of one lane
// ============================================================================

module hdc_goertzel_engine #(
  parameter int ORDER = 5
) (
  input  logic                  clk,

  input  logic [11:0]           sample_raw,
  input  logic [15:0]           sample_cor,
  input  logic                  sample_load,
  input  logic [ORDER:2]        power_load,

  input  logic [17:0]           coef_k,
  input  logic [17:0]           coef_cos,
  input  logic [17:0]           coef_sin,

  input  logic [1:0]            stage_a_first,
  input  logic [1:0]            stage_a_cos,
  input  logic [1:0]            stage_a_sin,
  input  logic [1:0]            stage_b_cos,
  input  logic [1:0]            stage_b_sin,
  input  logic [ORDER-1:0]      stage_b_select,

  input  logic                  bin_shift,
  input  logic [63:0]           bin_in,
  output logic [63:0]           bin_out
);

  // Recurrences r < CYCLES run in slot 0, the others in slot 1
  localparam int CYCLES = (ORDER + 1) / 2;

  // --------------------------------------------------------------------------
  // Sample registers
  // --------------------------------------------------------------------------

  logic signed [11:0] x;
  logic signed [11:0] x_late;
  logic signed [15:0] y;

  always_ff @(posedge clk) begin
    if (sample_load) begin
      x <= sample_raw;
      y <= sample_cor;
    end
  end

  // The late powers of a sample are formed after the next sample is loaded
  always_ff @(posedge clk) begin
    if (power_load[CYCLES+1]) begin
      x_late <= x;
    end
  end

  // --------------------------------------------------------------------------
  // Powers
  // --------------------------------------------------------------------------

  // p_2 is formed as rnd(16 x * x, 11), which equals rnd(x * x, 7), so one
  // rounding path serves every power.
  logic signed [15:0] power [ORDER:2];
  logic signed [15:0] early_operand;
  logic signed [15:0] early_power;
  logic signed [15:0] late_operand;
  logic signed [15:0] late_power;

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

  always_comb begin
    early_operand = {x, 4'd0};
    for (int k = 3; k <= ORDER && k <= CYCLES + 1; k++) begin
      if (power_load[k]) begin
        early_operand = power[k-1];
      end
    end
  end

  always_comb begin
    late_operand = '0;
    for (int k = CYCLES + 2; k <= ORDER; k++) begin
      if (power_load[k]) begin
        late_operand = power[k-1];
      end
    end
  end

  assign early_power = scale_power(early_operand, x);
  assign late_power  = scale_power(late_operand, x_late);

  always_ff @(posedge clk) begin
    for (int k = 2; k <= ORDER; k++) begin
      if (power_load[k]) begin
        if (k <= CYCLES + 1) begin
          power[k] <= early_power;
        end else begin
          power[k] <= late_power;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Recurrence slots
  // --------------------------------------------------------------------------

  logic [63:0] slot_word [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot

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
    localparam int LAST = ((ORDER < (slot + 1) * CYCLES) ? ORDER : (slot + 1) * CYCLES) - 1;

    always_comb begin
      v = power[LAST+1];
      for (int r = slot * CYCLES; r < LAST; r++) begin
        if (stage_b_select[r]) begin
          if (r == 0) begin
            v = y;
          end else begin
            v = power[r+1];
          end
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

  logic [63:0] bin_buffer [ORDER];
  logic [63:0] bin_next;

  always_comb begin
    if (stage_b_sin[0]) begin
      bin_next = slot_word[0];
    end else if (stage_b_sin[1]) begin
      bin_next = slot_word[1];
    end else begin
      bin_next = bin_in;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_shift | stage_b_sin[0] | stage_b_sin[1]) begin
      for (int i = 0; i < ORDER - 1; i++) begin
        bin_buffer[i] <= bin_buffer[i+1];
      end
      bin_buffer[ORDER-1] <= bin_next;
    end
  end

  assign bin_out = bin_buffer[0];

endmodule
