# ============================================================================
# pre_global_route.tcl
# Adder nets kept out of timing repair
# ============================================================================

# The slow and fast views of HAxp5 disagree on its SN arcs, and hold repair
# at global routing then stopped on a half adder's carry net (ODB-1200,
# InsertBufferBeforeLoads: load pin _32969_/SN not connected to _16950_,
# run R23). The output nets of the half adders are left alone by
# repair, which buffers the nets around them instead.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {HAxp5_*} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        $net setDoNotTouch 1
        incr held
    }
}
puts "windsock: $held half-adder output nets held from repair"

# ----------------------------------------------------------------------------
# Test inputs of the root muxes
# ----------------------------------------------------------------------------

# Repair buffered the scan_clk and test_mode fan-outs into chains along the
# north row, from one mux to the next across each partition. Those nets
# have no way round a partition inside their bounding box, and in R23
# global routing kept 1,106 gcells of overflow over the partitions in
# eight such nets. Merged back into one net each, they still crossed the
# partitions (1,936 gcells). So the chains are taken out, and each north
# mux gets its test inputs from a buffer in the spine at the foot of its
# channel, which leaves one vertical net per channel. The vertical nets are
# held from repair. The source nets, which now lie in the spine, are left
# to repair: held too, they came to 1.8 ns of slew at SS in R23.
proc root_mux_pin {iterm} {
    set name [[$iterm getInst] getName]
    return [expr {[string match {*u_clock_mux/*} $name] || [string match {u_pim_clock_mux/*} $name]}]
}

proc repair_buffer {inst} {
    return [expr {[string match {BUF*} [[$inst getMaster] getName]]
                  && ![string match {clock_*} [$inst getName]]}]
}

set block   [ord::get_db_block]
set removed 0
set merged  {}
while {1} {
    set found ""
    foreach inst [$block getInsts] {
        if {![repair_buffer $inst]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        set feeds_mux 0
        set other     0
        foreach iterm [$out getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[root_mux_pin $iterm]} {
                set feeds_mux 1
            } elseif {![repair_buffer [$iterm getInst]]} {
                set other 1
            }
        }
        if {$feeds_mux && !$other} {
            set found $inst
            break
        }
    }
    if {$found eq ""} break
    set in  [[$found findITerm A] getNet]
    set out [[$found findITerm Y] getNet]
    foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $in
        }
    }
    odb::dbInst_destroy $found
    set merged [dict remove $merged [$out getName]]
    odb::dbNet_destroy $out
    dict set merged [$in getName] $in
    incr removed
}
set spine_top [[[$block findInst channel_0] getBBox] yMin]
set row       [[[lindex [$block getRows] 0] getSite] getHeight]
set feeds     0
dict for {name net} $merged {
    set groups {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![root_mux_pin $iterm]} continue
        set inst [$iterm getInst]
        if {[[$inst getBBox] yMin] < $spine_top} continue
        dict lappend groups [string range [$inst getName] 0 [string last / [$inst getName]]] $iterm
    }
    dict for {group iterms} $groups {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] root_mux_feed_$feeds]
        set out    [odb::dbNet_create $block root_mux_feed_${feeds}_net]
        foreach iterm $iterms {
            $iterm connect $out
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        set mux    [[lindex $iterms 0] getInst]
        $buffer setLocation [[$mux getBBox] xMin] [expr {$spine_top - 2 * $row}]
        $buffer setPlacementStatus PLACED
        $out setDoNotTouch 1
        incr feeds
    }
}
global_connect
detailed_placement
check_placement
puts "windsock: $removed repair buffers taken off the root muxes' test inputs, $feeds feed buffers at the channels' feet"
