// ============================================================================
// hdc_evaluator.sv  Eight correction lanes and the bank load control
// ============================================================================

module hdc_evaluator #(
  parameter int ORDER = 5
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic [95:0]               adc_data,
  input  logic                      load_req,
  input  logic [8*(ORDER-1)*18-1:0] coef_store,
  input  logic                      reg_reset_seen,
  output logic [127:0]              cor_data,
  output logic                      cor_valid,
  output logic                      load_ack,
  output logic                      need_load,
  output logic [95:0]               cap_raw,
  output logic [127:0]              cap_cor,
  output logic                      cap_valid
);

  localparam int N       = ORDER - 1;
  localparam int LW      = N * 18;
  localparam int LATENCY = 2 * ORDER;

  // --------------------------------------------------------------------------
  // Load handshake with the coefficient store
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_WAIT,
    LOAD_ACK,
    LOAD_DROP
  } load_state_t;

  load_state_t load_state;
  logic [2:0]  wait_count;
  logic        request;
  logic        copy;
  logic        bank_sel;
  logic        loaded;

  hdc_sync_bit #(.RESET_VALUE(1'b0)) u_load_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (load_req),
    .q     (request)
  );

  assign copy = (load_state == LOAD_IDLE) & request & ~reg_reset_seen;

  // The five edges after the copy let a register reset that corrupted the copied
  // set reach the flag through its synchronizer before the flip.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      wait_count <= 3'd0;
      bank_sel   <= 1'b0;
      load_ack   <= 1'b0;
      need_load  <= 1'b1;
      loaded     <= 1'b0;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (copy) begin
            load_state <= LOAD_WAIT;
            wait_count <= 3'd1;
          end
        end
        LOAD_WAIT: begin
          if (!request || reg_reset_seen) begin
            load_state <= LOAD_DROP;
          end else if (wait_count == 3'd5) begin
            load_state <= LOAD_ACK;
            bank_sel   <= ~bank_sel;
            load_ack   <= 1'b1;
            need_load  <= 1'b0;
            loaded     <= 1'b1;
          end else begin
            wait_count <= wait_count + 3'd1;
          end
        end
        LOAD_ACK: begin
          if (!request) begin
            load_state <= LOAD_IDLE;
            load_ack   <= 1'b0;
          end
        end
        default: begin
          if (!request) begin
            load_state <= LOAD_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  // A sample is valid only if it entered after the first flip since reset
  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], loaded};
    end
  end

  assign cor_valid = valid_pipe[LATENCY-1];
  assign cap_valid = valid_pipe[LATENCY-1];

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic load_bank0;
  logic load_bank1;

  assign load_bank0 = copy & bank_sel;
  assign load_bank1 = copy & ~bank_sel;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    hdc_eval_lane #(.ORDER(ORDER)) u_lane (
      .clk         (clk),
      .test_enable (test_enable),
      .sample      (adc_data[12*l +: 12]),
      .bank_sel    (bank_sel),
      .load_bank0  (load_bank0),
      .load_bank1  (load_bank1),
      .coef_in     (coef_store[LW*l +: LW]),
      .result      (cor_data[16*l +: 16]),
      .raw_out     (cap_raw[12*l +: 12])
    );
  end

  assign cap_cor = cor_data;

endmodule
