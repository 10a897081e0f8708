// ============================================================================
// taimen_hdc_internal_tb.sv  Clock-gate and macro-port checks, timed aborts
// ============================================================================

package hdc_internal_check_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Every process of an edge has run this long after it
  localparam realtime SETTLE = 0.001;

  typedef enum int {
    GATE_GOERTZEL,
    GATE_CORDIC,
    GATE_CAPTURE_RD,
    GATE_NORMAL,
    GATE_SOLVER,
    GATE_LANE_BANK,
    GATE_CAPTURE_WR_WORD,
    GATE_CAPTURE_RD_WORD,
    GATE_COEF,
    GATE_BIN,
    GATE_NORMAL_REGS,
    GATE_SOLVER_REGS,
    GATE_SHADOW,
    GATE_STORE,
    GATE_COUNT
  } gate_t;

  // Unit gates come first
  localparam int UNITS = int'(GATE_LANE_BANK);

  typedef enum int {
    ROLE_CAPTURE_WRITE,
    ROLE_CAPTURE_READ,
    ROLE_BINS,
    ROLE_TERMS,
    ROLE_COUNT
  } role_t;

  typedef enum int {
    STEP_NONE,
    STEP_SNAP_LOAD,
    STEP_MEASURE,
    STEP_NORMAL,
    STEP_SOLVE,
    STEP_ABORT,
    STEP_UNKNOWN
  } step_t;

  // Bench signals
  bit      armed = 1'b0;
  bit      stop_ack;
  bit      scan_mode;
  bit      cal_root;
  logic    scan_enable;
  realtime smp_rise  = -1.0;
  realtime cal_rise  = -1.0;
  realtime scan_rise = -1.0;

  // GATE of every unit gate at the last falling edge of the calibration root
  logic [UNITS-1:0] gate_open = '0;
  int               gates_found [GATE_COUNT];
  int               checkers_on [string];
  int               ports_found [ROLE_COUNT];

  // Read enable of each port kind
  bit               port_read [ROLE_COUNT];

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // Path of a gate below dut, without generate indices
  function automatic string gate_name(string path);
    string name;
    int    depth = 0;
    for (int i = 0; i < path.len(); i++)
      if (path[i] == "[")
        depth++;
      else if (path[i] == "]")
        depth--;
      else if (depth == 0)
        name = {name, path.substr(i, i)};
    return name.substr(find(name, ".dut.") + 5, find(name, ".u_cell.") - 1);
  endfunction

  function automatic int gate_kind(string name);
    case (name)
      "u_goertzel_gate":                                  return GATE_GOERTZEL;
      "u_cordic_gate":                                    return GATE_CORDIC;
      "u_capture_rd_gate":                                return GATE_CAPTURE_RD;
      "u_normal_gate":                                    return GATE_NORMAL;
      "u_solver_gate":                                    return GATE_SOLVER;
      "u_evaluator.g_lane.u_lane.u_bank0_gate",
      "u_evaluator.g_lane.u_lane.u_bank1_gate":           return GATE_LANE_BANK;
      "u_capture_wr.g_macro.u_word_gate":                 return GATE_CAPTURE_WR_WORD;
      "u_capture_rd.g_macro.u_word_gate":                 return GATE_CAPTURE_RD_WORD;
      "u_goertzel_bank.g_engine.u_coef_gate":             return GATE_COEF;
      "u_goertzel_bank.g_engine.u_engine.u_bin_gate":     return GATE_BIN;
      "u_normal_eq.u_datapath_gate",
      "u_normal_eq.u_term_gate":                          return GATE_NORMAL_REGS;
      "u_solver.u_regs_gate",
      "u_solver.u_staging_gate":                          return GATE_SOLVER_REGS;
      "u_regs.u_shadow_gate":                             return GATE_SHADOW;
      "u_coef_store.u_store_gate":                        return GATE_STORE;
      default:                                            return -1;
    endcase
  endfunction

  // Unit gate of each calibration gate, -1 in the other domains
  function automatic int unit_of(int kind);
    case (kind)
      GATE_GOERTZEL, GATE_COEF, GATE_BIN:               return GATE_GOERTZEL;
      GATE_CORDIC:                                      return GATE_CORDIC;
      GATE_CAPTURE_RD, GATE_CAPTURE_RD_WORD:            return GATE_CAPTURE_RD;
      GATE_NORMAL, GATE_NORMAL_REGS:                    return GATE_NORMAL;
      GATE_SOLVER, GATE_SOLVER_REGS:                    return GATE_SOLVER;
      default:                                          return -1;
    endcase
  endfunction

  function automatic string kind_name(int kind);
    gate_t value = gate_t'(kind);
    return value.name();
  endfunction

  // Bits {solver, normal, capture_rd, cordic, goertzel}
  function automatic step_t gate_step(logic [UNITS-1:0] open);
    case (open)
      5'b00000: return STEP_NONE;
      5'b10000: return STEP_SNAP_LOAD;
      5'b01111: return STEP_MEASURE;
      5'b01000: return STEP_NORMAL;
      5'b11000: return STEP_SOLVE;
      5'b11111: return STEP_ABORT;
      default:  return STEP_UNKNOWN;
    endcase
  endfunction

  function automatic string role_name(role_t role);
    case (role)
      ROLE_CAPTURE_WRITE: return "capture port A";
      ROLE_CAPTURE_READ:  return "capture port B";
      ROLE_BINS:          return "bins port";
      default:            return "terms port";
    endcase
  endfunction

  function automatic step_t write_step(role_t role);
    case (role)
      ROLE_BINS:  return STEP_MEASURE;
      ROLE_TERMS: return STEP_NORMAL;
      default:    return STEP_UNKNOWN;
    endcase
  endfunction

  function automatic step_t read_step(role_t role);
    case (role)
      ROLE_CAPTURE_READ: return STEP_MEASURE;
      ROLE_BINS:         return STEP_NORMAL;
      ROLE_TERMS:        return STEP_SOLVE;
      default:           return STEP_UNKNOWN;
    endcase
  endfunction

