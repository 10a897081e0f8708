// ============================================================================
// tb_commit_race.sv  COMMIT write against calibration requests
// ============================================================================

`timescale 1ns / 1ps

module tb_commit_race;

  localparam int ORDER = 4;
  localparam int N     = ORDER - 1;
  localparam int WORDS = 8 * N;
  localparam int CW    = WORDS * 18;

  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_COMMIT     = 12'h018;
  localparam logic [11:0] PAGE_SHADOW     = 12'h100;
  localparam logic [11:0] PAGE_ACTIVE     = 12'h200;

  // Offsets of the COMMIT write edge from the edge where commit_req is seen
  localparam int FIRST_OFFSET = -4;
  localparam int LAST_OFFSET  = 4;
  localparam int NO_WRITE     = 99;

  localparam realtime WATCHDOG = 5ms;

  `include "case_report.svh"

  // --------------------------------------------------------------------------
  // Clocks and reset
  // --------------------------------------------------------------------------

  logic cal_clk   = 1'b1;
  logic reg_clk   = 1'b0;
  logic smp_clk   = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_ctl_rst_n;

  always #5 cal_clk = ~cal_clk;
  always #10 reg_clk = ~reg_clk;

  initial begin
    #2.7;
    forever #4 smp_clk = ~smp_clk;
  end

  hdc_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .arst_n    (reg_rst_n),
    .test_mode (1'b0),
    .rst_n     (reg_ctl_rst_n)
  );

  // --------------------------------------------------------------------------
  // Register file and store
  // --------------------------------------------------------------------------

  logic [11:0]   s_axi_awaddr  = '0;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [31:0]   s_axi_wdata   = '0;
  logic [3:0]    s_axi_wstrb   = '0;
  logic          s_axi_wvalid  = 1'b0;
  logic          s_axi_wready;
  logic          s_axi_bvalid;
  logic [11:0]   s_axi_araddr  = '0;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [31:0]   s_axi_rdata;
  logic          s_axi_rvalid;

  logic [CW-1:0] store;
  logic [CW-1:0] shadow;
  logic [CW-1:0] staging    = '0;
  logic          snap_req   = 1'b0;
  logic          commit_req = 1'b0;
  logic          sw_commit;
  logic          snap_ack;
  logic          commit_ack;
  logic          load_req;
  logic          load_ack;
  logic          iter_done;
  logic          cal_drop;
  logic          commit_pending;
  logic          load_busy;

  hdc_regs #(.ORDER(ORDER)) u_regs (
    .clk             (reg_clk),
    .rst_n           (reg_ctl_rst_n),
    .test_enable     (1'b0),
    .s_axi_bready    (1'b1),
    .s_axi_rready    (1'b1),
    .s_axi_bresp     (),
    .s_axi_rresp     (),
    .reg_irq         (),
    .cal_active      (1'b0),
    .cal_abort_event (1'b0),
    .cal_run         (),
    .tone_bin        (),
    .mu_shift        (),
    .*
  );

  hdc_coef_store #(.ORDER(ORDER)) dut (
    .clk         (reg_clk),
    .rst_n       (reg_ctl_rst_n),
    .test_enable (1'b0),
    .need_load   (1'b0),
    .*
  );

  // --------------------------------------------------------------------------
  // Evaluator load model
  // --------------------------------------------------------------------------

  logic       load_seen;
  logic [2:0] load_wait = '0;

  initial load_ack = 1'b0;

  hdc_sync_bit u_load_req_sync (
    .clk   (smp_clk),
    .rst_n (1'b1),
    .d     (load_req),
    .q     (load_seen)
  );

  // Copy at the first edge, flip five edges later
  always_ff @(posedge smp_clk) begin
    if (!load_seen) begin
      load_wait <= '0;
      load_ack  <= 1'b0;
    end else if (load_wait == 3'd5) begin
      load_ack <= 1'b1;
    end else begin
      load_wait <= load_wait + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Calibration side
  // --------------------------------------------------------------------------

  logic [1:0] ack_meta = '0;
  logic       snap_ack_seen = 1'b0;
  logic       commit_ack_seen = 1'b0;

  always_ff @(posedge cal_clk) begin
    ack_meta                         <= {snap_ack, commit_ack};
    {snap_ack_seen, commit_ack_seen} <= ack_meta;
  end

  // --------------------------------------------------------------------------
  // Sets
  // --------------------------------------------------------------------------

  logic [CW-1:0] old_set;
  logic [CW-1:0] software_set;
  logic [CW-1:0] calibration_set;

  function automatic logic [CW-1:0] make_set(int kind, int index);
    logic [CW-1:0] set;
    for (int word = 0; word < WORDS; word++) begin
      set[18*word +: 18] = 18'((kind * 40503 + index * 2731 + word * 977) ^ (word << 11)) | 18'd1;
    end
    return set;
  endfunction

  function automatic string set_name(logic [CW-1:0] set);
    if (set == software_set) begin
      return "S";
    end else if (set == calibration_set) begin
      return "C";
    end else if (set == old_set) begin
      return "O";
    end else if (set == '0) begin
      return "I";
    end
    return "?";
  endfunction

  // --------------------------------------------------------------------------
  // Monitors, sampled half a cycle after each reg_clk edge
  // --------------------------------------------------------------------------

  int            edge_count = 0;
  logic          tracing = 1'b0;
  logic [CW-1:0] last_store;
  logic          last_sw_commit;
  logic          last_snap_ack;
  logic          last_commit_ack;
  string         changes;
  int            change_edges [$];
  int            iter_done_edges [$];
  int            drop_edges [$];
  int            write_edge;
  int            take_edge;
  int            grant_edge;
  int            grant_end_edge;
  logic [CW-1:0] grant_store;
  logic          grant_load_busy;
  logic          moved_in_snapshot;

  always @(posedge reg_clk) edge_count++;

  always @(negedge reg_clk) begin
    if (tracing) begin
      if (store != last_store) begin
        changes = {changes, set_name(store)};
        change_edges.push_back(edge_count);
      end
      if (iter_done) begin
        iter_done_edges.push_back(edge_count);
      end
      if (cal_drop) begin
        drop_edges.push_back(edge_count);
      end
      if (sw_commit && !last_sw_commit) begin
        write_edge = edge_count;
      end
      if (commit_ack && !last_commit_ack) begin
        take_edge = edge_count;
      end
      if (snap_ack && !last_snap_ack) begin
        grant_edge      = edge_count;
        grant_store     = store;
        grant_load_busy = load_busy;
      end else if (snap_ack && store != last_store) begin
        moved_in_snapshot = 1'b1;
      end
      if (!snap_ack && last_snap_ack) begin
        grant_end_edge = edge_count;
      end
    end
    last_store      = store;
    last_sw_commit  = sw_commit;
    last_snap_ack   = snap_ack;
    last_commit_ack = commit_ack;
  end

  function automatic void clear_monitors();
    changes = "";
    change_edges.delete();
    iter_done_edges.delete();
    drop_edges.delete();
    write_edge        = -1;
    take_edge         = -1;
    grant_edge        = -1;
    grant_end_edge    = -1;
    grant_store       = '0;
    grant_load_busy   = 1'b0;
    moved_in_snapshot = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // AXI
  // --------------------------------------------------------------------------

  // Called at a falling edge, so the handshake is at the next rising edge
  task automatic present_write(logic [11:0] address, logic [31:0] data);
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(negedge reg_clk);
    present_write(address, data);
    while (!(s_axi_awready && s_axi_wready)) begin
      @(negedge reg_clk);
    end
    @(negedge reg_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    while (s_axi_bvalid) begin
      @(negedge reg_clk);
    end
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    @(negedge reg_clk);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    while (!s_axi_arready) begin
      @(negedge reg_clk);
    end
    @(negedge reg_clk);
    s_axi_arvalid = 1'b0;
    data = s_axi_rdata;
    @(negedge reg_clk);
  endtask

  function automatic logic [11:0] coef_address(logic [11:0] page, int word);
    return page + 12'(32 * (word / N) + 4 * (word % N));
  endfunction

  task automatic write_shadow(logic [CW-1:0] set);
    for (int word = 0; word < WORDS; word++) begin
      axi_write(coef_address(PAGE_SHADOW, word), 32'(set[18*word +: 18]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------

  task automatic wait_store_idle(output logic idle);
    int cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
      idle = !(commit_pending || load_busy || snap_ack || commit_ack);
    end while (!idle && cycles < 500);
  endtask

  task automatic reset_block();
    @(negedge reg_clk);
    reg_rst_n  = 1'b0;
    snap_req   = 1'b0;
    commit_req = 1'b0;
    #60;
    reg_rst_n = 1'b1;
  endtask

  task automatic snapshot(output logic done);
    int cycles = 0;
    @(posedge cal_clk);
    snap_req <= 1'b1;
    while (!snap_ack_seen && cycles < 200) begin
      @(posedge cal_clk);
      cycles++;
    end
    snap_req <= 1'b0;
    while (snap_ack_seen && cycles < 400) begin
      @(posedge cal_clk);
      cycles++;
    end
    done = cycles < 400;
  endtask

  // Edges are counted from an anchor edge A. The request rises at the cal_clk
  // edge between A + 5 and A + 6, away from any reg_clk edge, so the store sees
  // it at A + 7 (R). STATUS is read with its address handshake at W + 1.
  task automatic race(logic commit, int offset, output int seen_edge, output logic pending_next,
                      output logic pending_after);
    int anchor;
    pending_next  = 1'b1;
    pending_after = 1'b1;

    @(negedge reg_clk);
    anchor    = edge_count;
    seen_edge = anchor + 7;

    fork
      begin
        int cycles = 0;
        repeat (5) @(posedge reg_clk);
        @(posedge cal_clk);
        if (commit) begin
          commit_req <= 1'b1;
        end else begin
          snap_req <= 1'b1;
        end
        while (!(commit ? commit_ack_seen : snap_ack_seen) && cycles < 1000) begin
          @(posedge cal_clk);
          cycles++;
        end
        commit_req <= 1'b0;
        snap_req   <= 1'b0;
      end
      begin
        logic [31:0] status;
        if (offset != NO_WRITE) begin
          repeat (6 + offset) @(posedge reg_clk);
          @(negedge reg_clk);
          present_write(ADDR_COMMIT, 32'd1);
          pending_next = s_axi_awready && s_axi_wready;

          @(negedge reg_clk);
          s_axi_awvalid = 1'b0;
          s_axi_wvalid  = 1'b0;
          s_axi_araddr  = ADDR_STATUS;
          s_axi_arvalid = 1'b1;
          pending_next  = pending_next && s_axi_arready;

          @(negedge reg_clk);
          s_axi_arvalid = 1'b0;
          pending_next  = pending_next && s_axi_rvalid && s_axi_rdata[1];

          // A plain read after the write response
          @(negedge reg_clk);
          axi_read(ADDR_STATUS, status);
          pending_after = status[1] || status[2];
        end
      end
    join
  endtask

  // --------------------------------------------------------------------------
  // One case
  // --------------------------------------------------------------------------

  function automatic string relative(int offset);
    if (offset == 0) begin
      return "R  ";
    end
    return $sformatf("R%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
  endfunction

  function automatic string history(int seen_edge);
    string text = "";
    for (int i = 0; i < changes.len(); i++) begin
      text = {text, i == 0 ? "" : ", ", $sformatf("%s at %s", changes.substr(i, i),
                                                   relative(change_edges[i] - seen_edge))};
    end
    return text == "" ? "none" : text;
  endfunction

  task automatic run_case(int index, logic commit, int offset);
    string         problems = "";
    string         line;
    logic          done;
    int            seen_edge;
    logic          pending_next;
    logic          pending_after;
    logic [31:0]   status;
    logic [31:0]   irq_status;
    logic [31:0]   word_value;
    logic          written;
    logic          software_first;
    logic          dropped;
    string         expect_changes;
    logic [CW-1:0] final_set;

    old_set         = make_set(1, index);
    software_set    = make_set(2, index);
    calibration_set = make_set(3, index);
    staging         = calibration_set;

    // Expected outcome
    written        = offset != NO_WRITE;
    software_first = written && offset <= 0;
    dropped        = commit && software_first;
    if (commit) begin
      expect_changes = !written ? "C" : software_first ? "S" : "CS";
    end else begin
      expect_changes = written ? "S" : "";
    end
    final_set = written ? software_set : commit ? calibration_set : old_set;

    // Old set committed, new set in the shadow
    reset_block();
    wait_store_idle(done);
    write_shadow(old_set);
    axi_write(ADDR_COMMIT, 32'd1);
    wait_store_idle(done);
    if (!done || store != old_set) begin
      problems = {problems, " old set not applied;"};
    end
    write_shadow(software_set);

    if (commit) begin
      snapshot(done);
      if (!done) begin
        problems = {problems, " no snapshot;"};
      end
    end
    wait_store_idle(done);

    clear_monitors();
    tracing = 1'b1;
    race(commit, offset, seen_edge, pending_next, pending_after);
    wait_store_idle(done);
    repeat (4) @(negedge reg_clk);
    tracing = 1'b0;
    if (!done) begin
      problems = {problems, " store not idle at the end;"};
    end

    // Write timing and STATUS after the write
    if (written && write_edge != seen_edge + offset) begin
      problems = {problems, $sformatf(" COMMIT written at %s;", relative(write_edge - seen_edge))};
    end
    if (!pending_next) begin
      problems = {problems, " COMMIT_PENDING 0 at the edge after the write;"};
    end
    if (!pending_after) begin
      problems = {problems, " neither COMMIT_PENDING nor LOAD_BUSY after the response;"};
    end

    // Sets, reports and count
    axi_read(ADDR_STATUS, status);
    axi_read(ADDR_IRQ_STATUS, irq_status);
    for (int word = 0; word < WORDS; word++) begin
      axi_read(coef_address(PAGE_ACTIVE, word), word_value);
      if (word_value[17:0] != final_set[18*word +: 18]) begin
        problems = {problems, $sformatf(" COEF_ACTIVE word %0d;", word)};
        break;
      end
    end
    if (changes != expect_changes) begin
      problems = {problems, " wrong sets or order;"};
    end
    if (status[2:1] != 2'b00) begin
      problems = {problems, " COMMIT_PENDING or LOAD_BUSY still 1;"};
    end
    if (iter_done_edges.size() != int'(commit && !dropped) || drop_edges.size() != int'(dropped) ||
        status[31:16] != 16'(commit && !dropped) ||
        irq_status[3:0] != {dropped, 2'b00, commit && !dropped}) begin
      problems = {problems, $sformatf(" %0d ITER_DONE, %0d CAL_DROP, ITER_COUNT %0d, IRQ_STATUS %b;",
                                      iter_done_edges.size(), drop_edges.size(), status[31:16],
                                      irq_status[3:0])};
    end

    // Order and timing of the grant
    if (commit && !dropped) begin
      if (change_edges.size() == 0 || change_edges[0] != seen_edge + 1 || take_edge != seen_edge + 1) begin
        problems = {problems, $sformatf(" commit taken at %s;", relative(take_edge - seen_edge))};
      end
    end else if (dropped) begin
      if (drop_edges.size() == 1 && change_edges.size() == 1 && drop_edges[0] <= change_edges[0]) begin
        problems = {problems, " CAL_DROP before the software set;"};
      end
    end else if (software_first) begin
      if (grant_store != software_set || grant_load_busy ||
          (change_edges.size() == 1 && grant_edge <= change_edges[0])) begin
        problems = {problems, $sformatf(" snapshot granted at %s on set %s, LOAD_BUSY %0d;",
                                        relative(grant_edge - seen_edge), set_name(grant_store),
                                        grant_load_busy)};
      end
    end else begin
      if (grant_edge != seen_edge + 1 || grant_store != old_set) begin
        problems = {problems, $sformatf(" snapshot granted at %s on set %s;",
                                        relative(grant_edge - seen_edge), set_name(grant_store))};
      end
      if (moved_in_snapshot || (change_edges.size() == 1 && change_edges[0] <= grant_end_edge)) begin
        problems = {problems, " store changed during the snapshot;"};
      end
    end

    line = $sformatf("%2d  %s  %s", index, commit ? "commit_req" : "snap_req  ",
                     written ? $sformatf("COMMIT write at %s", relative(offset))
                             : "no COMMIT write    ");
    line = {line, $sformatf("  %s  sets %s", !written ? "no software   " :
                            software_first ? "software first" : "request first ", history(seen_edge))};
    report(line, problems);
  endtask

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  initial begin
    int index = 0;

    for (int commit = 1; commit >= 0; commit--) begin
      run_case(index, 1'(commit), NO_WRITE);
      index++;
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        run_case(index, 1'(commit), offset);
        index++;
      end
    end

    summary("commit_race");
    $finish;
  end

endmodule
