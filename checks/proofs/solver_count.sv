// ============================================================================
// solver_count.sv  Range of the reciprocal divider count
// ============================================================================

// The count runs from 0 to 33 in S_RECIP_RUN and stops at 34 outside it, so
// the compare against 33 that ends the division never meets a larger value
module solver_count_props #(
  parameter int LAST = 33
) (
  input logic       clk,
  input logic       rst_n,
  input logic       in_run,
  input logic [5:0] divide_count
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (started && rst_n) begin
      assert (divide_count <= 6'(LAST + 1));
      if (in_run) begin
        assert (divide_count <= 6'(LAST));
      end
    end
  end

endmodule

bind hdc_solver solver_count_props #(.LAST(`SOLVER_COUNT_LAST)) u_count_props (
  .clk          (clk),
  .rst_n        (rst_n),
  .in_run       (state == S_RECIP_RUN),
  .divide_count (divide_count)
);
