// ============================================================================
// hdc_coef_store.sv  Committed coefficient set and its handshakes
// ============================================================================

module hdc_coef_store #(
  parameter int ORDER = 5
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic [8*(ORDER-1)*18-1:0] shadow,
  input  logic                      sw_commit,
  input  logic [8*(ORDER-1)*18-1:0] staging,
  input  logic                      snap_req,
  input  logic                      commit_req,
  input  logic                      load_ack,
  input  logic                      need_load,
  output logic [8*(ORDER-1)*18-1:0] store,
  output logic                      snap_ack,
  output logic                      commit_ack,
  output logic                      load_req,
  output logic                      iter_done,
  output logic                      cal_drop,
  output logic                      commit_pending,
  output logic                      load_busy
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic snap_seen;
  logic commit_seen;
  logic ack_seen;
  logic need_seen;

  hdc_sync_bit #(.RESET_VALUE(1'b0)) u_snap_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_req),
    .q     (snap_seen)
  );

  hdc_sync_bit #(.RESET_VALUE(1'b0)) u_commit_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_req),
    .q     (commit_seen)
  );

  hdc_sync_bit #(.RESET_VALUE(1'b0)) u_load_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (load_ack),
    .q     (ack_seen)
  );

  hdc_sync_bit #(.RESET_VALUE(1'b0)) u_need_load_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (need_load),
    .q     (need_seen)
  );

  // --------------------------------------------------------------------------
  // Load handshake with the evaluator
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_REQUEST,
    LOAD_RELEASE
  } load_state_t;

  load_state_t load_state;
  logic        load_wanted;
  logic        load_start;
  logic        store_change;

  assign load_start = (load_state == LOAD_IDLE) & (load_wanted | need_seen);

  // Reset marks a load wanted, so the identity set goes out after every reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_state  <= LOAD_IDLE;
      load_req    <= 1'b0;
      load_wanted <= 1'b1;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (load_start) begin
            load_state  <= LOAD_REQUEST;
            load_req    <= 1'b1;
            load_wanted <= 1'b0;
          end else if (store_change) begin
            load_wanted <= 1'b1;
          end
        end
        LOAD_REQUEST: begin
          if (ack_seen) begin
            load_state <= LOAD_RELEASE;
            load_req   <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen) begin
            load_state <= LOAD_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot and commit handshakes with calibration
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    CAL_IDLE,
    CAL_SNAP,
    CAL_COMMIT
  } cal_state_t;

  cal_state_t cal_state;
  logic       sw_dirty;
  logic       quiet;
  logic       sw_pending;
  logic       sw_apply;
  logic       snap_grant;
  logic       commit_take;
  logic       cal_apply;

  // The store may change only with no load running or starting and no handshake open
  assign quiet        = (load_state == LOAD_IDLE) & ~load_start & (cal_state == CAL_IDLE);

  // A software commit is pending from the cycle of its write pulse, so no
  // calibration commit or snapshot is granted in that cycle
  assign sw_pending   = commit_pending | sw_commit;
  assign sw_apply     = quiet & commit_pending;
  assign commit_take  = quiet & ~sw_pending & commit_seen;
  assign cal_apply    = commit_take & ~sw_dirty;
  assign snap_grant   = quiet & ~sw_pending & ~commit_seen & snap_seen;
  assign store_change = sw_apply | cal_apply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_state      <= CAL_IDLE;
      snap_ack       <= 1'b0;
      commit_ack     <= 1'b0;
      sw_dirty       <= 1'b1;
      commit_pending <= 1'b0;
      iter_done      <= 1'b0;
      cal_drop       <= 1'b0;
    end else begin
      iter_done <= cal_apply;
      cal_drop  <= commit_take & sw_dirty;

      if (sw_commit) begin
        commit_pending <= 1'b1;
      end else if (sw_apply) begin
        commit_pending <= 1'b0;
      end

      if (sw_apply) begin
        sw_dirty <= 1'b1;
      end else if (snap_grant) begin
        sw_dirty <= 1'b0;
      end

      case (cal_state)
        CAL_IDLE: begin
          if (commit_take) begin
            cal_state  <= CAL_COMMIT;
            commit_ack <= 1'b1;
          end else if (snap_grant) begin
            cal_state <= CAL_SNAP;
            snap_ack  <= 1'b1;
          end
        end
        CAL_SNAP: begin
          if (!snap_seen) begin
            cal_state <= CAL_IDLE;
            snap_ack  <= 1'b0;
          end
        end
        default: begin
          if (!commit_seen) begin
            cal_state  <= CAL_IDLE;
            commit_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Store
  // --------------------------------------------------------------------------

  // Clocked only when a set is applied. The reset clears it without a clock.
  logic store_clk;

  hdc_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_change),
    .test_enable (test_enable),
    .gclk        (store_clk)
  );

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      store <= '0;
    end else if (sw_apply) begin
      store <= shadow;
    end else if (cal_apply) begin
      store <= staging;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_busy <= 1'b1;
    end else begin
      load_busy <= (load_state != LOAD_IDLE) | load_wanted | store_change | load_start;
    end
  end

endmodule
