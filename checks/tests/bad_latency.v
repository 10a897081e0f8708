// ============================================================================
// bad_latency.v  Two lanes, the second one register too deep
// ============================================================================

module taimen_hdc (smp_clk, hold_n, adc_data, cor_data);
  input smp_clk;
  input hold_n;
  input [23:0] adc_data;
  output [31:0] cor_data;

  wire [8:0] lane0;
  wire [9:0] lane1;
  wire held;

  // Lane 0, eight stages, the fourth with an enable
  sg13g2_dfrbpq_1 \lane0_reg[1]  (.CLK(smp_clk), .RESET_B(hold_n), .D(adc_data[0]), .Q(lane0[1]));
  sg13g2_dfrbpq_1 \lane0_reg[2]  (.CLK(smp_clk), .RESET_B(hold_n), .D(lane0[1]), .Q(lane0[2]));
  sg13g2_dfrbpq_1 \lane0_reg[3]  (.CLK(smp_clk), .RESET_B(hold_n), .D(lane0[2]), .Q(lane0[3]));
  sg13g2_mux2_1 lane0_enable (.A0(lane0[4]), .A1(lane0[3]), .S(hold_n), .X(held));
  sg13g2_dfrbpq_1 \lane0_reg[4]  (.CLK(smp_clk), .RESET_B(hold_n), .D(held), .Q(lane0[4]));
  sg13g2_dfrbpq_1 \lane0_reg[5]  (.CLK(smp_clk), .RESET_B(hold_n), .D(lane0[4]), .Q(lane0[5]));
  sg13g2_dfrbpq_1 \lane0_reg[6]  (.CLK(smp_clk), .RESET_B(hold_n), .D(lane0[5]), .Q(lane0[6]));
  sg13g2_dfrbpq_1 \lane0_reg[7]  (.CLK(smp_clk), .RESET_B(hold_n), .D(lane0[6]), .Q(lane0[7]));
  sg13g2_dfrbpq_1 \lane0_reg[8]  (.CLK(smp_clk), .RESET_B(hold_n), .D(lane0[7]), .Q(lane0[8]));

  // Lane 1, nine stages
  sg13g2_dfrbpq_1 \lane1_reg[1]  (.CLK(smp_clk), .RESET_B(hold_n), .D(adc_data[12]), .Q(lane1[1]));
  sg13g2_dfrbpq_1 \lane1_reg[2]  (.CLK(smp_clk), .RESET_B(hold_n), .D(lane1[1]), .Q(lane1[2]));
  sg13g2_dfrbpq_1 \lane1_reg[3]  (.CLK(smp_clk), .RESET_B(hold_n), .D(lane1[2]), .Q(lane1[3]));
  sg13g2_dfrbpq_1 \lane1_reg[4]  (.CLK(smp_clk), .RESET_B(hold_n), .D(lane1[3]), .Q(lane1[4]));
  sg13g2_dfrbpq_1 \lane1_reg[5]  (.CLK(smp_clk), .RESET_B(hold_n), .D(lane1[4]), .Q(lane1[5]));
  sg13g2_dfrbpq_1 \lane1_reg[6]  (.CLK(smp_clk), .RESET_B(hold_n), .D(lane1[5]), .Q(lane1[6]));
  sg13g2_dfrbpq_1 \lane1_reg[7]  (.CLK(smp_clk), .RESET_B(hold_n), .D(lane1[6]), .Q(lane1[7]));
  sg13g2_dfrbpq_1 \lane1_reg[8]  (.CLK(smp_clk), .RESET_B(hold_n), .D(lane1[7]), .Q(lane1[8]));
  sg13g2_dfrbpq_1 \lane1_reg[9]  (.CLK(smp_clk), .RESET_B(hold_n), .D(lane1[8]), .Q(lane1[9]));

  // Output bits
  sg13g2_buf_1 \lane0_out[0]  (.A(lane0[8]), .X(cor_data[0]));
  sg13g2_buf_1 \lane0_out[1]  (.A(lane0[8]), .X(cor_data[1]));
  sg13g2_buf_1 \lane0_out[2]  (.A(lane0[8]), .X(cor_data[2]));
  sg13g2_buf_1 \lane0_out[3]  (.A(lane0[8]), .X(cor_data[3]));
  sg13g2_buf_1 \lane0_out[4]  (.A(lane0[8]), .X(cor_data[4]));
  sg13g2_buf_1 \lane0_out[5]  (.A(lane0[8]), .X(cor_data[5]));
  sg13g2_buf_1 \lane0_out[6]  (.A(lane0[8]), .X(cor_data[6]));
  sg13g2_buf_1 \lane0_out[7]  (.A(lane0[8]), .X(cor_data[7]));
  sg13g2_buf_1 \lane0_out[8]  (.A(lane0[8]), .X(cor_data[8]));
  sg13g2_buf_1 \lane0_out[9]  (.A(lane0[8]), .X(cor_data[9]));
  sg13g2_buf_1 \lane0_out[10]  (.A(lane0[8]), .X(cor_data[10]));
  sg13g2_buf_1 \lane0_out[11]  (.A(lane0[8]), .X(cor_data[11]));
  sg13g2_buf_1 \lane0_out[12]  (.A(lane0[8]), .X(cor_data[12]));
  sg13g2_buf_1 \lane0_out[13]  (.A(lane0[8]), .X(cor_data[13]));
  sg13g2_buf_1 \lane0_out[14]  (.A(lane0[8]), .X(cor_data[14]));
  sg13g2_buf_1 \lane0_out[15]  (.A(lane0[8]), .X(cor_data[15]));
  sg13g2_buf_1 \lane1_out[0]  (.A(lane1[9]), .X(cor_data[16]));
  sg13g2_buf_1 \lane1_out[1]  (.A(lane1[9]), .X(cor_data[17]));
  sg13g2_buf_1 \lane1_out[2]  (.A(lane1[9]), .X(cor_data[18]));
  sg13g2_buf_1 \lane1_out[3]  (.A(lane1[9]), .X(cor_data[19]));
  sg13g2_buf_1 \lane1_out[4]  (.A(lane1[9]), .X(cor_data[20]));
  sg13g2_buf_1 \lane1_out[5]  (.A(lane1[9]), .X(cor_data[21]));
  sg13g2_buf_1 \lane1_out[6]  (.A(lane1[9]), .X(cor_data[22]));
  sg13g2_buf_1 \lane1_out[7]  (.A(lane1[9]), .X(cor_data[23]));
  sg13g2_buf_1 \lane1_out[8]  (.A(lane1[9]), .X(cor_data[24]));
  sg13g2_buf_1 \lane1_out[9]  (.A(lane1[9]), .X(cor_data[25]));
  sg13g2_buf_1 \lane1_out[10]  (.A(lane1[9]), .X(cor_data[26]));
  sg13g2_buf_1 \lane1_out[11]  (.A(lane1[9]), .X(cor_data[27]));
  sg13g2_buf_1 \lane1_out[12]  (.A(lane1[9]), .X(cor_data[28]));
  sg13g2_buf_1 \lane1_out[13]  (.A(lane1[9]), .X(cor_data[29]));
  sg13g2_buf_1 \lane1_out[14]  (.A(lane1[9]), .X(cor_data[30]));
  sg13g2_buf_1 \lane1_out[15]  (.A(lane1[9]), .X(cor_data[31]));

endmodule
