// bad input of the spare-cell check: a used output, an untied input and a
// flop behind a clock gate
module spares_bad (clk, enable, data, result);
 input clk;
 input enable;
 input data;
 output result;

 sg13g2_tielo spare_00_tielo_1 (.L_LO(spare_00_tie_low));
 sg13g2_tiehi spare_00_tiehi_2 (.L_HI(spare_00_tie_high));
 sg13g2_nand2_1 spare_00_nand2_1_3 (.A(spare_00_tie_low),
    .B(spare_00_tie_low),
    .Y(used));
 sg13g2_nor2_1 spare_00_nor2_1_4 (.A(data),
    .B(spare_00_tie_low));
 sg13g2_slgcp_1 gate (.GATE(enable),
    .SCE(spare_00_tie_low),
    .CLK(clk),
    .GCLK(gated));
 sg13g2_sdfrbpq_1 spare_00_sdfrbpq_1_5 (.Q(dangling),
    .CLK(gated),
    .RESET_B(spare_00_tie_high),
    .SCD(used),
    .D(spare_00_tie_low),
    .SCE(enable));
endmodule
