// ============================================================================
// hdc_goertzel_bank.sv  Goertzel passes over the capture, eight lanes
// ============================================================================

module hdc_goertzel_bank #(
  parameter int ORDER = 5
) (
  input  logic         clk,
  input  logic         root_clk,
  input  logic         unit_enable,
  input  logic         test_enable,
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

  // Sharing by ORDER: two lanes to one slot at 3, one lane to one slot at 4,
  // and one lane to two slots at 5 and 6, where one slot per lane would make
  // the clock-stop run too long
  localparam int LANES    = (ORDER == 3) ? 2 : 1;
  localparam int SLOTS    = (ORDER >= 5) ? 2 : 1;
  localparam int ENGINES  = 8 / LANES;
  localparam int WORDS    = LANES * ORDER;
  localparam int PRODUCTS = LANES * (ORDER - 1);
  localparam int CYCLES   = (WORDS + SLOTS - 1) / SLOTS;
  localparam int LAST     = 514 * CYCLES + WORDS;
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
  logic [2:0] phase;
  logic [8:0] angle;
  logic       pass_start;
  logic       pass_end;
  logic       unload_last;

  assign pass_start = (state == PASS) && (step == 10'd0) && (phase == 3'd0);
  assign pass_end   = (state == PASS) && (step == 10'(LAST_STEP)) && (phase == 3'(LAST_PHASE));

  // The CORDIC result of the first harmonic is awaited once; later ones are
  // ready long before their pass starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      harmonic     <= 3'd2;
      tail         <= 1'b0;
      step         <= 10'd0;
      phase        <= 3'd0;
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
              phase <= 3'd0;
            end
          end
          default: begin
            if (phase == 3'(CYCLES - 1)) begin
              phase <= 3'd0;
              step  <= step + 10'd1;
            end else begin
              phase <= phase + 3'd1;
            end
            if (pass_start && !tail && harmonic != 3'(ORDER)) begin
              cordic_start <= 1'b1;
              cordic_angle <= angle + tone_bin;
              angle        <= angle + tone_bin;
            end
            if (pass_end) begin
              step     <= 10'd0;
              phase    <= 3'd0;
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
  // Engine schedule
  // --------------------------------------------------------------------------

  // Recurrence r of sample n is in stage A at pass cycle (n + 1) CYCLES + r,
  // with n = 512 for the cosine and n = 513 for the sine product. The
  // schedule registers are one cycle behind the step and phase counters.
  logic             running;
  logic [WORDS-1:0] phase_select;
  logic [WORDS-1:0] slot_phase_select;
  logic [SLOTS-1:0] first_next;
  logic [SLOTS-1:0] cos_next;
  logic [SLOTS-1:0] sin_next;
  logic             coef_load;
  logic [17:0]      k_next;

  assign running = (state == PASS) && !tail && !abort;

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      slot_phase_select[w] = (32'(phase) == w % CYCLES);
    end
    phase_select = running ? slot_phase_select : '0;
  end

  // Slot 1 runs one step behind slot 0, and only in the phases that it has
  assign first_next[0] = running && (step == 10'd1);
  assign cos_next[0]   = running && (step == 10'd513);
  assign sin_next[0]   = running && (step == 10'd514);

  if (SLOTS == 2) begin : g_slot1_schedule
    logic slot1_valid;

    assign slot1_valid   = (32'(phase) + CYCLES < WORDS);
    assign first_next[1] = running && slot1_valid && (step == 10'd2);
    assign cos_next[1]   = running && slot1_valid && (step == 10'd514);
    assign sin_next[1]   = running && slot1_valid && (step == 10'd515);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_rd_enable <= 1'b0;
      cap_rd_addr   <= 9'd0;
    end else begin
      cap_rd_enable <= running && (phase == 3'd0) && (step < 10'd512);
      cap_rd_addr   <= step[8:0];
    end
  end

  // K = 2 cos w, saturated at the top of the range
  assign coef_load = pass_start && !tail;

  always_comb begin
    if (!cordic_cos[17] && cordic_cos[16]) begin
      k_next = 18'h1ffff;
    end else if (cordic_cos[17] && !cordic_cos[16]) begin
      k_next = 18'h20000;
    end else begin
      k_next = {cordic_cos[16:0], 1'b0};
    end
  end

  // --------------------------------------------------------------------------
  // Bin unload
  // --------------------------------------------------------------------------

  // Every engine's bins of the previous pass shift out through engine 0,
  // one word per cycle, during the first 8 ORDER cycles of the next pass.
  logic [2:0] unload_lane;
  logic [2:0] unload_recurrence;
  logic [2:0] unload_harmonic;
  logic       unload_next;

  assign unload_last = bin_wr_enable && (unload_lane == 3'd7) && (unload_recurrence == 3'(ORDER - 1));
  assign bin_wr_addr = {unload_lane, unload_harmonic, unload_recurrence};

  always_comb begin
    if (abort || unload_last) begin
      unload_next = 1'b0;
    end else if (pass_start && harmonic != 3'd2) begin
      unload_next = 1'b1;
    end else begin
      unload_next = bin_wr_enable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_wr_enable     <= 1'b0;
      unload_lane       <= 3'd0;
      unload_recurrence <= 3'd0;
      unload_harmonic   <= 3'd0;
    end else begin
      bin_wr_enable <= unload_next;
      if (!abort && !unload_last) begin
        if (pass_start && harmonic != 3'd2) begin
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
  end

  // --------------------------------------------------------------------------
  // Engines
  // --------------------------------------------------------------------------

  logic [63:0] bin_chain [ENGINES+1];

  assign bin_chain[ENGINES] = '0;
  assign bin_wr_data  = bin_chain[0];

  // Each engine keeps its own copy of the schedule and pass coefficients, so
  // that no register drives multipliers across the whole band.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [1:0]          read_delay;
    logic [PRODUCTS-1:0] power_load;
    logic [SLOTS-1:0]    stage_a_first;
    logic [SLOTS-1:0]    stage_a_cos;
    logic [SLOTS-1:0]    stage_a_sin;
    logic [SLOTS-1:0]    stage_b_cos;
    logic [SLOTS-1:0]    stage_b_sin;
    logic [WORDS-1:0]    stage_a_select;
    logic [WORDS-1:0]    stage_b_select;
    logic             bin_shift;
    logic [17:0]      coef_k;
    logic [17:0]      coef_cos;
    logic [17:0]      coef_sin;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_delay     <= 2'd0;
        power_load     <= '0;
        stage_a_first  <= '0;
        stage_a_cos    <= '0;
        stage_a_sin    <= '0;
        stage_a_select <= '0;
        stage_b_cos    <= '0;
        stage_b_sin    <= '0;
        stage_b_select <= '0;
        bin_shift      <= 1'b0;
      end else begin
        read_delay     <= abort ? 2'd0 : {read_delay[0], cap_rd_enable};
        power_load     <= abort ? '0 : PRODUCTS'({power_load, read_delay[1]});
        stage_a_first  <= first_next;
        stage_a_cos    <= cos_next;
        stage_a_sin    <= sin_next;
        stage_a_select <= phase_select;
        stage_b_cos    <= abort ? '0 : stage_a_cos;
        stage_b_sin    <= abort ? '0 : stage_a_sin;
        stage_b_select <= abort ? '0 : stage_a_select;
        bin_shift      <= unload_next;
      end
    end

    // Pass coefficients load once a pass
    logic coef_clk;

    hdc_clock_gate u_coef_gate (
      .clk         (root_clk),
      .enable      (unit_enable & coef_load),
      .test_enable (test_enable),
      .gclk        (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      coef_k   <= k_next;
      coef_cos <= cordic_cos;
      coef_sin <= cordic_sin;
    end

    hdc_goertzel_engine #(
      .ORDER (ORDER),
      .LANES (LANES),
      .SLOTS (SLOTS)
    ) u_engine (
      .clk            (clk),
      .root_clk       (root_clk),
      .unit_enable    (unit_enable),
      .test_enable    (test_enable),
      .sample_raw     (cap_rd_raw[12*LANES*e +: 12*LANES]),
      .sample_cor     (cap_rd_cor[16*LANES*e +: 16*LANES]),
      .sample_load    (read_delay[1]),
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
      .bin_shift      (bin_shift),
      .bin_in         (bin_chain[e+1]),
      .bin_out        (bin_chain[e])
    );
  end

endmodule
