// ============================================================================
// hdc_goertzel_bank.sv  Goertzel passes over the capture, eight lanes
// ============================================================================

module hdc_goertzel_bank #(
  parameter int ORDER = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         abort,
  input  logic [8:0]   tone_bin,

  input  logic         cordic_busy,
  input  logic         cordic_done,
  input  logic [17:0]  cordic_cos,
  input  logic [17:0]  cordic_sin,
  output logic         cordic_start,
  output logic [8:0]   cordic_angle,

  input  logic [95:0]  cap_rd_raw,
  input  logic [127:0] cap_rd_cor,
  output logic         cap_rd_enable,
  output logic [8:0]   cap_rd_addr,

  output logic         busy,
  output logic         done,
  output logic         bin_wr_enable,
  output logic [8:0]   bin_wr_addr,
  output logic [63:0]  bin_wr_data
);

  localparam int CYCLES   = (ORDER + 1) / 2;
  localparam int LAST     = 514 * CYCLES + ORDER;
  localparam int LAST_STEP  = LAST / CYCLES;
  localparam int LAST_PHASE = LAST % CYCLES;

  // --------------------------------------------------------------------------
  // Pass sequence
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    ANGLE,
    PASS
  } state_t;

  state_t     state;
  logic [2:0] harmonic;
  logic       tail;
  logic [9:0] step;
  logic [1:0] phase;
  logic [8:0] angle;
  logic       pass_start;
  logic       pass_end;
  logic       unload_last;

  assign pass_start = (state == PASS) && (step == 10'd0) && (phase == 2'd0);
  assign pass_end   = (state == PASS) && (step == 10'(LAST_STEP)) && (phase == 2'(LAST_PHASE));

  // The CORDIC result of the first harmonic is awaited once; later ones are
  // ready long before their pass starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      harmonic     <= 3'd2;
      tail         <= 1'b0;
      step         <= 10'd0;
      phase        <= 2'd0;
      angle        <= 9'd0;
      cordic_start <= 1'b0;
      cordic_angle <= 9'd0;
      busy         <= 1'b0;
      done         <= 1'b0;
    end else begin
      cordic_start <= 1'b0;
      done         <= 1'b0;
      if (abort) begin
        state <= IDLE;
        busy  <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state        <= ANGLE;
              busy         <= 1'b1;
              harmonic     <= 3'd2;
              tail         <= 1'b0;
              angle        <= {tone_bin[7:0], 1'b0};
              cordic_start <= 1'b1;
              cordic_angle <= {tone_bin[7:0], 1'b0};
            end
          end
          ANGLE: begin
            if (cordic_done) begin
              state <= PASS;
              step  <= 10'd0;
              phase <= 2'd0;
            end
          end
          default: begin
            if (phase == 2'(CYCLES - 1)) begin
              phase <= 2'd0;
              step  <= step + 10'd1;
            end else begin
              phase <= phase + 2'd1;
            end
            if (pass_start && !tail && harmonic != 3'(ORDER)) begin
              cordic_start <= 1'b1;
              cordic_angle <= angle + tone_bin;
              angle        <= angle + tone_bin;
            end
            if (pass_end) begin
              step     <= 10'd0;
              phase    <= 2'd0;
              harmonic <= harmonic + 3'd1;
              tail     <= (harmonic == 3'(ORDER));
            end
            if (unload_last && tail) begin
              state <= IDLE;
              busy  <= 1'b0;
              done  <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pass coefficients
  // --------------------------------------------------------------------------

  logic [17:0] coef_k;
  logic [17:0] coef_cos;
  logic [17:0] coef_sin;

  always_ff @(posedge clk) begin
    if (pass_start && !tail) begin
      coef_cos <= cordic_cos;
      coef_sin <= cordic_sin;
      if (!cordic_cos[17] && cordic_cos[16]) begin
        coef_k <= 18'h1ffff;
      end else if (cordic_cos[17] && !cordic_cos[16]) begin
        coef_k <= 18'h20000;
      end else begin
        coef_k <= {cordic_cos[16:0], 1'b0};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Engine schedule
  // --------------------------------------------------------------------------

  // Recurrence r of sample n is in stage A at pass cycle (n + 1) CYCLES + r,
  // with n = 512 for the cosine and n = 513 for the sine product. The
  // registers below are one cycle behind the step and phase counters.
  logic             running;
  logic             slot1_valid;
  logic [ORDER-1:0] phase_select;
  logic [ORDER-1:0] slot_phase_select;
  logic [1:0]       read_delay;
  logic [ORDER:2]   power_load;
  logic [1:0]       stage_a_first;
  logic [1:0]       stage_a_cos;
  logic [1:0]       stage_a_sin;
  logic [1:0]       stage_b_cos;
  logic [1:0]       stage_b_sin;
  logic [ORDER-1:0] stage_a_select;
  logic [ORDER-1:0] stage_b_select;

  assign running     = (state == PASS) && !tail && !abort;
  assign slot1_valid = (32'(phase) + CYCLES < ORDER);

  always_comb begin
    slot_phase_select = '0;
    for (int r = 0; r < ORDER; r++) begin
      if (r < CYCLES) begin
        slot_phase_select[r] = (32'(phase) == r);
      end else begin
        slot_phase_select[r] = (32'(phase) == r - CYCLES);
      end
    end
    phase_select = running ? slot_phase_select : '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_rd_enable  <= 1'b0;
      cap_rd_addr    <= 9'd0;
      read_delay     <= 2'd0;
      power_load     <= '0;
      stage_a_first  <= 2'b00;
      stage_a_cos    <= 2'b00;
      stage_a_sin    <= 2'b00;
      stage_a_select <= '0;
      stage_b_cos    <= 2'b00;
      stage_b_sin    <= 2'b00;
      stage_b_select <= '0;
    end else begin
      cap_rd_enable <= running && (phase == 2'd0) && (step < 10'd512);
      cap_rd_addr   <= step[8:0];
      read_delay    <= abort ? 2'd0 : {read_delay[0], cap_rd_enable};
      power_load    <= abort ? '0 : {power_load[ORDER-1:2], read_delay[1]};

      stage_a_first[0] <= running && (step == 10'd1);
      stage_a_cos[0]   <= running && (step == 10'd513);
      stage_a_sin[0]   <= running && (step == 10'd514);
      stage_a_first[1] <= running && slot1_valid && (step == 10'd2);
      stage_a_cos[1]   <= running && slot1_valid && (step == 10'd514);
      stage_a_sin[1]   <= running && slot1_valid && (step == 10'd515);
      stage_a_select   <= phase_select;

      stage_b_cos    <= abort ? 2'b00 : stage_a_cos;
      stage_b_sin    <= abort ? 2'b00 : stage_a_sin;
      stage_b_select <= abort ? '0 : stage_a_select;
    end
  end

  // Sample registers load two cycles after the read
  logic sample_load;

  assign sample_load = read_delay[1];

  // --------------------------------------------------------------------------
  // Bin unload
  // --------------------------------------------------------------------------

  // Every engine's bins of the previous pass shift out through engine 0,
  // one word per cycle, during the first 8 ORDER cycles of the next pass.
  logic [2:0] unload_lane;
  logic [2:0] unload_recurrence;
  logic [2:0] unload_harmonic;
  logic       unload_shift;

  assign unload_last  = bin_wr_enable && (unload_lane == 3'd7) && (unload_recurrence == 3'(ORDER - 1));
  assign unload_shift = bin_wr_enable;
  assign bin_wr_addr  = {unload_lane, unload_harmonic, unload_recurrence};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_wr_enable     <= 1'b0;
      unload_lane       <= 3'd0;
      unload_recurrence <= 3'd0;
      unload_harmonic   <= 3'd0;
    end else begin
      if (abort || unload_last) begin
        bin_wr_enable <= 1'b0;
      end else if (pass_start && harmonic != 3'd2) begin
        bin_wr_enable     <= 1'b1;
        unload_lane       <= 3'd0;
        unload_recurrence <= 3'd0;
        unload_harmonic   <= harmonic - 3'd3;
      end else if (bin_wr_enable) begin
        if (unload_recurrence == 3'(ORDER - 1)) begin
          unload_recurrence <= 3'd0;
          unload_lane       <= unload_lane + 3'd1;
        end else begin
          unload_recurrence <= unload_recurrence + 3'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Engines
  // --------------------------------------------------------------------------

  logic [63:0] bin_chain [9];

  assign bin_chain[8]  = '0;
  assign bin_wr_data   = bin_chain[0];

  for (genvar l = 0; l < 8; l++) begin : g_engine
    hdc_goertzel_engine #(
      .ORDER (ORDER)
    ) u_engine (
      .clk            (clk),
      .sample_raw     (cap_rd_raw[12*l +: 12]),
      .sample_cor     (cap_rd_cor[16*l +: 16]),
      .sample_load    (sample_load),
      .power_load     (power_load),
      .coef_k         (coef_k),
      .coef_cos       (coef_cos),
      .coef_sin       (coef_sin),
      .stage_a_first  (stage_a_first),
      .stage_a_cos    (stage_a_cos),
      .stage_a_sin    (stage_a_sin),
      .stage_b_cos    (stage_b_cos),
      .stage_b_sin    (stage_b_sin),
      .stage_b_select (stage_b_select),
      .bin_shift      (unload_shift),
      .bin_in         (bin_chain[l+1]),
      .bin_out        (bin_chain[l])
    );
  end

endmodule
