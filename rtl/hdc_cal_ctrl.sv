// ============================================================================
// hdc_cal_ctrl.sv  Calibration sequence, aborts and stop handshake
// ============================================================================

module hdc_cal_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cal_run,
  input  logic [8:0] tone_bin_cfg,
  input  logic [3:0] mu_shift_cfg,
  input  logic       cal_stop_req,
  input  logic       smp_stop_seen,
  input  logic       smp_reset_seen,
  input  logic       reg_reset_seen,
  input  logic       cap_busy,
  input  logic       cap_done,
  input  logic       snap_ack,
  input  logic       commit_ack,
  input  logic       measure_busy,
  input  logic       measure_done,
  input  logic       normal_busy,
  input  logic       normal_done,
  input  logic       solve_busy,
  input  logic       solve_done,
  output logic       cal_stop_ack,
  output logic       cap_req,
  output logic       snap_req,
  output logic       commit_req,
  output logic       snap_load,
  output logic       measure_start,
  output logic       normal_start,
  output logic       solve_start,
  output logic       unit_abort,
  output logic [8:0] tone_bin,
  output logic [3:0] mu_shift,
  output logic       cal_active,
  output logic       cal_abort_event,
  output logic       enable_goertzel,
  output logic       enable_cordic,
  output logic       enable_normal,
  output logic       enable_solver,
  output logic       enable_capture_rd
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic run_sync;
  logic stop_sync;
  logic cap_busy_sync;
  logic cap_done_sync;
  logic snap_ack_sync;
  logic commit_ack_sync;

  hdc_sync_bit u_sync_run (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cal_run),
    .q     (run_sync)
  );

  hdc_sync_bit u_sync_stop (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cal_stop_req),
    .q     (stop_sync)
  );

  // No reset, so that after a calibration reset these show the writer's
  // true state and an old capture's done is never taken for a new one
  hdc_sync_bit u_sync_cap_busy (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cap_busy),
    .q     (cap_busy_sync)
  );

  hdc_sync_bit u_sync_cap_done (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cap_done),
    .q     (cap_done_sync)
  );

  hdc_sync_bit u_sync_snap_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  hdc_sync_bit u_sync_commit_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_ack),
    .q     (commit_ack_sync)
  );

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    S_IDLE,
    S_BOUNDARY,
    S_PAUSE,
    S_SNAP_REQ,
    S_SNAP_END,
    S_CAPTURE_WAIT,
    S_CAPTURE,
    S_MEASURE,
    S_NORMAL,
    S_SOLVE,
    S_COMMIT_REQ,
    S_COMMIT_END
  } state_t;

  state_t state;
  state_t next_step;

  logic capture_quiet;
  logic units_quiet;
  logic stop_allowed;
  logic before_capture;
  logic pause_event;
  logic pause_abort;
  logic abort_now;
  logic start_allowed;

  assign capture_quiet = !cap_req && !cap_busy_sync && !cap_done_sync;
  assign units_quiet   = !measure_busy && !normal_busy && !solve_busy;
  assign stop_allowed  = stop_sync && capture_quiet && units_quiet;

  // A sample reset aborts only until the capture's done was taken
  assign before_capture = (state == S_SNAP_REQ) || (state == S_SNAP_END) ||
                          (state == S_CAPTURE_WAIT) || (state == S_CAPTURE) ||
                          (state == S_BOUNDARY && next_step == S_CAPTURE_WAIT);

  // The flags may clear again before the pause ends, so an event seen in the
  // pause is held and acted on in the state after it
  assign pause_event = smp_stop_seen || reg_reset_seen ||
                       (smp_reset_seen && next_step == S_CAPTURE_WAIT);

  assign abort_now = cal_active && state != S_PAUSE &&
                     (smp_stop_seen || reg_reset_seen || (smp_reset_seen && before_capture) ||
                      pause_abort);

  assign start_allowed = run_sync && !stop_sync && capture_quiet &&
                         !snap_ack_sync && !commit_ack_sync &&
                         !smp_stop_seen && !smp_reset_seen && !reg_reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pause_abort <= 1'b0;
    end else if (state == S_PAUSE) begin
      pause_abort <= pause_abort || pause_event;
    end else begin
      pause_abort <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= S_IDLE;
      next_step        <= S_IDLE;
      cal_active       <= 1'b0;
      cal_stop_ack     <= 1'b0;
      cap_req          <= 1'b0;
      snap_req         <= 1'b0;
      commit_req       <= 1'b0;
      snap_load        <= 1'b0;
      measure_start    <= 1'b0;
      normal_start     <= 1'b0;
      solve_start      <= 1'b0;
      unit_abort       <= 1'b0;
      tone_bin         <= 9'd37;
      mu_shift         <= 4'd1;
    end else begin
      snap_load     <= 1'b0;
      measure_start <= 1'b0;
      normal_start  <= 1'b0;
      solve_start   <= 1'b0;
      unit_abort    <= 1'b0;

      if (abort_now) begin
        state            <= S_IDLE;
        cal_active       <= 1'b0;
        cap_req          <= 1'b0;
        snap_req         <= 1'b0;
        commit_req       <= 1'b0;
        unit_abort       <= 1'b1;
      end else begin
        case (state)

          // Idle is a step boundary
          S_IDLE: begin
            if (stop_allowed) begin
              state        <= S_PAUSE;
              next_step    <= S_IDLE;
              cal_stop_ack <= 1'b1;
            end else if (start_allowed) begin
              state      <= S_SNAP_REQ;
              cal_active <= 1'b1;
              snap_req   <= 1'b1;
            end
          end

          S_BOUNDARY: begin
            if (stop_sync) begin
              if (stop_allowed) begin
                state        <= S_PAUSE;
                cal_stop_ack <= 1'b1;
              end
            end else begin
              state <= next_step;
              case (next_step)
                S_MEASURE: measure_start <= 1'b1;
                S_NORMAL:  normal_start  <= 1'b1;
                S_SOLVE:   solve_start   <= 1'b1;
                S_COMMIT_REQ: commit_req <= 1'b1;
                default: begin
                end
              endcase
            end
          end

          // Events held in the pause abort in the state after it
          S_PAUSE: begin
            if (!stop_sync) begin
              cal_stop_ack <= 1'b0;
              state        <= (next_step == S_IDLE) ? S_IDLE : S_BOUNDARY;
            end
          end

          // Snapshot of the store into staging
          S_SNAP_REQ: begin
            if (snap_ack_sync) begin
              snap_load <= 1'b1;
              snap_req  <= 1'b0;
              tone_bin  <= tone_bin_cfg;
              mu_shift  <= mu_shift_cfg;
              state     <= S_SNAP_END;
            end
          end

          S_SNAP_END: begin
            if (!snap_ack_sync) begin
              state     <= S_BOUNDARY;
              next_step <= S_CAPTURE_WAIT;
            end
          end

          // Capture request only with the writer idle
          S_CAPTURE_WAIT: begin
            if (!cap_busy_sync && !cap_done_sync) begin
              cap_req <= 1'b1;
              state   <= S_CAPTURE;
            end
          end

          S_CAPTURE: begin
            if (cap_done_sync) begin
              cap_req   <= 1'b0;
              state     <= S_BOUNDARY;
              next_step <= S_MEASURE;
            end
          end

          S_MEASURE: begin
            if (measure_done) begin
              state     <= S_BOUNDARY;
              next_step <= S_NORMAL;
            end
          end

          S_NORMAL: begin
            if (normal_done) begin
              state     <= S_BOUNDARY;
              next_step <= S_SOLVE;
            end
          end

          S_SOLVE: begin
            if (solve_done) begin
              state     <= S_BOUNDARY;
              next_step <= S_COMMIT_REQ;
            end
          end

          // Commit of staging into the store
          S_COMMIT_REQ: begin
            if (commit_ack_sync) begin
              commit_req <= 1'b0;
              state      <= S_COMMIT_END;
            end
          end

          // Idle is the boundary after a commit
          S_COMMIT_END: begin
            if (!commit_ack_sync) begin
              state      <= S_IDLE;
              cal_active <= 1'b0;
            end
          end

          default: begin
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Abort report
  // --------------------------------------------------------------------------

  // Each abort holds the report high for eight cycles, long enough for the
  // register side to synchronize it. A level, not a toggle, so that a
  // calibration reset never shows as an abort there.
  logic [2:0] abort_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_hold <= 3'd0;
    end else if (abort_now) begin
      abort_hold <= 3'd7;
    end else if (abort_hold != 3'd0) begin
      abort_hold <= abort_hold - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_abort_event <= 1'b0;
    end else begin
      cal_abort_event <= abort_now || (abort_hold != 3'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Unit clock enables
  // --------------------------------------------------------------------------

  assign enable_goertzel   = (state == S_MEASURE) || unit_abort;
  assign enable_cordic     = (state == S_MEASURE) || unit_abort;
  assign enable_capture_rd = (state == S_MEASURE) || unit_abort;
  assign enable_normal     = (state == S_MEASURE) || (state == S_NORMAL) || (state == S_SOLVE) || unit_abort;
  assign enable_solver     = (state == S_SOLVE) || snap_load || unit_abort;

endmodule