endpackage

// ============================================================================
// Clock gate
// ============================================================================

module hdc_gate_check
  import hdc_internal_check_pkg::*;
(
  input logic clk,
  input logic gate,
  input logic test_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  string path;
  int    kind = -1;
  int    unit = -1;
  logic  latched;

  initial begin
    path = $sformatf("%m");
    kind = gate_kind(gate_name(path));
    unit = unit_of(kind);
    checkers_on[path.substr(0, find(path, ".u_cell.") + 6)]++;
    if (kind < 0)
      $error("%s: clock gate of no known unit or register group", path);
    else
      gates_found[kind]++;
  end

  // The latch takes GATE while clk is low
  always @(negedge clk)
    if (kind >= 0 && kind < UNITS)
      gate_open[kind] = gate;

  // Calibration gates closed during the pause
  always @(gate, test_enable, stop_ack, armed) begin
    #(SETTLE);
    if (armed && unit >= 0 && stop_ack && !test_enable && gate !== 1'b0)
      $error("%0.3f ns %s: GATE is %b while cal_stop_ack is 1", $realtime, path, gate);
  end

  // Group gates open inside their unit's cycles
  always @(negedge clk) begin
    latched = gate;
    #(SETTLE);
    if (armed && unit >= 0 && kind >= UNITS && latched === 1'b1 && gate_open[unit] !== 1'b1)
      $error("%0.3f ns %s: GATE latched at 1 while %s is closed", $realtime, path,
             kind_name(unit));
  end

  // Test enable from scan_en
  always @(test_enable, scan_enable) begin
    #(SETTLE);
    if (test_enable !== scan_enable)
      $error("%0.3f ns %s: SCE is %b while scan_en is %b", $realtime, path, test_enable,
             scan_enable);
  end

endmodule

// ============================================================================
// Macro port
// ============================================================================

module hdc_port_check
  import hdc_internal_check_pkg::*;
#(
  parameter role_t ROLE = ROLE_BINS
) (
  input logic clk,
  input logic chip_enable,
  input logic write_enable,
  input logic read_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  string path;

  initial begin
    path = $sformatf("%m");
    ports_found[ROLE]++;
  end

  always @(chip_enable, read_enable)
    port_read[ROLE] = (chip_enable === 1'b1 && read_enable === 1'b1);

  // Idle during the pause
  always @(chip_enable, write_enable, read_enable, stop_ack, armed) begin
    #(SETTLE);
    if (armed && stop_ack && {chip_enable, write_enable, read_enable} !== 3'b000)
      $error("%0.3f ns %s: %s MEN WEN REN %b%b%b while cal_stop_ack is 1", $realtime, path,
             role_name(ROLE), chip_enable, write_enable, read_enable);
  end

  // Enabled only in its own step or for the abort. The enables and the
  // gates are read half a cycle before the edge that acts on them.
  if (ROLE != ROLE_CAPTURE_WRITE) begin : g_step
    step_t step;

    always @(negedge cal_root) begin
      #(SETTLE);
      step = gate_step(gate_open);
      if (armed && chip_enable === 1'b1 && step != STEP_ABORT) begin
        if (write_enable === 1'b1 && step != write_step(ROLE))
          $error("%0.3f ns %s: %s written in step %s", $realtime, path, role_name(ROLE),
                 step.name());
        if (read_enable === 1'b1 && step != read_step(ROLE))
          $error("%0.3f ns %s: %s read in step %s", $realtime, path, role_name(ROLE),
                 step.name());
      end
    end
  end

  // Rising edge of the domain root only
  realtime edge_time;
  realtime root_time;
  string   root_name;

  always @(posedge clk) begin
    edge_time = $realtime;
    #(SETTLE);
    if (scan_mode) begin
      root_time = scan_rise;
      root_name = "scan_clk";
    end else if (ROLE == ROLE_CAPTURE_WRITE) begin
      root_time = smp_rise;
      root_name = "smp_clk";
    end else begin
      root_time = cal_rise;
      root_name = "cal_clk";
    end
    if (armed && root_time != edge_time)
      $error("%0.3f ns %s: %s clock rose without a rising %s", edge_time, path, role_name(ROLE),
             root_name);
  end

endmodule

// ============================================================================
// Top
// ============================================================================

module taimen_hdc_internal_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hdc_internal_check_pkg::*;

  taimen_hdc_tb bench ();

  // --------------------------------------------------------------------------
  // Bench signals and root edges
  // --------------------------------------------------------------------------

  always_comb stop_ack    = (bench.cal_stop_ack === 1'b1);
  always_comb scan_mode   = (bench.scan_mode === 1'b1);
  always_comb scan_enable = bench.scan_en;
  always_comb cal_root    = scan_mode ? bench.scan_clk : bench.cal_clk;

  always @(posedge bench.smp_clk)  smp_rise  = $realtime;
  always @(posedge bench.cal_clk)  cal_rise  = $realtime;
  always @(posedge bench.scan_clk) scan_rise = $realtime;

  // Pulse scan_en once while every clock is still low, because the bench
  // holds it at 0 and a gate with SCE tied low would otherwise pass
  initial begin
    #(2 * SETTLE);
    force bench.scan_en = 1'b1;
    #(2 * SETTLE);
    force bench.scan_en = 1'b0;
    release bench.scan_en;
  end

  // Armed once the power-up reset has held for two cal_clk cycles
  initial begin
    wait (bench.cal_rst_n === 1'b0);
    repeat (2) @(negedge bench.cal_clk);
    armed = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checkers
  // --------------------------------------------------------------------------

  bind sg13g2_slgcp_1 hdc_gate_check u_gate_check (
    .clk         (CLK),
    .gate        (GATE),
    .test_enable (SCE)
  );

  bind RM_IHPSG13_2P_512x32_c2_bm_bist hdc_port_check #(
    .ROLE (hdc_internal_check_pkg::ROLE_CAPTURE_WRITE)
  ) u_port_a_check (
    .clk          (A_CLK),
    .chip_enable  (A_MEN),
    .write_enable (A_WEN),
    .read_enable  (A_REN)
  );

  bind RM_IHPSG13_2P_512x32_c2_bm_bist hdc_port_check #(
    .ROLE (hdc_internal_check_pkg::ROLE_CAPTURE_READ)
  ) u_port_b_check (
    .clk          (B_CLK),
    .chip_enable  (B_MEN),
    .write_enable (B_WEN),
    .read_enable  (B_REN)
  );

  bind RM_IHPSG13_1P_512x64_c2_bm_bist hdc_port_check #(
    .ROLE (hdc_internal_check_pkg::ROLE_BINS)
  ) u_port_check (
    .clk          (A_CLK),
    .chip_enable  (A_MEN),
    .write_enable (A_WEN),
    .read_enable  (A_REN)
  );

  bind RM_IHPSG13_1P_256x48_c2_bm_bist hdc_port_check #(
    .ROLE (hdc_internal_check_pkg::ROLE_TERMS)
  ) u_port_check (
    .clk          (A_CLK),
    .chip_enable  (A_MEN),
    .write_enable (A_WEN),
    .read_enable  (A_REN)
  );

  // Gates of each kind in the RTL. The mutation check builds this top on
  // flattened RTL, where no parameter of the bank can be read, so the eight
  // Goertzel engines of ORDER 4 to 6 are given as a number.
  localparam int ENGINES = 8;

  function automatic int gates_expected(int kind);
    case (kind)
      GATE_LANE_BANK:                             return 16;
      GATE_CAPTURE_WR_WORD, GATE_CAPTURE_RD_WORD: return 7;
      GATE_COEF, GATE_BIN:                        return ENGINES;
      GATE_NORMAL_REGS, GATE_SOLVER_REGS:         return 2;
      default:                                    return 1;
    endcase
  endfunction

  // Every gate and port has its checker
  initial begin
    #1;
    for (int kind = 0; kind < GATE_COUNT; kind++)
      if (gates_found[kind] != gates_expected(kind))
        $error("%0d checkers on %s gates, not %0d", gates_found[kind], kind_name(kind),
               gates_expected(kind));
    foreach (checkers_on[name])
      if (checkers_on[name] != 1)
        $error("%0d checkers on %s", checkers_on[name], name);
    if (ports_found[ROLE_CAPTURE_WRITE] != 7 || ports_found[ROLE_CAPTURE_READ] != 7 ||
        ports_found[ROLE_BINS] != 1 || ports_found[ROLE_TERMS] != 1)
      $error("port checkers: capture A %0d, capture B %0d, bins %0d, terms %0d, not 7, 7, 1, 1",
             ports_found[ROLE_CAPTURE_WRITE], ports_found[ROLE_CAPTURE_READ],
             ports_found[ROLE_BINS], ports_found[ROLE_TERMS]);
  end

  // --------------------------------------------------------------------------
  // Step at each falling edge of the calibration root
  // --------------------------------------------------------------------------

  step_t step  = STEP_NONE;
  int    falls = 0;
  event  fall_seen;

  // Target of a timed abort, ROLE_COUNT when none is on its way
  role_t abort_role = ROLE_COUNT;
  int    abort_fall;
  bit    abort_reached [ROLE_COUNT];

  always @(negedge cal_root) begin
    #(SETTLE);
    step = gate_step(gate_open);
    falls++;
    if (armed && step == STEP_UNKNOWN)
      $error("%0.3f ns: unit gates open {solver, normal, capture_rd, cordic, goertzel} = %b",
             $realtime, gate_open);
    if (abort_role != ROLE_COUNT && falls == abort_fall) begin
      if (step != STEP_ABORT || !port_read[abort_role])
        $error("%0.3f ns: timed abort missed the %s read (step %s, read %b)", $realtime,
               role_name(abort_role), step.name(), port_read[abort_role]);
      else begin
        abort_reached[abort_role] = 1'b1;
        $display("[%0.1f ns] abort pulse with a %s read", $realtime, role_name(abort_role));
      end
      abort_role = ROLE_COUNT;
    end
    -> fall_seen;
  end

  // --------------------------------------------------------------------------
  // Timed aborts in the clock_stop run
  // --------------------------------------------------------------------------

  // An abort pulse in the cycle of a capture or term read must clear that
  // port's read-pending flag, or the flag stands behind the closed unit gate
  // and opens the word gate when the unit gate opens again. Two extra
  // sample-clock stops are timed on such reads, in iterations that the bench
  // aborts anyway.

  // smp_clk_valid falling in a cycle gives the abort pulse three cycles
  // later, after two synchronizer stages and the registered abort
  localparam int ABORT_LEAD      = 3;

  // The first term read of a solve is at the macro in its third cycle
  localparam int FIRST_TERM_READ = 2;

  // smp_clk stops this many cycles before the end of the normal step
  localparam int STOP_LEAD       = 8;

  // Sample periods with smp_clk_valid low
  localparam int GAP_PERIODS     = 8;

  string test_name;

  task automatic stop_sample_clock();
    @(negedge bench.smp_grid);
    bench.smp_enable = 1'b0;
  endtask

  // Called just after a falling edge of the calibration root
  task automatic drop_clock_valid(input role_t role);
    abort_role = role;
    abort_fall = falls + ABORT_LEAD;
    bench.drive_smp_clk_valid = 1'b0;
    fork
      begin
        repeat (GAP_PERIODS) @(negedge bench.smp_grid);
        #(bench.smp_period * 0.25);
        bench.drive_smp_clk_valid = 1'b1;
        bench.smp_enable          = 1'b1;
      end
    join_none
  endtask

  task automatic wait_step(input step_t wanted);
    do
      @(fall_seen);
    while (step != wanted);
  endtask

  // In the first iteration, which has no abort
  task automatic measure_normal_step(output int length);
    wait_step(STEP_NORMAL);
    length = 0;
    while (step == STEP_NORMAL) begin
      length++;
      @(fall_seen);
    end
  endtask

  // The boundary after the normal step lasts one cycle when no stop is requested
  task automatic abort_on_term_read(input int normal_length);
    wait_step(STEP_NORMAL);
    repeat (normal_length - STOP_LEAD - 1)
      @(fall_seen);
    fork
      stop_sample_clock();
    join_none
    while (step == STEP_NORMAL)
      @(fall_seen);
    if (step != STEP_NONE || bench.cal_stop_req !== 1'b0)
      $error("%0.3f ns: no plain boundary after the normal step (step %s)", $realtime, step.name());
    repeat (1 + FIRST_TERM_READ - ABORT_LEAD)
      @(fall_seen);
    drop_clock_valid(ROLE_TERMS);
  endtask

  // Capture reads come once a step of the Goertzel pass, a period that
  // follows ORDER, so the period is taken from two reads
  task automatic abort_on_capture_read();
    int first;
    int period;
    wait_step(STEP_MEASURE);
    fork
      stop_sample_clock();
    join_none
    do
      @(fall_seen);
    while (!port_read[ROLE_CAPTURE_READ]);
    first = falls;
    do
      @(fall_seen);
    while (!port_read[ROLE_CAPTURE_READ]);
    period = falls - first;
    if (period < ABORT_LEAD)
      $error("capture reads %0d cycles apart, fewer than %0d", period, ABORT_LEAD);
    repeat (period - ABORT_LEAD)
      @(fall_seen);
    drop_clock_valid(ROLE_CAPTURE_READ);
  endtask

  // Iteration 3 of clock_stop follows the first register reset, and the
  // iteration after 8 the second
  initial begin
    int normal_length;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "clock_stop") begin
      measure_normal_step(normal_length);
      wait (bench.reg_reset_count == 1);
      abort_on_term_read(normal_length);
      wait (bench.reg_reset_count == 2);
      abort_on_capture_read();
    end
  end

  final
    if (test_name == "clock_stop")
      foreach (abort_reached[role])
        if ((role == ROLE_TERMS || role == ROLE_CAPTURE_READ) && !abort_reached[role])
          $error("no timed abort reached a %s read", role_name(role_t'(role)));

endmodule
