// ============================================================================
// hdc_normal_eq.sv  Normal-equation terms from the bins
// ============================================================================

module hdc_normal_eq #(
  parameter int ORDER = 5
) (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        unit_enable,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic        abort,

  input  logic        bin_wr_enable,
  input  logic [8:0]  bin_wr_addr,
  input  logic [63:0] bin_wr_data,

  input  logic        term_rd_enable,
  input  logic [7:0]  term_rd_addr,
  output logic [47:0] term_rd_data,

  output logic        busy,
  output logic        done
);

  localparam int SIZE  = ORDER - 1;
  localparam int TERMS = SIZE * (SIZE + 1) / 2 + SIZE;

  // --------------------------------------------------------------------------
  // Bin reads
  // --------------------------------------------------------------------------

  // Every term reads, per harmonic, its first bin and then its second bin.
  logic       reading;
  logic [2:0] read_lane;
  logic [2:0] read_harmonic;
  logic [2:0] read_i;
  logic [2:0] read_j;
  logic       read_b;
  logic       read_second;
  logic [2:0] read_recurrence;
  logic [8:0] read_addr;
  logic       read_pair_first;
  logic       read_pair_last;
  logic       last_harmonic;
  logic       last_i;
  logic       last_j;

  assign last_harmonic   = (read_harmonic == 3'(ORDER - 2));
  assign last_i          = (read_i == 3'(SIZE - 1));
  assign last_j          = (read_j == 3'(SIZE - 1));
  assign read_pair_first = read_second && (read_harmonic == 3'd0);
  assign read_pair_last  = read_second && last_harmonic;

  always_comb begin
    if (!read_second) begin
      read_recurrence = read_i + 3'd1;
    end else if (read_b) begin
      read_recurrence = 3'd0;
    end else begin
      read_recurrence = read_j + 3'd1;
    end
  end

  assign read_addr = {read_lane, read_harmonic, read_recurrence};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      read_lane     <= 3'd0;
      read_harmonic <= 3'd0;
      read_i        <= 3'd0;
      read_j        <= 3'd0;
      read_b        <= 1'b0;
      read_second   <= 1'b0;
    end else if (abort) begin
      reading <= 1'b0;
    end else if (start) begin
      reading       <= 1'b1;
      read_lane     <= 3'd0;
      read_harmonic <= 3'd0;
      read_i        <= 3'd0;
      read_j        <= 3'd0;
      read_b        <= 1'b0;
      read_second   <= 1'b0;
    end else if (reading) begin
      read_second <= ~read_second;
      if (read_second) begin
        if (!last_harmonic) begin
          read_harmonic <= read_harmonic + 3'd1;
        end else begin
          read_harmonic <= 3'd0;

          // Next term
          if (!read_b) begin
            if (!last_j) begin
              read_j <= read_j + 3'd1;
            end else if (!last_i) begin
              read_i <= read_i + 3'd1;
              read_j <= read_i + 3'd1;
            end else begin
              read_b <= 1'b1;
              read_i <= 3'd0;
            end
          end else if (!last_i) begin
            read_i <= read_i + 3'd1;
          end else begin
            read_b    <= 1'b0;
            read_i    <= 3'd0;
            read_j    <= 3'd0;
            read_lane <= read_lane + 3'd1;
            if (read_lane == 3'd7) begin
              reading <= 1'b0;
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bins macro
  // --------------------------------------------------------------------------

  logic [63:0] bin_rd_data;

  hdc_sram_1p_512x64 u_bins_mem (
    .test_mode (test_mode),
    .clk       (clk),
    .enable    (bin_wr_enable | reading),
    .write     (bin_wr_enable),
    .addr      (bin_wr_enable ? bin_wr_addr : read_addr),
    .wr_data   (bin_wr_data),
    .rd_data   (bin_rd_data)
  );

  // --------------------------------------------------------------------------
  // Product operands
  // --------------------------------------------------------------------------

  logic        fetch_valid;
  logic        fetch_second;
  logic        fetch_first;
  logic        fetch_last;
  logic        word_valid;
  logic        word_second;
  logic        word_first;
  logic        word_last;
  logic        im_pending;
  logic        im_last;
  logic        operand_valid;
  logic        operand_first;
  logic        operand_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid   <= 1'b0;
      fetch_second  <= 1'b0;
      fetch_first   <= 1'b0;
      fetch_last    <= 1'b0;
      word_valid    <= 1'b0;
      word_second   <= 1'b0;
      word_first    <= 1'b0;
      word_last     <= 1'b0;
      im_pending    <= 1'b0;
      im_last       <= 1'b0;
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last  <= 1'b0;
    end else begin
      fetch_valid  <= reading & ~abort;
      fetch_second <= read_second;
      fetch_first  <= read_pair_first;
      fetch_last   <= read_pair_last;
      word_valid   <= fetch_valid & ~abort;
      word_second  <= fetch_second;
      word_first   <= fetch_first;
      word_last    <= fetch_last;

      // Real parts as the second word arrives, imaginary parts one cycle later
      if (abort) begin
        operand_valid <= 1'b0;
        im_pending    <= 1'b0;
      end else if (word_valid && word_second) begin
        operand_valid <= 1'b1;
        operand_first <= word_first;
        operand_last  <= 1'b0;
        im_pending    <= 1'b1;
        im_last       <= word_last;
      end else if (im_pending) begin
        operand_valid <= 1'b1;
        operand_first <= 1'b0;
        operand_last  <= im_last;
        im_pending    <= 1'b0;
      end else begin
        operand_valid <= 1'b0;
      end
    end
  end

  logic signed [31:0] word_re;
  logic signed [31:0] word_im;
  logic signed [31:0] held_re;
  logic signed [31:0] held_im;
  logic signed [31:0] first_im;
  logic signed [31:0] operand_a;
  logic signed [31:0] operand_b;

  logic        [63:0] bin_word;

  assign word_re = bin_word[31:0];
  assign word_im = bin_word[63:32];

  // The datapath from the bins word to the term runs only in the normal
  // step, which busy spans from the first read to the last term
  logic datapath_clk;

  hdc_clock_gate u_datapath_gate (
    .clk         (root_clk),
    .enable      (unit_enable & busy),
    .test_enable (test_enable),
    .gclk        (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    bin_word <= bin_rd_data;
    held_re  <= word_re;
    held_im  <= word_im;
    if (word_second) begin
      operand_a <= held_re;
      operand_b <= word_re;
      first_im  <= held_im;
    end else begin
      operand_a <= first_im;
      operand_b <= held_im;
    end
  end

  // --------------------------------------------------------------------------
  // Multiply and accumulate
  // --------------------------------------------------------------------------

  logic signed [63:0] product;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [71:0] sum;
  logic               sum_last;

  always_ff @(posedge datapath_clk) begin
    product <= operand_a * operand_b;
    if (product_valid) begin
      if (product_first) begin
        sum <= 72'(product);
      end else begin
        sum <= sum + 72'(product);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
      sum_last      <= 1'b0;
    end else begin
      product_valid <= operand_valid & ~abort;
      product_first <= operand_first;
      product_last  <= operand_last;
      sum_last      <= product_valid & product_last & ~abort;
    end
  end

  // --------------------------------------------------------------------------
  // Rounding and terms macro
  // --------------------------------------------------------------------------

  logic signed [71:0] sum_round;
  logic signed [55:0] sum_scaled;
  logic signed [47:0] term;
  logic               term_write;
  logic [2:0]         term_lane;
  logic [4:0]         term_index;
  logic               term_last;
  logic [47:0]        term_mem_data;
  logic               term_read_pending;

  assign sum_round  = sum + 72'sd32768;
  assign sum_scaled = sum_round[71:16];
  assign term_last  = (term_lane == 3'd7) && (term_index == 5'(TERMS - 1));

  always_ff @(posedge datapath_clk) begin
    if (sum_last) begin
      if (sum_scaled > 56'sh00_7fff_ffff_ffff) begin
        term <= 48'sh7fff_ffff_ffff;
      end else if (sum_scaled < -56'sh00_8000_0000_0000) begin
        term <= 48'sh8000_0000_0000;
      end else begin
        term <= sum_scaled[47:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_write <= 1'b0;
      term_lane  <= 3'd0;
      term_index <= 5'd0;
      busy       <= 1'b0;
      done       <= 1'b0;
    end else begin
      term_write <= sum_last & ~abort;
      done       <= term_write & term_last & ~abort;
      if (start) begin
        busy       <= 1'b1;
        term_lane  <= 3'd0;
        term_index <= 5'd0;
      end else if (abort || (term_write && term_last)) begin
        busy <= 1'b0;
      end
      if (term_write) begin
        if (term_index == 5'(TERMS - 1)) begin
          term_index <= 5'd0;
          term_lane  <= term_lane + 3'd1;
        end else begin
          term_index <= term_index + 5'd1;
        end
      end
    end
  end

  hdc_sram_1p_256x48 u_terms_mem (
    .test_mode (test_mode),
    .clk       (clk),
    .enable    (term_write | term_rd_enable),
    .write     (term_write),
    .addr      (term_write ? {term_lane, term_index} : term_rd_addr),
    .wr_data   (term),
    .rd_data   (term_mem_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_read_pending <= 1'b0;
    end else begin
      term_read_pending <= term_rd_enable & ~abort;
    end
  end

  logic term_clk;

  hdc_clock_gate u_term_gate (
    .clk         (root_clk),
    .enable      (unit_enable & term_read_pending),
    .test_enable (test_enable),
    .gclk        (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_rd_data <= term_mem_data;
  end

endmodule
