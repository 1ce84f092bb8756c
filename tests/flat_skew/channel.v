// ============================================================================
// channel.v
// Partition of the flat-skew fixture
// ============================================================================

module channel (ck_ch, pim_clk);
 input ck_ch;
 input pim_clk;
 wire ck_leaf, pim_branch, pim_leaf;

 BUFx4_ASAP7_75t_L clock_ck_leaf (.A(ck_ch), .Y(ck_leaf));
 BUFx4_ASAP7_75t_L clock_pim_branch (.A(pim_clk), .Y(pim_branch));
 BUFx4_ASAP7_75t_L clock_pim_leaf (.A(pim_branch), .Y(pim_leaf));

 DFFHQNx1_ASAP7_75t_R \u_host_port.head_0_reg  (.CLK(ck_leaf));
 DFFHQNx1_ASAP7_75t_R bank_state_reg (.CLK(ck_leaf));
 DFFHQNx1_ASAP7_75t_R lane_reg_0 (.CLK(pim_leaf));
 DFFHQNx1_ASAP7_75t_R lane_reg_1 (.CLK(pim_leaf));
 DFFHQNx1_ASAP7_75t_R lane_reg_2 (.CLK(pim_leaf));
 DFFHQNx1_ASAP7_75t_R lane_reg_3 (.CLK(pim_leaf));
endmodule
