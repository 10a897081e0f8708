// ============================================================================
// hdc_capture_wr.sv  Capture writer, sample domain
// ============================================================================

module hdc_capture_wr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         cap_req,
  input  logic [95:0]  cap_raw,
  input  logic [127:0] cap_cor,
  input  logic         cap_valid,
  output logic         cap_busy,
  output logic         cap_done,
  output logic         mem_wr_enable,
  output logic [8:0]   mem_wr_addr,
  output logic [223:0] mem_wr_data
);

  typedef enum logic [1:0] {
    IDLE,
    ARM,
    WRITE,
    DONE
  } state_t;

  logic   request;
  state_t state;
  state_t state_next;
  logic   last_word;
  logic   word_load;

  hdc_sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cap_req),
    .q     (request)
  );

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  assign last_word = (mem_wr_addr == 9'd511);

  always_comb begin
    state_next = state;
    word_load  = 1'b0;
    case (state)
      IDLE: begin
        if (request) begin
          state_next = ARM;
        end
      end
      ARM: begin
        if (!request) begin
          state_next = IDLE;
        end else if (cap_valid) begin
          state_next = WRITE;
          word_load  = 1'b1;
        end
      end
      WRITE: begin
        if (!request) begin
          state_next = IDLE;
        end else if (last_word) begin
          state_next = DONE;
        end else begin
          word_load = 1'b1;
        end
      end
      default: begin
        if (!request) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      cap_busy      <= 1'b0;
      cap_done      <= 1'b0;
      mem_wr_enable <= 1'b0;
      mem_wr_addr   <= 9'd0;
    end else begin
      state         <= state_next;
      cap_busy      <= (state_next != IDLE);
      cap_done      <= (state_next == DONE);
      mem_wr_enable <= word_load;
      if (state == ARM) begin
        mem_wr_addr <= 9'd0;
      end else if (word_load) begin
        mem_wr_addr <= mem_wr_addr + 9'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word packing
  // --------------------------------------------------------------------------

  logic [223:0] packed_word;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      packed_word[28*lane +: 28] = {cap_cor[16*lane +: 16], cap_raw[12*lane +: 12]};
    end
  end

  // One gate beside each macro's write registers
  for (genvar m = 0; m < 7; m++) begin : g_macro
    logic word_clk;

    hdc_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_load),
      .test_enable (test_enable),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      mem_wr_data[32*m +: 32] <= packed_word[32*m +: 32];
    end
  end

endmodule
