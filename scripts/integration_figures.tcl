# ============================================================================
# integration_figures.tcl
# Floorplan, pin, grid and hold figures of a run
# ============================================================================

# Usage: ODB=... OUT=... [TIMING="level=folder ..."] openroad -no_init -exit
# scripts/integration_figures.tcl
# Reads a routed database (the top gives the floorplan and the partition's
# LEF pins too) and, for each TIMING entry, sign-off's sta.tsv of func and
# shift at FF and SS. Writes nothing but OUT.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set out   [open $::env(OUT) w]

proc um {value} {
    global dbu
    format %.3f [expr {$value / double($dbu)}]
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc emit {args} {
    global out
    puts $out [join $args \t]
}

# Bit and channel numbers go, so a name gives its port group.
proc port_group {name} {
    regsub {\[\d+\]$} $name {} name
    regsub {_ch\d} $name {_chN} name
    regsub {^ck_ch\d$} $name {ck_chN} name
    return $name
}

proc edge_of {box x0 y0 x1 y1} {
    if {[$box yMax] >= $y1} { return north }
    if {[$box yMin] <= $y0} { return south }
    if {[$box xMin] <= $x0} { return west }
    if {[$box xMax] >= $x1} { return east }
    return core
}

# ----------------------------------------------------------------------------
# Outlines
# ----------------------------------------------------------------------------

emit die  {*}[box_um $die]
emit core {*}[box_um [$block getCoreArea]]

set partitions {}
set srams      {}
set bands      {}
foreach inst [$block getInsts] {
    set name   [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    if {[$master getName] eq "channel"} {
        lappend partitions [list [[$inst getBBox] xMin] $inst]
    } elseif {[$master isBlock]} {
        lappend srams $inst
    } elseif {[string match clock_root_* $name] || [string match clock_port_* $name]} {
        set box [$inst getBBox]
        emit clock_cell $name [$master getName] \
            [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[regexp {^channel_root\[(\d+)\]\.u_tsv_port_stage\.} $name -> n]} {
        set box [$inst getBBox]
        dict lappend bands $n [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# The partitions sit in one row, west to east.
set previous ""
foreach entry [lsort -integer -index 0 $partitions] {
    set inst [lindex $entry 1]
    set box  [$inst getBBox]
    lassign [$inst getOrigin] x y
    emit partition [$inst getName] [um $x] [um $y] [$inst getOrient] {*}[box_um $box]
    if {$previous ne ""} { emit channel_gap [um [expr {[$box xMin] - $previous}]] }
    set previous [$box xMax]
    set partition_bottom [$box yMin]
}
if {[llength $partitions]} {
    emit channel_gap_east [um [expr {[$die xMax] - $previous}]]
    emit spine [um [$die xMin]] [um [[$block getCoreArea] yMin]] [um [$die xMax]] [um $partition_bottom]
}

dict for {n boxes} $bands {
    set x0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]
    emit band $n [llength $boxes] [um $x0] [um $y0] [um $x1] [um $y1]
}

# An SRAM's place is the lower-left corner of its box, as DEF gives it.
foreach inst $srams {
    set box [$inst getBBox]
    emit sram [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] \
        [$inst getOrient] [um [$box getDX]] [um [$box getDY]]
}

# ----------------------------------------------------------------------------
# Top pins
# ----------------------------------------------------------------------------

# A host pin is compared with its partition's pin: layer, x extent and
# south end must match, and the north ends are reported apart.
proc partition_box {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || $iterm eq ""} { return {} }
    set box [$iterm getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] dx0 dy0 dx1 dy1
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set channel [expr {[regexp {_ch(\d)} $name -> n] ? $n : "-"}]
    set key [list [port_group $name] $channel]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            dict lappend pins $key [list [edge_of $box $dx0 $dy0 $dx1 $dy1] $layer \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $name]
            if {[string match host_* $name] && $channel ne "-"} {
                set inst [$block findInst channel_$channel]
                regsub {_ch\d} $name {} inner
                lassign [partition_box $inst $inner] px0 py0 px1 py1
                if {[$box xMin] == $px0 && [$box xMax] == $px1 && [$box yMin] == $py0} {
                    dict incr matched "on, north end [um [expr {[$box yMax] - $py1}]] beyond"
                } else {
                    dict incr matched off
                }
            }
        }
    }
}
dict for {key shapes} $pins {
    lassign $key group channel
    set names  [lsort -unique [lmap s $shapes {lindex $s 4}]]
    set edges  [lsort -unique [lmap s $shapes {lindex $s 0}]]
    set layers [lsort -unique [lmap s $shapes {lindex $s 1}]]
    set xs [lmap s $shapes {lindex $s 2}]
    emit pin $group $channel [llength $names] [join $edges ,] [join $layers ,] \
        [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::max {*}$xs]]
}
if {[info exists matched]} { dict for {how count} $matched { emit host_pin $how $count } }

# ----------------------------------------------------------------------------
# Partition pins, from the LEF master the top was built with
# ----------------------------------------------------------------------------

set terms {}
if {[llength $partitions]} {
    set master [[lindex [lindex $partitions 0] 1] getMaster]
    emit partition_master [um [$master getWidth]] [um [$master getHeight]]
    foreach mterm [$master getMTerms] {
        set name  [$mterm getName]
        set group [port_group $name]
        if {[string match spine_* $name]} { set group "spine_* [string tolower [$mterm getIoType]]" }
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [[$geometry getTechLayer] getName]
                set side  [edge_of $geometry 0 0 [$master getWidth] [$master getHeight]]
                dict lappend terms $group [list $side $layer \
                    [expr {([$geometry xMin] + [$geometry xMax]) / 2}] [expr {([$geometry yMin] + [$geometry yMax]) / 2}] $name]
            }
        }
    }
}
# TSV pins of each channel, west to east, against the partition's own order
if {[llength $partitions]} {
    set inner [lsort -real -index 1 [lmap mterm [$master getMTerms] {
        if {![string match tsv_* [$mterm getName]]} continue
        list [$mterm getName] [[$mterm getBBox] xMin]
    }]]
    for {set n 0} {$n < [llength $partitions]} {incr n} {
        set outer [lsort -real -index 1 [lmap bterm [$block getBTerms] {
            if {![regexp "^tsv_\\w+_ch$n\\\[" [$bterm getName]]} continue
            list [regsub {_ch\d} [$bterm getName] {}] [[$bterm getBBox] xMin]
        }]]
        set same [expr {[lmap item $outer {lindex $item 0}] eq [lmap item $inner {lindex $item 0}]}]
        emit tsv_order $n [llength $outer] [expr {$same ? "as partition" : "differs"}]
    }
}

