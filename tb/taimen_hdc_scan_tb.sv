// ============================================================================
// taimen_hdc_scan_tb.sv  Scan shift through every chain of a netlist
// ============================================================================

module taimen_hdc_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS      = 16;
  localparam real HALF_PERIOD = 20.0;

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
  // Chain table
  // ==========================================================================

  int unsigned length   [CHAINS];
  bit          inverted [CHAINS];
  int unsigned longest;

  task automatic read_table();
    string path;
    string line;
    int    file;
    int    chain;
    int    size;
    int    flip;
    bit    seen [CHAINS];

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN FAIL: no chain table (+chains=FILE)");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN FAIL: cannot open %s", path);

    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      if ($sscanf(line, "%d %d %d", chain, size, flip) != 3)
        $fatal(1, "SCAN FAIL: cannot read table line: %s", line);
      if (chain < 0 || chain >= CHAINS || seen[chain] || size < 1 || flip < 0 || flip > 1)
        $fatal(1, "SCAN FAIL: bad table line: %s", line);
      seen[chain]     = 1'b1;
      length[chain]   = size;
      inverted[chain] = flip[0];
    end
    $fclose(file);

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!seen[i])
        $fatal(1, "SCAN FAIL: chain %0d missing from %s", i, path);
      if (length[i] > longest)
        longest = length[i];
    end
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // One xorshift generator a chain, so a pattern does not depend on the
  // simulator's own random numbers
  int unsigned state [CHAINS];

  function automatic logic [CHAINS-1:0] next_bits();
    logic [CHAINS-1:0] bits;
    for (int i = 0; i < CHAINS; i++) begin
      state[i] ^= state[i] << 13;
      state[i] ^= state[i] >> 17;
      state[i] ^= state[i] << 5;
      bits[i] = state[i] >> 31;
    end
    return bits;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  int unsigned failures [CHAINS];
  int unsigned compared [CHAINS];
  int unsigned total_errors;

  // Each chain is flushed by its own length of shifts before its output is
  // compared, then compared for another longest chain's length of shifts.
  // The cell models have no clock-to-Q delay, so a flip-flop whose clock
  // arrives a few cells late could take its neighbour's new bit. Such a loss
  // shortens the chain and shows here as a mismatch.
  task automatic shift_case(input string name, input bit resets_asserted);
    logic [CHAINS-1:0] history [];
    logic [CHAINS-1:0] word;
    logic              expected;
    int unsigned       cycles;
    int unsigned       errors;

    smp_rst_n     = !resets_asserted;
    cal_rst_n     = !resets_asserted;
    reg_rst_n     = !resets_asserted;
    smp_clk_valid = !resets_asserted;
    for (int i = 0; i < CHAINS; i++) begin
      failures[i] = 0;
      compared[i] = 0;
    end

    cycles  = 2 * longest;
    history = new[cycles + 1];
    errors  = 0;
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      history[cycle] = next_bits();
      scan_in = history[cycle];
      #(HALF_PERIOD) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;

      // After edge cycle + 1, the last flip-flop of a chain holds the bit
      // that went in length - 1 edges earlier
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle + 1 < length[i])
          continue;
        word     = history[cycle + 1 - length[i]];
        expected = word[i] ^ inverted[i];
        compared[i]++;
        if (scan_out[i] !== expected) begin
          failures[i]++;
          errors++;
          if (errors <= 8)
            $display("SCAN MISMATCH %s: chain %0d shift %0d scan_out %b expected %b",
                     name, i, cycle + 1, scan_out[i], expected);
        end
      end
    end

    for (int i = 0; i < CHAINS; i++)
      if (failures[i] != 0)
        $error("SCAN FAIL %s: chain %0d (%0d flip-flops) %0d of %0d bits wrong",
               name, i, length[i], failures[i], compared[i]);
    if (errors == 0)
      $display("SCAN %s: %0d shifts, every chain matched", name, cycles);
    total_errors += errors;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string lengths;
    int unsigned seed;

    // Functional clocks held low, since the root muxes select scan_clk
    smp_clk       = 1'b0;
    cal_clk       = 1'b0;
    reg_clk       = 1'b0;
    scan_clk      = 1'b0;
    scan_mode     = 1'b1;
    scan_en       = 1'b1;
    scan_in       = '0;
    smp_clk_valid = 1'b1;
    smp_rst_n     = 1'b1;
    cal_rst_n     = 1'b1;
    reg_rst_n     = 1'b1;
    cal_stop_req  = 1'b0;
    adc_data      = '0;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;

    read_table();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int i = 0; i < CHAINS; i++)
      state[i] = 32'h9E37_79B9 * (seed + i + 1);

    total_errors = 0;
    #(HALF_PERIOD);
    shift_case("resets released", 1'b0);
    shift_case("resets asserted", 1'b1);

    lengths = "";
    for (int i = 0; i < CHAINS; i++)
      lengths = {lengths, $sformatf(" %0d", length[i])};
    if (total_errors != 0)
      $fatal(1, "SCAN FAIL: %0d bits wrong over %0d chains", total_errors, CHAINS);
    $display("SCAN PASS: %0d chains, lengths%s, two cases, seed %0d", CHAINS, lengths, seed);
    $finish;
  end

endmodule
