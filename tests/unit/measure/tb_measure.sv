// ============================================================================
// tb_measure.sv  Capture, Goertzel bank and normal equations against model
// ============================================================================

`timescale 1ns / 1ps

module tb_measure;

  parameter int ORDER = 5;

  localparam int SIZE  = ORDER - 1;
  localparam int TERMS = SIZE * (SIZE + 1) / 2 + SIZE;
  localparam int BINS  = 8 * ORDER * (ORDER - 1);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic smp_clk = 1'b0;
  logic cal_clk = 1'b0;
  logic smp_rst_n = 1'b0;
  logic cal_rst_n = 1'b0;

  always #4 smp_clk = ~smp_clk;
  always #5 cal_clk = ~cal_clk;

  // --------------------------------------------------------------------------
  // Capture side
  // --------------------------------------------------------------------------

  logic [223:0] image [512];
  logic [95:0]  cap_raw;
  logic [127:0] cap_cor;
  logic         cap_valid = 1'b0;
  logic         cap_req = 1'b0;
  logic         cap_busy;
  logic         cap_done;
  logic         mem_wr_enable;
  logic [8:0]   mem_wr_addr;
  logic [223:0] mem_wr_data;
  logic         mem_rd_enable;
  logic [8:0]   mem_rd_addr;
  logic [223:0] mem_rd_data;
  int           image_index = 0;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      cap_raw[12*lane +: 12] = image[image_index][28*lane +: 12];
      cap_cor[16*lane +: 16] = image[image_index][28*lane + 12 +: 16];
    end
  end

  hdc_capture_wr u_capture_wr (
    .clk           (smp_clk),
    .test_enable   (1'b0),
    .rst_n         (smp_rst_n),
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
      .rd_clk    (cal_clk),
      .rd_enable (mem_rd_enable),
      .rd_addr   (mem_rd_addr),
      .rd_data   (mem_rd_data[32*i +: 32])
    );
  end

  // --------------------------------------------------------------------------
  // Calibration datapath
  // --------------------------------------------------------------------------

  logic         measure_start = 1'b0;
  logic         normal_start = 1'b0;
  logic         unit_abort = 1'b0;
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
  logic         measure_busy;
  logic         measure_done;
  logic         bin_wr_enable;
  logic [8:0]   bin_wr_addr;
  logic [63:0]  bin_wr_data;
  logic         normal_busy;
  logic         normal_done;
  logic         term_rd_enable = 1'b0;
  logic [7:0]   term_rd_addr = 8'd0;
  logic [47:0]  term_rd_data;

  hdc_capture_rd u_capture_rd (
    .clk           (cal_clk),
    .root_clk      (cal_clk),
    .unit_enable   (1'b1),
    .test_enable   (1'b0),
    .rst_n         (cal_rst_n),
    .abort         (unit_abort),
    .rd_enable     (cap_rd_enable),
    .rd_addr       (cap_rd_addr),
    .mem_rd_data   (mem_rd_data),
    .mem_rd_enable (mem_rd_enable),
    .mem_rd_addr   (mem_rd_addr),
    .rd_raw        (cap_rd_raw),
    .rd_cor        (cap_rd_cor)
  );

  hdc_cordic u_cordic (
    .clk     (cal_clk),
    .rst_n   (cal_rst_n),
    .start   (cordic_start),
    .abort   (unit_abort),
    .angle   (cordic_angle),
    .busy    (cordic_busy),
    .done    (cordic_done),
    .cos_out (cordic_cos),
    .sin_out (cordic_sin)
  );

  hdc_goertzel_bank #(
    .ORDER (ORDER)
  ) u_goertzel_bank (
    .clk           (cal_clk),
    .root_clk      (cal_clk),
    .unit_enable   (1'b1),
    .test_enable   (1'b0),
    .rst_n         (cal_rst_n),
    .start         (measure_start),
    .abort         (unit_abort),
    .tone_bin      (9'd37),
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
    .clk            (cal_clk),
    .root_clk       (cal_clk),
    .unit_enable    (1'b1),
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
  // Bin write monitor
  // --------------------------------------------------------------------------

  logic [63:0] bin_seen [512];
  int          bin_count [512];
  int          bin_writes = 0;
  int          passed = 0;
  int          failed = 0;

  always @(posedge cal_clk) begin
    if (bin_wr_enable) begin
      bin_seen[bin_wr_addr]  <= bin_wr_data;
      bin_count[bin_wr_addr] <= bin_count[bin_wr_addr] + 1;
      bin_writes             <= bin_writes + 1;
    end
  end

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s got %h expected %h", what, got, want);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  string data_dir;
  int    handle;
  int    fields;
  int    addr;
  longint unsigned value;
  int    measure_cycles;
  int    normal_cycles;
  int    expected_bins;
  int    expected_terms;

  task automatic cal_cycles(input int count);
    repeat (count) @(posedge cal_clk);
  endtask

  initial begin
    if (!$value$plusargs("data=%s", data_dir)) begin
      $fatal(1, "no +data=DIR given");
    end
    handle = $fopen({data_dir, "/capture.hex"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/capture.hex", data_dir);
    end
    $fclose(handle);
    $readmemh({data_dir, "/capture.hex"}, image);
    for (int i = 0; i < 512; i++) begin
      if ($isunknown(image[i])) begin
        $fatal(1, "capture image line %0d missing", i);
      end
      bin_count[i] = 0;
    end

    // Reset
    repeat (3) @(posedge cal_clk);
    smp_rst_n = 1'b1;
    cal_rst_n = 1'b1;
    cal_cycles(3);

    // Capture through the writer, four-phase with the request
    @(negedge cal_clk);
    cap_req = 1'b1;
    wait (cap_busy);
    @(negedge smp_clk);
    cap_valid = 1'b1;
    fork
      begin
        while (cap_req) begin
          @(negedge smp_clk);
          image_index = (image_index + 1) % 512;
        end
      end
      begin
        wait (cap_done);
        @(negedge cal_clk);
        cap_req = 1'b0;
      end
    join
    wait (!cap_busy);
    cap_valid = 1'b0;

    // Goertzel bank and CORDIC
    @(negedge cal_clk);
    measure_start = 1'b1;
    @(negedge cal_clk);
    measure_start  = 1'b0;
    measure_cycles = 1;
    while (!measure_done) begin
      @(negedge cal_clk);
      measure_cycles++;
      if (measure_cycles > 20000) begin
        $fatal(1, "Goertzel bank did not finish");
      end
    end

    // Normal equations
    @(negedge cal_clk);
    normal_start = 1'b1;
    @(negedge cal_clk);
    normal_start  = 1'b0;
    normal_cycles = 1;
    while (!normal_done) begin
      @(negedge cal_clk);
      normal_cycles++;
      if (normal_cycles > 5000) begin
        $fatal(1, "normal equations did not finish");
      end
    end
    $display("FIGURE measure_cycles %0d", measure_cycles);
    $display("FIGURE normal_cycles %0d", normal_cycles);

    // Bins against the model
    expected_bins = 0;
    handle = $fopen({data_dir, "/bins.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/bins.txt", data_dir);
    end
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%h %h\n", addr, value);
      if (fields != 2) begin
        $fatal(1, "bins.txt: unparsed line after %0d entries", expected_bins);
      end
      expected_bins++;
      check($sformatf("bin %03h", addr), bin_seen[addr], value);
      check($sformatf("bin %03h writes", addr), 64'(bin_count[addr]), 64'd1);
    end
    $fclose(handle);
    if (expected_bins != BINS) begin
      $fatal(1, "bins.txt holds %0d entries, %0d expected", expected_bins, BINS);
    end
    check("bin write count", 64'(bin_writes), 64'(BINS));

    // Terms against the model, read with latency 2
    expected_terms = 0;
    handle = $fopen({data_dir, "/terms.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/terms.txt", data_dir);
    end
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%h %h\n", addr, value);
      if (fields != 2) begin
        $fatal(1, "terms.txt: unparsed line after %0d entries", expected_terms);
      end
      expected_terms++;
      @(negedge cal_clk);
      term_rd_enable = 1'b1;
      term_rd_addr   = 8'(addr);
      @(negedge cal_clk);
      term_rd_enable = 1'b0;
      @(negedge cal_clk);
      check($sformatf("term %02h", addr), 64'(term_rd_data), value);
    end
    $fclose(handle);
    if (expected_terms != 8 * TERMS) begin
      $fatal(1, "terms.txt holds %0d entries, %0d expected", expected_terms, 8 * TERMS);
    end

    $display("ORDER %0d: %0d passed, %0d failed", ORDER, passed, failed);
    if (failed != 0) begin
      $fatal(1, "mismatches against the model");
    end
    $finish;
  end

endmodule
