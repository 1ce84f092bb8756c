# ============================================================================
# channel_flow.sdc
# Functional constraints with the test ports released
# ============================================================================

set constraints_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(CHANNEL_CONSTRAINTS)]} {
  set constraints_dir $::env(CHANNEL_CONSTRAINTS)
}
source $constraints_dir/channel_func.sdc

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# The flow times with scan_en and test_mode free, so that the scan-in checks
# of the SDFH cells stay enabled and shift paths get hold repair. Both ports
# are static while the clocks run, and the 400 ps at both bounds lets repair
# size their fanout trees without padding them for hold.
unset_case_analysis [get_ports {test_mode scan_en}]

set_input_delay -clock ck_ch -max 400 [get_ports {test_mode scan_en}]
set_input_delay -clock ck_ch -min 400 [get_ports {test_mode scan_en}]
