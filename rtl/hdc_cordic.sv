// ============================================================================
// hdc_cordic.sv  Iterative CORDIC for harmonic cos and sin
// ============================================================================

module hdc_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        abort,
  input  logic [8:0]  angle,
  output logic        busy,
  output logic        done,
  output logic [17:0] cos_out,
  output logic [17:0] sin_out
);

  localparam int ITERATIONS = 18;
  localparam logic signed [21:0] X_START = 22'sd636751;

  // --------------------------------------------------------------------------
  // Arctangent table, 2^-24 turn
  // --------------------------------------------------------------------------

  logic [4:0]         step;
  logic signed [23:0] atan_value;

  always_comb begin
    case (step)
      5'd0:    atan_value = 24'sd2097152;
      5'd1:    atan_value = 24'sd1238021;
      5'd2:    atan_value = 24'sd654136;
      5'd3:    atan_value = 24'sd332050;
      5'd4:    atan_value = 24'sd166669;
      5'd5:    atan_value = 24'sd83416;
      5'd6:    atan_value = 24'sd41718;
      5'd7:    atan_value = 24'sd20860;
      5'd8:    atan_value = 24'sd10430;
      5'd9:    atan_value = 24'sd5215;
      5'd10:   atan_value = 24'sd2608;
      5'd11:   atan_value = 24'sd1304;
      5'd12:   atan_value = 24'sd652;
      5'd13:   atan_value = 24'sd326;
      5'd14:   atan_value = 24'sd163;
      5'd15:   atan_value = 24'sd81;
      5'd16:   atan_value = 24'sd41;
      5'd17:   atan_value = 24'sd20;
      default: atan_value = 24'sd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic rotate;
  logic finish;
  logic last_step;

  assign last_step = (step == 5'(ITERATIONS - 1));

  // A start while busy restarts the rotation and drops the old result. An
  // abort drops it too, because the clock gate closes after the abort edge
  // and a rotation left standing would finish when the gate opens again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate <= 1'b0;
      finish <= 1'b0;
      step   <= 5'd0;
      busy   <= 1'b0;
      done   <= 1'b0;
    end else if (abort) begin
      rotate <= 1'b0;
      finish <= 1'b0;
      busy   <= 1'b0;
      done   <= 1'b0;
    end else begin
      finish <= rotate & last_step & ~start;
      done   <= finish & ~start;
      if (start) begin
        rotate <= 1'b1;
        step   <= 5'd0;
        busy   <= 1'b1;
      end else if (rotate) begin
        step <= step + 5'd1;
        if (last_step) begin
          rotate <= 1'b0;
        end
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rotation
  // --------------------------------------------------------------------------

  logic signed [21:0] x;
  logic signed [21:0] y;
  logic signed [23:0] z;
  logic [1:0]         quadrant;
  logic signed [21:0] x_shift;
  logic signed [21:0] y_shift;

  assign x_shift = x >>> step;
  assign y_shift = y >>> step;

  always_ff @(posedge clk) begin
    if (start) begin
      x        <= X_START;
      y        <= 22'sd0;
      z        <= {2'b00, angle[6:0], 15'd0};
      quadrant <= angle[8:7];
    end else if (rotate) begin
      if (!z[23]) begin
        x <= x - y_shift;
        y <= y + x_shift;
        z <= z - atan_value;
      end else begin
        x <= x + y_shift;
        y <= y - x_shift;
        z <= z + atan_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rounding and quadrant mapping
  // --------------------------------------------------------------------------

  logic signed [17:0] cos_round;
  logic signed [17:0] sin_round;
  logic signed [21:0] x_round;
  logic signed [21:0] y_round;

  assign x_round   = x + 22'sd8;
  assign y_round   = y + 22'sd8;
  assign cos_round = x_round[21:4];
  assign sin_round = y_round[21:4];

  always_ff @(posedge clk) begin
    if (finish) begin
      case (quadrant)
        2'd0: begin
          cos_out <= cos_round;
          sin_out <= sin_round;
        end
        2'd1: begin
          cos_out <= -sin_round;
          sin_out <= cos_round;
        end
        2'd2: begin
          cos_out <= -cos_round;
          sin_out <= -sin_round;
        end
        default: begin
          cos_out <= sin_round;
          sin_out <= -cos_round;
        end
      endcase
    end
  end

endmodule
