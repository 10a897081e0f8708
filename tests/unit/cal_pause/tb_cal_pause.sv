// ============================================================================
// tb_cal_pause.sv  Domain events during a calibration clock stop
// ============================================================================

`timescale 1ns / 1ps

module tb_cal_pause;

  typedef enum int {
    EVENT_NONE,
    EVENT_SMP_STOP,
    EVENT_SMP_RESET,
    EVENT_REG_RESET
  } event_t;

  typedef enum int {
    AT_SNAP,
    AT_MEASURE,
    AT_SOLVE
  } boundary_t;

  localparam int MEASURE_CYCLES = 300;
  localparam int NORMAL_CYCLES  = 40;
  localparam int SOLVE_CYCLES   = 120;

  localparam int LOWER_CYCLES [4]  = '{1, 8, 40, 200};
  localparam int RESTART_WAITS [4] = '{1, 4, 27, 100};
  localparam int GAPS_NS [5]       = '{1, 6, 90, 700, 2000};

  localparam realtime WATCHDOG = 20ms;

  `include "case_report.svh"

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // reg_clk rises with every second cal_clk edge, as from the divided root
  logic cal_grid = 1'b1;
  logic reg_clk  = 1'b0;
  logic smp_grid = 1'b0;
  logic cal_on   = 1'b1;
  logic smp_on   = 1'b1;
  logic cal_clk;
  logic smp_clk;

  always #5 cal_grid = ~cal_grid;
  always #10 reg_clk = ~reg_clk;

  initial begin
    #1.3;
    forever #4 smp_grid = ~smp_grid;
  end

  // Both gated clocks are switched only while their grid is low
  assign cal_clk = cal_grid & cal_on;
  assign smp_clk = smp_grid & smp_on;

  // --------------------------------------------------------------------------
  // Clock roots, resets and flags
  // --------------------------------------------------------------------------

  logic smp_rst_n     = 1'b0;
  logic cal_rst_n     = 1'b0;
  logic reg_rst_n     = 1'b0;
  logic smp_clk_valid = 1'b1;
  logic smp_clk_root;
  logic cal_clk_root;
  logic reg_clk_root;
  logic smp_ctl_rst_n;
  logic cal_ctl_rst_n;
  logic reg_ctl_rst_n;
  logic cal_smp_stop_seen;
  logic cal_smp_reset_seen;
  logic cal_reg_reset_seen;
  logic smp_reg_reset_seen;

  hdc_clk_rst u_clk_rst (.scan_clk (1'b0), .scan_mode (1'b0), .*);

  // --------------------------------------------------------------------------
  // Calibration control
  // --------------------------------------------------------------------------

  logic cal_run      = 1'b0;
  logic cal_stop_req = 1'b0;
  logic cap_busy;
  logic cap_done;
  logic snap_ack;
  logic commit_ack;
  logic measure_busy;
  logic measure_done;
  logic normal_busy;
  logic normal_done;
  logic solve_busy;
  logic solve_done;
  logic cal_stop_ack;
  logic cap_req;
  logic snap_req;
  logic commit_req;
  logic measure_start;
  logic normal_start;
  logic solve_start;
  logic unit_abort;
  logic cal_active;
  logic cal_abort_event;

  hdc_cal_ctrl dut (
    .clk               (cal_clk_root),
    .rst_n             (cal_ctl_rst_n),
    .tone_bin_cfg      (9'd37),
    .mu_shift_cfg      (4'd1),
    .smp_stop_seen     (cal_smp_stop_seen),
    .smp_reset_seen    (cal_smp_reset_seen),
    .reg_reset_seen    (cal_reg_reset_seen),
    .snap_load         (),
    .tone_bin          (),
    .mu_shift          (),
    .enable_goertzel   (),
    .enable_cordic     (),
    .enable_normal     (),
    .enable_solver     (),
    .enable_capture_rd (),
    .*
  );

  // --------------------------------------------------------------------------
  // Capture writer
  // --------------------------------------------------------------------------

  hdc_capture_wr u_capture_wr (
    .clk           (smp_clk_root),
    .rst_n         (smp_ctl_rst_n),
    .test_enable   (1'b0),
    .cap_raw       (96'd0),
    .cap_cor       (128'd0),
    .cap_valid     (1'b1),
    .mem_wr_enable (),
    .mem_wr_addr   (),
    .mem_wr_data   (),
    .*
  );

  // --------------------------------------------------------------------------
  // Calibration units
  // --------------------------------------------------------------------------

  // Measure, normal equations and solve: busy for a fixed length after start,
  // done as busy falls
  localparam int UNIT_LENGTH [3] = '{MEASURE_CYCLES, NORMAL_CYCLES, SOLVE_CYCLES};

  logic [2:0] unit_start;
  logic [2:0] unit_busy  = '0;
  logic [2:0] unit_done  = '0;
  int         unit_left [3];

  assign unit_start = {solve_start, normal_start, measure_start};
  assign {solve_busy, normal_busy, measure_busy} = unit_busy;
  assign {solve_done, normal_done, measure_done} = unit_done;

  always_ff @(posedge cal_clk_root or negedge cal_ctl_rst_n) begin
    if (!cal_ctl_rst_n) begin
      unit_busy <= '0;
      unit_done <= '0;
    end else begin
      for (int unit = 0; unit < 3; unit++) begin
        unit_done[unit] <= 1'b0;
        if (unit_abort) begin
          unit_busy[unit] <= 1'b0;
        end else if (unit_start[unit]) begin
          unit_busy[unit] <= 1'b1;
          unit_left[unit] <= UNIT_LENGTH[unit];
        end else if (unit_busy[unit]) begin
          unit_left[unit] <= unit_left[unit] - 1;
          if (unit_left[unit] == 1) begin
            unit_busy[unit] <= 1'b0;
            unit_done[unit] <= 1'b1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Store handshakes
  // --------------------------------------------------------------------------

  // Each acknowledge follows its request through the store's synchronizer
  hdc_sync_bit u_snap_ack (
    .clk   (reg_clk_root),
    .rst_n (reg_ctl_rst_n),
    .d     (snap_req),
    .q     (snap_ack)
  );

  hdc_sync_bit u_commit_ack (
    .clk   (reg_clk_root),
    .rst_n (reg_ctl_rst_n),
    .d     (commit_req),
    .q     (commit_ack)
  );

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  int      capture_requests;
  int      measure_starts;
  int      normal_starts;
  int      solve_starts;
  int      solve_dones;
  int      commit_requests;
  int      commits_taken;
  int      abort_pulses;
  int      abort_reports;
  int      flag_rises [3];
  string   flag_names [3] = '{"cal_smp_stop_seen", "cal_smp_reset_seen", "cal_reg_reset_seen"};
  realtime abort_time;
  realtime ack_fall_time;

  always @(posedge cap_req) capture_requests++;
  always @(posedge measure_start) measure_starts++;
  always @(posedge normal_start) normal_starts++;
  always @(posedge solve_start) solve_starts++;
  always @(posedge solve_done) solve_dones++;
  always @(posedge commit_req) commit_requests++;
  always @(posedge commit_ack) commits_taken++;
  always @(posedge unit_abort) abort_pulses++;
  always @(negedge cal_stop_ack) ack_fall_time = $realtime;
  always @(posedge cal_smp_stop_seen) flag_rises[0]++;
  always @(posedge cal_smp_reset_seen) flag_rises[1]++;
  always @(posedge cal_reg_reset_seen) flag_rises[2]++;

  always @(posedge cal_abort_event) begin
    abort_reports++;
    abort_time = $realtime;
  end

  function automatic void clear_monitors();
    capture_requests = 0;
    measure_starts   = 0;
    normal_starts    = 0;
    solve_starts     = 0;
    solve_dones      = 0;
    commit_requests  = 0;
    commits_taken    = 0;
    abort_pulses     = 0;
    abort_reports    = 0;
    flag_rises       = '{0, 0, 0};
    abort_time       = 0;
    ack_fall_time    = 0;
  endfunction

  function automatic int progress();
    return capture_requests + measure_starts + normal_starts + solve_starts + commit_requests;
  endfunction

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic string event_name(event_t kind);
    case (kind)
      EVENT_SMP_STOP:  return "sample-clock stop";
      EVENT_SMP_RESET: return "sample reset     ";
      EVENT_REG_RESET: return "register reset   ";
      default:         return "no event         ";
    endcase
  endfunction

  function automatic string boundary_name(boundary_t boundary);
    case (boundary)
      AT_SNAP:    return "SNAP to CAPTURE  ";
      AT_MEASURE: return "MEASURE to NORMAL";
      default:    return "SOLVE to COMMIT  ";
    endcase
  endfunction

  function automatic logic level(string name);
    if (name == "snap_req") begin
      return snap_req;
    end else if (name == "measure_start") begin
      return measure_start;
    end else if (name == "solve_start") begin
      return solve_start;
    end else if (name == "cal_stop_ack") begin
      return cal_stop_ack;
    end else if (name == "idle") begin
      return !cal_active && !snap_req && !cap_req && !commit_req && !commit_ack;
    end
    return 1'b0;
  endfunction

  // Counts calibration grid cycles, so it also runs while cal_clk is stopped
  task automatic wait_for(string name, int limit, output int cycles);
    cycles = 0;
    while (!level(name) && cycles < limit) begin
      @(negedge cal_grid);
      cycles++;
    end
    if (!level(name)) begin
      cycles = -1;
    end
  endtask

  task automatic reset_all();
    cal_run       = 1'b0;
    cal_stop_req  = 1'b0;
    cal_on        = 1'b1;
    smp_on        = 1'b1;
    smp_clk_valid = 1'b1;
    @(negedge reg_clk);
    smp_rst_n = 1'b0;
    cal_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #100;
    smp_rst_n = 1'b1;
    cal_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (20) @(negedge reg_clk);
  endtask

  task automatic apply_event(event_t kind, int gap_ns);
    case (kind)
      EVENT_SMP_STOP: begin
        @(negedge smp_grid);
        smp_on = 1'b0;
        #2 smp_clk_valid = 1'b0;
        #(gap_ns) smp_clk_valid = 1'b1;
        @(negedge smp_grid);
        smp_on = 1'b1;
      end
      EVENT_SMP_RESET: begin
        @(negedge smp_grid);
        smp_rst_n = 1'b0;
        #16 smp_rst_n = 1'b1;
      end
      EVENT_REG_RESET: begin
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        #40 reg_rst_n = 1'b1;
      end
      default: begin
      end
    endcase
  endtask

  // --------------------------------------------------------------------------
  // One case
  // --------------------------------------------------------------------------

  task automatic run_case(int index, event_t kind, boundary_t boundary, logic stop_clock,
                          int lower_cycles);
    int     stop_wait    = 2 + (index * 7) % 19;
    int     restart_wait = RESTART_WAITS[(index * 3 + index / 4) % 4];
    int     gap_ns       = GAPS_NS[(index * 2 + index / 8) % 5];
    logic   expect_abort;
    string  problems = "";
    string  line;
    int     cycles;
    int     edges;
    int     progress_at_ack;

    expect_abort = (kind == EVENT_SMP_STOP) || (kind == EVENT_REG_RESET) ||
                   (kind == EVENT_SMP_RESET && boundary == AT_SNAP);

    reset_all();
    clear_monitors();

    // Start one iteration only
    @(negedge cal_grid);
    cal_run = 1'b1;
    wait_for("snap_req", 100, cycles);
    cal_run = 1'b0;
    if (cycles < 0) begin
      problems = {problems, " no snapshot request;"};
    end

    if (boundary == AT_MEASURE) begin
      wait_for("measure_start", 3000, cycles);
    end else if (boundary == AT_SOLVE) begin
      wait_for("solve_start", 4000, cycles);
    end
    if (cycles < 0) begin
      problems = {problems, " step not reached;"};
    end

    // Stop request, honoured at the next boundary
    @(negedge cal_grid);
    cal_stop_req = 1'b1;
    wait_for("cal_stop_ack", 2000, cycles);
    if (cycles < 0) begin
      problems = {problems, " no cal_stop_ack;"};
    end

    case (boundary)
      AT_SNAP: begin
        if (snap_req || capture_requests != 0 || cap_busy) begin
          problems = {problems, " paused outside SNAP to CAPTURE;"};
        end
      end
      AT_MEASURE: begin
        if (measure_starts != 1 || measure_busy || normal_starts != 0) begin
          problems = {problems, " paused outside MEASURE to NORMAL;"};
        end
      end
      default: begin
        if (solve_dones != 1 || commit_requests != 0) begin
          problems = {problems, " paused outside SOLVE to COMMIT;"};
        end
      end
    endcase
    progress_at_ack = progress();

    // Pause with the event
    repeat (stop_wait) @(negedge reg_clk);
    if (stop_clock) begin
      @(negedge cal_grid);
      cal_on = 1'b0;
    end
    apply_event(kind, gap_ns);
    repeat (restart_wait) @(negedge reg_clk);
    if (stop_clock) begin
      @(negedge cal_grid);
      cal_on = 1'b1;
    end
    repeat (lower_cycles) @(negedge cal_grid);

    if (!cal_stop_ack || progress() != progress_at_ack || abort_reports != 0 || abort_pulses != 0) begin
      problems = {problems, " moved during the pause;"};
    end

    // The acknowledge falls at the third edge after the request
    cal_stop_req = 1'b0;
    edges = 0;
    while (cal_stop_ack && edges < 10) begin
      @(negedge cal_grid);
      edges++;
    end
    if (edges != 3) begin
      problems = {problems, $sformatf(" cal_stop_ack fell after %0d edges;", edges)};
    end

    wait_for("idle", 5000, cycles);
    if (cycles < 0) begin
      problems = {problems, " iteration did not end;"};
    end
    repeat (60) @(negedge cal_grid);

    // Each event reaches calibration through its own flag alone
    for (int flag = 0; flag < 3; flag++) begin
      if (flag_rises[flag] != int'(flag + 1 == int'(kind))) begin
        problems = {problems, $sformatf(" %s rose %0d times;", flag_names[flag], flag_rises[flag])};
      end
    end

    if (expect_abort) begin
      if (abort_reports != 1) begin
        problems = {problems, $sformatf(" %0d abort reports;", abort_reports)};
      end else if (abort_time < ack_fall_time || abort_time > ack_fall_time + 40.0) begin
        problems = {problems, $sformatf(" abort report %0.1f ns after the acknowledge fell;",
                                        abort_time - ack_fall_time)};
      end
      if (abort_pulses != 1) begin
        problems = {problems, $sformatf(" %0d unit aborts;", abort_pulses)};
      end
      if (commit_requests != 0 || commits_taken != 0) begin
        problems = {problems, $sformatf(" commit after the abort (%0d requests, %0d taken);",
                                        commit_requests, commits_taken)};
      end
    end else begin
      if (abort_reports != 0 || abort_pulses != 0) begin
        problems = {problems, $sformatf(" aborted (%0d reports);", abort_reports)};
      end
      if (commit_requests != 1 || commits_taken != 1) begin
        problems = {problems, $sformatf(" %0d commit requests, %0d taken;",
                                        commit_requests, commits_taken)};
      end
    end

    // Back in IDLE, a new stop request is acknowledged at the third edge
    @(negedge cal_grid);
    cal_stop_req = 1'b1;
    edges = 0;
    while (!cal_stop_ack && edges < 10) begin
      @(negedge cal_grid);
      edges++;
    end
    cal_stop_req = 1'b0;
    if (edges != 3 || cal_active || snap_req || cap_req || commit_req) begin
      problems = {problems, " not back in IDLE;"};
    end
    repeat (6) @(negedge cal_grid);

    line = $sformatf("%3d  %s  %s  cal_clk %s  lowered after %3d  %s", index, event_name(kind),
                     boundary_name(boundary), stop_clock ? "stopped" : "running", lower_cycles,
                     expect_abort ? "abort   " : "no abort");
    line = {line, $sformatf("  (wait %0d, restart %0d", stop_wait, restart_wait),
            kind == EVENT_SMP_STOP ? $sformatf(", gap %0d ns)", gap_ns) : ")"};
    report(line, problems);
  endtask

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  initial begin
    int index = 0;
    int only  = -1;

    void'($value$plusargs("case=%d", only));

    for (int boundary = AT_SNAP; boundary <= AT_SOLVE; boundary++) begin
      for (int kind = EVENT_NONE; kind <= EVENT_REG_RESET; kind++) begin
        for (int stop_clock = 1; stop_clock >= 0; stop_clock--) begin
          for (int lower = 0; lower < 4; lower++) begin
            if (only < 0 || only == index) begin
              run_case(index, event_t'(kind), boundary_t'(boundary), 1'(stop_clock),
                       LOWER_CYCLES[lower]);
            end
            index++;
          end
        end
      end
    end

    summary("cal_pause");
    $finish;
  end

endmodule