dict for {group shapes} $terms {
    set names  [lsort -unique [lmap s $shapes {lindex $s 4}]]
    set edges  [lsort -unique [lmap s $shapes {lindex $s 0}]]
    set layers [lsort -unique [lmap s $shapes {lindex $s 1}]]
    set xs [lmap s $shapes {lindex $s 2}]
    set ys [lmap s $shapes {lindex $s 3}]
    emit partition_pin $group [llength $names] [llength $shapes] [join $edges ,] [join $layers ,] \
        [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::max {*}$xs]] \
        [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$ys]]
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Pitch is the commonest step between neighbouring straps of one net and
# width. Via fill patches (DRCFILL) are left out.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] eq "DRCFILL"} continue
            set layer [[$wire getTechLayer] getName]
            set vertical [expr {[$wire getDY] > [$wire getDX]}]
            set width [expr {min([$wire getDX], [$wire getDY])}]
            set centre [expr {$vertical ? ([$wire xMin] + [$wire xMax]) / 2 : ([$wire yMin] + [$wire yMax]) / 2}]
            dict lappend straps [list $layer [expr {$vertical ? "vertical" : "horizontal"}] [um $width]] $centre
        }
    }
    dict for {key centres} $straps {
        set count   [llength $centres]
        set centres [lsort -integer -unique $centres]
        set steps {}
        for {set i 1} {$i < [llength $centres]} {incr i} {
            dict incr steps [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]
        }
        set pitch 0
        set most 0
        dict for {step times} $steps { if {$times > $most} { set most $times; set pitch $step } }
        emit grid $net_name {*}$key $count [llength $centres] [um $pitch] [um [lindex $centres 0]] [um [lindex $centres end]]
    }
}

# ----------------------------------------------------------------------------
# Hold by port group
# ----------------------------------------------------------------------------

# An output counts at its port, an input at every endpoint whose worst path
# it starts. Endpoints that neither start nor end at a port are "internal".
set timing [expr {[info exists ::env(TIMING)] ? $::env(TIMING) : ""}]
foreach entry $timing {
    lassign [split $entry =] level folder
    foreach mode {func shift} {
        foreach corner {FF SS} {
            set worst {}
            set file [open $folder/$mode/$corner/sta.tsv]
            while {[gets $file line] >= 0} {
                if {![string match "slack\tmin\t*" $line]} continue
                lassign [split $line \t] - - - is_port slack pin start
                if {$is_port} {
                    set key "[port_group $pin] out"
                } elseif {[regexp {[./$]} $start]} {
                    set key internal
                } else {
                    set key "[port_group $start] in"
                }
                if {[string match spine_* $key]} { set key "spine_* [lindex $key end]" }
                if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $slack $pin $start]
                }
            }
            close $file
            dict for {key found} $worst {
                lassign $found slack pin start
                emit hold $level $mode $corner $key [format %.1f [expr {$slack * 1000}]] $start $pin
            }
        }
    }
}

close $out
puts "integration figures: [$block getName] written to $::env(OUT)"
