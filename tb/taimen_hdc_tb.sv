// ============================================================================
// taimen_hdc_tb.sv  Self-checking top-level testbench
// ============================================================================

module taimen_hdc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LANES       = 8;
  localparam int MAX_TERMS   = 5;
  localparam int AXI_TIMEOUT = 200;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_CAL_CFG    = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_COMMIT     = 12'h018;
  localparam logic [11:0] ADDR_SHADOW     = 12'h100;
  localparam logic [11:0] ADDR_ACTIVE     = 12'h200;

  localparam int IRQ_ITER_DONE = 0;
  localparam int IRQ_CAL_ABORT = 1;
  localparam int IRQ_BIN_ERR   = 2;
  localparam int IRQ_CAL_DROP  = 3;

  localparam real CAL_PERIOD  = 10.0;
  localparam real REG_PERIOD  = 20.0;
  localparam real SCAN_PERIOD = 40.0;

  // Iteration limit and reapply limit of the specification
  localparam int ITERATION_LIMIT = 18000;
  localparam int REAPPLY_LIMIT   = 64;

  // Calibration run length from identity with MU_SHIFT = 0 (ITER of the
  // calibration test cases)
  localparam int CAL_ITERATIONS = 2;

  // Damped iterations from the identity set. The capture offset differs in
  // each, and a small error in one lane's bins changes the result at only
  // about half of the offsets, so one round is not enough.
  localparam int DAMPED_ROUNDS = 3;
  localparam int BIN111_ROUNDS = 4;
  localparam int BIN175_ROUNDS = 3;
  localparam int LARGE_ROUNDS  = 2;

  // Start set of the large_start run, as in model/gen_start_cases.py
  localparam int LARGE_C2 = 131071;
  localparam int LARGE_C4 = 65536;

  // Case 6 drops smp_clk_valid half a cycle after the calibration edge that
  // lies this many cycles before the solve-to-commit boundary. The two-stage
  // flag and the registered abort pulse then reach the solver in the fourth
  // of the five update cycles of the last coefficient.
  localparam int UPDATE_LEAD = 8;

  typedef logic [17:0] coef_set_t [LANES * MAX_TERMS];

  typedef struct packed {
    logic [95:0]  x;
    logic [127:0] y;
    int           cycle;
  } word_t;

  typedef enum int {SRC_ZERO, SRC_RANDOM, SRC_TONE, SRC_FILE_TONE, SRC_VECTORS} source_t;

  typedef enum int {KIND_SMP, KIND_CAL, KIND_REG, KIND_ALL} reset_kind_t;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         smp_clk;
  logic         smp_clk_valid;
  logic         smp_rst_n;
  logic [95:0]  adc_data;
  logic [127:0] cor_data;
  logic         cor_valid;
  logic         cal_clk;
  logic         cal_rst_n;
  logic         cal_stop_req;
  logic         cal_stop_ack;
  logic         reg_clk;
  logic         reg_rst_n;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         reg_irq;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  taimen_hdc dut (.*);

  // ==========================================================================
  // Input drivers
  // ==========================================================================

  // The procedures write these copies and a module process forwards them to
  // the ports. Writes from class methods alone did not re-evaluate the
  // continuous assignments behind the reset ports in the simulator.

  logic         drive_smp_clk_valid;
  logic         drive_smp_rst_n;
  logic         drive_cal_rst_n;
  logic         drive_reg_rst_n;
  logic         drive_cal_stop_req;
  logic [11:0]  drive_s_axi_awaddr;
  logic         drive_s_axi_awvalid;
  logic [31:0]  drive_s_axi_wdata;
  logic [3:0]   drive_s_axi_wstrb;
  logic         drive_s_axi_wvalid;
  logic         drive_s_axi_bready;
  logic [11:0]  drive_s_axi_araddr;
  logic         drive_s_axi_arvalid;
  logic         drive_s_axi_rready;

  initial forever @(drive_smp_clk_valid) smp_clk_valid = drive_smp_clk_valid;
  initial forever @(drive_smp_rst_n) smp_rst_n = drive_smp_rst_n;
  initial forever @(drive_cal_rst_n) cal_rst_n = drive_cal_rst_n;
  initial forever @(drive_reg_rst_n) reg_rst_n = drive_reg_rst_n;
  initial forever @(drive_cal_stop_req) cal_stop_req = drive_cal_stop_req;
  initial forever @(drive_s_axi_awaddr) s_axi_awaddr = drive_s_axi_awaddr;
  initial forever @(drive_s_axi_awvalid) s_axi_awvalid = drive_s_axi_awvalid;
  initial forever @(drive_s_axi_wdata) s_axi_wdata = drive_s_axi_wdata;
  initial forever @(drive_s_axi_wstrb) s_axi_wstrb = drive_s_axi_wstrb;
  initial forever @(drive_s_axi_wvalid) s_axi_wvalid = drive_s_axi_wvalid;
  initial forever @(drive_s_axi_bready) s_axi_bready = drive_s_axi_bready;
  initial forever @(drive_s_axi_araddr) s_axi_araddr = drive_s_axi_araddr;
  initial forever @(drive_s_axi_arvalid) s_axi_arvalid = drive_s_axi_arvalid;
  initial forever @(drive_s_axi_rready) s_axi_rready = drive_s_axi_rready;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real smp_period = 8.0;
  bit  smp_enable;
  bit  cal_enable = 1'b1;
  bit  smp_grid;
  int unsigned tick;

  // ==========================================================================
  // Edge counters
  // ==========================================================================

  int smp_edges;
  int cal_edges;
  int cal_active;
  int reg_edges;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string test_name;
  int    seed = 1;
  int    errors;
  int    order = 5;
  int    latency = 10;
  bit    reset_acted;

  // Coefficient sets seen in the store, in order of change
  coef_set_t sets[$];
  int        current_set;
  bit        open_sets;
  int        stale_refreshes;
  bit        refresh_wanted;

  word_t pending[$];
  int    checked_words;
  int    valid_words;
  int    mismatch_reports;

  // Reapply after a sample-domain restart
  bit  restart_open;
  int  restart_edge;
  int  restart_min_set;
  int  restart_limit = REAPPLY_LIMIT;
  int  restart_check_edge = -1;
  int  restart_count;
  int  stop_committed;
  int  worst_reapply;
  bit  restart_late_reported;

  // Stimulus
  source_t     source = SRC_RANDOM;
  logic [95:0] tone_table [512];
  logic [95:0] file_tone [512];
  logic [95:0] vector_in [4096];
  logic [127:0] vector_out [4096];
  logic [17:0] first_table [512 * LANES * MAX_TERMS];
  int          vector_start = -1;
  int          vector_checked;
  int          tone_origin;
  logic [95:0] input_history [64];

  // Marker for the latency figure
  bit           marker_pending;
  logic [95:0]  marker_word;
  logic [127:0] marker_expect;
  int           marker_edge = -1;
  int           marker_latency = -1;

  // Register model
  logic [31:0] model_ctrl;
  logic [31:0] model_cal_cfg;
  logic [31:0] model_irq_enable;
  int          shadow_model [LANES][7];
  int          bin_errors_expected;

  // Bus and event bookkeeping
  semaphore bus = new(1);
  int reg_reset_count;
  int smp_reset_count;
  int cal_reset_count;
  bit irq_service_on;
  int iter_done_count;
  int cal_abort_count;
  int cal_drop_count;
  int bin_err_count;
  int last_iter_done_active;
  int last_iter_done_edges;
  int irq_rise_active;
  int irq_rise_edges;
  bit irq_rose;
  bit irq_previous;
  int pending_write_edge;

  // Background register traffic
  bit traffic_on;
  int traffic_writes;
  int traffic_reads;

  bit monitor_on;

  // Protocol monitor counters

  int reg_reset_edges;
  int cal_reset_edges;
  int smp_reset_edges;
  int stop_req_low_edges;

  // Queued register accesses

  // One process carries every queued access, so the channel code exists
  // once. Sections that drive the channels themselves hold the bus.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          first_delay;
    int          second_delay;
    int          response_delay;
  } request_t;

  request_t    requests[$];
  int          requests_issued;
  int          requests_done;
  logic [31:0] result_data [int];
  bit          result_ok [int];

  // Background checks in flight

  int background_checks;

  // Capture mode on scan_clk
  bit      scan_check_on;
  realtime scan_rise_time = -1.0;


  // ==========================================================================
  // Bench procedures
  // ==========================================================================

  // Class methods are compiled once instead of being expanded at every call

  class bench;

    // ==========================================================================
    // Reporting
    // ==========================================================================

    static function automatic void fail(string message);
      errors++;
      if (errors <= 60)
        $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
      if (errors == 500) begin
        $display("BENCH FAIL too many errors, run stopped");
        $finish;
      end
    endfunction

    static function automatic void note(string message);
      $display("[%0.1f ns] %s", $realtime, message);
    endfunction

    static task automatic finish_bench();
      if (pending.size() > 0)
        fail($sformatf("%0d output words never matched a coefficient set", pending.size()));
      note($sformatf("checked %0d output words against the model", checked_words));
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endtask

    static function automatic real smp_start_offset();
      int value;
      if (!$value$plusargs("seed=%d", value))
        value = 1;
      return 0.37 + real'((value * 7919) % 71) / 10.0;
    endfunction

    // ==========================================================================
    // Arithmetic model of the evaluator
    // ==========================================================================

    static function automatic longint rnd(longint value, int shift);
      if (shift == 0)
        return value;
      return (value + (64'sd1 <<< (shift - 1))) >>> shift;
    endfunction

    static function automatic longint sat(longint value, int width);
      longint high = (64'sd1 <<< (width - 1)) - 1;
      longint low  = -(64'sd1 <<< (width - 1));
      if (value > high)
        return high;
      if (value < low)
        return low;
      return value;
    endfunction

    static function automatic int coef(coef_set_t set, int lane, int k);
      return int'(signed'(set[lane * MAX_TERMS + k - 2]));
    endfunction

    static function automatic coef_set_t put_coef(coef_set_t set, int lane, int k, int value);
      coef_set_t result = set;
      result[lane * MAX_TERMS + k - 2] = value[17:0];
      return result;
    endfunction

    static function automatic coef_set_t identity_set();
      coef_set_t set;
      foreach (set[i])
        set[i] = '0;
      return set;
    endfunction

    static function automatic logic [15:0] model_lane(logic [11:0] sample, coef_set_t set, int lane);
      longint x  = longint'(signed'(sample));
      longint t  = longint'(coef(set, lane, order));
      longint x2;
      longint y17;
      for (int k = order - 1; k >= 2; k--)
        t = sat(longint'(coef(set, lane, k)) + rnd(x * t, 11), 20);
      x2  = x * x;
      y17 = (x <<< 6) + rnd(x2 * t, 22);
      return 16'(sat(rnd(y17, 2), 16));
    endfunction

    static function automatic logic [127:0] model_word(logic [95:0] samples, coef_set_t set);
      logic [127:0] result;
      for (int lane = 0; lane < LANES; lane++)
        result[16 * lane +: 16] = model_lane(samples[12 * lane +: 12], set, lane);
      return result;
    endfunction

    static function automatic string set_text(coef_set_t set);
      string text = "";
      for (int lane = 0; lane < LANES; lane++) begin
        text = {text, $sformatf(" l%0d:", lane)};
        for (int k = 2; k <= order; k++)
          text = {text, $sformatf(" %0d", coef(set, lane, k))};
      end
      return text;
    endfunction

    static function automatic coef_set_t random_set(int magnitude);
      coef_set_t set = identity_set();
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 2; k <= order; k++)
          set = put_coef(set, lane, k, $signed($urandom_range(2 * magnitude)) - magnitude);
      return set;
    endfunction

    static function automatic coef_set_t shadow_set();
      coef_set_t set = identity_set();
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 2; k <= order; k++)
          set = put_coef(set, lane, k, shadow_model[lane][k]);
      return set;
    endfunction

    static function automatic logic [11:0] shadow_addr(int lane, int k);
      return ADDR_SHADOW + 12'(32 * lane + 4 * (k - 2));
    endfunction

    static function automatic logic [11:0] active_addr(int lane, int k);
      return ADDR_ACTIVE + 12'(32 * lane + 4 * (k - 2));
    endfunction

    // ==========================================================================
    // Coefficient-set checker
    // ==========================================================================

    // Every valid output word must equal the model for one set, in all lanes,
    // and the set may only move forward through the store's history. Sets that
    // calibration commits are learned from COEF_ACTIVE when a word matches none.

    static function automatic void add_set(coef_set_t set);
      if (sets.size() == 0 || sets[sets.size() - 1] != set)
        sets.push_back(set);
    endfunction

    static function automatic int find_set(word_t word);
      for (int index = current_set; index < sets.size(); index++)
        if (model_word(word.x, sets[index]) == word.y)
          return index;
      return -1;
    endfunction

    static function automatic void report_mismatch(word_t word);
      logic [127:0] expected = model_word(word.x, sets[current_set]);
      mismatch_reports++;
      if (mismatch_reports > 8)
        return;
      for (int lane = 0; lane < LANES; lane++)
        if (expected[16 * lane +: 16] != word.y[16 * lane +: 16])
          note($sformatf("  lane %0d x %0d: expected %0d (set %0d), seen %0d", lane,
                         $signed(word.x[12 * lane +: 12]), $signed(expected[16 * lane +: 16]),
                         current_set, $signed(word.y[16 * lane +: 16])));
    endfunction

    static function automatic void drain();
      while (pending.size() > 0) begin
        word_t word = pending[0];
        int    hit  = find_set(word);
        if (hit < 0) begin
          if (open_sets && stale_refreshes < 3 && pending.size() < 20000) begin
            refresh_wanted = 1'b1;
            return;
          end
          fail($sformatf("cor_data after smp edge %0d matches no committed set (mixed or wrong set)",
                         word.cycle));
          report_mismatch(word);
          stale_refreshes = 0;
          void'(pending.pop_front());
          continue;
        end
        // A set equal in content to the latest one at the restart counts as it
      if (word.cycle == restart_check_edge && hit < restart_min_set
          && model_word(word.x, sets[restart_min_set]) == word.y)
        hit = restart_min_set;
      if (word.cycle == restart_check_edge && hit < restart_min_set)
          fail($sformatf("first valid output after the restart at smp edge %0d uses a stale set (set %0d, latest %0d of %0d)",
                         restart_edge, hit, restart_min_set, sets.size()));
        current_set     = hit;
        stale_refreshes = 0;
        checked_words++;
        void'(pending.pop_front());
      end
    endfunction

    // Store history known to the bench, the evaluator must follow it
    static function automatic int latest_set();
      return sets.size() - 1;
    endfunction

    // ==========================================================================
    // Sample stimulus and output monitor
    // ==========================================================================

    static function automatic logic [95:0] next_sample();
      logic [95:0] word;
      int          index;
      case (source)
        SRC_ZERO: word = '0;
        SRC_TONE: word = tone_table[(smp_edges - tone_origin) & 511];
        SRC_FILE_TONE: word = file_tone[(smp_edges - tone_origin) & 511];
        SRC_VECTORS: begin
          index = smp_edges - vector_start;
          if (index >= 0 && index < 4096)
            word = vector_in[index];
          else
            word = {$urandom, $urandom, $urandom};
        end
        default: word = {$urandom, $urandom, $urandom};
      endcase
      return word;
    endfunction

    static function automatic void observe_output();
      int    edge_index = smp_edges;
      int    index;
      word_t word;

      if (cor_valid === 1'b1) begin
        valid_words++;
        word.x     = input_history[(edge_index - latency) & 63];
        word.y     = cor_data;
        word.cycle = edge_index;

        // Reapply after a restart
        if (restart_open && edge_index > restart_edge) begin
          int cycles = edge_index - restart_edge;
          restart_open       = 1'b0;
          restart_check_edge = edge_index;
          if (cycles > worst_reapply)
            worst_reapply = cycles;
          note($sformatf("reapply after restart at smp edge %0d: %0d cycles", restart_edge, cycles));
          if (cycles > restart_limit)
            fail($sformatf("reapply took %0d sample cycles, limit %0d", cycles, restart_limit));
        end

        pending.push_back(word);
        drain();

        // Marker for the latency figure
        if (marker_edge >= 0 && marker_latency < 0 && cor_data == marker_expect)
          marker_latency = edge_index - marker_edge;
      end else if (restart_open && !restart_late_reported && edge_index - restart_edge > restart_limit) begin
        restart_late_reported = 1'b1;
        fail($sformatf("cor_valid still low %0d cycles after the restart at smp edge %0d",
                       edge_index - restart_edge, restart_edge));
      end

      // Converter vectors
      if (source == SRC_VECTORS && vector_start >= 0) begin
        index = edge_index - latency - vector_start;
        if (index >= 0 && index < 4096) begin
          vector_checked++;
          if (cor_valid !== 1'b1)
            fail($sformatf("cor_valid low for vector %0d", index));
          else if (cor_data !== vector_out[index]) begin
            if (vector_checked - 1 < 10 || errors < 20)
              fail($sformatf("vector %0d: cor_data %h, expected %h", index, cor_data, vector_out[index]));
            else
              errors++;
          end
        end
      end
    endfunction

    // ==========================================================================
    // AXI4-Lite master
    // ==========================================================================

    // Every signal changes at the falling edge of reg_clk. A handshake takes
    // place at the next rising edge exactly when valid and ready are both seen
    // high at the falling edge, because ready only changes at rising edges.

    static task automatic axi_aw(input logic [11:0] address, input int delay, input int resets,
                          output int handshake);
      int waited = 0;
      handshake = -1;
      repeat (delay) @(negedge reg_clk);
      drive_s_axi_awaddr  = address;
      drive_s_axi_awvalid = 1'b1;
      while (reg_reset_count == resets) begin
        if (s_axi_awready === 1'b1) begin
          handshake          = reg_edges + 1;
          pending_write_edge = handshake;
          @(negedge reg_clk);
          if (reg_reset_count != resets)
            handshake = -1;
          break;
        end
        if (++waited > AXI_TIMEOUT) begin
          fail($sformatf("AW handshake for %h timed out", address));
          break;
        end
        @(negedge reg_clk);
      end
      drive_s_axi_awvalid = 1'b0;
    endtask

    static task automatic axi_w(input logic [31:0] data, input logic [3:0] strobe, input int delay,
                         input int resets, output int handshake);
      int waited = 0;
      handshake = -1;
      repeat (delay) @(negedge reg_clk);
      drive_s_axi_wdata  = data;
      drive_s_axi_wstrb  = strobe;
      drive_s_axi_wvalid = 1'b1;
      while (reg_reset_count == resets) begin
        if (s_axi_wready === 1'b1) begin
          handshake = reg_edges + 1;
          @(negedge reg_clk);
          if (reg_reset_count != resets)
            handshake = -1;
          break;
        end
        if (++waited > AXI_TIMEOUT) begin
          fail("W handshake timed out");
          break;
        end
        @(negedge reg_clk);
      end
      drive_s_axi_wvalid = 1'b0;
    endtask

    static task automatic axi_b(input int delay, input int resets, output bit ok, output int handshake);
      int waited = 0;
      int held   = 0;
      ok        = 1'b0;
      handshake = -1;
      while (reg_reset_count == resets) begin
        if (s_axi_bvalid === 1'b1) begin
          if (held >= delay) begin
            drive_s_axi_bready = 1'b1;
            handshake    = reg_edges + 1;
            @(negedge reg_clk);
            drive_s_axi_bready = 1'b0;
            ok = (reg_reset_count == resets);
            break;
          end
          held++;
        end else if (held > 0) begin
          fail("BVALID fell before its handshake");
          held = 0;
        end
        if (++waited > AXI_TIMEOUT) begin
          fail("write response timed out");
          break;
        end
        @(negedge reg_clk);
      end
      drive_s_axi_bready = 1'b0;
    endtask

    static task automatic axi_ar(input logic [11:0] address, input int delay, input int resets,
                          output int handshake);
      int waited = 0;
      handshake = -1;
      repeat (delay) @(negedge reg_clk);
      drive_s_axi_araddr  = address;
      drive_s_axi_arvalid = 1'b1;
      while (reg_reset_count == resets) begin
        if (s_axi_arready === 1'b1) begin
          handshake = reg_edges + 1;
          @(negedge reg_clk);
          if (reg_reset_count != resets)
            handshake = -1;
          break;
        end
        if (++waited > AXI_TIMEOUT) begin
          fail($sformatf("AR handshake for %h timed out", address));
          break;
        end
        @(negedge reg_clk);
      end
      drive_s_axi_arvalid = 1'b0;
    endtask

    static task automatic axi_r(input int delay, input int resets, output logic [31:0] data,
                         output bit ok, output int handshake);
      int          waited = 0;
      int          held   = 0;
      logic [31:0] first;
      ok        = 1'b0;
      data      = '0;
      handshake = -1;
      while (reg_reset_count == resets) begin
        if (s_axi_rvalid === 1'b1) begin
          if (held == 0)
            first = s_axi_rdata;
          else if (s_axi_rdata !== first)
            fail("RDATA changed while RVALID was held");
          if (held >= delay) begin
            drive_s_axi_rready = 1'b1;
            data         = s_axi_rdata;
            handshake    = reg_edges + 1;
            @(negedge reg_clk);
            drive_s_axi_rready = 1'b0;
            ok = (reg_reset_count == resets);
            break;
          end
          held++;
        end else if (held > 0) begin
          fail("RVALID fell before its handshake");
          held = 0;
        end
        if (++waited > AXI_TIMEOUT) begin
          fail("read data timed out");
          break;
        end
        @(negedge reg_clk);
      end
      drive_s_axi_rready = 1'b0;
    endtask

    static task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data,
                                 input logic [3:0] strobe, input int aw_delay, input int w_delay,
                                 input int b_delay, output bit ok, output int write_edge);
      int resets;
      int aw_edge;
      int w_edge;
      int b_edge;
      @(negedge reg_clk);
      resets = reg_reset_count;
      fork
        axi_aw(address, aw_delay, resets, aw_edge);
        axi_w(data, strobe, w_delay, resets, w_edge);
      join
      ok         = 1'b0;
      write_edge = (aw_edge > w_edge) ? aw_edge : w_edge;
      if (aw_edge < 0 || w_edge < 0)
        return;
      axi_b(b_delay, resets, ok, b_edge);
    endtask

    static task automatic axi_read_raw(input logic [11:0] address, input int ar_delay, input int r_delay,
                                output logic [31:0] data, output bit ok, output int read_edge);
      int resets;
      int r_edge;
      @(negedge reg_clk);
      resets = reg_reset_count;
      ok     = 1'b0;
      data   = '0;
      axi_ar(address, ar_delay, resets, read_edge);
      if (read_edge < 0)
        return;
      axi_r(r_delay, resets, data, ok, r_edge);
    endtask

    // ==========================================================================
    // Register model
    // ==========================================================================

    static function automatic void model_reset();
      model_ctrl       = 32'h0;
      model_cal_cfg    = {7'd0, 9'd37, 12'd0, 4'd1};
      model_irq_enable = 32'h0;
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 0; k < 7; k++)
          shadow_model[lane][k] = 0;
    endfunction

    static function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] result = old_value;
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          result[8 * b +: 8] = data[8 * b +: 8];
      return result;
    endfunction

    static function automatic void model_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] merged;
      int          offset;
      address[1:0] = 2'b00;
      if (address == ADDR_CTRL)
        model_ctrl = merge(model_ctrl, data, strobe) & 32'h1;
      else if (address == ADDR_IRQ_ENABLE)
        model_irq_enable = merge(model_irq_enable, data, strobe) & 32'hF;
      else if (address == ADDR_CAL_CFG) begin
        merged = merge(model_cal_cfg, data, strobe) & 32'h01FF_000F;
        if ((strobe[2] || strobe[3]) && !merged[16]) begin
          merged[24:16] = model_cal_cfg[24:16];
          bin_errors_expected++;
        end
        model_cal_cfg = merged;
      end else if (address >= ADDR_SHADOW && address < ADDR_SHADOW + 12'h100) begin
        offset = int'(address - ADDR_SHADOW);
        if ((offset % 32) / 4 < order - 1) begin
          int lane = offset / 32;
          int k    = (offset % 32) / 4 + 2;
          merged = merge(32'(shadow_model[lane][k]), data, strobe);
          shadow_model[lane][k] = int'(signed'(merged[17:0]));
        end
      end
    endfunction

    static function automatic logic [31:0] model_read(logic [11:0] address, coef_set_t store);
      int offset;
      address[1:0] = 2'b00;
      if (address == ADDR_ID)
        return {16'h4844, 8'h01, 4'h0, 4'(order)};
      if (address == ADDR_CTRL)
        return model_ctrl;
      if (address == ADDR_CAL_CFG)
        return model_cal_cfg;
      if (address == ADDR_IRQ_ENABLE)
        return model_irq_enable;
      if (address >= ADDR_SHADOW && address < ADDR_SHADOW + 12'h100) begin
        offset = int'(address - ADDR_SHADOW);
        if ((offset % 32) / 4 < order - 1)
          return 32'(shadow_model[offset / 32][(offset % 32) / 4 + 2]);
        return 32'h0;
      end
      if (address >= ADDR_ACTIVE && address < ADDR_ACTIVE + 12'h100) begin
        offset = int'(address - ADDR_ACTIVE);
        if ((offset % 32) / 4 < order - 1)
          return 32'(coef(store, offset / 32, (offset % 32) / 4 + 2));
        return 32'h0;
      end
      return 32'h0;
    endfunction

    static task automatic bus_access(input request_t request, output logic [31:0] data, output bit ok);
      int id = requests_issued++;
      requests.push_back(request);
      wait (requests_done > id);
      data = result_data[id];
      ok   = result_ok[id];
      result_data.delete(id);
      result_ok.delete(id);
    endtask

    static task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe = 4'hF, input int aw_delay = 0,
                             input int w_delay = 0, input int b_delay = 0);
      request_t    request;
      logic [31:0] unused;
      bit          ok;
      request = '{1'b1, address, data, strobe, aw_delay, w_delay, b_delay};
      bus_access(request, unused, ok);
    endtask

    static task automatic reg_write_checked(input logic [11:0] address, input logic [31:0] data,
                                     output bit ok);
      request_t    request;
      logic [31:0] unused;
      request = '{1'b1, address, data, 4'hF, $urandom_range(2), $urandom_range(2), $urandom_range(2)};
      bus_access(request, unused, ok);
    endtask

    static task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output bit ok,
                            input int r_delay = 0);
      request_t request;
      request = '{1'b0, address, 32'h0, 4'h0, 0, 0, r_delay};
      bus_access(request, data, ok);
    endtask

    static task automatic check_read(input logic [11:0] address, input logic [31:0] expected,
                              input string what, input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      bit          ok;
      reg_read(address, data, ok);
      if (!ok)
        fail($sformatf("%s: read of %h did not complete", what, address));
      else if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: %h reads %h, expected %h", what, address, data & mask, expected & mask));
    endtask

    static task automatic read_status(output logic [31:0] status);
      bit ok;
      reg_read(ADDR_STATUS, status, ok);
      if (!ok)
        status = '1;
    endtask

    // COEF_ACTIVE read as one set, repeated while ITER_COUNT moves
    static task automatic read_store(output coef_set_t set, output bit ok);
      logic [31:0] status_first;
      logic [31:0] status_last;
      logic [31:0] data;
      bit          read_ok;
      int          resets;
      for (int attempt = 0; attempt < 4; attempt++) begin
        resets = reg_reset_count;
        set    = identity_set();
        ok     = 1'b1;
        read_status(status_first);
        for (int lane = 0; lane < LANES; lane++)
          for (int k = 2; k <= order; k++) begin
            reg_read(active_addr(lane, k), data, read_ok);
            ok &= read_ok;
            if (data[31:17] != {15{data[17]}})
              fail($sformatf("COEF_ACTIVE[%0d][%0d] reads %h, not sign-extended", lane, k, data));
            set = put_coef(set, lane, k, int'(data));
          end
        read_status(status_last);
        if (ok && resets == reg_reset_count && status_first[31:16] == status_last[31:16])
          return;
      end
      ok = 1'b0;
    endtask

    static task automatic expect_store(input coef_set_t expected, input string what);
      coef_set_t set;
      bit        ok;
      read_store(set, ok);
      if (!ok)
        fail($sformatf("%s: COEF_ACTIVE could not be read", what));
      else if (set != expected) begin
        fail($sformatf("%s: COEF_ACTIVE differs from the expected set", what));
        note($sformatf("  seen    %s", set_text(set)));
        note($sformatf("  expected%s", set_text(expected)));
      end
    endtask

    static task automatic write_shadow(input coef_set_t set, input bit all_terms);
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 2; k <= order; k++)
          if (all_terms || k == 2 || coef(set, lane, k) != shadow_model[lane][k])
            reg_write(shadow_addr(lane, k), 32'(coef(set, lane, k)));
    endtask

    // Software commit, the new store content joins the history
    static task automatic software_commit();
      reg_write(ADDR_COMMIT, 32'h1);
      add_set(shadow_set());
    endtask

    static task automatic wait_load_idle(input string what);
      logic [31:0] status;
      for (int poll = 0; poll < 100; poll++) begin
        read_status(status);
        if (status[2:1] == 2'b00)
          return;
      end
      fail($sformatf("%s: COMMIT_PENDING or LOAD_BUSY stuck at 1", what));
    endtask

    // ==========================================================================
    // Waits
    // ==========================================================================

    static task automatic wait_smp(input int cycles);
      repeat (cycles) @(negedge smp_grid);
    endtask

    static task automatic wait_reg(input int cycles);
      repeat (cycles) @(negedge reg_clk);
    endtask

    // Waiting on the counters themselves avoids a race with their update
    static task automatic wait_cal_edges(input int target);
      wait (cal_edges >= target);
    endtask

    static task automatic wait_active(input int target);
      wait (cal_active >= target);
    endtask

    static task automatic wait_tone_phase(input int phase);
      do
        @(negedge smp_grid);
      while (((smp_edges - tone_origin) & 511) != phase);
    endtask

    static task automatic wait_iterations(input int count, input int limit_cycles, input string what);
      int start = cal_edges;
      while (iter_done_count < count) begin
        @(negedge reg_clk);
        if (cal_edges - start > limit_cycles) begin
          fail($sformatf("%s: no ITER_DONE within %0d calibration cycles", what, limit_cycles));
          return;
        end
      end
    endtask

    // Applied set after the dust settles
    static task automatic expect_applied(input coef_set_t store, input string what);
      int start = checked_words;
      wait_smp(2 * latency + 60);
      if (checked_words - start < 40)
        fail($sformatf("%s: only %0d valid outputs in %0d cycles", what, checked_words - start,
                       2 * latency + 60));
      if (sets[current_set] != store)
        fail($sformatf("%s: the evaluator does not apply the store's set", what));
    endtask

    // ==========================================================================
    // Resets and clock control
    // ==========================================================================

    // The set committed when the domain stopped is the oldest one allowed
    static function automatic void note_smp_restart(int limit, int min_set);
      restart_open          = 1'b1;
      restart_edge          = smp_edges;
      restart_min_set       = min_set;
      restart_limit         = limit;
      restart_late_reported = 1'b0;
      restart_count++;
    endfunction

    static function automatic void note_reg_reset();
      reg_reset_count++;
      model_reset();
      add_set(identity_set());
    endfunction

    // Minimum length is two cycles of the slowest clock reset
    static task automatic reset_pulse(input reset_kind_t kind, input int limit = REAPPLY_LIMIT);
      real length;
      int  committed;
      bit  smp = (kind == KIND_SMP || kind == KIND_ALL);
      bit  cal = (kind == KIND_CAL || kind == KIND_ALL);
      bit  rg  = (kind == KIND_REG || kind == KIND_ALL);
      length = rg ? 2.0 * REG_PERIOD : (cal ? 2.0 * CAL_PERIOD : 2.0 * smp_period);
      if (smp) begin
        drive_smp_rst_n = 1'b0;
        smp_reset_count++;
      end
      if (cal) begin
        drive_cal_rst_n = 1'b0;
        cal_reset_count++;
      end
      if (rg) begin
        drive_reg_rst_n = 1'b0;
        note_reg_reset();
      end
      committed = latest_set();
      #(length);
      drive_smp_rst_n = 1'b1;
      drive_cal_rst_n = 1'b1;
      drive_reg_rst_n = 1'b1;
      if (smp)
        note_smp_restart(limit, committed);
    endtask

    // Longer calibration reset that also lets the capture writer settle
    static task automatic cal_reset_long();
      @(negedge cal_clk);
      drive_cal_rst_n = 1'b0;
      cal_reset_count++;
      repeat (10) @(negedge cal_clk);
      drive_cal_rst_n = 1'b1;
    endtask

    // smp_clk_valid falls after the last edge and rises before the next one
    static task automatic smp_clock_stop(input int gap_cycles);
      @(negedge smp_grid);
      smp_enable    = 1'b0;
      stop_committed = latest_set();
      #(smp_period * 0.75);
      drive_smp_clk_valid = 1'b0;
      repeat (gap_cycles) @(negedge smp_grid);
    endtask

    static task automatic smp_clock_restart(input int limit = REAPPLY_LIMIT);
      @(negedge smp_grid);
      #(smp_period * 0.25);
      drive_smp_clk_valid = 1'b1;
      smp_enable    = 1'b1;
      note_smp_restart(limit, stop_committed);
    endtask

    static task automatic smp_clock_gap(input int gap_cycles);
      smp_clock_stop(gap_cycles);
      smp_clock_restart();
    endtask

    // Stop request, returns the acknowledge latency in cal_clk cycles or -1
    static task automatic stop_request(input int limit, output int ack_latency);
      int start = cal_edges;
      drive_cal_stop_req = 1'b1;
      ack_latency  = -1;
      while (cal_edges - start <= limit) begin
        @(negedge cal_clk);
        if (cal_stop_ack === 1'b1) begin
          ack_latency = cal_edges - start;
          return;
        end
      end
    endtask

    // The clock is stopped only with the acknowledge high and restarted
    // before the request falls
    static task automatic stop_clock_and_release(input int stopped_cycles);
      if (cal_stop_ack !== 1'b1)
        fail("bench error: cal_clk stop without cal_stop_ack");
      else if (stopped_cycles > 0) begin
        cal_enable = 1'b0;
        #(stopped_cycles * CAL_PERIOD);
        cal_enable = 1'b1;
        repeat (2) @(posedge cal_clk);
      end
      stop_release();
    endtask

    static task automatic stop_release();
      int start = cal_edges;
      drive_cal_stop_req = 1'b0;
      while (cal_stop_ack === 1'b1) begin
        @(negedge cal_clk);
        if (cal_edges - start > 8) begin
          fail("cal_stop_ack did not fall after cal_stop_req fell");
          return;
        end
      end
    endtask

    // ==========================================================================
    // Background processes
    // ==========================================================================

    static task automatic irq_service();
      logic [31:0] status;
      bit          ok;
      int          stamp_active;
      int          stamp_edges;
      forever begin
        @(negedge reg_clk);
        #1;
        if (!irq_service_on || reg_irq !== 1'b1 || reg_rst_n !== 1'b1)
          continue;
        stamp_active = irq_rose ? irq_rise_active : cal_active;
        stamp_edges  = irq_rose ? irq_rise_edges : cal_edges;
        irq_rose     = 1'b0;
        reg_read(ADDR_IRQ_STATUS, status, ok);
        if (!ok)
          continue;
        if (status[3:0] != 0)
          reg_write(ADDR_IRQ_STATUS, status, 4'h1);
        if (status[IRQ_ITER_DONE]) begin
          iter_done_count++;
          last_iter_done_active = stamp_active;
          last_iter_done_edges  = stamp_edges;
          note($sformatf("ITER_DONE (%0d)", iter_done_count));
        end
        if (status[IRQ_CAL_ABORT]) begin
          cal_abort_count++;
          note($sformatf("CAL_ABORT (%0d)", cal_abort_count));
        end
        if (status[IRQ_CAL_DROP]) begin
          cal_drop_count++;
          note($sformatf("CAL_DROP (%0d)", cal_drop_count));
        end
        if (status[IRQ_BIN_ERR])
          bin_err_count++;
      end
    endtask

    // Learns sets that calibration committed
    static task automatic store_watcher();
      coef_set_t set;
      bit        ok;
      forever begin
        wait (refresh_wanted);
        read_store(set, ok);
        if (ok && set != sets[latest_set()]) begin
          add_set(set);
          note($sformatf("learned committed set %0d from COEF_ACTIVE", latest_set()));
        end else
          stale_refreshes++;
        refresh_wanted = 1'b0;
        drain();
        wait_reg(4);
      end
    endtask

    // Shadow writes and read-back throughout a run
    static task automatic register_traffic();
      logic [31:0] data;
      bit          ok;
      int          lane;
      int          k;
      int          value;
      int          resets;
      while (traffic_on) begin
        lane  = $urandom_range(LANES - 1);
        k     = 2 + $urandom_range(order - 2);
        value = $signed($urandom_range(262143)) - 131072;
        reg_write_checked(shadow_addr(lane, k), 32'(value), ok);
        if (ok)
          traffic_writes++;
        if ($urandom_range(2) == 0) begin
          lane   = $urandom_range(LANES - 1);
          k      = 2 + $urandom_range(order - 2);
          resets = reg_reset_count;
          reg_read(shadow_addr(lane, k), data, ok, $urandom_range(2));
          if (ok && resets == reg_reset_count) begin
            traffic_reads++;
            if (data !== 32'(shadow_model[lane][k]))
              fail($sformatf("COEF_SHADOW[%0d][%0d] reads %h, last accepted write %h", lane, k,
                             data, 32'(shadow_model[lane][k])));
          end
        end
        wait_reg(4 + $urandom_range(12));
      end
    endtask

    static task automatic check_all_shadows(input string what);
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 2; k <= order; k++)
          check_read(shadow_addr(lane, k), 32'(shadow_model[lane][k]), what);
    endtask

    // ==========================================================================
    // Stimulus tables
    // ==========================================================================

    // Coherent tone at bin 37 of the 512-cycle lane sequence, with a
    // different polynomial distortion in every lane
    static function automatic void build_tone();
      real pi = 3.14159265358979;
      real v;
      real d;
      int  q;
      for (int cycle = 0; cycle < 512; cycle++)
        for (int lane = 0; lane < LANES; lane++) begin
          v = 0.7 * $sin(2.0 * pi * 37.0 * real'(8 * cycle + lane) / 4096.0);
          d = v + (0.020 + 0.002 * lane) * v * v - (0.010 - 0.001 * lane) * v * v * v;
          q = int'(d * 2047.0);
          if (q > 2047)
            q = 2047;
          if (q < -2048)
            q = -2048;
          tone_table[cycle][12 * lane +: 12] = q[11:0];
        end
    endfunction

    static function automatic bit file_present(string path);
      int fd = $fopen(path, "r");
      if (fd == 0) begin
        fail($sformatf("test case file %s is missing", path));
        return 1'b0;
      end
      $fclose(fd);
      return 1'b1;
    endfunction

    // ==========================================================================
    // Power-up
    // ==========================================================================

    static task automatic power_up();
      logic [31:0] id;
      bit          ok;
      bit          min_resets = $test$plusargs("min_resets");

      // All resets together, the register domain released first to read ORDER.
      // With +min_resets each is released at its minimum length instead.
      #1;
      if (min_resets) begin
        // Asserted clear of every clock edge, so that each reset spans
        // exactly two rising edges of its own clock
        @(posedge smp_clk);
        @(negedge reg_clk);
        #2.5;
      end
      drive_smp_rst_n = 1'b0;
      drive_cal_rst_n = 1'b0;
      drive_reg_rst_n = 1'b0;
      model_reset();
      if (min_resets) begin
        fork
          #(2.0 * smp_period) drive_smp_rst_n = 1'b1;
          #(2.0 * CAL_PERIOD) drive_cal_rst_n = 1'b1;
          #(2.0 * REG_PERIOD) drive_reg_rst_n = 1'b1;
        join
        reset_acted = 1'b1;
        note($sformatf("resets held for their minimum length (smp_rst_n %0.1f ns, cal_rst_n %0.1f ns, reg_rst_n %0.1f ns), first reapply not timed",
                       2.0 * smp_period, 2.0 * CAL_PERIOD, 2.0 * REG_PERIOD));
      end else begin
        wait_reg(4);
        reset_acted = 1'b1;
        wait_reg(1);
        drive_reg_rst_n = 1'b1;
      end

      reg_read(ADDR_ID, id, ok);
      if (!ok || id[31:16] != 16'h4844 || id[15:8] != 8'h01 || id[7:4] != 4'h0
          || id[3:0] < 3 || id[3:0] > 6) begin
        fail($sformatf("ID reads %h", id));
        finish_bench();
      end
      order   = id[3:0];
      latency = 2 * order;
      note($sformatf("ID %h, ORDER %0d", id, order));

      sets.delete();
      add_set(identity_set());
      current_set = 0;
      monitor_on  = 1'b1;
      if (!min_resets) begin
        @(negedge cal_clk);
        drive_cal_rst_n = 1'b1;
        @(negedge smp_grid);
        drive_smp_rst_n = 1'b1;
        note_smp_restart(REAPPLY_LIMIT, 0);
      end
      wait_smp(REAPPLY_LIMIT + 4);
    endtask

    static task automatic start_services();
      irq_service_on = 1'b1;
      fork
        irq_service();
        store_watcher();
      join_none
    endtask

    // ==========================================================================
    // Run: workload
    // ==========================================================================

    static task automatic run_workload();
      int   first_edges;
      int   window_start;
      int   window_valid;
      int   iteration_cycles;
      logic [31:0] status;
      real  per_cycle;

      build_tone();
      source = SRC_TONE;
      power_up();
      open_sets = 1'b1;
      start_services();
      reg_write(ADDR_IRQ_ENABLE, 32'hB);

      // Marker through the evaluator with the identity set applied
      marker_word = 96'h7FF_800_123_EDC_5A5_A5A_001_FFF;
      wait_smp(4);
      marker_pending = 1'b1;
      wait_smp(4 * latency);
      if (marker_latency < 0)
        fail("marker never appeared on cor_data");
      else if (marker_latency != latency)
        fail($sformatf("latency %0d cycles, specified %0d", marker_latency, latency));

      // Sustained stream while calibration iterates. The window opens and
      // closes just after a falling edge of the grid, once that edge's valid
      // word is counted, so it holds whole sample cycles whatever the
      // register-clock instant at which the iterations end.
      @(negedge smp_grid);
      #1;
      window_start = smp_edges;
      window_valid = valid_words;
      reg_write(ADDR_CTRL, 32'h1);
      wait_iterations(1, 2 * ITERATION_LIMIT, "workload");
      first_edges = last_iter_done_edges;
      read_status(status);
      if (status[31:16] != 1)
        fail($sformatf("ITER_COUNT %0d after the first ITER_DONE", status[31:16]));
      wait_iterations(2, 2 * ITERATION_LIMIT, "workload");
      iteration_cycles = last_iter_done_edges - first_edges;
      read_status(status);
      if (status[31:16] != 2)
        fail($sformatf("ITER_COUNT %0d after the second ITER_DONE", status[31:16]));
      if (status[0] != 1'b1)
        fail("STATUS.CAL_ACTIVE low while calibration iterates");
      if (iteration_cycles > ITERATION_LIMIT)
        fail($sformatf("iteration takes %0d calibration cycles, limit %0d", iteration_cycles,
                       ITERATION_LIMIT));
      if (cal_abort_count != 0 || cal_drop_count != 0)
        fail("CAL_ABORT or CAL_DROP during an undisturbed workload");

      @(negedge smp_grid);
      #1;
      per_cycle = 8.0 * real'(valid_words - window_valid) / real'(smp_edges - window_start);
      if (valid_words - window_valid != smp_edges - window_start)
        fail($sformatf("cor_valid low in %0d of %0d cycles", smp_edges - window_start
                       - (valid_words - window_valid), smp_edges - window_start));
      reg_write(ADDR_CTRL, 32'h0);

      if (valid_words - window_valid == smp_edges - window_start)
        $display("FIGURE samples_per_cycle 8");
      else
        $display("FIGURE samples_per_cycle %0.3f", per_cycle);
      $display("FIGURE latency_cycles %0d", marker_latency);
      $display("FIGURE iteration_cycles %0d", iteration_cycles);
      $display("FIGURE order %0d", order);
    endtask

    // ==========================================================================
    // Run: evaluator
    // ==========================================================================

    static task automatic run_evaluator();
      string     prefix;
      logic [17:0] coef_file [40];
      coef_set_t set;
      coef_set_t next;

      power_up();
      prefix = $sformatf("tests/cases/eval_o%0d", order);
      if (!file_present({prefix, "_coef.hex"}) || !file_present({prefix, "_in.hex"})
          || !file_present({prefix, "_out.hex"}))
        return;
      $readmemh({prefix, "_coef.hex"}, coef_file);
      $readmemh({prefix, "_in.hex"}, vector_in);
      $readmemh({prefix, "_out.hex"}, vector_out);

      // Vector set by software commit
      set = identity_set();
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 2; k <= order; k++)
          set = put_coef(set, lane, k, int'(signed'(coef_file[lane * (order - 1) + k - 2])));
      write_shadow(set, 1'b1);
      check_all_shadows("shadow read-back");
      software_commit();
      wait_load_idle("vector set commit");
      expect_store(set, "vector set commit");
      expect_applied(set, "vector set commit");

      // Stream the converter vectors
      @(negedge smp_clk);
      vector_start = smp_edges + 1;
      source       = SRC_VECTORS;
      wait_smp(4096 + latency + 4);
      if (vector_checked != 4096)
        fail($sformatf("%0d of 4096 vectors compared", vector_checked));
      note($sformatf("%0d converter vectors compared bit for bit", vector_checked));
      source = SRC_RANDOM;

      // Back-to-back commits while the stream runs
      for (int round = 0; round < 4; round++) begin
        next = random_set(1 << (13 + round));
        write_shadow(next, 1'b1);
        software_commit();
        if (round % 2 == 1) begin
          next = random_set(1 << 15);
          write_shadow(next, 1'b0);
          software_commit();
        end
        wait_load_idle("back-to-back commit");
        expect_applied(next, "back-to-back commit");
      end
      expect_store(next, "last commit");
    endtask

    // ==========================================================================
    // Run: calibration
    // ==========================================================================

    static task automatic run_calibration();
      string       prefix;
      logic [17:0] expect_file [40];
      int          tolerance;
      int          fd;
      int          worst;
      int          difference;
      coef_set_t   result;
      bit          ok;

      power_up();
      prefix = $sformatf("tests/cases/cal_o%0d", order);
      if (!file_present({prefix, "_tone.hex"}) || !file_present({prefix, "_expect.hex"})
          || !file_present({prefix, "_tolerance.txt"}))
        return;
      $readmemh({prefix, "_tone.hex"}, file_tone);
      $readmemh({prefix, "_expect.hex"}, expect_file);
      fd = $fopen({prefix, "_tolerance.txt"}, "r");
      if ($fscanf(fd, "%d", tolerance) != 1) begin
        fail("tolerance file does not hold a decimal integer");
        $fclose(fd);
        return;
      end
      $fclose(fd);

      tone_origin = smp_edges + 1;
      source      = SRC_FILE_TONE;
      open_sets   = 1'b1;
      start_services();
      reg_write(ADDR_CAL_CFG, {7'd0, 9'd37, 12'd0, 4'd0});
      check_read(ADDR_CAL_CFG, {7'd0, 9'd37, 12'd0, 4'd0}, "CAL_CFG");
      reg_write(ADDR_IRQ_ENABLE, 32'hB);
      reg_write(ADDR_CTRL, 32'h1);
      wait_iterations(1, 2 * ITERATION_LIMIT, "calibration");
      match_first({prefix, "_first.hex"}, "TONE_BIN 37, MU_SHIFT 0");
      wait_iterations(CAL_ITERATIONS, (CAL_ITERATIONS + 1) * ITERATION_LIMIT, "calibration");
      reg_write(ADDR_CTRL, 32'h0);
      read_store(result, ok);
      if (!ok)
        fail("COEF_ACTIVE could not be read after calibration");

      worst = 0;
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 2; k <= order; k++) begin
          difference = coef(result, lane, k) - int'(signed'(expect_file[lane * (order - 1) + k - 2]));
          if (difference < 0)
            difference = -difference;
          if (difference > worst)
            worst = difference;
          if (difference > tolerance)
            fail($sformatf("lane %0d c%0d: %0d after %0d iterations, expected %0d within %0d",
                           lane, k, coef(result, lane, k), CAL_ITERATIONS,
                           int'(signed'(expect_file[lane * (order - 1) + k - 2])), tolerance));
        end
      note($sformatf("calibration result within %0d LSB of the model (tolerance %0d)", worst,
                     tolerance));

      // Damped iterations at bin 259, each from the identity set
      wait_cal_idle("calibration");
      reg_write(ADDR_CAL_CFG, {7'd0, 9'd259, 12'd0, 4'd2});
      check_read(ADDR_CAL_CFG, {7'd0, 9'd259, 12'd0, 4'd2}, "CAL_CFG damped");
      for (int round = 0; round < DAMPED_ROUNDS; round++) begin
        write_shadow(identity_set(), 1'b1);
        software_commit();
        wait_load_idle("identity commit");
        expect_store(identity_set(), "identity commit");
        if (round == 0)
          normal_step_abort();
        single_iteration("damped iteration");
        match_first({prefix, "_damped_first.hex"}, "TONE_BIN 259, MU_SHIFT 2");
      end

      // Bin 111 gives a system that shows small errors of the divider
      reg_write(ADDR_CAL_CFG, {7'd0, 9'd111, 12'd0, 4'd2});
      check_read(ADDR_CAL_CFG, {7'd0, 9'd111, 12'd0, 4'd2}, "CAL_CFG bin 111");
      write_shadow(identity_set(), 1'b1);
      software_commit();
      wait_load_idle("identity commit");
      single_iteration("bin 111 iteration");
      match_first({prefix, "_bin111_first.hex"}, "TONE_BIN 111, MU_SHIFT 2");

      // A divider error shows at some capture offsets only, so the later
      // rounds start a quarter of the tone period apart
      for (int round = 1; round < BIN111_ROUNDS; round++) begin
        write_shadow(identity_set(), 1'b1);
        software_commit();
        wait_load_idle("identity commit");
        wait_tone_phase(round * 512 / BIN111_ROUNDS);
        single_iteration("bin 111 iteration");
        match_first({prefix, "_bin111_first.hex"}, "TONE_BIN 111, MU_SHIFT 2");
      end

      if (cal_abort_count != 1 || cal_drop_count != 0)
        fail($sformatf("%0d CAL_ABORT and %0d CAL_DROP during calibration, expected one abort",
                       cal_abort_count, cal_drop_count));
    endtask

    // First commit from identity against the model's set for every capture
    // offset. The capture may start anywhere in the 512-cycle stimulus, and
    // the exact result depends on where, so one offset must match exactly.
    static task automatic match_first(input string path, input string what);
      coef_set_t   result;
      logic [31:0] status;
      bit          ok;
      int          base;
      int          hits;
      int          matched_offset;
      int          nearest;
      int          nearest_offset;
      int          differences;
      int          fd;

      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail($sformatf("%s: no case file %s", what, path));
        return;
      end
      $fclose(fd);
      $readmemh(path, first_table);

      read_store(result, ok);
      read_status(status);
      if (!ok) begin
        fail($sformatf("%s: COEF_ACTIVE could not be read", what));
        return;
      end
      if (status[31:16] != 16'(iter_done_count))
        fail($sformatf("%s: ITER_COUNT %0d while reading the first commit, %0d ITER_DONE seen",
                       what, status[31:16], iter_done_count));

      hits        = 0;
      matched_offset    = -1;
      nearest        = LANES * MAX_TERMS + 1;
      nearest_offset = -1;
      for (int offset = 0; offset < 512; offset++) begin
        base        = offset * LANES * (order - 1);
        differences = 0;
        for (int lane = 0; lane < LANES; lane++)
          for (int k = 2; k <= order; k++)
            if (result[lane * MAX_TERMS + k - 2] != first_table[base + lane * (order - 1) + k - 2])
              differences++;
        if (differences == 0) begin
          hits++;
          if (matched_offset < 0)
            matched_offset = offset;
        end
        if (differences < nearest) begin
          nearest        = differences;
          nearest_offset = offset;
        end
      end

      if (hits == 0) begin
        fail($sformatf("%s: first commit equals the model at no capture offset (nearest offset %0d, %0d coefficients differ)",
                       what, nearest_offset, nearest));
        note($sformatf("  seen    %s", set_text(result)));
      end else
        note($sformatf("%s: first commit equals the model at capture offset %0d (%0d of 512 offsets match)",
                       what, matched_offset, hits));
    endtask

    // Sample-clock stop 30 cycles into the normal-equation step. The step is
    // found with stop probes, the one that ends more than 95% of the measure
    // length after the previous boundary being MEASURE. The iteration that
    // follows must not depend on where the aborted one stopped reading.
    static task automatic normal_step_abort();
      int measure_floor = (order - 1) * 512 * ((order + 1) / 2) * 95 / 100;
      int previous      = -1;
      int latency_ack;
      int aborts        = cal_abort_count;
      int commits       = iter_done_count;
      bit found         = 1'b0;

      reg_write(ADDR_CTRL, 32'h1);
      for (int probe = 0; probe < 12 && !found; probe++) begin
        stop_request(12000, latency_ack);
        if (latency_ack < 0) begin
          fail("normal-step abort: no cal_stop_ack within 12000 cycles");
          stop_release();
          return;
        end
        found = previous >= 0 && cal_edges - previous > measure_floor;
        if (found)
          note($sformatf("normal-step abort: measure step ended %0d cycles after the previous boundary",
                         cal_edges - previous));
        if (!found)
          stop_release();
        previous = cal_edges;
      end
      if (!found) begin
        fail("normal-step abort: measure step not found");
        stop_release();
        return;
      end

      // CAL_RUN falls while paused, so the abort leaves calibration idle
      reg_write(ADDR_CTRL, 32'h0);
      stop_release();
      wait_cal_edges(cal_edges + 30);
      smp_clock_gap(8);
      wait_reg(80);
      if (cal_abort_count == aborts)
        fail("normal-step abort: no CAL_ABORT after the sample clock stop");
      if (iter_done_count != commits)
        fail("normal-step abort: the aborted iteration committed");
      wait_cal_idle("normal-step abort");
    endtask

    // One iteration with CAL_RUN dropped as soon as it has started
    static task automatic single_iteration(input string what);
      logic [31:0] status;
      int          commits = iter_done_count;
      reg_write(ADDR_CTRL, 32'h1);
      for (int poll = 0; poll < 200; poll++) begin
        read_status(status);
        if (status[0])
          break;
      end
      reg_write(ADDR_CTRL, 32'h0);
      if (!status[0])
        fail($sformatf("%s: STATUS.CAL_ACTIVE never rose", what));
      wait_iterations(commits + 1, 2 * ITERATION_LIMIT, what);
      wait_cal_idle(what);
      if (iter_done_count != commits + 1)
        fail($sformatf("%s: %0d commits, expected one", what, iter_done_count - commits));
    endtask

    static task automatic wait_cal_idle(input string what);
      logic [31:0] status;
      int          start = cal_edges;
      reg_write(ADDR_CTRL, 32'h0);
      do begin
        wait_reg(20);
        read_status(status);
      end while (status[0] && cal_edges - start < 2 * ITERATION_LIMIT);
      if (status[0])
        fail($sformatf("%s: STATUS.CAL_ACTIVE still high after CAL_RUN fell", what));
      wait_reg(40);
    endtask

    // An iteration aborted mid-solve would have committed well before the
    // deadline, and a new iteration cannot commit that soon
    static task automatic no_commit_check(input int deadline, input string what, input bit register_reset);
      int          commits = iter_done_count;
      int          drops   = cal_drop_count;
      logic [31:0] status;
      background_checks++;
      wait_active(deadline);
      if (iter_done_count != commits || cal_drop_count != drops)
        fail($sformatf("%s: a commit request reached the store after the abort", what));
      if (register_reset) begin
        read_status(status);
        if (status[31:16] != 0)
          fail($sformatf("%s: ITER_COUNT %0d", what, status[31:16]));
        expect_store(identity_set(), what);
      end
      background_checks--;
    endtask

    static task automatic expect_abort(input int aborts, input string what);
      wait_active(cal_active + 200);
      if (cal_abort_count == aborts)
        fail($sformatf("%s did not abort the iteration", what));
    endtask

    static task automatic restart_calibration();
      reg_write(ADDR_IRQ_ENABLE, 32'hB);
      reg_write(ADDR_CTRL, 32'h1);
    endtask

    static task automatic run_clock_stop();
      int boundaries[$];
      int start;
      int latency_ack;
      int capture_probe;
      int normal_end;
      int solve_end;
      int mid_solve;
      int to_commit;
      int event_time;
      int aborts;
      int measure_floor;

      build_tone();
      source = SRC_TONE;
      power_up();

      // The measure step is (ORDER - 1) passes of 512 x ceil(ORDER / 2) cycles
      measure_floor = (order - 1) * 512 * ((order + 1) / 2) * 95 / 100;
      open_sets = 1'b1;
      start_services();
      reg_write(ADDR_IRQ_ENABLE, 32'hB);
      traffic_on = 1'b1;
      fork
        register_traffic();
      join_none

      // Iteration 1: a stop request at every step boundary finds the steps.
      // The request after the snapshot lands in the first cycles of the capture.
      reg_write(ADDR_CTRL, 32'h1);
      start         = cal_active;
      capture_probe = -1;
      normal_end    = -1;
      for (int probe = 0; probe < 12; probe++) begin
        stop_request(12000, latency_ack);
        if (latency_ack < 0) begin
          fail("no cal_stop_ack within 12000 cycles");
          break;
        end
        boundaries.push_back(cal_active - start);
        note($sformatf("step boundary at %0d, acknowledge after %0d cycles", cal_active - start,
                       latency_ack));
        if (probe == capture_probe) begin
          if (latency_ack < 400)
            fail($sformatf("stop acknowledged %0d cycles after a request at the capture start",
                           latency_ack));

          // Sample reset while cal_clk is stopped
          cal_enable = 1'b0;
          wait_smp(6);
          reset_pulse(KIND_SMP);
          wait_smp(20);
          cal_enable = 1'b1;
          repeat (2) @(posedge cal_clk);
          stop_release();
        end else
          stop_clock_and_release($urandom_range(2, 10));
        if (capture_probe < 0 && cal_active - start >= 6)
          capture_probe = probe + 1;
        if (probe >= 1 && boundaries[probe] - boundaries[probe - 1] > measure_floor) begin
          stop_request(12000, latency_ack);
          normal_end = cal_active - start;
          note($sformatf("normal-equation step ends at %0d", normal_end));
          stop_clock_and_release(3);
          break;
        end
      end
      if (normal_end < 0 || iter_done_count > 0) begin
        fail("measure and normal-equation steps not found in the first iteration");
        finish_bench();
      end

      // Mid-solve events that do not abort
      wait_active(start + normal_end + 300);
      reset_pulse(KIND_SMP);
      wait_active(start + normal_end + 600);
      stop_request(12000, latency_ack);
      solve_end = cal_active - start;
      stop_clock_and_release(20);
      wait_iterations(1, ITERATION_LIMIT, "first iteration");
      to_commit = last_iter_done_active - start;
      // Aborting events go 100 cycles into the solve, which keeps the three
      // iterations they cost as short as possible
      mid_solve = normal_end + 100;
      note($sformatf("first iteration: ITER_DONE at %0d, solve from %0d to %0d", to_commit, normal_end,
                     solve_end));
      if (to_commit < solve_end)
        fail("the stop requested 600 cycles into the solve was acknowledged after the commit");
      if (cal_abort_count != 0)
        fail("an event that must not abort aborted the first iteration");

      // Iteration 2: stop mid-capture with a sample reset while stopped,
      // then a register reset mid-solve
      start = last_iter_done_active;
      wait_active(start + 250);
      stop_request(12000, latency_ack);
      if (latency_ack < 100)
        fail($sformatf("stop requested mid-capture acknowledged after %0d cycles", latency_ack));
      cal_enable = 1'b0;
      wait_smp(5);
      reset_pulse(KIND_SMP);
      wait_smp(30);
      cal_enable = 1'b1;
      repeat (2) @(posedge cal_clk);
      stop_release();
      wait_active(start + mid_solve);
      reset_pulse(KIND_REG);
      event_time = cal_active;
      fork
        no_commit_check(event_time + to_commit - mid_solve + 50, "register reset mid-solve", 1'b1);
      join_none
      restart_calibration();

      // Iteration 3: sample clock stop mid-solve
      start  = cal_active;
      aborts = cal_abort_count;
      wait_active(start + mid_solve);
      smp_clock_gap(25);
      event_time = cal_active;
      fork
        no_commit_check(event_time + to_commit - mid_solve + 50, "sample clock stop mid-solve", 1'b0);
      join_none
      expect_abort(aborts, "sample clock stop mid-solve");

      // Iteration 4: calibration reset mid-solve, not reported as CAL_ABORT
      aborts = cal_abort_count;
      wait_active(event_time + mid_solve);
      reset_pulse(KIND_CAL);
      event_time = cal_active;
      fork
        no_commit_check(event_time + to_commit - mid_solve + 50, "calibration reset mid-solve", 1'b0);
      join_none
      wait_active(event_time + 200);
      if (cal_abort_count != aborts)
        fail("a calibration reset was reported as CAL_ABORT");

      // Iteration 5: sample reset mid-capture
      aborts = cal_abort_count;
      wait_active(event_time + 250);
      reset_pulse(KIND_SMP);
      start = cal_active;
      expect_abort(aborts, "sample reset mid-capture");

      // Iteration 6: calibration reset mid-capture
      wait_active(start + 250);
      reset_pulse(KIND_CAL);
      start = cal_active;

      // Iteration 7: sample clock stop mid-capture, then a calibration stop
      // requested while smp_clk is still stopped
      wait_active(start + 250);
      aborts = cal_abort_count;
      smp_clock_stop(10);
      stop_request(400, latency_ack);
      if (latency_ack < 0)
        fail("no cal_stop_ack while smp_clk is stopped after a mid-capture stop");
      else
        stop_clock_and_release(10);
      smp_clock_restart();
      start = cal_active;
      expect_abort(aborts, "sample clock stop mid-capture");

      // Iteration 8: register reset mid-capture
      wait_active(start + 250);
      reset_pulse(KIND_REG);
      restart_calibration();
      expect_store(identity_set(), "register reset mid-capture");

      // Final read-back while the last no-commit check waits
      traffic_on = 1'b0;
      wait_reg(40);
      check_all_shadows("shadow read-back at the end");
      wait (background_checks == 0);
      note($sformatf("%0d shadow writes and %0d read-backs in the background", traffic_writes,
                     traffic_reads));
      $display("FIGURE reapply_cycles %0d", worst_reapply);
      $display("FIGURE stop_run_cycles %0d", int'($realtime / smp_period));
      if ($realtime / smp_period > 50000.0)
        fail("clock-stop run longer than 50000 sample cycles");
    endtask

    // ==========================================================================
    // Run: bin175
    // ==========================================================================

    // Harmonic 3 of bin 175 lands on bin 13, close to DC, where the recurrence
    // builds up the DC part of the powers. s2 is then large at the COS product,
    // so an error in a low bit of an engine's COS copy moves the first commit
    // of its lanes. MU_SHIFT stays 0 so that no change is rounded away.
    static task automatic run_bin175();
      first_commit_rounds("bin175", 175, identity_set(), BIN175_ROUNDS, "bin 175", "TONE_BIN 175, MU_SHIFT 0");
    endtask

    // ==========================================================================
    // Run: large_start
    // ==========================================================================

    // A committed set with c2 near 1.0 and c4 at 0.5 puts a second harmonic
    // near full scale on the corrected tone. The right-hand side b_0 then
    // reaches 2^31, so the solver works with non-negative exponents, which
    // the small sets of the other runs never give.
    static task automatic run_large_start();
      coef_set_t start = identity_set();
      for (int lane = 0; lane < LANES; lane++) begin
        start = put_coef(start, lane, 2, LARGE_C2);
        if (order >= 4)
          start = put_coef(start, lane, 4, LARGE_C4);
      end
      first_commit_rounds("large", 37, start, LARGE_ROUNDS, "large start",
                          "large start set, TONE_BIN 37, MU_SHIFT 0");
    endtask

    // Single iterations on the file tone with MU_SHIFT 0, each from the start
    // set and matched against cal_o{ORDER}_{case_name}_first.hex. The rounds start
    // at tone phases evenly spread, so that they capture at different offsets.
    static task automatic first_commit_rounds(input string case_name, input int tone_bin, input coef_set_t start,
                                              input int rounds, input string run, input string what);
      string prefix;
      string commit_name = (start == identity_set()) ? "identity commit" : {run, " commit"};

      power_up();
      prefix = $sformatf("tests/cases/cal_o%0d", order);
      if (!file_present({prefix, "_tone.hex"}) || !file_present({prefix, "_", case_name, "_first.hex"}))
        return;
      $readmemh({prefix, "_tone.hex"}, file_tone);

      tone_origin = smp_edges + 1;
      source      = SRC_FILE_TONE;
      open_sets   = 1'b1;
      start_services();
      reg_write(ADDR_CAL_CFG, {7'd0, 9'(tone_bin), 12'd0, 4'd0});
      check_read(ADDR_CAL_CFG, {7'd0, 9'(tone_bin), 12'd0, 4'd0}, $sformatf("CAL_CFG bin %0d", tone_bin));
      reg_write(ADDR_IRQ_ENABLE, 32'hB);

      // Power-up leaves the identity set, so a first round from it commits nothing
      for (int round = 0; round < rounds; round++) begin
        if (round > 0 || start != identity_set()) begin
          write_shadow(start, 1'b1);
          software_commit();
          wait_load_idle(commit_name);
          expect_store(start, commit_name);
        end
        if (round > 0)
          wait_tone_phase(round * 512 / rounds);
        single_iteration({run, " iteration"});
        match_first({prefix, "_", case_name, "_first.hex"}, what);
      end

      if (cal_abort_count != 0 || cal_drop_count != 0)
        fail($sformatf("%0d CAL_ABORT and %0d CAL_DROP in the %s run, expected none",
                       cal_abort_count, cal_drop_count, run));
    endtask

    // ==========================================================================
    // Run: resets
    // ==========================================================================

    // Reset kinds named by their domains
    static function automatic string kind_name(reset_kind_t kind);
      case (kind)
        KIND_SMP: return "smp_rst_n";
        KIND_CAL: return "cal_rst_n";
        KIND_REG: return "reg_rst_n";
        default:  return "all resets";
      endcase
    endfunction

    // Access in the first cycle after the reset ends. AR is raised right
    // after the release and must be accepted once the synchronizer lets go.
    static task automatic first_access(input reset_kind_t kind);
      logic [31:0] data;
      bit          ok;
      int          read_edge;
      int          release_edge;
      bus.get(1);
      release_edge = reg_edges;
      axi_read_raw(ADDR_ID, 0, 0, data, ok, read_edge);
      bus.put(1);
      if (!ok || data[31:16] != 16'h4844)
        fail($sformatf("first access after %s failed", kind_name(kind)));
      else if (read_edge - release_edge > 5)
        fail($sformatf("first access after %s accepted %0d cycles after the release",
                       kind_name(kind), read_edge - release_edge));
    endtask

    // Commit with the reset placed a number of reg_clk cycles after the
    // commit edge. AW and W go together, so the write edge is known at once.
    static task automatic load_sample(input reset_kind_t kind, input int position);
      coef_set_t next;
      coef_set_t expected;
      bit        ok;
      int        write_edge;

      next = random_set(1 << 15);
      write_shadow(next, 1'b0);
      wait_load_idle("load sweep");
      next = shadow_set();
      bus.get(1);
      pending_write_edge = -1;
      fork
        axi_write_raw(ADDR_COMMIT, 32'h1, 4'hF, 0, 0, 0, ok, write_edge);
        begin
          wait (pending_write_edge >= 0);
          if (position < 0) begin
            // Reset before the commit edge, the commit lands only if the
            // register domain is not in reset
            #($urandom_range(1, 9) * 1.0);
            fork
              begin
                wait (reg_edges >= pending_write_edge);
                if (kind == KIND_SMP)
                  add_set(next);
              end
            join_none
          end else begin
            wait (reg_edges >= pending_write_edge);
            add_set(next);
            wait (reg_edges >= pending_write_edge + position);
            #($urandom_range(1, 19) * 1.0);
          end
          reset_pulse(kind, (kind == KIND_ALL) ? 200 : REAPPLY_LIMIT);
        end
      join
      bus.put(1);
      note($sformatf("%s %0d cycles after the commit edge", kind_name(kind), position));
      first_access(kind);
      expected = (kind == KIND_REG || kind == KIND_ALL) ? identity_set() : next;
      wait_load_idle("load sweep");
      expect_store(expected, $sformatf("%s %0d cycles into a load", kind_name(kind), position));
      expect_applied(expected, $sformatf("%s %0d cycles into a load", kind_name(kind), position));
    endtask

    // Calibration start with the reset placed a number of cal_clk cycles after
    // the CAL_RUN write edge, across the snapshot and the capture request
    static task automatic start_sample(input reset_kind_t kind, input int position, input coef_set_t store,
                                input bit full_check);
      bit          ok;
      int          write_edge;
      int          base;
      logic [31:0] status;
      coef_set_t   expected;

      bus.get(1);
      pending_write_edge = -1;
      fork
        axi_write_raw(ADDR_CTRL, 32'h1, 4'hF, 0, 0, 0, ok, write_edge);
        begin
          wait (pending_write_edge >= 0);
          wait (reg_edges >= pending_write_edge);
          base = cal_edges;
          wait_cal_edges(base + position);
          #($urandom_range(1, 9) * 1.0);
          reset_pulse(kind, (kind == KIND_ALL) ? 200 : REAPPLY_LIMIT);
        end
      join
      bus.put(1);
      if (ok)
        model_write(ADDR_CTRL, 32'h1, 4'hF);
      first_access(kind);

      // Stop calibration again
      reg_write(ADDR_CTRL, 32'h0);
      cal_reset_long();
      wait_reg(8);
      read_status(status);
      if (status[31:16] != 0)
        fail($sformatf("ITER_COUNT %0d after %s at +%0d", status[31:16], kind_name(kind), position));
      expected = (kind == KIND_REG || kind == KIND_ALL) ? identity_set() : store;
      if (full_check) begin
        expect_store(expected, $sformatf("%s at +%0d of an iteration start", kind_name(kind), position));
        expect_applied(expected, $sformatf("%s at +%0d of an iteration start", kind_name(kind), position));
      end
    endtask

    static task automatic run_resets();
      reset_kind_t kinds[3] = '{KIND_REG, KIND_SMP, KIND_ALL};
      reset_kind_t all_kinds[4] = '{KIND_CAL, KIND_REG, KIND_SMP, KIND_ALL};
      coef_set_t   store;

      power_up();
      source = SRC_RANDOM;

      // Load sweep, one cycle before the commit edge to past the load
      foreach (kinds[i])
        for (int position = -1; position <= 14; position++)
          load_sample(kinds[i], position);

      // Snapshot and capture-request sweep
      foreach (all_kinds[i])
        for (int position = 0; position <= 40; position++) begin
          if (all_kinds[i] != KIND_CAL && position % 2 == 1)
            continue;
          if (all_kinds[i] == KIND_REG || all_kinds[i] == KIND_ALL || position == 0) begin
            write_shadow(random_set(1 << 15), 1'b0);
            software_commit();
            wait_load_idle("start sweep");
          end
          store = sets[latest_set()];
          start_sample(all_kinds[i], position, store,
                       all_kinds[i] == KIND_REG || all_kinds[i] == KIND_ALL || position % 8 == 0);
        end
    endtask

    // ==========================================================================
    // Run: commit_resets
    // ==========================================================================

    // Every sample starts from the identity set with the tone aligned to the
    // calibration reset release, so every clean iteration commits the same set.
    static task automatic aligned_start();
      drive_cal_rst_n = 1'b0;
      cal_reset_count++;
      repeat (10) @(posedge cal_clk);
      while (tick % 8 != 0)
        @(posedge cal_clk);
      #2;
      drive_cal_rst_n   = 1'b1;
      tone_origin = smp_edges + 3;
    endtask

    static task automatic return_to_identity();
      reg_write(ADDR_CTRL, 32'h0);
      cal_reset_long();
      wait_load_idle("return to identity");
      software_commit();
      wait_load_idle("return to identity");
      wait_reg(20);
    endtask

    static task automatic run_commit_resets();
      int          release_active;
      int          to_commit;
      int          commits;
      coef_set_t   clean;
      coef_set_t   seen;
      bit          ok;
      logic [31:0] status;
      int          expected_count;

      build_tone();
      source = SRC_TONE;
      power_up();
      open_sets = 1'b1;
      start_services();
      reg_write(ADDR_IRQ_ENABLE, 32'hB);

      // Clean reference iteration
      reg_write(ADDR_CTRL, 32'h1);
      aligned_start();
      release_active = cal_active;
      wait_iterations(1, 2 * ITERATION_LIMIT, "reference iteration");
      to_commit = last_iter_done_active - release_active;
      read_store(clean, ok);
      note($sformatf("clean iteration: ITER_DONE %0d cycles after the release", to_commit));
      expected_count = 1;

      // Calibration reset in every cal_clk cycle around the commit,
      // register reset in every reg_clk cycle
      for (int kind = 0; kind < 2; kind++)
        for (int offset = -18; offset <= 4; offset++) begin
          if (kind == 1 && offset % 2 != 0)
            continue;
          return_to_identity();
          reg_write(ADDR_CTRL, 32'h1);
          add_set(clean);
          commits = iter_done_count;
          aligned_start();
          release_active = cal_active;
          wait_active(release_active + to_commit + offset);
          #($urandom_range(1, 9) * 1.0);
          reset_pulse(kind == 0 ? KIND_CAL : KIND_REG);
          if (kind == 1) begin
            reg_write(ADDR_IRQ_ENABLE, 32'hB);
            expected_count = 0;
          end
          wait_reg(200);
          read_store(seen, ok);
          read_status(status);
          if (kind == 0) begin
            if (seen != clean && seen != identity_set())
              fail($sformatf("cal_rst_n at %0d from the commit: store holds a mixed set", offset));
            if (seen == clean)
              expected_count++;
            if (status[31:16] != expected_count)
              fail($sformatf("cal_rst_n at %0d from the commit: ITER_COUNT %0d, expected %0d", offset,
                             status[31:16], expected_count));
          end else begin
            if (seen != identity_set())
              fail($sformatf("reg_rst_n at %0d from the commit: store is not the identity set", offset));
            if (status[31:16] != 0)
              fail($sformatf("reg_rst_n at %0d from the commit: ITER_COUNT %0d", offset, status[31:16]));
          end
          note($sformatf("%s at %0d from the commit: %s", kind == 0 ? "cal_rst_n" : "reg_rst_n", offset,
                         seen == clean ? "committed" : "not committed"));
          expect_applied(seen, "after a reset around the commit");
        end
    endtask

    // ==========================================================================
    // Run: axi
    // ==========================================================================

    static task automatic run_axi();
      logic [31:0] data;
      logic [31:0] old_value;
      bit          ok;
      bit          ok_read;
      int          write_edge;
      int          read_edge;
      int          b_edge;
      int          second_edge;
      int          resets;
      int          aborts;
      int          waited;
      coef_set_t   store;
      logic [11:0] unmapped[6] = '{12'h01C, 12'h020, 12'h0FC, 12'h300, 12'h7FC, 12'hFFC};

      power_up();
      source = SRC_RANDOM;

      // Reset values
      check_read(ADDR_ID, {16'h4844, 8'h01, 4'h0, 4'(order)}, "ID");
      check_read(ADDR_ID | 12'h003, {16'h4844, 8'h01, 4'h0, 4'(order)}, "ID, low address bits");
      check_read(ADDR_CTRL, 32'h0, "CTRL reset");
      check_read(ADDR_CAL_CFG, {7'd0, 9'd37, 12'd0, 4'd1}, "CAL_CFG reset");
      check_read(ADDR_STATUS, 32'h0, "STATUS reset");
      check_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
      check_read(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
      check_read(ADDR_COMMIT, 32'h0, "COMMIT");
      for (int lane = 0; lane < LANES; lane++)
        for (int slot = 0; slot < 8; slot++) begin
          check_read(ADDR_SHADOW + 12'(32 * lane + 4 * slot), 32'h0, "COEF_SHADOW reset");
          check_read(ADDR_ACTIVE + 12'(32 * lane + 4 * slot), 32'h0, "COEF_ACTIVE reset");
        end
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hFFFF_FFFF);
        check_read(unmapped[i], 32'h0, "unmapped address");
      end

      // Shadow fields, sign extension and byte strobes
      reg_write(shadow_addr(0, 2), 32'h0003_FFFF);
      check_read(shadow_addr(0, 2), 32'hFFFF_FFFF, "negative coefficient");
      reg_write(shadow_addr(0, 2), 32'hFFFE_0000, 4'b1000);
      check_read(shadow_addr(0, 2), 32'hFFFF_FFFF, "strobe on byte 3 only");
      reg_write(shadow_addr(0, 2), 32'h0001_FFFF);
      check_read(shadow_addr(0, 2), 32'h0001_FFFF, "largest coefficient");
      reg_write(shadow_addr(1, 3), 32'h0000_00A5, 4'b0001);
      reg_write(shadow_addr(1, 3), 32'h0002_5A00, 4'b0110);
      check_read(shadow_addr(1, 3), model_read(shadow_addr(1, 3), identity_set()), "byte strobes");
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 2; k <= order; k++)
          reg_write(shadow_addr(lane, k), $urandom, 4'(1 + $urandom_range(14)));
      for (int lane = 0; lane < LANES; lane++)
        for (int slot = order - 1; slot < 8; slot++) begin
          reg_write(ADDR_SHADOW + 12'(32 * lane + 4 * slot), 32'h0001_2345);
          check_read(ADDR_SHADOW + 12'(32 * lane + 4 * slot), 32'h0, "unmapped shadow slot");
        end
      check_all_shadows("shadow after strobed writes");

      // Read-only registers
      reg_write(ADDR_ID, 32'h0);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_write(active_addr(2, 2), 32'h0001_0000);
      check_read(ADDR_ID, {16'h4844, 8'h01, 4'h0, 4'(order)}, "ID after a write");
      check_read(ADDR_STATUS, 32'h0, "STATUS after a write");
      check_read(active_addr(2, 2), 32'h0, "COEF_ACTIVE after a write");

      // COMMIT: bit 0 only, no strobe no commit
      reg_write(ADDR_COMMIT, 32'h1, 4'h0);
      reg_write(ADDR_COMMIT, 32'hFFFF_FFFE);
      wait_reg(30);
      expect_store(identity_set(), "COMMIT without bit 0");
      software_commit();
      wait_load_idle("software commit");
      store = shadow_set();
      expect_store(store, "software commit");
      expect_applied(store, "software commit");
      check_read(ADDR_COMMIT, 32'h0, "COMMIT reads 0");

      // AW before W, W before AW, response back-pressure
      bus.get(1);
      axi_write_raw(shadow_addr(3, 2), 32'h0000_1111, 4'hF, 0, 4, 0, ok, write_edge);
      if (ok) model_write(shadow_addr(3, 2), 32'h0000_1111, 4'hF);
      axi_write_raw(shadow_addr(3, 2), 32'h0000_2222, 4'hF, 5, 0, 0, ok, write_edge);
      if (ok) model_write(shadow_addr(3, 2), 32'h0000_2222, 4'hF);
      bus.put(1);
      check_read(shadow_addr(3, 2), 32'h0000_2222, "W before AW");

      // A second write offered while B is held must wait for the B handshake
      bus.get(1);
      @(negedge reg_clk);
      resets = reg_reset_count;
      fork
        axi_aw(shadow_addr(4, 2), 0, resets, write_edge);
        axi_w(32'h0000_3333, 4'hF, 0, resets, read_edge);
      join
      fork
        axi_b(6, resets, ok, b_edge);
        begin
          wait_reg(1);
          axi_aw(shadow_addr(4, 3), 0, resets, second_edge);
        end
      join
      if (second_edge >= 0 && second_edge <= b_edge)
        fail("AW accepted while a write response was outstanding");
      axi_w(32'h0000_4444, 4'hF, 0, resets, read_edge);
      axi_b(0, resets, ok, b_edge);
      bus.put(1);
      model_write(shadow_addr(4, 2), 32'h0000_3333, 4'hF);
      model_write(shadow_addr(4, 3), 32'h0000_4444, 4'hF);
      check_read(shadow_addr(4, 2), 32'h0000_3333, "write under B back-pressure");
      check_read(shadow_addr(4, 3), 32'h0000_4444, "write after B back-pressure");

      // Read back-pressure, a second AR must wait for the R handshake
      bus.get(1);
      @(negedge reg_clk);
      resets = reg_reset_count;
      axi_ar(shadow_addr(4, 2), 0, resets, read_edge);
      fork
        axi_r(7, resets, data, ok, b_edge);
        begin
          wait_reg(1);
          axi_ar(shadow_addr(4, 3), 0, resets, second_edge);
        end
      join
      if (data !== 32'h0000_3333)
        fail($sformatf("read under R back-pressure returned %h", data));
      if (second_edge >= 0 && second_edge <= b_edge)
        fail("AR accepted while read data was outstanding");
      axi_r(0, resets, data, ok, b_edge);
      if (data !== 32'h0000_4444)
        fail($sformatf("second read returned %h", data));
      bus.put(1);

      // Read and write of one register at the same edge return the old value
      old_value = 32'(shadow_model[5][2]);
      bus.get(1);
      fork
        axi_write_raw(shadow_addr(5, 2), 32'h0000_0777, 4'hF, 0, 0, 0, ok, write_edge);
        axi_read_raw(shadow_addr(5, 2), 0, 0, data, ok_read, read_edge);
      join
      bus.put(1);
      if (write_edge != read_edge)
        fail($sformatf("same-edge test: write at %0d, read at %0d", write_edge, read_edge));
      else if (data !== old_value)
        fail($sformatf("read at the write edge returned %h, old value %h", data, old_value));
      model_write(shadow_addr(5, 2), 32'h0000_0777, 4'hF);
      check_read(shadow_addr(5, 2), 32'h0000_0777, "after the same-edge write");

      // Configuration fields and the even tone bin
      reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
      check_read(ADDR_CTRL, 32'h0, "CTRL upper bits");
      reg_write(ADDR_CAL_CFG, {7'h7F, 9'd101, 12'hFFF, 4'd7});
      check_read(ADDR_CAL_CFG, {7'd0, 9'd101, 12'd0, 4'd7}, "CAL_CFG odd bin");
      check_read(ADDR_IRQ_STATUS, 32'h0, "no BIN_ERR for an odd bin");
      check_read(ADDR_STATUS, 32'h0, "STATUS idle", 32'h0000_0007);
      if (reg_irq !== 1'b0)
        fail("reg_irq high with nothing pending");
      reg_write(ADDR_CAL_CFG, {7'd0, 9'd128, 12'd0, 4'd3});
      check_read(ADDR_CAL_CFG, {7'd0, 9'd101, 12'd0, 4'd3}, "even bin rejected, MU_SHIFT written");
      check_read(ADDR_IRQ_STATUS, 32'h4, "BIN_ERR after an even bin");
      wait_reg(3);
      if (reg_irq !== 1'b0)
        fail("reg_irq high with BIN_ERR disabled");
      reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFF4);
      check_read(ADDR_IRQ_ENABLE, 32'h4, "IRQ_ENABLE");
      wait_reg(3);
      if (reg_irq !== 1'b1)
        fail("reg_irq low with BIN_ERR pending and enabled");
      reg_write(ADDR_IRQ_STATUS, 32'h0);
      reg_write(ADDR_IRQ_STATUS, 32'h4, 4'h0);
      check_read(ADDR_IRQ_STATUS, 32'h4, "BIN_ERR kept by writes of 0");
      reg_write(ADDR_IRQ_STATUS, 32'h4);
      check_read(ADDR_IRQ_STATUS, 32'h0, "BIN_ERR cleared");
      wait_reg(3);
      if (reg_irq !== 1'b0)
        fail("reg_irq high after BIN_ERR was cleared");
      reg_write(ADDR_CAL_CFG, {7'd0, 9'd256, 12'd0, 4'd0}, 4'b1000);
      check_read(ADDR_CAL_CFG, {7'd0, 9'd357, 12'd0, 4'd3}, "TONE_BIN bit 8 alone");
      reg_write(ADDR_CAL_CFG, {7'd0, 9'd37, 12'd0, 4'd1});
      check_read(ADDR_IRQ_STATUS, 32'h0, "odd bin via all strobes");

      // CAL_ABORT from a sample reset mid-capture, CAL_DROP from a software
      // commit during an iteration
      reg_write(ADDR_IRQ_ENABLE, 32'hB);
      open_sets = 1'b1;
      start_services();
      reg_write(ADDR_CTRL, 32'h1);
      wait_reg(6);
      check_read(ADDR_STATUS, 32'h1, "CAL_ACTIVE", 32'h1);
      wait_cal_edges(cal_edges + 250);
      aborts = cal_abort_count;
      reset_pulse(KIND_SMP);
      wait_reg(100);
      if (cal_abort_count != aborts + 1)
        fail("no CAL_ABORT after a sample reset mid-capture");
      wait_cal_edges(cal_edges + 300);
      write_shadow(random_set(1 << 12), 1'b0);
      software_commit();
      waited = 0;
      while (cal_drop_count == 0 && iter_done_count == 0 && waited < ITERATION_LIMIT / 20) begin
        wait_reg(10);
        waited++;
      end
      if (cal_drop_count == 0)
        fail("no CAL_DROP after a software commit during an iteration");
      if (iter_done_count != 0)
        fail("calibration commit accepted after a software commit in the same iteration");
      read_status(data);
      if (data[31:16] != 0)
        fail("ITER_COUNT counts a dropped commit");
      reg_write(ADDR_CTRL, 32'h0);
      cal_reset_long();
      expect_store(shadow_set(), "after a dropped calibration commit");

      // Valids held through a register reset: no handshake while in reset,
      // then the access completes once the reset ends
      bus.get(1);
      @(negedge reg_clk);
      drive_reg_rst_n = 1'b0;
      note_reg_reset();
      drive_s_axi_araddr  = ADDR_CAL_CFG;
      drive_s_axi_arvalid = 1'b1;
      drive_s_axi_awaddr  = shadow_addr(6, 2);
      drive_s_axi_awvalid = 1'b1;
      drive_s_axi_wdata   = 32'h0000_0555;
      drive_s_axi_wstrb   = 4'hF;
      drive_s_axi_wvalid  = 1'b1;
      wait_reg(2);
      drive_reg_rst_n = 1'b1;
      resets = reg_reset_count;
      fork
        begin
          axi_aw(shadow_addr(6, 2), 0, resets, write_edge);
        end
        begin
          axi_w(32'h0000_0555, 4'hF, 0, resets, second_edge);
        end
        begin
          axi_ar(ADDR_CAL_CFG, 0, resets, read_edge);
          axi_r(0, resets, data, ok_read, b_edge);
        end
      join
      axi_b(0, resets, ok, b_edge);
      bus.put(1);
      if (data !== {7'd0, 9'd37, 12'd0, 4'd1})
        fail($sformatf("read held through reg_rst_n returned %h", data));
      model_write(shadow_addr(6, 2), 32'h0000_0555, 4'hF);
      check_read(shadow_addr(6, 2), 32'h0000_0555, "write held through reg_rst_n");
      check_read(shadow_addr(0, 2), 32'h0, "shadow cleared by reg_rst_n");
      expect_store(identity_set(), "store after reg_rst_n");
      expect_applied(identity_set(), "identity after reg_rst_n");
    endtask

    // ==========================================================================
    // Run: cases
    // ==========================================================================

    static task automatic run_cases();
      int          latency_ack;
      int          first_late;
      int          base;
      int          to_commit;
      int          solve_end;
      int          start;
      int          aborts;
      int          commits;
      int          drops;
      int          worst;
      int          difference;
      int          tolerance = 64;
      int          fd;
      string       prefix;
      coef_set_t   clean;
      coef_set_t   restarted;
      bit          ok;
      logic [31:0] status;

      build_tone();
      source = SRC_TONE;
      power_up();
      open_sets = 1'b1;
      start_services();
      reg_write(ADDR_IRQ_ENABLE, 32'hB);
      fd = $fopen($sformatf("tests/cases/cal_o%0d_tolerance.txt", order), "r");
      if (fd != 0) begin
        if ($fscanf(fd, "%d", tolerance) != 1)
          fail("tolerance file does not hold a decimal integer");
        $fclose(fd);
      end

      // Case 5: stop requested in the first cycles after the capture request.
      // The request moves one cycle at a time from the calibration reset
      // release. An acknowledge may come at IDLE or at the snapshot boundary,
      // both within 60 cycles of the release, or after the capture, which
      // needs 512 sample cycles (410 calibration cycles) once requested.
      reg_write(ADDR_CTRL, 32'h1);
      first_late = -1;
      for (int position = 0; position < 80; position++) begin
        bit late;
        cal_reset_long();
        base = cal_edges;
        wait_cal_edges(base + position);
        stop_request(1000, latency_ack);
        if (latency_ack < 0) begin
          late = 1'b1;
          cal_reset_long();
          stop_request(200, latency_ack);
          if (latency_ack < 0)
            fail("no cal_stop_ack after a calibration reset with the request held");
          stop_release();
        end else begin
          late = (position + latency_ack >= 410);
          if (position + latency_ack >= 60 && !late)
            fail($sformatf("stop requested %0d cycles after the start acknowledged after %0d cycles, during the capture",
                           position, latency_ack));
          stop_clock_and_release(2);
        end
        if (late && first_late < 0)
          first_late = position;
        if (!late && first_late >= 0)
          fail($sformatf("stop requested %0d cycles after the start acknowledged after %0d cycles",
                         position, latency_ack));
        if (first_late >= 0 && position >= first_late + 6)
          break;
      end
      if (first_late < 0)
        fail("no stop request waited for the capture");
      else
        note($sformatf("stop requests from %0d cycles after the start wait for the capture", first_late));

      // Case 1: smp_clk stopped mid-capture, then a calibration stop request
      // while smp_clk is still stopped
      cal_reset_long();
      base   = cal_edges;
      aborts = cal_abort_count;
      wait_cal_edges(base + 250);
      smp_clock_stop(8);
      stop_request(400, latency_ack);
      if (latency_ack < 0)
        fail("case 1: no cal_stop_ack while smp_clk is stopped");
      else
        stop_clock_and_release(5);
      smp_clock_restart();
      wait_reg(80);
      if (cal_abort_count == aborts)
        fail("case 1: no CAL_ABORT after the sample clock stop");

      // Clean reference iteration from identity
      return_to_identity();
      reg_write(ADDR_CTRL, 32'h1);
      aligned_start();
      start = cal_active;
      wait_iterations(iter_done_count + 1, 2 * ITERATION_LIMIT, "reference iteration");
      to_commit = last_iter_done_active - start;
      read_store(clean, ok);

      // Case 4: calibration reset mid-capture, then the next iteration at once.
      // It must not use the old capture. A stop probe placed in its solve step
      // finds the solve-to-commit boundary for case 3.
      return_to_identity();
      reg_write(ADDR_CTRL, 32'h1);
      aligned_start();
      start = cal_active;
      wait_active(start + 250);
      cal_reset_long();
      start   = cal_active;
      commits = iter_done_count;
      reg_write(ADDR_CTRL, 32'h1);
      wait_active(start + to_commit - 700);
      stop_request(2000, latency_ack);
      solve_end = cal_active - start;
      stop_clock_and_release(3);
      if (to_commit - solve_end > 60)
        fail($sformatf("case 4: stop probe acknowledged %0d cycles before ITER_DONE, not at the solve end",
                       to_commit - solve_end));
      wait_iterations(commits + 1, 2 * ITERATION_LIMIT, "case 4");
      read_store(restarted, ok);
      worst = 0;
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 2; k <= order; k++) begin
          difference = coef(restarted, lane, k) - coef(clean, lane, k);
          if (difference < 0)
            difference = -difference;
          if (difference > worst)
            worst = difference;
        end
      note($sformatf("case 4: commit after the restart differs by %0d LSB from a clean iteration", worst));
      if (worst > tolerance)
        fail($sformatf("case 4: commit after a mid-capture calibration reset differs by %0d LSB", worst));

      // Case 3: smp_clk_valid falls 0.5 ns before a cal_clk edge at the
      // solve-to-commit boundary. smp_clk stops two cycles earlier, so the
      // fall still lies inside the gap.
      return_to_identity();
      reg_write(ADDR_CTRL, 32'h1);
      aligned_start();
      start   = cal_active;
      aborts  = cal_abort_count;
      commits = iter_done_count;
      wait_active(start + solve_end - 4);
      @(negedge smp_grid);
      smp_enable     = 1'b0;
      stop_committed = latest_set();
      wait_active(start + solve_end - 2);
      #(CAL_PERIOD - 0.5);
      drive_smp_clk_valid = 1'b0;
      wait_smp(6);
      smp_clock_restart();
      wait_reg(200);
      if (cal_abort_count == aborts)
        fail("case 3: no CAL_ABORT after smp_clk_valid fell at the solve-to-commit boundary");
      if (iter_done_count != commits) begin
        note("case 3: the store had taken the commit request, checking that the set is complete");
        read_store(restarted, ok);
        if (restarted == identity_set())
          fail("case 3: ITER_DONE without a committed set");
      end

      // No hang: the next iteration reaches its commit, which a software
      // commit during the iteration turns into CAL_DROP
      drops = cal_drop_count;
      wait_active(cal_active + 2000);
      write_shadow(random_set(1 << 12), 1'b0);
      software_commit();
      base = cal_edges;
      while (cal_drop_count == drops && cal_edges - base < 2 * ITERATION_LIMIT)
        wait_reg(20);
      if (cal_drop_count == drops)
        fail("case 3: calibration did not reach another commit after the abort");
      reg_write(ADDR_CTRL, 32'h0);

      // Case 6: sample-clock stop in the update of the last solver phase.
      // CAL_RUN falls early, so calibration stays idle after the abort.
      write_shadow(identity_set(), 1'b1);
      return_to_identity();
      reg_write(ADDR_CTRL, 32'h1);
      aligned_start();
      start   = cal_active;
      aborts  = cal_abort_count;
      commits = iter_done_count;
      wait_active(start + 100);
      reg_write(ADDR_CTRL, 32'h0);

      // smp_clk stops first, so the fall of smp_clk_valid lies in the gap
      wait_active(start + solve_end - UPDATE_LEAD - 2);
      @(negedge smp_grid);
      smp_enable     = 1'b0;
      stop_committed = latest_set();
      wait_active(start + solve_end - UPDATE_LEAD);
      #(CAL_PERIOD / 2.0);
      drive_smp_clk_valid = 1'b0;
      wait_smp(6);
      smp_clock_restart();
      wait_reg(200);
      if (cal_abort_count == aborts)
        fail("case 6: no CAL_ABORT after the sample clock stop in the solver update");
      if (iter_done_count != commits)
        fail("case 6: the iteration aborted in the solver update committed");
      wait_cal_idle("case 6");

      // The next iteration from the identity set must follow with no
      // calibration reset in between, because that reset would clear the
      // update sequence that the abort left behind
      prefix = $sformatf("tests/cases/cal_o%0d", order);
      if (!file_present({prefix, "_tone.hex"}))
        return;
      $readmemh({prefix, "_tone.hex"}, file_tone);
      tone_origin = smp_edges + 1;
      source      = SRC_FILE_TONE;
      reg_write(ADDR_CAL_CFG, {7'd0, 9'd37, 12'd0, 4'd0});
      expect_store(identity_set(), "case 6");
      single_iteration("case 6");
      match_first({prefix, "_first.hex"}, "case 6: iteration after the abort in the update");
    endtask

    // ==========================================================================
    // Run: scan
    // ==========================================================================

    // AXI master on scan_clk, same timing rules as on reg_clk
    static task automatic scan_write(input logic [11:0] address, input logic [31:0] data);
      int waited = 0;
      bit aw_taken;
      bit w_taken;
      @(negedge scan_clk);
      drive_s_axi_awaddr  = address;
      drive_s_axi_wdata   = data;
      drive_s_axi_wstrb   = 4'hF;
      drive_s_axi_awvalid = 1'b1;
      drive_s_axi_wvalid  = 1'b1;
      while (drive_s_axi_awvalid || drive_s_axi_wvalid) begin
        aw_taken = drive_s_axi_awvalid && s_axi_awready === 1'b1;
        w_taken  = drive_s_axi_wvalid && s_axi_wready === 1'b1;
        @(negedge scan_clk);
        if (aw_taken)
          drive_s_axi_awvalid = 1'b0;
        if (w_taken)
          drive_s_axi_wvalid = 1'b0;
        if (++waited > AXI_TIMEOUT) begin
          fail($sformatf("capture mode: write to %h not accepted", address));
          drive_s_axi_awvalid = 1'b0;
          drive_s_axi_wvalid  = 1'b0;
          return;
        end
      end

      drive_s_axi_bready = 1'b1;
      while (s_axi_bvalid !== 1'b1) begin
        @(negedge scan_clk);
        if (++waited > AXI_TIMEOUT) begin
          fail($sformatf("capture mode: no write response for %h", address));
          break;
        end
      end
      @(negedge scan_clk);
      drive_s_axi_bready = 1'b0;
    endtask

    static task automatic scan_read(input logic [11:0] address, output logic [31:0] data);
      int waited = 0;
      data = '1;
      @(negedge scan_clk);
      drive_s_axi_araddr  = address;
      drive_s_axi_arvalid = 1'b1;
      while (s_axi_arready !== 1'b1) begin
        @(negedge scan_clk);
        if (++waited > AXI_TIMEOUT) begin
          fail($sformatf("capture mode: read of %h not accepted", address));
          drive_s_axi_arvalid = 1'b0;
          return;
        end
      end
      @(negedge scan_clk);
      drive_s_axi_arvalid = 1'b0;

      drive_s_axi_rready = 1'b1;
      while (s_axi_rvalid !== 1'b1) begin
        @(negedge scan_clk);
        if (++waited > AXI_TIMEOUT) begin
          fail($sformatf("capture mode: no read data for %h", address));
          drive_s_axi_rready = 1'b0;
          return;
        end
      end
      data = s_axi_rdata;
      @(negedge scan_clk);
      drive_s_axi_rready = 1'b0;
    endtask

    static task automatic scan_expect(input logic [11:0] address, input logic [31:0] expected,
                                      input string what);
      logic [31:0] data;
      scan_read(address, data);
      if (data !== expected)
        fail($sformatf("capture mode: %s reads %h, expected %h", what, data, expected));
    endtask

    // The roots are switched while every clock is low, so no domain sees a
    // short pulse. smp_clk and cal_clk are held low in capture mode because
    // the bench's own monitors count their edges.
    static task automatic switch_scan_mode(input bit mode);
      if (mode) begin
        smp_enable = 1'b0;
        @(negedge smp_grid);
      end
      while (scan_clk || reg_clk || cal_clk || smp_clk)
        #0.5;
      scan_en       = 1'b0;
      scan_mode     = mode;
      cal_enable    = !mode;
      smp_enable    = !mode;
      scan_check_on = mode;
    endtask

    // Capture mode (scan_mode 1, scan_en 0) after a functional start. Register
    // file, store load, evaluator and stop handshake run on scan_clk alone.
    static task automatic run_scan();
      coef_set_t   set;
      logic [95:0] samples [64];
      logic [127:0] expected;
      logic [31:0] data;
      int          compared;
      int          waited;

      power_up();

      // A unit behind a closed clock gate is reset only by a falling edge of
      // the domain reset, which a random start may have skipped
      cal_reset_long();
      wait_load_idle("reset load");
      monitor_on = 1'b0;
      switch_scan_mode(1'b1);
      repeat (4) @(negedge scan_clk);
      note("capture mode entered");

      // Register file
      scan_expect(ADDR_ID, {16'h4844, 8'h01, 4'h0, 4'(order)}, "ID");
      scan_expect(ADDR_STATUS, 32'h0, "STATUS");
      set = random_set(40000);
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 2; k <= order; k++)
          scan_write(shadow_addr(lane, k), 32'(coef(set, lane, k)));
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 2; k <= order; k++)
          scan_expect(shadow_addr(lane, k), 32'(coef(set, lane, k)),
                      $sformatf("COEF_SHADOW[%0d][%0d]", lane, k));

      // Commit and load into the evaluator
      scan_write(ADDR_COMMIT, 32'h1);
      waited = 0;
      do begin
        scan_read(ADDR_STATUS, data);
        waited++;
      end while (data[2:1] != 2'b00 && waited < 100);
      if (data[2:1] != 2'b00)
        fail($sformatf("capture mode: STATUS %h, the commit was not loaded", data));
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 2; k <= order; k++)
          scan_expect(active_addr(lane, k), 32'(coef(set, lane, k)),
                      $sformatf("COEF_ACTIVE[%0d][%0d]", lane, k));
      add_set(set);

      // Evaluator: one random word per scan_clk cycle
      compared = 0;
      for (int cycle = 0; cycle < 256; cycle++) begin
        @(negedge scan_clk);
        if (cycle >= latency) begin
          expected = model_word(samples[(cycle - latency) & 63], set);
          if (cor_valid !== 1'b1 || cor_data !== expected) begin
            if (compared < 4 || errors < 20)
              fail($sformatf("capture mode: cycle %0d cor_valid %b cor_data %h, expected %h",
                             cycle, cor_valid, cor_data, expected));
          end
          compared++;
        end
        samples[cycle & 63] = {$urandom, $urandom, $urandom};
        adc_data = samples[cycle & 63];
      end
      note($sformatf("capture mode: %0d output words compared", compared));

      // Stop handshake on the scan_clk root
      for (int round = 0; round < 3; round++) begin
        repeat (round) @(negedge scan_clk);
        drive_cal_stop_req = 1'b1;
        waited = 0;
        while (cal_stop_ack !== 1'b1 && waited < 16) begin
          @(negedge scan_clk);
          waited++;
        end
        if (cal_stop_ack !== 1'b1)
          fail("capture mode: no cal_stop_ack within 16 scan_clk cycles");
        scan_expect(ADDR_STATUS, 32'h0, "STATUS while paused");
        drive_cal_stop_req = 1'b0;
        waited = 0;
        while (cal_stop_ack === 1'b1 && waited < 16) begin
          @(negedge scan_clk);
          waited++;
        end
        if (cal_stop_ack !== 1'b0)
          fail("capture mode: cal_stop_ack did not fall");
      end

      // Back to functional clocks, the set must still be applied
      switch_scan_mode(1'b0);
      note("capture mode left");
      wait_smp(2 * latency + 4);
      monitor_on = 1'b1;
      wait_smp(200);
      expect_store(set, "after capture mode");
    endtask
  endclass

  // ==========================================================================
  // Processes
  // ==========================================================================

  initial begin
    smp_clk       = 1'b0;
    cal_clk       = 1'b0;
    reg_clk       = 1'b0;
    scan_clk      = 1'b0;
    smp_clk_valid = 1'b1;
    drive_smp_clk_valid = 1'b1;
    smp_rst_n     = 1'b1;
    drive_smp_rst_n = 1'b1;
    cal_rst_n     = 1'b1;
    drive_cal_rst_n = 1'b1;
    reg_rst_n     = 1'b1;
    drive_reg_rst_n = 1'b1;
    cal_stop_req  = 1'b0;
    drive_cal_stop_req = 1'b0;
    adc_data      = '0;
    s_axi_awaddr  = '0;
    drive_s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    drive_s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    drive_s_axi_wdata = '0;
    s_axi_wstrb   = '0;
    drive_s_axi_wstrb = '0;
    s_axi_wvalid  = 1'b0;
    drive_s_axi_wvalid = 1'b0;
    s_axi_bready  = 1'b0;
    drive_s_axi_bready = 1'b0;
    s_axi_araddr  = '0;
    drive_s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    drive_s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    drive_s_axi_rready = 1'b0;
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
  end

  // The grid keeps running while smp_clk is stopped, so a restart is always
  // phase-aligned and the enable can only change while the clock is low.
  initial begin
    #(bench::smp_start_offset());
    smp_enable = 1'b1;
    forever begin
      #(smp_period / 2.0);
      smp_grid = 1'b1;
      if (smp_enable)
        smp_clk = 1'b1;
      #(smp_period / 2.0);
      smp_grid = 1'b0;
      smp_clk  = 1'b0;
    end
  end

  // cal_clk and reg_clk share rising edges, reg_clk at half rate
  always begin
    #(CAL_PERIOD / 2.0);
    tick++;
    if (tick % 2 == 0)
      cal_clk = cal_enable;
    else
      cal_clk = 1'b0;
    if (tick % 4 == 0)
      reg_clk = 1'b1;
    else if (tick % 4 == 2)
      reg_clk = 1'b0;
  end

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  always @(posedge smp_clk) smp_edges++;

  always @(posedge cal_clk) begin
    cal_edges++;
    if (cal_stop_ack !== 1'b1)
      cal_active++;
  end

  always @(posedge reg_clk) reg_edges++;

  always @(negedge smp_clk) begin
    logic [95:0] word;
    if (monitor_on)
      bench::observe_output();
    word = bench::next_sample();
    if (marker_pending) begin
      word           = marker_word;
      marker_edge    = smp_edges;
      marker_expect  = bench::model_word(marker_word, sets[bench::latest_set()]);
      marker_pending = 1'b0;
    end
    adc_data = word;
    input_history[smp_edges & 63] = word;
  end

  // No transfer while the domain behind the port is in reset
  always @(negedge reg_clk) begin
    reg_reset_edges = reg_rst_n ? 0 : reg_reset_edges + 1;
    if (reset_acted && reg_reset_edges >= 2) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        bench::fail($sformatf("AXI ready or valid high while reg_rst_n is asserted (aw w ar b r %b)",
                              {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}));
    end
    if (s_axi_bvalid === 1'b1 && s_axi_bresp !== 2'b00)
      bench::fail("BRESP is not OKAY");
    if (s_axi_rvalid === 1'b1 && s_axi_rresp !== 2'b00)
      bench::fail("RRESP is not OKAY");
    irq_rose = irq_rose | (reg_irq === 1'b1 && !irq_previous);
    if (reg_irq === 1'b1 && !irq_previous) begin
      irq_rise_active = cal_active;
      irq_rise_edges  = cal_edges;
    end
    irq_previous = (reg_irq === 1'b1);
  end

  always @(negedge cal_clk) begin
    cal_reset_edges    = cal_rst_n ? 0 : cal_reset_edges + 1;
    stop_req_low_edges = cal_stop_req ? 0 : stop_req_low_edges + 1;
    if (reset_acted && cal_reset_edges >= 2 && cal_stop_ack !== 1'b0)
      bench::fail("cal_stop_ack high while cal_rst_n is asserted");
    if (reset_acted && cal_stop_ack === 1'b1 && stop_req_low_edges > 6)
      bench::fail("cal_stop_ack high without cal_stop_req");
  end

  always @(negedge smp_clk) begin
    smp_reset_edges = (smp_rst_n && smp_clk_valid) ? 0 : smp_reset_edges + 1;
    if (reset_acted && smp_reset_edges >= 2 && cor_valid !== 1'b0)
      bench::fail("cor_valid high while the sample domain is in reset");
  end

  // No unknown or floating control output once the domain's reset has been
  // released, sampled on the falling reg_clk edge as in the RTL four-state
  // check. A two-state simulator never sees an unknown value here.
  bit smp_released;
  bit cal_released;
  bit reg_released;
  bit controls_unknown;

  initial begin
    wait (smp_rst_n === 1'b0);
    wait (smp_rst_n === 1'b1);
    smp_released = 1'b1;
  end

  initial begin
    wait (cal_rst_n === 1'b0);
    wait (cal_rst_n === 1'b1);
    cal_released = 1'b1;
  end

  initial begin
    wait (reg_rst_n === 1'b0);
    wait (reg_rst_n === 1'b1);
    reg_released = 1'b1;
  end

  always @(negedge reg_clk) begin
    logic [7:0] controls;
    controls = {smp_released ? cor_valid : 1'b0, cal_released ? cal_stop_ack : 1'b0,
                reg_released ? {reg_irq, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                                s_axi_rvalid} : 6'b0};
    if ($isunknown(controls) && !controls_unknown)
      bench::fail($sformatf("unknown control output after reset (cor_valid %b cal_stop_ack %b reg_irq %b aw w ar b r %b)",
                            cor_valid, cal_stop_ack, reg_irq,
                            {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}));
    controls_unknown = $isunknown(controls);
  end

  // In capture mode every output is a register on a scan_clk root
  always @(posedge scan_clk) scan_rise_time = $realtime;

  always @(cor_data or cor_valid or cal_stop_ack or s_axi_awready or s_axi_wready or s_axi_bvalid
           or s_axi_arready or s_axi_rvalid or s_axi_rdata or reg_irq) begin
    if (scan_check_on && $realtime != scan_rise_time)
      bench::fail($sformatf("output changed %0.1f ns after the rising scan_clk edge in capture mode",
                            $realtime - scan_rise_time));
  end

  initial begin : axi_server
    request_t request;
    logic [31:0] data;
    bit          ok;
    int          handshake;
    forever begin
      wait (requests.size() > 0);
      request = requests.pop_front();
      bus.get(1);
      wait (reg_rst_n === 1'b1);
      if (request.write) begin
        bench::axi_write_raw(request.address, request.data, request.strobe, request.first_delay,
                      request.second_delay, request.response_delay, ok, handshake);
        data = '0;
        if (ok)
          bench::model_write(request.address, request.data, request.strobe);
      end else
        bench::axi_read_raw(request.address, request.first_delay, request.response_delay, data, ok,
                     handshake);
      bus.put(1);
      result_data[requests_done] = data;
      result_ok[requests_done]   = ok;
      requests_done++;
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real limit_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", smp_period))
      smp_period = 8.0;
    bench::note($sformatf("test %s, seed %0d, smp_clk period %0.2f ns", test_name, seed, smp_period));

    case (test_name)
      "workload":      limit_ns = 600_000.0;
      "evaluator":     limit_ns = 300_000.0;
      "calibration":   limit_ns = 2_000_000.0;
      "clock_stop":    limit_ns = 800_000.0;
      "resets":        limit_ns = 2_000_000.0;
      "commit_resets": limit_ns = 8_000_000.0;
      "axi":           limit_ns = 800_000.0;
      "cases":         limit_ns = 1_500_000.0;
      "scan":          limit_ns = 300_000.0;
      "bin175":        limit_ns = 1_000_000.0;
      "large_start":   limit_ns = 800_000.0;
      default: begin
        bench::fail($sformatf("unknown test %s", test_name));
        bench::finish_bench();
      end
    endcase

    fork
      begin
        #(limit_ns);
        bench::fail($sformatf("watchdog: run %s did not end within %0.0f ns", test_name, limit_ns));
        bench::finish_bench();
      end
    join_none

    case (test_name)
      "workload":      bench::run_workload();
      "evaluator":     bench::run_evaluator();
      "calibration":   bench::run_calibration();
      "clock_stop":    bench::run_clock_stop();
      "resets":        bench::run_resets();
      "commit_resets": bench::run_commit_resets();
      "axi":           bench::run_axi();
      "cases":         bench::run_cases();
      "scan":          bench::run_scan();
      "bin175":        bench::run_bin175();
      "large_start":   bench::run_large_start();
      default:         ;
    endcase

    bench::wait_smp(2 * latency + 4);
    for (int poll = 0; poll < 40 && pending.size() > 0 && open_sets; poll++)
      bench::wait_reg(20);
    bench::finish_bench();
  end
endmodule
