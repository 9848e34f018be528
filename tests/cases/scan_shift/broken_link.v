module scan_case (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire chain0_q0;
 sg13g2_sdfrbpq_1 chain0_flop0 (.Q(chain0_q0), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[0]), .D(chain0_q0), .SCE(scan_en));
 wire chain0_q1;
 sg13g2_sdfrbpq_1 chain0_flop1 (.Q(chain0_q1), .CLK(clk), .RESET_B(rst_n), .SCD(chain0_q0), .D(chain0_q1), .SCE(scan_en));
 wire chain0_q2;
 sg13g2_sdfrbpq_1 chain0_flop2 (.Q(chain0_q2), .CLK(clk), .RESET_B(rst_n), .SCD(chain0_q1), .D(chain0_q2), .SCE(scan_en));
 sg13g2_and2_1 chain0_out (.X(scan_out[0]), .A(chain0_q2), .B(scan_en));

 wire chain1_q0;
 sg13g2_sdfrbpq_1 chain1_flop0 (.Q(chain1_q0), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[1]), .D(chain1_q0), .SCE(scan_en));
 wire chain1_q1;
 sg13g2_sdfrbpq_1 chain1_flop1 (.Q(chain1_q1), .CLK(clk), .RESET_B(rst_n), .SCD(chain1_q0), .D(chain1_q1), .SCE(scan_en));
 wire chain1_q2;
 sg13g2_sdfrbpq_1 chain1_flop2 (.Q(chain1_q2), .CLK(clk), .RESET_B(rst_n), .SCD(chain1_q1), .D(chain1_q2), .SCE(scan_en));
 sg13g2_and2_1 chain1_out (.X(scan_out[1]), .A(chain1_q2), .B(scan_en));

 wire chain2_q0;
 sg13g2_sdfrbpq_1 chain2_flop0 (.Q(chain2_q0), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[2]), .D(chain2_q0), .SCE(scan_en));
 wire chain2_q1;
 sg13g2_sdfrbpq_1 chain2_flop1 (.Q(chain2_q1), .CLK(clk), .RESET_B(rst_n), .SCD(chain2_q0), .D(chain2_q1), .SCE(scan_en));
 wire chain2_q2;
 sg13g2_sdfrbpq_1 chain2_flop2 (.Q(chain2_q2), .CLK(clk), .RESET_B(rst_n), .SCD(chain2_q1), .D(chain2_q2), .SCE(scan_en));
 sg13g2_and2_1 chain2_out (.X(scan_out[2]), .A(chain2_q2), .B(scan_en));

 wire chain3_q0;
 sg13g2_sdfrbpq_1 chain3_flop0 (.Q(chain3_q0), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[3]), .D(chain3_q0), .SCE(scan_en));
 wire chain3_q1;
 sg13g2_sdfrbpq_1 chain3_flop1 (.Q(chain3_q1), .CLK(clk), .RESET_B(rst_n), .SCD(chain3_q0), .D(chain3_q1), .SCE(scan_en));
 wire chain3_q2;
 sg13g2_sdfrbpq_1 chain3_flop2 (.Q(chain3_q2), .CLK(clk), .RESET_B(rst_n), .SCD(chain3_q1), .D(chain3_q2), .SCE(scan_en));
 sg13g2_and2_1 chain3_out (.X(scan_out[3]), .A(chain3_q2), .B(scan_en));

 wire chain4_q0;
 sg13g2_sdfrbpq_1 chain4_flop0 (.Q(chain4_q0), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[4]), .D(chain4_q0), .SCE(scan_en));
 wire chain4_q1;
 sg13g2_sdfrbpq_1 chain4_flop1 (.Q(chain4_q1), .CLK(clk), .RESET_B(rst_n), .SCD(chain4_q0), .D(chain4_q1), .SCE(scan_en));
 wire chain4_q2;
 sg13g2_sdfrbpq_1 chain4_flop2 (.Q(chain4_q2), .CLK(clk), .RESET_B(rst_n), .SCD(chain4_q1), .D(chain4_q2), .SCE(scan_en));
 sg13g2_and2_1 chain4_out (.X(scan_out[4]), .A(chain4_q2), .B(scan_en));

 wire chain5_q0;
 sg13g2_sdfrbpq_1 chain5_flop0 (.Q(chain5_q0), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[5]), .D(chain5_q0), .SCE(scan_en));
 wire chain5_q1;
 sg13g2_sdfrbpq_1 chain5_flop1 (.Q(chain5_q1), .CLK(clk), .RESET_B(rst_n), .SCD(chain5_q0), .D(chain5_q1), .SCE(scan_en));
 wire chain5_q2;
 sg13g2_sdfrbpq_1 chain5_flop2 (.Q(chain5_q2), .CLK(clk), .RESET_B(rst_n), .SCD(chain5_q0), .D(chain5_q2), .SCE(scan_en));
 sg13g2_and2_1 chain5_out (.X(scan_out[5]), .A(chain5_q2), .B(scan_en));

 wire chain6_q0;
 sg13g2_sdfrbpq_1 chain6_flop0 (.Q(chain6_q0), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[6]), .D(chain6_q0), .SCE(scan_en));
 wire chain6_q1;
 sg13g2_sdfrbpq_1 chain6_flop1 (.Q(chain6_q1), .CLK(clk), .RESET_B(rst_n), .SCD(chain6_q0), .D(chain6_q1), .SCE(scan_en));
 wire chain6_q2;
 sg13g2_sdfrbpq_1 chain6_flop2 (.Q(chain6_q2), .CLK(clk), .RESET_B(rst_n), .SCD(chain6_q1), .D(chain6_q2), .SCE(scan_en));
 sg13g2_and2_1 chain6_out (.X(scan_out[6]), .A(chain6_q2), .B(scan_en));

 wire chain7_q0;
 sg13g2_sdfrbpq_1 chain7_flop0 (.Q(chain7_q0), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[7]), .D(chain7_q0), .SCE(scan_en));
 wire chain7_q1;
 sg13g2_sdfrbpq_1 chain7_flop1 (.Q(chain7_q1), .CLK(clk), .RESET_B(rst_n), .SCD(chain7_q0), .D(chain7_q1), .SCE(scan_en));
 wire chain7_q2;
 sg13g2_sdfrbpq_1 chain7_flop2 (.Q(chain7_q2), .CLK(clk), .RESET_B(rst_n), .SCD(chain7_q1), .D(chain7_q2), .SCE(scan_en));
 sg13g2_and2_1 chain7_out (.X(scan_out[7]), .A(chain7_q2), .B(scan_en));

endmodule
