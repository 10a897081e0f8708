// ============================================================================
// bad_reset_release.v  Sample reset released too late for one cycle
// ============================================================================

module taimen_hdc (smp_clk, smp_rst_n, adc_data, cor_data);
  input smp_clk;
  input smp_rst_n;
  input [11:0] adc_data;
  output [11:0] cor_data;

  wire one;
  wire meta;
  wire [16:0] late;

  sg13g2_tiehi \u_clk_rst.u_tie  (.L_HI(one));

  // Synchronizer
  sg13g2_dfrbpq_1 \u_clk_rst.u_smp_reset_sync.meta$_DFF_PP0_  (.CLK(smp_clk), .D(one), .RESET_B(smp_rst_n), .Q(meta));
  sg13g2_dfrbpq_1 \u_clk_rst.u_smp_reset_sync.held$_DFF_PP0_  (.CLK(smp_clk), .D(meta), .RESET_B(smp_rst_n), .Q(late[0]));

  // Delay chain
  sg13g2_dlygate4sd3_1 \u_evaluator.u_reset_delay_1  (.A(late[0]), .X(late[1]));
  sg13g2_dlygate4sd3_1 \u_evaluator.u_reset_delay_2  (.A(late[1]), .X(late[2]));
  sg13g2_dlygate4sd3_1 \u_evaluator.u_reset_delay_3  (.A(late[2]), .X(late[3]));
  sg13g2_dlygate4sd3_1 \u_evaluator.u_reset_delay_4  (.A(late[3]), .X(late[4]));
  sg13g2_dlygate4sd3_1 \u_evaluator.u_reset_delay_5  (.A(late[4]), .X(late[5]));
  sg13g2_dlygate4sd3_1 \u_evaluator.u_reset_delay_6  (.A(late[5]), .X(late[6]));
  sg13g2_dlygate4sd3_1 \u_evaluator.u_reset_delay_7  (.A(late[6]), .X(late[7]));
  sg13g2_dlygate4sd3_1 \u_evaluator.u_reset_delay_8  (.A(late[7]), .X(late[8]));
  sg13g2_dlygate4sd3_1 \u_evaluator.u_reset_delay_9  (.A(late[8]), .X(late[9]));
  sg13g2_dlygate4sd3_1 \u_evaluator.u_reset_delay_10  (.A(late[9]), .X(late[10]));
  sg13g2_dlygate4sd3_1 \u_evaluator.u_reset_delay_11  (.A(late[10]), .X(late[11]));
  sg13g2_dlygate4sd3_1 \u_evaluator.u_reset_delay_12  (.A(late[11]), .X(late[12]));
  sg13g2_dlygate4sd3_1 \u_evaluator.u_reset_delay_13  (.A(late[12]), .X(late[13]));
  sg13g2_dlygate4sd3_1 \u_evaluator.u_reset_delay_14  (.A(late[13]), .X(late[14]));
  sg13g2_dlygate4sd3_1 \u_evaluator.u_reset_delay_15  (.A(late[14]), .X(late[15]));
  sg13g2_dlygate4sd3_1 \u_evaluator.u_reset_delay_16  (.A(late[15]), .X(late[16]));

  // Pipeline registers
  sg13g2_dfrbpq_1 \u_evaluator.sample_reg_0  (.CLK(smp_clk), .D(adc_data[0]), .RESET_B(late[16]), .Q(cor_data[0]));
  sg13g2_dfrbpq_1 \u_evaluator.sample_reg_1  (.CLK(smp_clk), .D(adc_data[1]), .RESET_B(late[16]), .Q(cor_data[1]));
  sg13g2_dfrbpq_1 \u_evaluator.sample_reg_2  (.CLK(smp_clk), .D(adc_data[2]), .RESET_B(late[16]), .Q(cor_data[2]));
  sg13g2_dfrbpq_1 \u_evaluator.sample_reg_3  (.CLK(smp_clk), .D(adc_data[3]), .RESET_B(late[16]), .Q(cor_data[3]));
  sg13g2_dfrbpq_1 \u_evaluator.sample_reg_4  (.CLK(smp_clk), .D(adc_data[4]), .RESET_B(late[16]), .Q(cor_data[4]));
  sg13g2_dfrbpq_1 \u_evaluator.sample_reg_5  (.CLK(smp_clk), .D(adc_data[5]), .RESET_B(late[16]), .Q(cor_data[5]));
  sg13g2_dfrbpq_1 \u_evaluator.sample_reg_6  (.CLK(smp_clk), .D(adc_data[6]), .RESET_B(late[16]), .Q(cor_data[6]));
  sg13g2_dfrbpq_1 \u_evaluator.sample_reg_7  (.CLK(smp_clk), .D(adc_data[7]), .RESET_B(late[16]), .Q(cor_data[7]));
  sg13g2_dfrbpq_1 \u_evaluator.sample_reg_8  (.CLK(smp_clk), .D(adc_data[8]), .RESET_B(late[16]), .Q(cor_data[8]));
  sg13g2_dfrbpq_1 \u_evaluator.sample_reg_9  (.CLK(smp_clk), .D(adc_data[9]), .RESET_B(late[16]), .Q(cor_data[9]));
  sg13g2_dfrbpq_1 \u_evaluator.sample_reg_10  (.CLK(smp_clk), .D(adc_data[10]), .RESET_B(late[16]), .Q(cor_data[10]));
  sg13g2_dfrbpq_1 \u_evaluator.sample_reg_11  (.CLK(smp_clk), .D(adc_data[11]), .RESET_B(late[16]), .Q(cor_data[11]));

endmodule
