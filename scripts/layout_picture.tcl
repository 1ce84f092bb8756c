# ============================================================================
# layout_picture.tcl
# Floorplan boxes of a routed level for its picture
# ============================================================================

read_db $::env(ODB)

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set partition [expr {[$block getName] eq "channel"}]
set out       [open $::env(BOXES) w]

proc microns {box} {
    global dbu
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {$value / double($dbu)}]
    }]
}

puts $out "block [$block getName]"
puts $out "die [microns [$block getDieArea]]"
puts $out "core [microns [$block getCoreArea]]"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match spare_* $name]} {
        puts $out "spare $name [microns [$inst getBBox]]"
    }
}

# ----------------------------------------------------------------------------
# Partition cells by unit
# ----------------------------------------------------------------------------

# Synthesis flattens the partition, so only the registers keep their unit in
# the instance name. Every other cell is written as unnamed logic.
if {$partition} {
    foreach inst [$block getInsts] {
        set name   [string map {\\ {}} [$inst getName]]
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isEndCap]} continue
        if {[string match spare_* $name]} continue
        if {[regexp {^([A-Za-z]\w*)\.} $name -> unit]} {
            puts $out "cell $unit [microns [$inst getBBox]]"
        } else {
            puts $out "logic [microns [$inst getBBox]]"
        }
    }
}

# ----------------------------------------------------------------------------
# Partition pins and clock roots
# ----------------------------------------------------------------------------

if {$partition} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [string map {\\ {}} [$bterm getName]]
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            error "layout picture: pin $name is not placed"
        }
        puts $out "pin $name [microns [$bterm getBBox]]"
    }

    # The root of a tree is a buffer on the clock port's own net.
    foreach port {ck_ch pim_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "layout picture: no clock port $port"
        }
        puts $out "clock $port"
        foreach iterm [[$bterm getNet] getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master]} continue
            puts $out "root $port [string map {\\ {}} [$inst getName]] $master [microns [$inst getBBox]]"
        }
    }
}

# ----------------------------------------------------------------------------
# Top partitions, SRAMs and clock roots
# ----------------------------------------------------------------------------

if {!$partition} {
    set bands {}
    foreach inst [$block getInsts] {
        set name   [string map {\\ {}} [$inst getName]]
        set master [[$inst getMaster] getName]
        if {$master eq "channel"} {
            puts $out "partition $name [microns [$inst getBBox]]"
        } elseif {[string match fakeram* $master]} {
            puts $out "sram $name $master [microns [$inst getBBox]]"
        } elseif {[string match clock_root_* $name]} {
            puts $out "root $name [microns [$inst getBBox]]"
        } elseif {[regexp {^channel_root\[(\d+)\]\.u_tsv_port_stage\.} $name -> n]} {
            dict lappend bands $n [microns [$inst getBBox]]
        }
    }

    # TSV port registers, one band a channel
    dict for {n boxes} $bands {
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
        puts $out "band $n [llength $boxes] $x0 $y0 $x1 $y1"
    }
}

# ----------------------------------------------------------------------------
# Top power straps
# ----------------------------------------------------------------------------

if {!$partition} {
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                set layer [[$wire getTechLayer] getName]
                if {$layer ni {M8 M9}} continue
                puts $out "strap $layer [microns $wire]"
            }
        }
    }
}

close $out
puts "layout picture: boxes of [$block getName] written to $::env(BOXES)"
