// ============================================================================
// tb_measure_abort.sv  Aborts during MEASURE and the measurement after them
// ============================================================================

`timescale 1ns / 1ps

module tb_measure_abort;

  parameter int ORDER = 5;

  localparam int SIZE       = ORDER - 1;
  localparam int TERMS      = SIZE * (SIZE + 1) / 2 + SIZE;
  localparam int BINS       = 8 * ORDER * (ORDER - 1);
  localparam int TERM_WORDS = 8 * TERMS;

  localparam int WAIT_LIMIT = 20000;
  localparam int SOLVE_TAIL = 4;

  localparam realtime WATCHDOG = 200ms;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic cal_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic cal_rst_n = 1'b0;
  logic smp_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #5 cal_clk = ~cal_clk;
  always #4 smp_clk = ~smp_clk;
  always #10 reg_clk = ~reg_clk;

  // --------------------------------------------------------------------------
  // Calibration control
  // --------------------------------------------------------------------------

  logic       cal_run = 1'b0;
  logic       smp_stop_seen = 1'b0;
  logic       reg_reset_seen = 1'b0;
  logic       cap_req;
  logic       cap_busy;
  logic       cap_done;
  logic       snap_req;
  logic       snap_ack;
  logic       commit_req;
  logic       commit_ack;
  logic       measure_start;
  logic       measure_busy;
  logic       measure_done;
  logic       normal_start;
  logic       normal_busy;
  logic       normal_done;
  logic       solve_start;
  logic       solve_busy;
  logic       solve_done;
  logic       unit_abort;
  logic       cal_active;
  logic [8:0] tone_bin;
  logic       enable_goertzel;
  logic       enable_cordic;
  logic       enable_capture_rd;
  logic       enable_normal;

  hdc_cal_ctrl u_cal_ctrl (
    .clk               (cal_clk),
    .rst_n             (cal_rst_n),
    .cal_run           (cal_run),
    .tone_bin_cfg      (9'd37),
    .mu_shift_cfg      (4'd0),
    .cal_stop_req      (1'b0),
    .smp_stop_seen     (smp_stop_seen),
    .smp_reset_seen    (1'b0),
    .reg_reset_seen    (reg_reset_seen),
    .cap_busy          (cap_busy),
    .cap_done          (cap_done),
    .snap_ack          (snap_ack),
    .commit_ack        (commit_ack),
    .measure_busy      (measure_busy),
    .measure_done      (measure_done),
    .normal_busy       (normal_busy),
    .normal_done       (normal_done),
    .solve_busy        (solve_busy),
    .solve_done        (solve_done),
    .cal_stop_ack      (),
    .cap_req           (cap_req),
    .snap_req          (snap_req),
    .commit_req        (commit_req),
    .snap_load         (),
    .measure_start     (measure_start),
    .normal_start      (normal_start),
    .solve_start       (solve_start),
    .unit_abort        (unit_abort),
    .tone_bin          (tone_bin),
    .mu_shift          (),
    .cal_active        (cal_active),
    .cal_abort_event   (),
    .enable_goertzel   (enable_goertzel),
    .enable_cordic     (enable_cordic),
    .enable_normal     (enable_normal),
    .enable_solver     (),
    .enable_capture_rd (enable_capture_rd)
  );

  // --------------------------------------------------------------------------
  // Unit clock gates
  // --------------------------------------------------------------------------

  logic goertzel_clk;
  logic cordic_clk;
  logic capture_rd_clk;
  logic normal_clk;

  hdc_clock_gate u_goertzel_gate (
    .clk         (cal_clk),
    .enable      (enable_goertzel),
    .test_enable (1'b0),
    .gclk        (goertzel_clk)
  );

  hdc_clock_gate u_cordic_gate (
    .clk         (cal_clk),
    .enable      (enable_cordic),
    .test_enable (1'b0),
    .gclk        (cordic_clk)
  );

  hdc_clock_gate u_capture_rd_gate (
    .clk         (cal_clk),
    .enable      (enable_capture_rd),
    .test_enable (1'b0),
    .gclk        (capture_rd_clk)
  );

  hdc_clock_gate u_normal_gate (
    .clk         (cal_clk),
    .enable      (enable_normal),
    .test_enable (1'b0),
    .gclk        (normal_clk)
  );

  // --------------------------------------------------------------------------
  // Capture writer and macros
  // --------------------------------------------------------------------------

  logic [223:0] image [512];
  int           image_index = 0;
  logic [95:0]  cap_raw;
  logic [127:0] cap_cor;
  logic         cap_valid = 1'b0;
  logic         mem_wr_enable;
  logic [8:0]   mem_wr_addr;
  logic [223:0] mem_wr_data;
  logic         mem_rd_enable;
  logic [8:0]   mem_rd_addr;
  logic [223:0] mem_rd_data;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      cap_raw[12*lane +: 12] = image[image_index][28*lane +: 12];
      cap_cor[16*lane +: 16] = image[image_index][28*lane + 12 +: 16];
    end
  end

  hdc_capture_wr u_capture_wr (
    .clk           (smp_clk),
    .rst_n         (smp_rst_n),
    .test_enable   (1'b0),
    .cap_req       (cap_req),
    .cap_raw       (cap_raw),
    .cap_cor       (cap_cor),
    .cap_valid     (cap_valid),
    .cap_busy      (cap_busy),
    .cap_done      (cap_done),
    .mem_wr_enable (mem_wr_enable),
    .mem_wr_addr   (mem_wr_addr),
    .mem_wr_data   (mem_wr_data)
  );

  for (genvar i = 0; i < 7; i++) begin : g_capture_mem
    hdc_sram_2p_512x32 u_capture_mem (
      .test_mode (1'b0),
      .wr_clk    (smp_clk),
      .wr_enable (mem_wr_enable),
      .wr_addr   (mem_wr_addr),
      .wr_data   (mem_wr_data[32*i +: 32]),
      .rd_clk    (capture_rd_clk),
      .rd_enable (mem_rd_enable),
      .rd_addr   (mem_rd_addr),
      .rd_data   (mem_rd_data[32*i +: 32])
    );
  end

  // Image word n goes to capture word n, as the writer takes word 0 at the
  // first cap_valid in ARM and one word per sample edge after it
  always begin
    wait (cap_busy);
    @(negedge smp_clk);
    image_index = 0;
    cap_valid   = 1'b1;
    while (cap_busy && !cap_done) begin
      @(negedge smp_clk);
      image_index = (image_index + 1) % 512;
    end
    cap_valid = 1'b0;
    wait (!cap_busy);
  end

  // --------------------------------------------------------------------------
  // Calibration units
  // --------------------------------------------------------------------------

  logic         cap_rd_enable;
  logic [8:0]   cap_rd_addr;
  logic [95:0]  cap_rd_raw;
  logic [127:0] cap_rd_cor;
  logic         cordic_start;
  logic [8:0]   cordic_angle;
  logic         cordic_busy;
  logic         cordic_done;
  logic [17:0]  cordic_cos;
  logic [17:0]  cordic_sin;
  logic         bin_wr_enable;
  logic [8:0]   bin_wr_addr;
  logic [63:0]  bin_wr_data;
  logic         term_rd_enable;
  logic [7:0]   term_rd_addr;
  logic [47:0]  term_rd_data;

  // The release 7.0 reader and CORDIC have no abort input. run.sh sets these
  // defines only when the RTL it builds lacks the port.
  hdc_capture_rd u_capture_rd (
    .clk           (capture_rd_clk),
    .root_clk      (cal_clk),
    .unit_enable   (enable_capture_rd),
    .test_enable   (1'b0),
    .rst_n         (cal_rst_n),
`ifndef NO_CAPTURE_RD_ABORT
    .abort         (unit_abort),
