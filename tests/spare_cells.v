 wire spare_1_low_0;
 wire spare_1_high;
 wire spare_1_nor2_y;
 wire spare_1_flop_1_q;
 wire spare_2_low_0;
 wire spare_2_low_1;
 wire spare_2_high;
 wire spare_3_low_0;
 sg13g2_tielo spare_1_tie_low_0 (.L_LO(spare_1_low_0));
 sg13g2_tiehi spare_1_tie_high (.L_HI(spare_1_high));
 sg13g2_nand2_1 spare_1_nand2 (.A(spare_1_high),
    .B(spare_1_high));
 sg13g2_nor2_1 spare_1_nor2 (.Y(spare_1_nor2_y),
    .A(spare_1_low_0),
    .B(spare_1_low_0));
 sg13g2_inv_1 spare_1_inv (.A(spare_1_low_0));
 sg13g2_sdfrbpq_1 spare_1_flop_0 (.CLK(spare_1_low_0),
    .RESET_B(spare_1_low_0),
    .SCD(spare_1_low_0),
    .D(spare_1_low_0),
    .SCE(spare_1_low_0));
 sg13g2_sdfrbpq_1 spare_1_flop_1 (.Q(spare_1_flop_1_q),
    .CLK(spare_1_low_0),
    .RESET_B(spare_1_low_0),
    .SCD(spare_1_low_0),
    .D(spare_1_low_0),
    .SCE(spare_1_low_0));
 sg13g2_tielo spare_2_tie_low_0 (.L_LO(spare_2_low_0));
 sg13g2_tielo spare_2_tie_low_1 (.L_LO(spare_2_low_1));
 sg13g2_tiehi spare_2_tie_high (.L_HI(spare_2_high));
 sg13g2_a21oi_1 spare_2_a21oi (.Y(),
    .A1(spare_2_low_0),
    .A2(spare_2_low_0),
    .B1(spare_2_high));
 sg13g2_sdfrbpq_1 spare_2_flop_0 (.Q(),
    .CLK(spare_2_low_1),
    .RESET_B(spare_2_low_1),
    .SCD(spare_2_low_1),
    .D(spare_2_low_1),
    .SCE(spare_2_low_1));
 sg13g2_mux2_1 spare_2_mux2 (.A0(spare_2_low_0),
    .A1(spare_2_low_0),
    .S(spare_2_low_0));
 sg13g2_sdfrbpq_2 spare_3_flop_0 (.Q(),
    .CLK(spare_3_low_0),
    .RESET_B(spare_3_low_0),
    .SCD(spare_3_low_0),
    .D(spare_3_low_0),
    .SCE(spare_3_low_0));
 sg13g2_tielo spare_3_tie_low_0 (.L_LO(spare_3_low_0));
