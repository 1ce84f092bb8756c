# ============================================================================
# windsock_func.sdc
# Functional mode constraints of the windsock top
# ============================================================================

# The flow reads a copy of this file from its results, so it names the
# folder of the originals.
if {[info exists ::env(WINDSOCK_CONSTRAINTS)]} {
    set constraints_dir $::env(WINDSOCK_CONSTRAINTS)
} else {
    set constraints_dir [file dirname [file normalize [info script]]]
}

source /opt/signoff/sdc.tcl
source $constraints_dir/clock_domains.tcl

set period         1111
set crossing_bound 500
set crossing_top   300
set channels       8

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

for {set n 0} {$n < $channels} {incr n} {
    create_clock -name ck_ch$n -period $period [get_ports ck_ch$n]
}
create_clock -name pim_clk -period $period [get_ports pim_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The flow leaves both test inputs free so that it also repairs the shift
# paths. Sign-off reads this file without WINDSOCK_SCAN_FREE.
if {![info exists ::env(WINDSOCK_SCAN_FREE)]} {
    # Functional mode: every root mux selects its functional clock
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: scan flops capture D
    set_case_analysis 0 [get_ports scan_en]
}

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

set clock_ports [get_ports {ck_ch* pim_clk}]
set data_inputs [all_inputs -no_clocks]

# Views are written without a driver on the clock ports, because
# write_timing_model would count that driver into every arc.
if {![info exists ::windsock_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs

set_load 3 [all_outputs]
set_load 6 [get_ports {tsv_cmd_ch*[*] tsv_wdata_ch*[*]}]

# ----------------------------------------------------------------------------
# ck_chN: host and TSV ports
# ----------------------------------------------------------------------------

# The TSV port registers are the only ck_chN registers of the top, so the
# mean arrival that references the host ports is theirs.
set references {}
for {set n 0} {$n < $channels} {incr n} {
    set host_in    [get_ports host_cmd_ch$n\[*\]]
    set host_out   [get_ports "host_stall_ch$n host_status_ch$n\[*\]"]
    set tsv_in     [get_ports tsv_rdata_ch$n\[*\]]
    set tsv_out    [get_ports "tsv_cmd_ch$n\[*\] tsv_wdata_ch$n\[*\]"]
    set reference  [top_mean_arrival ck_ch$n]
    dict set references ck_ch$n $reference

    set_input_delay  {*}$reference -max 445 $host_in
    set_input_delay  {*}$reference -min 30  $host_in
    set_output_delay {*}$reference -max 445 $host_out
    set_output_delay {*}$reference -min 30  $host_out

    set_input_delay  {*}$reference -max 555 $tsv_in
    set_input_delay  {*}$reference -min 30  $tsv_in
    set_output_delay {*}$reference -max 555 $tsv_out
    set_output_delay {*}$reference -min 40  $tsv_out
}

# ----------------------------------------------------------------------------
# pim_clk: status port
# ----------------------------------------------------------------------------

set reference [top_mean_arrival pim_clk]
dict set references pim_clk $reference
set_output_delay {*}$reference -max 445 [get_ports {pim_status[*]}]
set_output_delay {*}$reference -min 30  [get_ports {pim_status[*]}]

# scan_clk is static in this mode and the root muxes block it. It keeps the
# scan ports' small budget, counted like every other budget from the mean
# arrival at the pim_clk registers, so that every input has one.
if {![info exists ::env(WINDSOCK_SCAN_FREE)]} {
    set_input_delay {*}$reference -max 100 [get_ports scan_clk]
    set_input_delay {*}$reference -min 30  [get_ports scan_clk]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Resets are asserted asynchronously and released through reset_sync in
# each domain. The input delay only gives each port a clock, and the bound
# is the 500 ps of every crossing, of which the top keeps 300 ps up to a
# partition pin.
set_input_delay -clock pim_clk 0 [get_ports pim_rst_n]
for {set n 0} {$n < $channels} {incr n} {
    set_input_delay -clock ck_ch$n 0 [get_ports rst_ch${n}_n]
}
set resets [get_ports {rst_ch*_n pim_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
# The partition keeps 200 ps of the bound behind its reset pins
set_max_delay $crossing_top -ignore_clock_latency -from $resets -to [get_pins {channel_*/rst_ch_n channel_*/pim_rst_n}]
# Asynchronous assertion has no hold relation to any clock
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The clock of a partition pin, from the partition's own timing arcs.
proc partition_pin_clock {pin} {
    set cell [get_cells -of_objects $pin]
    set name [get_property $pin name]
    foreach arc_set [[lindex [get_lib_cells -of_objects $cell] 0] timing_arc_sets] {
        if {[$arc_set from] eq "NULL" || [$arc_set to] eq "NULL"} continue
        if {[[$arc_set to] name] ne $name} continue
        set clocks [get_property [get_pins -of_objects $cell -filter "name == [[$arc_set from] name]"] clocks]
        if {[llength $clocks]} {
            return [get_full_name [lindex $clocks 0]]
        }
    }
    return ""
}

# The clock of the chain behind a scan port, whether the chain is the top's
# own or a partition's; "" while it is unstitched.
proc scan_port_clock {port} {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -flat -endpoints_only -trace_arcs all]
    } else {
        set pins [get_fanin -to $port -flat -trace_arcs all]
    }
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] name] eq "channel"} {
            set clock [partition_pin_clock $pin]
        } else {
            set clock [register_clock $cell]
        }
        if {$clock ne ""} {
            return $clock
        }
    }
    return ""
}

# Each chain lies in one domain, so its ports are timed on that domain's
# clock. The tester drives them only in shift, and the test ports sit at the
# centre of the south edge, up to 340 um from a partition, so the budget
# here is a nominal 100 ps.
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set clock [scan_port_clock $port]
    if {$clock eq ""} continue
    set reference [dict get $references $clock]
    if {[get_property $port direction] eq "input"} {
        set_input_delay  {*}$reference -max 100 $port
        set_input_delay  {*}$reference -min 30  $port
    } else {
        set_output_delay {*}$reference -max 100 $port
        set_output_delay {*}$reference -min 30  $port
    }
}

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

set grants [require grants [get_pins {channel_*/spine_scalar_grant channel_*/spine_quiesce_grant}]]
# Both grants enter a ck_ch synchronizer in the partition, so the path from
# the top's pim_clk register is a crossing. The partition's model has no
# hold check on them.
set_max_delay $crossing_top -ignore_clock_latency -to $grants