`endif
    .rd_enable     (cap_rd_enable),
    .rd_addr       (cap_rd_addr),
    .mem_rd_data   (mem_rd_data),
    .mem_rd_enable (mem_rd_enable),
    .mem_rd_addr   (mem_rd_addr),
    .rd_raw        (cap_rd_raw),
    .rd_cor        (cap_rd_cor)
  );

  hdc_cordic u_cordic (
    .clk     (cordic_clk),
    .rst_n   (cal_rst_n),
    .start   (cordic_start),
`ifndef NO_CORDIC_ABORT
    .abort   (unit_abort),
`endif
    .angle   (cordic_angle),
    .busy    (cordic_busy),
    .done    (cordic_done),
    .cos_out (cordic_cos),
    .sin_out (cordic_sin)
  );

  hdc_goertzel_bank #(
    .ORDER (ORDER)
  ) u_goertzel_bank (
    .clk           (goertzel_clk),
    .root_clk      (cal_clk),
    .unit_enable   (enable_goertzel),
    .test_enable   (1'b0),
    .rst_n         (cal_rst_n),
    .start         (measure_start),
    .abort         (unit_abort),
    .tone_bin      (tone_bin),
    .cordic_busy   (cordic_busy),
    .cordic_done   (cordic_done),
    .cordic_cos    (cordic_cos),
    .cordic_sin    (cordic_sin),
    .cordic_start  (cordic_start),
    .cordic_angle  (cordic_angle),
    .cap_rd_raw    (cap_rd_raw),
    .cap_rd_cor    (cap_rd_cor),
    .cap_rd_enable (cap_rd_enable),
    .cap_rd_addr   (cap_rd_addr),
    .busy          (measure_busy),
    .done          (measure_done),
    .bin_wr_enable (bin_wr_enable),
    .bin_wr_addr   (bin_wr_addr),
    .bin_wr_data   (bin_wr_data)
  );

  hdc_normal_eq #(
    .ORDER (ORDER)
  ) u_normal_eq (
    .clk            (normal_clk),
    .root_clk       (cal_clk),
    .unit_enable    (enable_normal),
    .test_enable    (1'b0),
    .rst_n          (cal_rst_n),
    .test_mode      (1'b0),
    .start          (normal_start),
    .abort          (unit_abort),
    .bin_wr_enable  (bin_wr_enable),
    .bin_wr_addr    (bin_wr_addr),
    .bin_wr_data    (bin_wr_data),
    .term_rd_enable (term_rd_enable),
    .term_rd_addr   (term_rd_addr),
    .term_rd_data   (term_rd_data),
    .busy           (normal_busy),
    .done           (normal_done)
  );

  // --------------------------------------------------------------------------
  // Store handshakes
  // --------------------------------------------------------------------------

  // Each acknowledge follows its request through a register-side synchronizer
  hdc_sync_bit u_snap_ack (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (snap_req),
    .q     (snap_ack)
  );

  hdc_sync_bit u_commit_ack (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (commit_req),
    .q     (commit_ack)
  );

  // --------------------------------------------------------------------------
  // Expected data
  // --------------------------------------------------------------------------

  logic [63:0] bin_expected [512];
  logic        bin_listed [512];
  logic [47:0] term_expected [256];
  logic [7:0]  term_list [TERM_WORDS];

  task automatic load_data();
    string  data_dir;
    int     handle;
    int     fields;
    int     count;
    int     addr;
    longint unsigned value;
    string  line;
    logic [223:0] word;

    if (!$value$plusargs("data=%s", data_dir)) begin
      $fatal(1, "no +data=DIR given");
    end

    // Read by line, because a short image would pass $readmemh unnoticed
    handle = $fopen({data_dir, "/capture.hex"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/capture.hex", data_dir);
    end
    count = 0;
    while ($fgets(line, handle) != 0) begin
      if (line.len() <= 1 || line.substr(0, 1) == "//") begin
        continue;
      end
      if (count >= 512 || $sscanf(line, "%h", word) != 1) begin
        $fatal(1, "capture.hex: unparsed or surplus line after %0d words", count);
      end
      image[count] = word;
      count++;
    end
    $fclose(handle);
    if (count != 512) begin
      $fatal(1, "capture.hex holds %0d words, 512 expected", count);
    end
    for (int i = 0; i < 512; i++) begin
      bin_listed[i] = 1'b0;
    end

    handle = $fopen({data_dir, "/bins.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/bins.txt", data_dir);
    end
    count = 0;
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%h %h\n", addr, value);
      if (fields != 2 || addr < 0 || addr > 511) begin
        $fatal(1, "bins.txt: unparsed line after %0d entries", count);
      end
      bin_expected[addr] = value;
      bin_listed[addr]   = 1'b1;
      count++;
    end
    $fclose(handle);
    if (count != BINS) begin
      $fatal(1, "bins.txt holds %0d entries, %0d expected", count, BINS);
    end

    handle = $fopen({data_dir, "/terms.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/terms.txt", data_dir);
    end
    count = 0;
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%h %h\n", addr, value);
      if (fields != 2 || addr < 0 || addr > 255 || count >= TERM_WORDS) begin
        $fatal(1, "terms.txt: unparsed or surplus line after %0d entries", count);
      end
      term_expected[addr] = value[47:0];
      term_list[count]    = 8'(addr);
      count++;
    end
    $fclose(handle);
    if (count != TERM_WORDS) begin
      $fatal(1, "terms.txt holds %0d entries, %0d expected", count, TERM_WORDS);
    end
  endtask

  // --------------------------------------------------------------------------
  // Solver stub
  // --------------------------------------------------------------------------

  // Reads every term once through the terms port, then answers done. With
  // hold_term_read set it keeps reading until an abort, so that the abort
  // meets a term read.
  logic hold_term_read = 1'b0;
  int   read_index;
  int   tail;

  always_ff @(posedge cal_clk or negedge cal_rst_n) begin
    if (!cal_rst_n) begin
      solve_busy     <= 1'b0;
      solve_done     <= 1'b0;
      term_rd_enable <= 1'b0;
      term_rd_addr   <= 8'd0;
      read_index     <= 0;
      tail           <= 0;
    end else begin
      solve_done <= 1'b0;
      if (unit_abort) begin
        solve_busy     <= 1'b0;
        term_rd_enable <= 1'b0;
      end else if (solve_start) begin
        solve_busy     <= 1'b1;
        term_rd_enable <= 1'b1;
        term_rd_addr   <= term_list[0];
        read_index     <= 1;
        tail           <= SOLVE_TAIL;
      end else if (solve_busy) begin
        if (read_index < TERM_WORDS || hold_term_read) begin
          term_rd_enable <= 1'b1;
          term_rd_addr   <= term_list[read_index % TERM_WORDS];
          read_index     <= read_index + 1;
        end else if (tail > 0) begin
          term_rd_enable <= 1'b0;
          tail           <= tail - 1;
        end else begin
          solve_busy <= 1'b0;
          solve_done <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  // Every monitor samples at the falling edge, so it sees the levels of the
  // cycle that the next rising edge ends. edge_count numbers that cycle's
  // opening edge.
  int edge_count = 0;

  always @(posedge cal_clk) edge_count++;

  localparam int IDLE_SIGNALS = 10;

  string idle_names [IDLE_SIGNALS] = '{
    "cordic_busy", "cordic_done", "measure_busy", "cap_rd_enable", "mem_rd_enable",
    "bin_wr_enable", "read_pending", "bins_enable", "terms_enable", "term_read_pending"
  };

  int          measure_entry = 0;
  int          measure_length = 0;
  logic        recording = 1'b0;
  int          rotation_first [$];
  int          rotation_last [$];
  int          open_rotation = -1;
  int          abort_pulses = 0;
  int          abort_edge = 0;
  int          abort_offset = 0;
  logic        idle_watch = 1'b0;
  int          idle_first [IDLE_SIGNALS];
  logic        start_watch = 1'b0;
  logic        stale_done = 1'b0;
  logic [63:0] bin_seen [512];
  int          bin_count [512];
  int          bin_writes = 0;
  logic [47:0] term_written [256];
  int          term_writes [256];
  logic [47:0] term_seen [256];
  int          term_count [256];
  logic [1:0]  read_valid = 2'b00;
  logic [7:0]  read_addr [2];

  function automatic logic [IDLE_SIGNALS-1:0] idle_levels();
    return {
      u_normal_eq.term_read_pending,
      u_normal_eq.u_terms_mem.enable,
      u_normal_eq.u_bins_mem.enable,
      u_capture_rd.read_pending,
      bin_wr_enable,
      mem_rd_enable,
      cap_rd_enable,
      measure_busy,
      cordic_done,
      cordic_busy
    };
  endfunction

  function automatic void clear_idle();
    idle_first   = '{default: -1};
    stale_done   = 1'b0;
    abort_pulses = 0;
  endfunction

  always @(negedge cal_clk) begin
    logic [IDLE_SIGNALS-1:0] levels;

    // MEASURE entry and length
    if (measure_start) begin
      measure_entry = edge_count;
      bin_writes    = 0;
      for (int i = 0; i < 512; i++) begin
        bin_count[i] = 0;
      end
    end
    if (measure_done) begin
      measure_length = edge_count - measure_entry;
    end

    // CORDIC rotations of the reference iteration
    if (recording && enable_cordic) begin
      if (cordic_start && open_rotation < 0) begin
        open_rotation = edge_count + 1 - measure_entry;
      end
      if (cordic_done && open_rotation >= 0) begin
        rotation_first.push_back(open_rotation);
        rotation_last.push_back(edge_count + 1 - measure_entry);
        open_rotation = -1;
      end
    end

    // Idle from the edge after the abort cycle until the next MEASURE
    if (idle_watch) begin
      if (measure_start) begin
        idle_watch  = 1'b0;
        start_watch = 1'b1;
      end else begin
        levels = idle_levels();
        for (int signal = 0; signal < IDLE_SIGNALS; signal++) begin
          if (levels[signal] !== 1'b0 && idle_first[signal] < 0) begin
            idle_first[signal] = edge_count - abort_edge;
          end
        end
      end
    end
    if (unit_abort) begin
      abort_pulses++;
      abort_edge   = edge_count;
      abort_offset = edge_count - measure_entry;
      idle_watch   = 1'b1;
    end

    // No CORDIC result ahead of the bank's own first start
    if (start_watch) begin
      if (cordic_done) begin
        stale_done = 1'b1;
      end
      if (cordic_start && enable_cordic) begin
        start_watch = 1'b0;
      end
    end

    // Bin writes, taken at the next edge of the normal unit's clock
    if (bin_wr_enable && enable_normal) begin
      bin_seen[bin_wr_addr]  = bin_wr_data;
      bin_count[bin_wr_addr] = bin_count[bin_wr_addr] + 1;
      bin_writes++;
    end

    // Term writes at the terms macro
    if (normal_start) begin
      for (int i = 0; i < 256; i++) begin
        term_writes[i] = 0;
      end
    end
    if (u_normal_eq.u_terms_mem.enable && u_normal_eq.u_terms_mem.write && enable_normal) begin
      term_written[u_normal_eq.u_terms_mem.addr] = u_normal_eq.u_terms_mem.wr_data;
      term_writes[u_normal_eq.u_terms_mem.addr]++;
    end

    // Term reads, data valid two cycles after the read
    if (solve_start) begin
      for (int i = 0; i < 256; i++) begin
        term_count[i] = 0;
      end
    end
    if (read_valid[1]) begin
      term_seen[read_addr[1]]  = term_rd_data;
      term_count[read_addr[1]] = term_count[read_addr[1]] + 1;
    end
    read_valid[1] = read_valid[0];
    read_addr[1]  = read_addr[0];
    read_valid[0] = term_rd_enable && enable_normal;
    read_addr[0]  = term_rd_addr;
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  int    passed = 0;
  int    failed = 0;
  int    printed = 0;
  int    print_limit = 40;
  int    order_cases = 0;
  int    reference_length = 0;
  string current_case = "";

  localparam int KINDS = 6;

  string kind_names [KINDS] = '{"abort", "idle", "stale done", "length", "bins", "terms"};
  int    kind_failures [KINDS] = '{default: 0};

  function automatic void report(string label, string problems [KINDS]);
    string line = "";

    order_cases++;
    for (int kind = 0; kind < KINDS; kind++) begin
      if (problems[kind] != "") begin
        kind_failures[kind]++;
        line = {line, line == "" ? "" : "; ", problems[kind]};
      end
    end
    if (line == "") begin
      passed++;
    end else begin
      failed++;
      if (printed < print_limit) begin
        $display("FAIL %0d %s %s", ORDER, label, line);
      end else if (printed == print_limit) begin
        $display("FAIL %0d ... further failures not printed", ORDER);
      end
      printed++;
    end
  endfunction

  function automatic void summary();
    string kinds = "";

    for (int kind = 0; kind < KINDS; kind++) begin
      if (kind_failures[kind] != 0) begin
        kinds = {kinds, $sformatf(" %s %0d,", kind_names[kind], kind_failures[kind])};
      end
    end
    $display("ORDER %0d: %0d cases, %0d passed, %0d failed", ORDER, order_cases, passed, failed);
    if (kinds != "") begin
      $display("ORDER %0d: failed checks by kind:%s", ORDER, kinds.substr(0, kinds.len() - 2));
    end
    $display("measure_abort: %0d passed, %0d failed", passed, failed);
  endfunction

  // Idle, start and measurement checks of one case, after the iteration that
  // follows its abort has ended
  function automatic void measurement_problems(output string problems [KINDS]);
    int bins_wrong = 0;
    int bins_repeated = 0;
    int terms_wrong = 0;
    int terms_unread = 0;
    int terms_repeated = 0;
    string idle = "";

    problems = '{default: ""};

    for (int signal = 0; signal < IDLE_SIGNALS; signal++) begin
      if (idle_first[signal] >= 0) begin
        idle = {idle, $sformatf(" %s(+%0d)", idle_names[signal], idle_first[signal])};
      end
    end
    if (idle != "") begin
      problems[1] = {"idle:", idle};
    end
    if (stale_done) begin
      problems[2] = "cordic_done before the first start";
    end
    if (measure_length != reference_length) begin
      problems[3] = $sformatf("measure %0d cycles, reference %0d", measure_length,
                              reference_length);
    end

    for (int addr = 0; addr < 512; addr++) begin
      if (bin_listed[addr]) begin
        if (bin_count[addr] != 1) begin
          bins_repeated++;
        end else if (bin_seen[addr] !== bin_expected[addr]) begin
          bins_wrong++;
        end
      end
    end
    if (bins_wrong != 0 || bins_repeated != 0 || bin_writes != BINS) begin
      problems[4] = $sformatf("bins %0d wrong, %0d not written once, %0d writes", bins_wrong,
                              bins_repeated, bin_writes);
    end

    // A term is right only if written once with its value and read back so
    for (int index = 0; index < TERM_WORDS; index++) begin
      automatic int addr = term_list[index];
      if (term_writes[addr] != 1) begin
        terms_repeated++;
      end else if (term_count[addr] == 0) begin
        terms_unread++;
      end else if (term_written[addr] !== term_expected[addr] ||
                   term_seen[addr] !== term_expected[addr]) begin
        terms_wrong++;
      end
    end
    if (terms_wrong != 0 || terms_repeated != 0 || terms_unread != 0) begin
      problems[5] = $sformatf("terms %0d wrong, %0d not written once, %0d not read", terms_wrong,
                              terms_repeated, terms_unread);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Waits
  // --------------------------------------------------------------------------

  typedef enum int {
    UNTIL_MEASURE_START,
    UNTIL_SOLVE_START,
    UNTIL_SOLVE_DONE,
    UNTIL_IDLE
  } until_t;

  function automatic logic reached(until_t what);
    case (what)
      UNTIL_MEASURE_START: return measure_start;
      UNTIL_SOLVE_START:   return solve_start;
      UNTIL_SOLVE_DONE:    return solve_done;
      default:             return !cal_active;
    endcase
  endfunction

  // A wait that runs out ends the run, because the sequence is then lost
  task automatic wait_until(until_t what);
    int cycles = 0;

    @(negedge cal_clk);
    while (!reached(what)) begin
      if (++cycles > WAIT_LIMIT) begin
        failed++;
        $display("FAIL %0d %s timeout waiting for %s", ORDER, current_case, what.name());
        summary();
        $fatal(1, "timeout");
      end
      @(negedge cal_clk);
    end
  endtask

  // One-cycle pulse on an abort flag, to be decided at the next rising edge
  task automatic pulse_flag(logic use_stop);
    if (use_stop) begin
      smp_stop_seen = 1'b1;
    end else begin
      reg_reset_seen = 1'b1;
    end
    @(negedge cal_clk);
    smp_stop_seen  = 1'b0;
    reg_reset_seen = 1'b0;
  endtask

  // The iteration after an abort runs through SOLVE and COMMIT by itself
  task automatic finish_next_iteration();
    wait_until(UNTIL_MEASURE_START);
    wait_until(UNTIL_SOLVE_DONE);
    wait_until(UNTIL_IDLE);
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  // Abort decided at edge MEASURE + offset, where MEASURE is the edge at which
  // calibration control enters MEASURE
  task automatic abort_case(int offset, logic use_stop);
    string problems [KINDS];

    current_case = $sformatf("%0d", offset);
    clear_idle();
    wait_until(UNTIL_MEASURE_START);
    repeat (offset - 1) @(negedge cal_clk);
    pulse_flag(use_stop);
    finish_next_iteration();

    measurement_problems(problems);
    if (abort_pulses != 1 || abort_offset != offset) begin
      problems[0] = $sformatf("%0d abort pulses, last at MEASURE + %0d", abort_pulses,
                              abort_offset);
    end
    report(current_case, problems);
  endtask

  // Abort in SOLVE while the solver stub reads a term
  task automatic solve_case();
    string problems [KINDS];

    current_case = "solve";
    clear_idle();
    wait_until(UNTIL_SOLVE_START);
    hold_term_read = 1'b1;
    repeat (6) @(negedge cal_clk);
    pulse_flag(1'b1);
    hold_term_read = 1'b0;
    finish_next_iteration();

    measurement_problems(problems);
    if (abort_pulses != 1) begin
      problems[0] = $sformatf("%0d abort pulses", abort_pulses);
    end
    report(current_case, problems);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    #(WATCHDOG);
    $display("FAIL %0d %s watchdog at %0t", ORDER, current_case, $time);
    summary();
    $fatal(1, "watchdog");
  end

  initial begin
    int    offsets [int];
    string problems [KINDS];
    string windows = "";

    void'($value$plusargs("print_limit=%d", print_limit));
    load_data();

    // Reset
    repeat (4) @(negedge reg_clk);
    smp_rst_n = 1'b1;
    cal_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge cal_clk);
    cal_run = 1'b1;

    // Reference iteration without an abort
    current_case = "reference";
    recording = 1'b1;
    wait_until(UNTIL_MEASURE_START);
    wait_until(UNTIL_SOLVE_DONE);
    wait_until(UNTIL_IDLE);
    recording = 1'b0;
    reference_length = measure_length;
    clear_idle();
    measurement_problems(problems);
    foreach (problems[kind]) begin
      if (problems[kind] != "") begin
        $display("FAIL %0d reference %s", ORDER, problems[kind]);
        $fatal(1, "reference iteration does not match the model");
      end
    end
    if (rotation_first.size() != ORDER - 1 || open_rotation >= 0) begin
      $fatal(1, "reference iteration has %0d CORDIC rotations, %0d expected",
             rotation_first.size(), ORDER - 1);
    end

    // Every cycle of a rotation and one on either side
    foreach (rotation_first[index]) begin
      windows = {windows, $sformatf(" %0d-%0d", rotation_first[index], rotation_last[index])};
      for (int offset = rotation_first[index] - 1; offset <= rotation_last[index] + 1; offset++) begin
        if (offset >= 1) begin
          offsets[offset] = index;
        end
      end
    end
    $display("ORDER %0d: measure %0d cycles, CORDIC rotations at%s, %0d abort cycles",
             ORDER, reference_length, windows, offsets.size());

    // Sweep in ascending order, alternating the abort source
    foreach (offsets[offset]) begin
      abort_case(offset, 1'(order_cases % 2));
    end
    solve_case();

    summary();
    if (failed != 0) begin
      $fatal(1, "%0d cases failed", failed);
    end
    $finish;
  end

endmodule
