// ============================================================================
// hdc_regs.sv  AXI4-Lite register file
// ============================================================================

module hdc_regs #(
  parameter int ORDER = 5
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic [11:0]               s_axi_awaddr,
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  output logic [1:0]                s_axi_bresp,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  input  logic [11:0]               s_axi_araddr,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic                      reg_irq,

  input  logic [8*(ORDER-1)*18-1:0] store,
  input  logic                      iter_done,
  input  logic                      cal_drop,
  input  logic                      commit_pending,
  input  logic                      load_busy,
  input  logic                      cal_active,
  input  logic                      cal_abort_event,
  output logic                      cal_run,
  output logic [8:0]                tone_bin,
  output logic [3:0]                mu_shift,
  output logic [8*(ORDER-1)*18-1:0] shadow,
  output logic                      sw_commit
);

  localparam int N     = ORDER - 1;
  localparam int WORDS = 8 * N;

  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_CAL_CFG    = 10'h002;
  localparam logic [9:0] ADDR_STATUS     = 10'h003;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] ADDR_COMMIT     = 10'h006;
  localparam logic [3:0] PAGE_SHADOW     = 4'h1;
  localparam logic [3:0] PAGE_ACTIVE     = 4'h2;

  localparam logic [31:0] ID_VALUE = {16'h4844, 8'h01, 4'h0, 4'(ORDER)};

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  logic        aw_held;
  logic        w_held;
  logic [9:0]  aw_word;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        aw_take;
  logic        w_take;
  logic        write;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take  = s_axi_wvalid & s_axi_wready;

  // The write takes effect at the edge that completes the later handshake
  assign write        = (aw_held | aw_take) & (w_held | w_take);
  assign aw_held_next = (aw_held | aw_take) & ~write;
  assign w_held_next  = (w_held | w_take) & ~write;
  assign bvalid_next  = write | (s_axi_bvalid & ~s_axi_bready);

  assign write_word = aw_held ? aw_word : s_axi_awaddr[11:2];
  assign write_data = w_held ? w_data : s_axi_wdata;
  assign write_strb = w_held ? w_strb : s_axi_wstrb;

  // Word access only, and no field above bit 24
  logic [10:0] unused_bits;

  assign unused_bits = {s_axi_awaddr[1:0], s_axi_araddr[1:0], write_data[31:25]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
    end else begin
      aw_held       <= aw_held_next;
      w_held        <= w_held_next;
      s_axi_awready <= ~aw_held_next & ~bvalid_next;
      s_axi_wready  <= ~w_held_next & ~bvalid_next;
      s_axi_bvalid  <= bvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_word <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  logic       write_ctrl;
  logic       write_cfg;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_commit;
  logic [8:0] bin_candidate;
  logic       bin_written;
  logic       bin_error;
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_set;
  logic [3:0] irq_clear;
  logic       abort_event;

  assign write_ctrl       = write & (write_word == ADDR_CTRL);
  assign write_cfg        = write & (write_word == ADDR_CAL_CFG);
  assign write_irq_status = write & (write_word == ADDR_IRQ_STATUS);
  assign write_irq_enable = write & (write_word == ADDR_IRQ_ENABLE);
  assign write_commit     = write & (write_word == ADDR_COMMIT);

  // An even tone bin folds harmonics onto each other, so it is refused
  assign bin_candidate = {write_strb[3] ? write_data[24] : tone_bin[8],
                          write_strb[2] ? write_data[23:16] : tone_bin[7:0]};
  assign bin_written   = write_cfg & (write_strb[2] | write_strb[3]);
  assign bin_error     = bin_written & ~bin_candidate[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_run    <= 1'b0;
      mu_shift   <= 4'd1;
      tone_bin   <= 9'd37;
      irq_enable <= 4'd0;
      sw_commit  <= 1'b0;
    end else begin
      sw_commit <= write_commit & write_strb[0] & write_data[0];
      if (write_ctrl && write_strb[0]) begin
        cal_run <= write_data[0];
      end
      if (write_cfg && write_strb[0]) begin
        mu_shift <= write_data[3:0];
      end
      if (bin_written && bin_candidate[0]) begin
        tone_bin <= bin_candidate;
      end
      if (write_irq_enable && write_strb[0]) begin
        irq_enable <= write_data[3:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Interrupts
  // --------------------------------------------------------------------------

  logic abort_sync;
  logic abort_last;
  logic active_sync;

  hdc_sync_bit #(.RESET_VALUE(1'b0)) u_cal_active_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cal_active),
    .q     (active_sync)
  );

  // The report is tracked through a register reset, so a reset shows no abort
  hdc_sync_bit #(.RESET_VALUE(1'b0)) u_cal_abort_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cal_abort_event),
    .q     (abort_sync)
  );

  always_ff @(posedge clk) begin
    abort_last <= abort_sync;
  end

  assign abort_event = abort_sync & ~abort_last;

  // An event in the cycle of a clearing write stays set
  assign irq_set   = {cal_drop, bin_error, abort_event, iter_done};
  assign irq_clear = (write_irq_status && write_strb[0]) ? write_data[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
      reg_irq    <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      reg_irq    <= |(irq_status & irq_enable);
    end
  end

  logic [15:0] iter_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iter_count <= 16'd0;
    end else if (iter_done) begin
      iter_count <= iter_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient shadow
  // --------------------------------------------------------------------------

  // The shadow is clocked only by writes to its page
  logic shadow_clk;

  hdc_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (write & (write_word[9:6] == PAGE_SHADOW)),
    .test_enable (test_enable),
    .gclk        (shadow_clk)
  );

  for (genvar i = 0; i < WORDS; i++) begin : g_shadow
    localparam logic [2:0] LANE = 3'(i / N);
    localparam logic [2:0] SLOT = 3'(i % N);

    logic hit;

    assign hit = write & (write_word == {PAGE_SHADOW, LANE, SLOT});

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow[18*i +: 18] <= 18'd0;
      end else if (hit) begin
        if (write_strb[0]) begin
          shadow[18*i +: 8] <= write_data[7:0];
        end
        if (write_strb[1]) begin
          shadow[18*i+8 +: 8] <= write_data[15:8];
        end
        if (write_strb[2]) begin
          shadow[18*i+16 +: 2] <= write_data[17:16];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic [9:0]    read_word;
  logic [2:0]    read_lane;
  logic [2:0]    read_slot;
  logic [N*18-1:0] shadow_lane;
  logic [N*18-1:0] store_lane;
  logic [17:0]   shadow_word;
  logic [17:0]   store_word;
  logic [31:0]   read_value;
  logic          ar_take;
  logic          rvalid_next;

  assign read_word   = s_axi_araddr[11:2];
  assign read_lane   = s_axi_araddr[7:5];
  assign read_slot   = s_axi_araddr[4:2];
  assign ar_take     = s_axi_arvalid & s_axi_arready;
  assign rvalid_next = ar_take | (s_axi_rvalid & ~s_axi_rready);

  // Coefficient words by lane, then by slot
  assign shadow_lane = shadow[N*18*read_lane +: N*18];
  assign store_lane  = store[N*18*read_lane +: N*18];

  always_comb begin
    shadow_word = 18'd0;
    store_word  = 18'd0;
    for (int k = 0; k < N; k++) begin
      if (read_slot == 3'(k)) begin
        shadow_word = shadow_lane[18*k +: 18];
        store_word  = store_lane[18*k +: 18];
      end
    end
  end

  always_comb begin
    case (read_word[9:6])
      4'h0: begin
        case (read_word)
          ADDR_ID:         read_value = ID_VALUE;
          ADDR_CTRL:       read_value = {31'd0, cal_run};
          ADDR_CAL_CFG:    read_value = {7'd0, tone_bin, 12'd0, mu_shift};
          ADDR_STATUS:     read_value = {iter_count, 13'd0, load_busy, commit_pending | sw_commit, active_sync};
          ADDR_IRQ_STATUS: read_value = {28'd0, irq_status};
          ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable};
          default:         read_value = 32'd0;
        endcase
      end
      PAGE_SHADOW: read_value = {{14{shadow_word[17]}}, shadow_word};
      PAGE_ACTIVE: read_value = {{14{store_word[17]}}, store_word};
      default:     read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
    end else begin
      s_axi_arready <= ~rvalid_next;
      s_axi_rvalid  <= rvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
