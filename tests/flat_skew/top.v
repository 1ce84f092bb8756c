// ============================================================================
// top.v
// Top of the flat-skew fixture
// ============================================================================

// pim_clk reaches the SRAM after one trunk buffer, the top's registers
// after four to seven and every partition pin after four.
module windsock (ck_ch0, ck_ch1, ck_ch2, ck_ch3, ck_ch4, ck_ch5, ck_ch6, ck_ch7, pim_clk);
 input ck_ch0, ck_ch1, ck_ch2, ck_ch3, ck_ch4, ck_ch5, ck_ch6, ck_ch7;
 input pim_clk;
 wire pim_trunk_1, pim_trunk_2, pim_trunk_3, pim_trunk_4, pim_trunk_5, pim_trunk_6, pim_trunk_7;

 BUFx4_ASAP7_75t_L clock_trunk_1 (.A(pim_clk), .Y(pim_trunk_1));
 BUFx4_ASAP7_75t_L clock_trunk_2 (.A(pim_trunk_1), .Y(pim_trunk_2));
 BUFx4_ASAP7_75t_L clock_trunk_3 (.A(pim_trunk_2), .Y(pim_trunk_3));
 BUFx4_ASAP7_75t_L clock_trunk_4 (.A(pim_trunk_3), .Y(pim_trunk_4));
 BUFx4_ASAP7_75t_L clock_trunk_5 (.A(pim_trunk_4), .Y(pim_trunk_5));
 BUFx4_ASAP7_75t_L clock_trunk_6 (.A(pim_trunk_5), .Y(pim_trunk_6));
 BUFx4_ASAP7_75t_L clock_trunk_7 (.A(pim_trunk_6), .Y(pim_trunk_7));

 fakeram_32x46 u_ram (.clk(pim_trunk_1));
 DFFHQNx1_ASAP7_75t_R state_reg_0 (.CLK(pim_trunk_4));
 DFFHQNx1_ASAP7_75t_R state_reg_1 (.CLK(pim_trunk_5));
 DFFHQNx1_ASAP7_75t_R state_reg_2 (.CLK(pim_trunk_6));
 DFFHQNx1_ASAP7_75t_R state_reg_3 (.CLK(pim_trunk_7));
 DFFHQNx1_ASAP7_75t_R tsv_port_reg_0 (.CLK(ck_ch0));
 DFFHQNx1_ASAP7_75t_R tsv_port_reg_1 (.CLK(ck_ch1));
 DFFHQNx1_ASAP7_75t_R tsv_port_reg_2 (.CLK(ck_ch2));
 DFFHQNx1_ASAP7_75t_R tsv_port_reg_3 (.CLK(ck_ch3));
 DFFHQNx1_ASAP7_75t_R tsv_port_reg_4 (.CLK(ck_ch4));
 DFFHQNx1_ASAP7_75t_R tsv_port_reg_5 (.CLK(ck_ch5));
 DFFHQNx1_ASAP7_75t_R tsv_port_reg_6 (.CLK(ck_ch6));
 DFFHQNx1_ASAP7_75t_R tsv_port_reg_7 (.CLK(ck_ch7));

 channel channel_0 (.ck_ch(ck_ch0), .pim_clk(pim_trunk_4));
 channel channel_1 (.ck_ch(ck_ch1), .pim_clk(pim_trunk_4));
 channel channel_2 (.ck_ch(ck_ch2), .pim_clk(pim_trunk_4));
 channel channel_3 (.ck_ch(ck_ch3), .pim_clk(pim_trunk_4));
 channel channel_4 (.ck_ch(ck_ch4), .pim_clk(pim_trunk_4));
 channel channel_5 (.ck_ch(ck_ch5), .pim_clk(pim_trunk_4));
 channel channel_6 (.ck_ch(ck_ch6), .pim_clk(pim_trunk_4));
 channel channel_7 (.ck_ch(ck_ch7), .pim_clk(pim_trunk_4));
endmodule
