# ============================================================================
# windsock_func.sdc
# Clocks of the flat-skew fixture
# ============================================================================

source /opt/signoff/sdc.tcl

for {set n 0} {$n < 8} {incr n} {
  create_clock -name ck_ch$n -period 1111 [get_ports ck_ch$n]
}
create_clock -name pim_clk -period 1111 [get_ports pim_clk]
set_propagated_clock [all_clocks]
