// ============================================================================
// hdc_solver.sv  LDL^T solver and staging bank update
// ============================================================================

module hdc_solver #(
  parameter int ORDER = 5
) (
  input  logic                      clk,
  input  logic                      root_clk,
  input  logic                      unit_enable,
  input  logic                      test_enable,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic                      abort,
  input  logic [3:0]                mu_shift,
  input  logic                      snap_load,
  input  logic [8*(ORDER-1)*18-1:0] store_bus,
  input  logic [47:0]               term_rd_data,
  output logic                      busy,
  output logic                      done,
  output logic                      term_rd_enable,
  output logic [7:0]                term_rd_addr,
  output logic [8*(ORDER-1)*18-1:0] staging
);

  // --------------------------------------------------------------------------
  // Sizes and register file layout
  // --------------------------------------------------------------------------

  localparam int N          = ORDER - 1;
  localparam int TRI        = N * (N + 1) / 2;
  localparam int BASE_RECIP = TRI;
  localparam int BASE_V     = TRI + N;
  localparam int BASE_Y     = TRI + 2 * N;
  localparam int REGS       = TRI + 3 * N;
  localparam int FW         = 43;

  // Float word: {sign, exponent[9:0], magnitude[31:0]}
  localparam logic [FW-1:0] FLOAT_ONE  = {1'b0, 10'h3e1, 32'h8000_0000};

  localparam logic [1:0] SRC_REG  = 2'd0;
  localparam logic [1:0] SRC_TERM = 2'd1;
  localparam logic [1:0] SRC_ACC  = 2'd2;
  localparam logic [1:0] SRC_ONE  = 2'd3;

  function automatic logic [4:0] tri_slot(input int i, input int j);
    tri_slot = 5'((i * (i + 1)) / 2 + j);
  endfunction

  function automatic logic [4:0] term_index(input int i, input int j);
    int row;
    int col;
    row = (i < j) ? i : j;
    col = (i < j) ? j : i;
    term_index = 5'(row * N - (row * (row - 1)) / 2 + (col - row));
  endfunction

  function automatic logic [4:0] rhs_index(input int i);
    rhs_index = 5'(TRI + i);
  endfunction

  function automatic logic [5:0] bit_length_36(input logic [35:0] value);
    bit_length_36 = 6'd0;
    for (int b = 0; b < 36; b++) begin
      if (value[b]) begin
        bit_length_36 = 6'(b + 1);
      end
    end
  endfunction

  function automatic logic [5:0] bit_length_48(input logic [47:0] value);
    bit_length_48 = 6'd0;
    for (int b = 0; b < 48; b++) begin
      if (value[b]) begin
        bit_length_48 = 6'(b + 1);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sequencer state
  // --------------------------------------------------------------------------

  typedef enum logic [4:0] {
    S_IDLE,
    S_SCRATCH,
    S_PIVOT,
    S_RECIP_WAIT,
    S_RECIP_CHECK,
    S_RECIP_RUN,
    S_COLUMN,
    S_FORWARD_1,
    S_BACK_1,
    S_RESIDUAL,
    S_FORWARD_2,
    S_BACK_2,
    S_SUM,
    S_UPDATE_WAIT,
    S_UPDATE,
    S_NEXT
  } state_t;

  state_t     state;
  logic [2:0] phase;
  logic [2:0] index_i;
  logic [2:0] index_j;
  logic [2:0] index_k;
  logic [1:0] gap;
  logic [5:0] divide_count;
  logic [2:0] update_count;

  // Operation proposed by the sequencer
  logic       op_valid;
  logic [1:0] op_p_source;
  logic [4:0] op_p_addr;
  logic [1:0] op_q_source;
  logic [4:0] op_q_addr;
  logic       op_negate;
  logic       op_accumulate;
  logic       op_write;
  logic [4:0] op_dest;
  logic [4:0] op_term;
  logic       op_last;

  always_comb begin
    op_valid      = 1'b0;
    op_p_source   = SRC_REG;
    op_p_addr     = 5'd0;
    op_q_source   = SRC_ONE;
    op_q_addr     = 5'd0;
    op_negate     = 1'b0;
    op_accumulate = 1'b0;
    op_write      = 1'b0;
    op_dest       = 5'd0;
    op_term       = 5'd0;
    op_last       = 1'b0;
    case (state)

      // Scratch v_k = L_jk D_k
      S_SCRATCH: begin
        op_valid    = 1'b1;
        op_p_addr   = tri_slot(int'(index_j), int'(index_k));
        op_q_source = SRC_REG;
        op_q_addr   = tri_slot(int'(index_k), int'(index_k));
        op_write    = 1'b1;
        op_dest     = 5'(BASE_V + int'(index_k));
        op_last     = (index_k + 3'd1 == index_j);
      end

      // Pivot D_j = A_jj - sum L_jk v_k
      S_PIVOT: begin
        op_valid = 1'b1;
        op_dest  = tri_slot(int'(index_j), int'(index_j));
        op_last  = (index_k == index_j);
        op_write = op_last;
        if (index_k == 3'd0) begin
          op_p_source = SRC_TERM;
          op_term     = term_index(int'(index_j), int'(index_j));
        end else begin
          op_p_addr     = tri_slot(int'(index_j), int'(index_k) - 1);
          op_q_source   = SRC_REG;
          op_q_addr     = 5'(BASE_V + int'(index_k) - 1);
          op_negate     = 1'b1;
          op_accumulate = 1'b1;
        end
      end

      // Column L_ij = (A_ji - sum L_ik v_k) / D_j
      S_COLUMN: begin
        op_valid = 1'b1;
        op_last  = (index_k == index_j + 3'd1);
        if (index_k == 3'd0) begin
          op_p_source = SRC_TERM;
          op_term     = term_index(int'(index_j), int'(index_i));
        end else if (op_last) begin
          op_p_source = SRC_ACC;
          op_q_source = SRC_REG;
          op_q_addr   = 5'(BASE_RECIP + int'(index_j));
          op_write    = 1'b1;
          op_dest     = tri_slot(int'(index_i), int'(index_j));
        end else begin
          op_p_addr     = tri_slot(int'(index_i), int'(index_k) - 1);
          op_q_source   = SRC_REG;
          op_q_addr     = 5'(BASE_V + int'(index_k) - 1);
          op_negate     = 1'b1;
          op_accumulate = 1'b1;
        end
      end

      // Forward substitution, right-hand side -b
      S_FORWARD_1: begin
        op_valid = 1'b1;
        op_dest  = 5'(BASE_Y + int'(index_i));
        op_last  = (index_k == index_i);
        op_write = op_last;
        op_negate = 1'b1;
        if (index_k == 3'd0) begin
          op_p_source = SRC_TERM;
          op_term     = rhs_index(int'(index_i));
        end else begin
          op_p_addr     = tri_slot(int'(index_i), int'(index_k) - 1);
          op_q_source   = SRC_REG;
          op_q_addr     = 5'(BASE_Y + int'(index_k) - 1);
          op_accumulate = 1'b1;
        end
      end

      // Forward substitution, right-hand side in v
      S_FORWARD_2: begin
        op_valid = 1'b1;
        op_dest  = 5'(BASE_V + int'(index_i));
        op_last  = (index_k == index_i);
        op_write = op_last;
        if (index_k == 3'd0) begin
          op_p_addr = 5'(BASE_V + int'(index_i));
        end else begin
          op_p_addr     = tri_slot(int'(index_i), int'(index_k) - 1);
          op_q_source   = SRC_REG;
          op_q_addr     = 5'(BASE_V + int'(index_k) - 1);
          op_negate     = 1'b1;
          op_accumulate = 1'b1;
        end
      end

      // Diagonal and back substitution
      S_BACK_1,
      S_BACK_2: begin
        op_valid = 1'b1;
        op_dest  = (state == S_BACK_1) ? 5'(BASE_Y + int'(index_i)) : 5'(BASE_V + int'(index_i));
        op_last  = (int'(index_k) == N - 1 - int'(index_i));
        op_write = op_last;
        op_q_source = SRC_REG;
        if (index_k == 3'd0) begin
          op_p_addr = op_dest;
          op_q_addr = 5'(BASE_RECIP + int'(index_i));
        end else begin
          op_p_addr     = tri_slot(int'(index_i) + int'(index_k), int'(index_i));
          op_q_addr     = (state == S_BACK_1) ? 5'(BASE_Y + int'(index_i) + int'(index_k)) : 5'(BASE_V + int'(index_i) + int'(index_k));
          op_negate     = 1'b1;
          op_accumulate = 1'b1;
        end
      end

      // Residual r = -b - A y from the original terms
      S_RESIDUAL: begin
        op_valid    = 1'b1;
        op_p_source = SRC_TERM;
        op_negate   = 1'b1;
        op_dest     = 5'(BASE_V + int'(index_i));
        op_last     = (int'(index_k) == N);
        op_write    = op_last;
        if (index_k == 3'd0) begin
          op_term = rhs_index(int'(index_i));
        end else begin
          op_term       = term_index(int'(index_i), int'(index_k) - 1);
          op_q_source   = SRC_REG;
          op_q_addr     = 5'(BASE_Y + int'(index_k) - 1);
          op_accumulate = 1'b1;
        end
      end

      // Refined solution y = y + z
      S_SUM: begin
        op_valid = 1'b1;
        op_last  = (index_k == 3'd1);
        op_write = op_last;
        op_dest  = 5'(BASE_Y + int'(index_i));
        if (index_k == 3'd0) begin
          op_p_addr = 5'(BASE_V + int'(index_i));
        end else begin
          op_p_addr     = 5'(BASE_Y + int'(index_i));
          op_accumulate = 1'b1;
        end
      end

      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Pipeline stage control
  // --------------------------------------------------------------------------
  // Stages: F0 term address out, F1 macro, F2 term magnitude, F3 operands,
  // M1 and M2 multiply, A1 align, A2 add, A3 normalize and write.

  localparam int STAGES = 9;
  localparam int ST_F0  = 0;
  localparam int ST_F3  = 3;
  localparam int ST_M1  = 4;
  localparam int ST_A1  = 6;
  localparam int ST_A3  = 8;

  logic [STAGES-1:0] stage_valid;
  logic [1:0]        stage_p_source [STAGES];
  logic [4:0]        stage_p_addr   [STAGES];
  logic [1:0]        stage_q_source [STAGES];
  logic [4:0]        stage_q_addr   [STAGES];
  logic              stage_negate   [STAGES];
  logic              stage_accumulate [STAGES];
  logic              stage_write    [STAGES];
  logic [4:0]        stage_dest     [STAGES];

  logic pipe_empty;
  logic hazard;
  logic issue;

  assign pipe_empty = (stage_valid == '0);

  // A register read at F3 must follow every write of an older operation,
  // so a reader waits while a writer of its sources is in F0..M1.
  always_comb begin
    hazard = 1'b0;
    for (int s = ST_F0; s <= ST_M1; s++) begin
      if (stage_valid[s]) begin
        if (op_p_source == SRC_ACC) begin
          hazard = 1'b1;
        end
        if (stage_write[s] && op_p_source == SRC_REG && stage_dest[s] == op_p_addr) begin
          hazard = 1'b1;
        end
        if (stage_write[s] && op_q_source == SRC_REG && stage_dest[s] == op_q_addr) begin
          hazard = 1'b1;
        end
      end
    end
  end

  // Three cycles between operations keep an accumulation chain in step
  assign issue = op_valid && !hazard && gap == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (abort) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_p_source[0]   <= op_p_source;
    stage_p_addr[0]     <= op_p_addr;
    stage_q_source[0]   <= op_q_source;
    stage_q_addr[0]     <= op_q_addr;
    stage_negate[0]     <= op_negate;
    stage_accumulate[0] <= op_accumulate;
    stage_write[0]      <= op_write;
    stage_dest[0]       <= op_dest;
    for (int s = 1; s < STAGES; s++) begin
      stage_p_source[s]   <= stage_p_source[s-1];
      stage_p_addr[s]     <= stage_p_addr[s-1];
      stage_q_source[s]   <= stage_q_source[s-1];
      stage_q_addr[s]     <= stage_q_addr[s-1];
      stage_negate[s]     <= stage_negate[s-1];
      stage_accumulate[s] <= stage_accumulate[s-1];
      stage_write[s]      <= stage_write[s-1];
      stage_dest[s]       <= stage_dest[s-1];
    end
  end

  // Term read port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_rd_enable <= 1'b0;
      term_rd_addr   <= 8'd0;
    end else begin
      term_rd_enable <= issue && op_p_source == SRC_TERM && !abort;
      if (issue && op_p_source == SRC_TERM) begin
        term_rd_addr <= {phase, op_term};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  logic [FW-1:0] regs [REGS];
  logic [FW-2:0] accumulator;
  logic          accumulator_sign;
  logic [FW-1:0] accumulator_word;
  logic [FW-1:0] read_p;
  logic [FW-1:0] read_q;
  logic [4:0]    read_p_addr;
  logic          write_enable;
  logic [4:0]    write_addr;
  logic [FW-1:0] write_data;

  // The P port also serves the pivot check and the update
  always_comb begin
    read_p_addr = stage_p_addr[ST_F3];
    if (state == S_RECIP_CHECK) begin
      read_p_addr = tri_slot(int'(index_j), int'(index_j));
    end else if (state == S_UPDATE) begin
      read_p_addr = 5'(BASE_Y + int'(index_i));
    end
  end

  always_comb begin
    read_p = '0;
    read_q = '0;
    for (int r = 0; r < REGS; r++) begin
      if (read_p_addr == 5'(r)) begin
        read_p = regs[r];
      end
      if (stage_q_addr[ST_F3] == 5'(r)) begin
        read_q = regs[r];
      end
    end
  end

  logic regs_clk;

  hdc_clock_gate u_regs_gate (
    .clk         (root_clk),
    .enable      (unit_enable & write_enable),
    .test_enable (test_enable),
    .gclk        (regs_clk)
  );

  always_ff @(posedge regs_clk) begin
    for (int r = 0; r < REGS; r++) begin
      if (write_addr == 5'(r)) begin
        regs[r] <= write_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // F2 and F3: term conversion and operands
  // --------------------------------------------------------------------------

  logic          term_sign;
  logic [47:0]   term_magnitude;
  logic [5:0]    term_length;
  logic [47:0]   term_shifted;
  logic [FW-1:0] term_float;
  logic [FW-1:0] operand_p;
  logic [FW-1:0] operand_q;

  always_ff @(posedge clk) begin
    term_sign      <= term_rd_data[47];
    term_magnitude <= term_rd_data[47] ? (~term_rd_data + 48'd1) : term_rd_data;
  end

  assign term_length  = bit_length_48(term_magnitude);
  assign term_shifted = term_magnitude << (6'd48 - term_length);

  always_comb begin
    term_float = '0;
    if (term_length != 6'd0) begin
      term_float = {term_sign, 10'(term_length) - 10'd32, term_shifted[47:16]};
    end
  end

  always_ff @(posedge clk) begin
    case (stage_p_source[ST_F3])
      SRC_TERM: operand_p <= term_float;
      SRC_ACC:  operand_p <= accumulator_word;
      default:  operand_p <= read_p;
    endcase
    operand_q <= (stage_q_source[ST_F3] == SRC_ONE) ? FLOAT_ONE : read_q;
  end

  // --------------------------------------------------------------------------
  // M1 and M2: 32 x 16 multiplier used twice
  // --------------------------------------------------------------------------

  logic [47:0]   partial;
  logic [9:0]    product_exponent;
  logic          product_sign;
  logic          product_zero;
  logic [31:0]   multiplicand;
  logic [15:0]   partial_high;
  logic [31:0]   multiply_a;
  logic [15:0]   multiply_b;
  logic [47:0]   multiply_result;
  logic [63:0]   full_product;
  logic [FW-1:0] product;

  // Issues are at least three cycles apart, so M1 and M2 never hold an
  // operation at once and take turns on one multiplier. partial is loaded
  // in M2 as well, after full_product has used it.
  assign multiply_a      = stage_valid[ST_M1+1] ? multiplicand : operand_p[31:0];
  assign multiply_b      = stage_valid[ST_M1+1] ? partial_high : operand_q[15:0];
  assign multiply_result = multiply_a * multiply_b;

  always_ff @(posedge clk) begin
    partial          <= multiply_result;
    multiplicand     <= operand_p[31:0];
    product_exponent <= operand_p[41:32] + operand_q[41:32] + 10'd31;
    product_zero     <= !operand_p[31] || !operand_q[31];
    product_sign     <= operand_p[42] ^ operand_q[42] ^ stage_negate[ST_M1];
    partial_high     <= operand_q[31:16];
  end

  assign full_product = {16'd0, partial} + ({16'd0, multiply_result} << 16);

  always_ff @(posedge clk) begin
    if (product_zero) begin
      product <= '0;
    end else if (full_product[63]) begin
      product <= {product_sign, product_exponent + 10'd1, full_product[63:32]};
    end else begin
      product <= {product_sign, product_exponent, full_product[62:31]};
    end
  end

  // --------------------------------------------------------------------------
  // A1: order by magnitude and align
  // --------------------------------------------------------------------------

  logic          augend_zero;
  logic          addend_zero;
  logic          product_larger;
  logic [FW-1:0] larger;
  logic [FW-1:0] smaller;
  logic [10:0]   distance;
  logic [34:0]   aligned;
  logic [34:0]   align_big;
  logic [34:0]   align_small;
  logic          align_sign;
  logic          align_subtract;
  logic [9:0]    align_exponent;

  assign augend_zero = !stage_accumulate[ST_A1] || !accumulator[31];
  assign addend_zero = !product[31];

  always_comb begin
    if (augend_zero) begin
      product_larger = 1'b1;
    end else if (addend_zero) begin
      product_larger = 1'b0;
    end else if ($signed(product[41:32]) != $signed(accumulator[41:32])) begin
      product_larger = $signed(product[41:32]) > $signed(accumulator[41:32]);
    end else begin
      product_larger = product[31:0] >= accumulator[31:0];
    end
  end

  assign larger   = product_larger ? product : accumulator_word;
  assign smaller  = product_larger ? accumulator_word : product;
  assign distance = 11'($signed(larger[41:32]) - $signed(smaller[41:32]));
  assign aligned  = (augend_zero || addend_zero || distance >= 11'd35) ? 35'd0 : ({smaller[31:0], 3'b000} >> distance);

  always_ff @(posedge clk) begin
    align_big      <= {larger[31:0], 3'b000};
    align_small    <= aligned;
    align_sign     <= larger[42];
    align_subtract <= larger[42] ^ smaller[42];
    align_exponent <= larger[41:32];
  end

  // --------------------------------------------------------------------------
  // A2: add; A3: normalize and write
  // --------------------------------------------------------------------------

  logic [35:0] sum;
  logic        sum_sign;
  logic [9:0]  sum_exponent;
  logic [5:0]  sum_length;
  logic [35:0] sum_shifted;
  logic [FW-1:0] result;

  always_ff @(posedge clk) begin
    sum          <= align_subtract ? ({1'b0, align_big} - {1'b0, align_small}) : ({1'b0, align_big} + {1'b0, align_small});
    sum_sign     <= align_sign;
    sum_exponent <= align_exponent;
  end

  assign sum_length  = bit_length_36(sum);
  assign sum_shifted = sum << (6'd36 - sum_length);

  always_comb begin
    result = '0;
    if (sum_length != 6'd0) begin
      result = {sum_sign, sum_exponent + 10'(sum_length) - 10'd35, sum_shifted[35:4]};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[ST_A3]) begin
      accumulator <= result[FW-2:0];
    end
  end

  // The first operation of a solve adds a zero addend with this sign. It is
  // reset so that a gate-level simulation from an unknown start does not
  // take the whole sum as unknown.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_sign <= 1'b0;
    end else if (stage_valid[ST_A3]) begin
      accumulator_sign <= result[FW-1];
    end
  end

  assign accumulator_word = {accumulator_sign, accumulator};

  // --------------------------------------------------------------------------
  // Reciprocal divider
  // --------------------------------------------------------------------------

  logic [32:0] remainder;
  logic [32:0] quotient;
  logic [31:0] divisor;
  logic [9:0]  divisor_exponent;
  logic [32:0] remainder_next;
  logic        remainder_fits;
  logic        pivot_bad;
  logic [FW-1:0] reciprocal;

  assign pivot_bad      = read_p[42] || !read_p[31];
  assign remainder_fits = remainder >= {1'b0, divisor};
  assign remainder_next = remainder_fits ? (remainder - {1'b0, divisor}) : remainder;

  always_ff @(posedge clk) begin
    if (state == S_RECIP_CHECK) begin
      remainder        <= 33'h0_8000_0000;
      quotient         <= 33'd0;
      divisor          <= read_p[31:0];
      divisor_exponent <= read_p[41:32];
    end else if (state == S_RECIP_RUN && divide_count != 6'd33) begin
      remainder <= {remainder_next[31:0], 1'b0};
      quotient  <= {quotient[31:0], remainder_fits};
    end
  end

  always_comb begin
    if (quotient[32]) begin
      reciprocal = {1'b0, 10'd0 - divisor_exponent - 10'd62, quotient[32:1]};
    end else begin
      reciprocal = {1'b0, 10'd0 - divisor_exponent - 10'd63, quotient[31:0]};
    end
  end

  assign write_enable = (stage_valid[ST_A3] && stage_write[ST_A3]) || (state == S_RECIP_RUN && divide_count == 6'd33);
  assign write_addr   = (state == S_RECIP_RUN) ? 5'(BASE_RECIP + int'(index_j)) : stage_dest[ST_A3];
  assign write_data   = (state == S_RECIP_RUN) ? reciprocal : result;

  // --------------------------------------------------------------------------
  // Update: dc = y * 2^17, c = sat(c + rnd(dc, d))
  // --------------------------------------------------------------------------

  logic signed [32:0] update_value;
  logic [10:0]        update_shift;
  logic               update_zero;
  logic signed [23:0] dc;
  logic signed [23:0] dc_damped;
  logic [5:0]         update_coef;
  logic signed [17:0] coef_old;
  logic signed [24:0] coef_sum;
  logic signed [17:0] coef_new;
  logic signed [33:0] round_sum;
  logic signed [33:0] round_shifted;
  logic signed [24:0] damp_sum;
  logic [5:0]         right_shift;

  // U0: read y
  always_ff @(posedge clk) begin
    update_value <= read_p[42] ? -$signed({1'b0, read_p[31:0]}) : $signed({1'b0, read_p[31:0]});
    update_shift <= 11'($signed(read_p[41:32]) + 17);
    update_zero  <= !read_p[31];
  end

  // U1: round to coefficient LSBs
  assign right_shift   = (update_shift[10] && $signed(update_shift) >= -11'sd33) ? 6'(-$signed(update_shift)) : 6'd0;
  assign round_sum     = 34'(update_value) + (34'sd1 <<< (right_shift - 6'd1));
  assign round_shifted = round_sum >>> right_shift;

  always_ff @(posedge clk) begin
    if (update_zero) begin
      dc <= 24'sd0;
    end else if (!update_shift[10]) begin
      dc <= update_value[32] ? -24'sd8388608 : 24'sd8388607;
    end else if ($signed(update_shift) < -11'sd33) begin
      dc <= 24'sd0;
    end else if (round_shifted > 34'sd8388607) begin
      dc <= 24'sd8388607;
    end else if (round_shifted < -34'sd8388608) begin
      dc <= -24'sd8388608;
    end else begin
      dc <= 24'(round_shifted);
    end
  end

  // U2: damping
  assign damp_sum = (mu_shift == 4'd0) ? 25'(dc) : (25'(dc) + (25'sd1 <<< (mu_shift - 4'd1)));

  always_ff @(posedge clk) begin
    dc_damped <= 24'(damp_sum >>> mu_shift);
  end

  // U3: add and saturate
  always_comb begin
    coef_old = '0;
    for (int c = 0; c < 8 * N; c++) begin
      if (6'(c) == update_coef) begin
        coef_old = staging[c*18 +: 18];
      end
    end
  end

  assign coef_sum = 25'(coef_old) + 25'(dc_damped);

  always_comb begin
    if (coef_sum > 25'sd131071) begin
      coef_new = 18'sd131071;
    end else if (coef_sum < -25'sd131072) begin
      coef_new = -18'sd131072;
    end else begin
      coef_new = 18'(coef_sum);
    end
  end

  // Staging bank, clocked by the snapshot and the update writes alone
  logic update_write;
  logic staging_clk;

  assign update_write = (state == S_UPDATE) && (update_count == 3'd4);

  hdc_clock_gate u_staging_gate (
    .clk         (root_clk),
    .enable      (unit_enable & (snap_load | update_write)),
    .test_enable (test_enable),
    .gclk        (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    for (int c = 0; c < 8 * N; c++) begin
      if (snap_load) begin
        staging[c*18 +: 18] <= store_bus[c*18 +: 18];
      end else if (update_write && 6'(c) == update_coef) begin
        staging[c*18 +: 18] <= coef_new;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= S_IDLE;
      phase        <= 3'd0;
      index_i      <= 3'd0;
      index_j      <= 3'd0;
      index_k      <= 3'd0;
      gap          <= 2'd0;
      divide_count <= 6'd0;
      update_count <= 3'd0;
      update_coef  <= 6'd0;
      done         <= 1'b0;
    end else if (abort) begin
      state <= S_IDLE;
      gap   <= 2'd0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      if (issue) begin
        gap <= 2'd2;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end

      case (state)
        S_IDLE: begin
          if (start) begin
            state   <= S_PIVOT;
            phase   <= 3'd0;
            index_j <= 3'd0;
            index_k <= 3'd0;
          end
        end

        S_SCRATCH: begin
          if (issue) begin
            index_k <= index_k + 3'd1;
            if (op_last) begin
              state   <= S_PIVOT;
              index_k <= 3'd0;
            end
          end
        end

        S_PIVOT: begin
          if (issue && op_last) begin
            state <= S_RECIP_WAIT;
          end else if (issue) begin
            index_k <= index_k + 3'd1;
          end
        end

        S_RECIP_WAIT: begin
          if (pipe_empty) begin
            state <= S_RECIP_CHECK;
          end
        end

        // A zero or negative pivot leaves the phase unchanged
        S_RECIP_CHECK: begin
          divide_count <= 6'd0;
          state        <= pivot_bad ? S_NEXT : S_RECIP_RUN;
        end

        S_RECIP_RUN: begin
          divide_count <= divide_count + 6'd1;
          if (divide_count == 6'd33) begin
            index_i <= index_j + 3'd1;
            index_k <= 3'd0;
            if (int'(index_j) == N - 1) begin
              state   <= S_FORWARD_1;
              index_i <= 3'd0;
            end else begin
              state <= S_COLUMN;
            end
          end
        end

        S_COLUMN: begin
          if (issue) begin
            index_k <= index_k + 3'd1;
            if (op_last) begin
              index_k <= 3'd0;
              index_i <= index_i + 3'd1;
              if (int'(index_i) == N - 1) begin
                index_j <= index_j + 3'd1;
                state   <= S_SCRATCH;
              end
            end
          end
        end

        S_FORWARD_1,
        S_FORWARD_2: begin
          if (issue) begin
            index_k <= index_k + 3'd1;
            if (op_last) begin
              index_k <= 3'd0;
              index_i <= index_i + 3'd1;
              if (int'(index_i) == N - 1) begin
                state   <= (state == S_FORWARD_1) ? S_BACK_1 : S_BACK_2;
                index_i <= 3'(N - 1);
              end
            end
          end
        end

        S_BACK_1,
        S_BACK_2: begin
          if (issue) begin
            index_k <= index_k + 3'd1;
            if (op_last) begin
              index_k <= 3'd0;
              index_i <= index_i - 3'd1;
              if (index_i == 3'd0) begin
                state   <= (state == S_BACK_1) ? S_RESIDUAL : S_SUM;
                index_i <= 3'd0;
              end
            end
          end
        end

        S_RESIDUAL: begin
          if (issue) begin
            index_k <= index_k + 3'd1;
            if (op_last) begin
              index_k <= 3'd0;
              index_i <= index_i + 3'd1;
              if (int'(index_i) == N - 1) begin
                state   <= S_FORWARD_2;
                index_i <= 3'd1;
              end
            end
          end
        end

        S_SUM: begin
          if (issue) begin
            index_k <= index_k + 3'd1;
            if (op_last) begin
              index_k <= 3'd0;
              index_i <= index_i + 3'd1;
              if (int'(index_i) == N - 1) begin
                state   <= S_UPDATE_WAIT;
                index_i <= 3'd0;
              end
            end
          end
        end

        S_UPDATE_WAIT: begin
          if (pipe_empty) begin
            state        <= S_UPDATE;
            update_count <= 3'd0;
            update_coef  <= 6'(int'(phase) * N);
          end
        end

        // One coefficient per five cycles: read, round, damp, add
        S_UPDATE: begin
          update_count <= update_count + 3'd1;
          if (update_count == 3'd4) begin
            update_count <= 3'd0;
            update_coef  <= update_coef + 6'd1;
            index_i      <= index_i + 3'd1;
            if (int'(index_i) == N - 1) begin
              state <= S_NEXT;
            end
          end
        end

        S_NEXT: begin
          phase   <= phase + 3'd1;
          index_i <= 3'd0;
          index_j <= 3'd0;
          index_k <= 3'd0;
          state   <= S_PIVOT;
          if (phase == 3'd7) begin
            state <= S_IDLE;
            done  <= 1'b1;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign busy = (state != S_IDLE);

endmodule
