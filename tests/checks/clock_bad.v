module clock_bad (clk, rst_n, d, q);
 input clk;
 input rst_n;
 input d;
 output q;

 wire [12:0] late;
 wire early_q, late_q, heavy, word;
 wire [63:1] open_bits;

 assign late[0] = clk;
 sg13g2_dlygate4sd3_1 delay_0 (.A(late[0]), .X(late[1]));
 sg13g2_dlygate4sd3_1 delay_1 (.A(late[1]), .X(late[2]));
 sg13g2_dlygate4sd3_1 delay_2 (.A(late[2]), .X(late[3]));
 sg13g2_dlygate4sd3_1 delay_3 (.A(late[3]), .X(late[4]));
 sg13g2_dlygate4sd3_1 delay_4 (.A(late[4]), .X(late[5]));
 sg13g2_dlygate4sd3_1 delay_5 (.A(late[5]), .X(late[6]));
 sg13g2_dlygate4sd3_1 delay_6 (.A(late[6]), .X(late[7]));
 sg13g2_dlygate4sd3_1 delay_7 (.A(late[7]), .X(late[8]));
 sg13g2_dlygate4sd3_1 delay_8 (.A(late[8]), .X(late[9]));
 sg13g2_dlygate4sd3_1 delay_9 (.A(late[9]), .X(late[10]));
 sg13g2_dlygate4sd3_1 delay_10 (.A(late[10]), .X(late[11]));
 sg13g2_dlygate4sd3_1 delay_11 (.A(late[11]), .X(late[12]));
 sg13g2_buf_1 weak_driver (.A(clk), .X(heavy));
 RM_IHPSG13_1P_512x64_c2_bm_bist memory (.A_CLK(late[12]), .A_DOUT({open_bits, word}));
 sg13g2_dfrbpq_1 capture (.CLK(clk), .RESET_B(rst_n), .D(word), .Q());
 sg13g2_dfrbpq_1 early (.CLK(heavy), .RESET_B(rst_n), .D(d), .Q(early_q));
 sg13g2_dfrbpq_1 late_flop (.CLK(late[12]), .RESET_B(rst_n), .D(early_q), .Q(late_q));
 sg13g2_dfrbpq_1 last (.CLK(clk), .RESET_B(rst_n), .D(late_q), .Q(q));
endmodule
