// ============================================================================
// tb_evaluator.sv  Evaluator against the model vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_evaluator #(
  parameter int ORDER = 5
);

  localparam int N       = ORDER - 1;
  localparam int CW      = 8 * N * 18;
  localparam int VECTORS = 4096;
  localparam int LATENCY = 2 * ORDER;
  localparam int DROP_RUN = 256;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [95:0]       adc_data = '0;
  logic              load_req = 1'b0;
  logic [CW-1:0]     coef_store = '0;
  logic              reg_reset_seen = 1'b0;
  logic [127:0]      cor_data;
  logic              cor_valid;
  logic              load_ack;
  logic              need_load;
  logic [95:0]       cap_raw;
  logic [127:0]      cap_cor;
  logic              cap_valid;

  logic [17:0]       coef_mem [0:8*N-1];
  logic [95:0]       in_mem   [0:VECTORS-1];
  logic [127:0]      out_mem  [0:VECTORS-1];
  logic [CW-1:0]     case_set;

  int passed = 0;
  int failed = 0;

  logic test_enable = 1'b0;

  hdc_evaluator #(.ORDER(ORDER)) dut (.*);

  always #4 clk = ~clk;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic [127:0] identity_word(logic [95:0] samples);
    logic [127:0] value;
    for (int l = 0; l < 8; l++) begin
      value[16*l +: 16] = {samples[12*l +: 12], 4'd0};
    end
    return value;
  endfunction

  task automatic check(string what, logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s at %0t", what, $time);
      end
    end
  endtask

  // A load with drop_after >= 0 raises the register reset flag that many edges
  // after the request and keeps the request up, so the flag alone must drop it
  task automatic load(logic [CW-1:0] set, int drop_after);
    coef_store = set;
    @(negedge clk);
    load_req = 1'b1;
    if (drop_after >= 0) begin
      repeat (drop_after) @(negedge clk);
      reg_reset_seen = 1'b1;
      repeat (8) @(negedge clk);
      check("no acknowledge for a dropped load", load_ack == 1'b0);
    end else begin
      while (!load_ack) begin
        @(negedge clk);
      end
    end
    load_req = 1'b0;
    while (load_ack) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    reg_reset_seen = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // Counts the value lines of a case file, so a short or missing file fails
  function automatic int value_lines(string path);
    int    handle;
    int    count;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        count++;
      end
    end
    $fclose(handle);
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  initial begin
    string cases;
    string coef_path;
    string in_path;
    string out_path;
    int    switch_seen;
    logic [127:0] expect_old;
    logic [127:0] expect_new;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    coef_path = $sformatf("%s/eval_o%0d_coef.hex", cases, ORDER);
    in_path   = $sformatf("%s/eval_o%0d_in.hex", cases, ORDER);
    out_path  = $sformatf("%s/eval_o%0d_out.hex", cases, ORDER);
    if (value_lines(coef_path) != 8 * N || value_lines(in_path) != VECTORS
        || value_lines(out_path) != VECTORS) begin
      $fatal(1, "case files have the wrong length");
    end
    $readmemh(coef_path, coef_mem);
    $readmemh(in_path, in_mem);
    $readmemh(out_path, out_mem);
    for (int i = 0; i < 8 * N; i++) begin
      case_set[18*i +: 18] = coef_mem[i];
    end

    // Reset: no valid output and a load wanted
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < 3 * LATENCY; i++) begin
      adc_data = in_mem[i];
      @(negedge clk);
      check("cor_valid low before the first load", cor_valid == 1'b0);
    end
    check("need_load after reset", need_load == 1'b1);

    // First load, then every vector
    load(case_set, -1);
    check("need_load cleared by the flip", need_load == 1'b0);
    for (int i = 0; i < VECTORS + LATENCY; i++) begin
      if (i < VECTORS) begin
        adc_data = in_mem[i];
      end
      @(negedge clk);
      if (i >= LATENCY - 1 && i - (LATENCY - 1) < VECTORS) begin
        int j;
        j = i - (LATENCY - 1);
        check($sformatf("vector %0d", j), cor_valid && cor_data == out_mem[j]
              && cap_valid && cap_cor == out_mem[j] && cap_raw == in_mem[j]);
      end
    end

    // A load that sees the register reset flag is dropped: the old set stays
    load({CW{1'b0}}, 3);
    for (int i = 0; i < DROP_RUN + LATENCY; i++) begin
      if (i < DROP_RUN) begin
        adc_data = in_mem[i];
      end
      @(negedge clk);
      if (i >= LATENCY - 1 && i - (LATENCY - 1) < DROP_RUN) begin
        check("old set kept after a dropped load", cor_valid && cor_data == out_mem[i - (LATENCY - 1)]);
      end
    end

    // Identity set loaded while samples stream: every word is of one set, one switch
    switch_seen = 0;
    fork
      begin
        repeat (100) @(negedge clk);
        load({CW{1'b0}}, -1);
      end
      for (int i = 0; i < 300 + LATENCY; i++) begin
        if (i < 300) begin
          adc_data = in_mem[i];
        end
        @(negedge clk);
        if (i >= LATENCY - 1 && i - (LATENCY - 1) < 300) begin
          expect_old = out_mem[i - (LATENCY - 1)];
          expect_new = identity_word(in_mem[i - (LATENCY - 1)]);
          if (!switch_seen && cor_data == expect_new && cor_data != expect_old) begin
            switch_seen = 1;
          end
          check("one set per word", cor_valid && cor_data == (switch_seen ? expect_new : expect_old));
        end
      end
    join
    check("identity set applied", switch_seen == 1);

    $display("ORDER %0d: %0d passed, %0d failed", ORDER, passed, failed);
    $finish;
  end

endmodule
