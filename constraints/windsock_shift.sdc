# ============================================================================
# windsock_shift.sdc
# Scan shift mode constraints of the windsock top
# ============================================================================

# The flow reads a copy of this file, so it names the folder of the
# originals.
if {[info exists ::env(WINDSOCK_CONSTRAINTS)]} {
    set constraints_dir $::env(WINDSOCK_CONSTRAINTS)
} else {
    set constraints_dir [file dirname [file normalize [info script]]]
}

source /opt/signoff/sdc.tcl
source $constraints_dir/clock_domains.tcl

set period      10000
set channels    8

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# scan_clk reaches every register through the root muxes, so shift runs on
# the functional trees and their skew.
create_clock -name scan_clk -period $period [get_ports scan_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode: every root mux selects scan_clk
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan flops capture SI
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

# The SRAM views are typical only, so their delays carry 10% either way.
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram_32x46 fakeram7_256x34} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram]
    set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$sram]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 3 [all_outputs]
set_load 6 [get_ports {tsv_cmd_ch*[*] tsv_wdata_ch*[*]}]

# ----------------------------------------------------------------------------
# scan_clk: scan ports
# ----------------------------------------------------------------------------

set reference [top_mean_arrival scan_clk]

set_input_delay  {*}$reference -max 2000 [get_ports {scan_in[*]}]
set_input_delay  {*}$reference -min 30   [get_ports {scan_in[*]}]
set_output_delay {*}$reference -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$reference -min 40   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# scan_clk: host, TSV and status ports
# ----------------------------------------------------------------------------

# The port registers keep their D-pin checks in shift, and the functional
# budgets are counted from the mean arrival over every register, as for
# the scan ports. That mean lies up to 90 ps ahead of a channel's port
# registers, whose tree is the later scan_clk branch, which cost the TSV
# read data 182 ps of hold in R24. The inputs are false paths below, so
# only the outputs' budgets count.
for {set n 0} {$n < $channels} {incr n} {
    set inputs  [get_ports "host_cmd_ch$n\[*\] tsv_rdata_ch$n\[*\]"]
    set outputs [get_ports "host_stall_ch$n host_status_ch$n\[*\] tsv_cmd_ch$n\[*\] tsv_wdata_ch$n\[*\]"]

    set_input_delay  {*}$reference -max 555 $inputs
    set_input_delay  {*}$reference -min 30  $inputs
    set_output_delay {*}$reference -max 555 $outputs
    set_output_delay {*}$reference -min 40  $outputs
}

# In shift every scan flop loads SI, because scan_en is held at 1, so no
# register captures a host or TSV input and their paths are false. The SDFH
# function ignores D with SE at 1 (make scan-capture), and each endpoint of
# these inputs is checked here to be an SDFH D pin whose SE comes from
# scan_en, or a partition pin, whose flops the partition's own shift mode
# covers. The check needs the scan-stitched netlist.
set functional_inputs [get_ports {host_cmd_ch*[*] tsv_rdata_ch*[*]}]
if {[llength [get_cells -quiet * -filter "ref_name =~ SDFH*"]]} {
    foreach pin [get_fanout -from $functional_inputs -flat -endpoints_only -trace_arcs all] {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {$master eq "channel"} continue
        if {![string match SDFH* $master] || [get_property $pin lib_pin_name] ne "D"} {
            error "shift: [get_full_name $pin] would capture a functional input"
        }
        set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
        set sources [get_full_name [get_fanin -to $enable -flat -startpoints_only -trace_arcs all]]
        if {"scan_en" ni $sources} {
            error "shift: [get_full_name $cell] takes SE from $sources, not scan_en"
        }
    }
}
set_false_path -from $functional_inputs

set_output_delay {*}$reference -max 555 [get_ports {pim_status[*]}]
set_output_delay {*}$reference -min 40  [get_ports {pim_status[*]}]

# The muxes block the functional clocks in shift. They keep a small budget
# from the mean arrival, as the other ports do, so that every input has one.
set_input_delay  {*}$reference -max 100 [get_ports {ck_ch* pim_clk}]
set_input_delay  {*}$reference -min 30  [get_ports {ck_ch* pim_clk}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Resets are asserted asynchronously and released through reset_sync. The
# input delay only gives each port a clock, and the bounds are the
# functional ones, which shift also meets.
set resets [get_ports {rst_ch*_n pim_rst_n}]
set_input_delay -clock scan_clk 0 $resets
set_max_delay 500 -ignore_clock_latency -from $resets
# The partition keeps 200 ps of the bound behind its reset pins
set_max_delay 300 -ignore_clock_latency -from $resets -to [get_pins {channel_*/rst_ch_n channel_*/pim_rst_n}]
# Asynchronous assertion has no hold relation to scan_clk
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Partition boundary
# ----------------------------------------------------------------------------

# Outputs of a bus with no timing arc in the partition's Liberty. A flat
# netlist has no such pins.
proc untimed_partition_outputs {bus} {
    set pins {}
    foreach cell [get_cells -filter "ref_name == channel" *] {
        # In a flat netlist the partition is a hierarchical instance, and sta
        # gives its library cell as NULL.
        set lib_cell [lindex [get_lib_cells -quiet -of_objects $cell] 0]
        if {$lib_cell eq "" || $lib_cell eq "NULL"} continue
        set timed {}
        foreach arc_set [$lib_cell timing_arc_sets] {
            if {[$arc_set to] ne "NULL"} { dict set timed [[$arc_set to] name] 1 }
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set name [get_property $pin lib_pin_name]
            if {[regsub {\[\d+\]$} $name {}] eq $bus && ![dict exists $timed $name]} { lappend pins $pin }
        }
    }
    return $pins
}

set tied_bits [untimed_partition_outputs tsv_cmd]
if {[llength $tied_bits]} {
    # The partition ties the reserved bits of tsv_cmd low, so they have no
    # arc and their TSV port registers would have no data arrival.
    set_case_analysis 0 $tied_bits
}
