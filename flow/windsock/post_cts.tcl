# ============================================================================
# post_cts.tcl
# Macro clock pins hung on the trees, then timing repair
# ============================================================================

# ORFS sources this file inside a procedure, so what the procedures below
# share is global.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::delay_cell BUFx2_ASAP7_75t_L

# A partition clock pin is driven by a buffer of its own beside it, since
# its pin load is that of its whole tree. Its arrival is read at that
# buffer's input: the early abstract carries its untimed tree as pin
# capacitance, and the buffer's own delay is part of the partition's.
set ::partition_driver BUFx12f_ASAP7_75t_L

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Arrival procedures
# ----------------------------------------------------------------------------

# Latest rising arrival at a pin over the loaded corners, in ps.
proc arrival_ps {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [[lindex [get_pins $pin] 0] vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set time [[$paths next] arrival]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    if {$latest eq ""} {
        error "no clock arrival at $pin"
    }
    return [expr {[sta::time_sta_ui $latest]}]
}

# Macro clock pins hold no arrival of their own, so theirs is read at the
# output that drives them.
proc load_arrival_ps {iterm} {
    return [arrival_ps [iterm_name [net_driver [$iterm getNet]]]]
}

proc mean_arrival_ps {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival_ps $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$net getName] has no driver"
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock pins of the standard-cell registers on a net's tree.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![[[$iterm getInst] getMaster] isBlock]} {
            lappend pins [iterm_name $iterm]
        }
    }
    return $pins
}

# Every net of a clock's tree with the output pin that drives it.
proc tree_drivers {root_net} {
    set found {}
    set queue [list $root_net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found $output
                lappend queue [$output getNet]
            }
        }
    }
    return $found
}

# A buffer ahead of some loads of one net, made in the database: after the
# pins are moved by hand, insert_buffer stops with EST-0104.
proc buffer_before {loads cell name} {
    set block [ord::get_db_block]
    set net   [[lindex $loads 0] getNet]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set out   [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    foreach iterm $loads {
        $iterm connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    lassign [iterm_xy [lindex $loads 0]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    estimate_parasitics -placement
    return $inst
}

# Put a held pin on the tree net whose driver arrives closest below the
# target within reach, then add delay cells until the pin is within 10 ps.
proc hang {iterm root_net target reach {driver ""}} {
    lassign [iterm_xy $iterm] x y
    set best ""
    foreach candidate [concat [list [net_driver $root_net]] [tree_drivers $root_net]] {
        lassign [iterm_xy $candidate] dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($::dbu)}]
        if {$distance > $reach} continue
        set time [arrival_ps [iterm_name $candidate]]
        if {$time > $target} continue
        if {$best eq "" || $time > [lindex $best 0]} {
            set best [list $time $candidate]
        }
    }
    if {$best eq ""} {
        set best [list 0 [net_driver $root_net]]
    }
    $iterm connect [[lindex $best 1] getNet]
    set name  [iterm_name $iterm]
    set tag   [string map {/ _ . _ [ _ ] _ \\ {}} $name]
    set point $iterm
    if {$driver ne ""} {
        set point [[buffer_before [list $iterm] $driver clock_driver_$tag] findITerm A]
    }
    set count 0
    while {[load_arrival_ps $point] < $target - 10 && $count < 12} {
        buffer_before [list $point] $::delay_cell clock_delay_${tag}_$count
        incr count
    }
    return [list $name [format %.1f $target] [format %.1f [load_arrival_ps $point]] $count]
}

# Delay a register tree behind its root by cells ahead of the given loads.
proc delay_tree {loads target pins} {
    set count 0
    while {[mean_arrival_ps $pins] < $target - 10 && $count < 16} {
        set net [[lindex $loads 0] getNet]
        buffer_before $loads $::delay_cell clock_delay_[string map {[ _ ] _ \\ {}} [$net getName]]_$count
        incr count
    }
    return $count
}

set ::report [open $::env(REPORTS_DIR)/4_clock_offsets.txt w]
puts $::report [format "%-44s %10s %10s %6s" pin target_ps arrival_ps cells]

proc record {line} {
    puts $::report [format "%-44s %10s %10s %6s" {*}$line]
    puts "windsock: [join $line { }]"
}

proc held_iterm {inst pin} {
    set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]
    return $iterm
}

# The net behind the root buffer that stands beside each mux.
proc root_net_of {clock} {
    return [[[[ord::get_db_block] findInst clock_root_$clock] findITerm Y] getNet]
}

# ----------------------------------------------------------------------------
# ck_chN: partition pin at the root, TSV registers matched to it
# ----------------------------------------------------------------------------

# The partition's own ck_ch registers arrive its insertion delay after its
# pin. The pin goes on the mux output, and the TSV port registers' tree is
# delayed at its root until their mean arrival matches.
set ck_internal $::env(CHANNEL_CK_ARRIVAL_PS)
for {set n 0} {$n < 8} {incr n} {
    set root [root_net_of ck_ch$n]
    set pins  [register_clock_pins ck_ch$n]
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set pin [held_iterm channel_$n ck_ch]
    $pin connect $root
    set driver [buffer_before [list $pin] $::partition_driver clock_driver_channel_${n}_ck_ch]
    set target [expr {[load_arrival_ps [$driver findITerm A]] + $ck_internal}]
    set count  [delay_tree $loads $target $pins]
    record [list "ck_ch$n registers" [format %.1f $target] [format %.1f [mean_arrival_ps $pins]] $count]
}

# ----------------------------------------------------------------------------
# pim_clk: partitions and SRAMs on the register tree
# ----------------------------------------------------------------------------

set pim_root  [root_net_of pim_clk]
set pim_pins  [register_clock_pins pim_clk]
set pim_mean  [mean_arrival_ps $pim_pins]
record [list "pim_clk registers" [format %.1f $pim_mean] [format %.1f $pim_mean] 0]

# The partition's spine registers arrive its insertion delay after its pin.
set pim_internal $::env(CHANNEL_PIM_ARRIVAL_PS)
for {set n 0} {$n < 8} {incr n} {
    record [hang [held_iterm channel_$n pim_clk] $pim_root [expr {$pim_mean - $pim_internal}] 60 $::partition_driver]
}

# Each SRAM is clocked early against the registers that capture its read
# data, which also takes most of its 50 ps hold.
set sram_offset $::env(SRAM_CLOCK_OFFSET_PS)
foreach held $::windsock_held {
    lassign $held inst pin net
    if {$pin ne "clk"} continue
    set captures {}
    foreach bit [get_pins $inst/rd_out*] {
        foreach end [all_fanout -from $bit -endpoints_only -flat] {
            set capture [sta::sta_to_db_inst [$end instance]]
            if {[[$capture getMaster] isBlock] || [$capture findITerm CLK] eq "NULL"} continue
            lappend captures [iterm_name [$capture findITerm CLK]]
        }
        if {[llength $captures] > 64} break
    }
    set local [expr {[llength $captures] ? [mean_arrival_ps [lsort -unique $captures]] : $pim_mean}]
    record [hang [held_iterm $inst clk] $pim_root [expr {$local + $sram_offset}] 80]
}

close $::report

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_connect
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
