# ============================================================================
# post_route.tcl
# Wires of the nets that abut at the partitions' edges
# ============================================================================

# A host port sits on its partition's host pin, on the same layer, so the
# two shapes overlap at the north edge and the router lays no wire on the
# net. The flow's check then counts the net as unrouted. Each such net gets
# one short segment inside the overlap of the two shapes, which adds no
# metal outside them. A net that already has a wire is left as it is.
set block [ord::get_db_block]

proc pin_boxes {shapes} {
    set boxes {}
    foreach box $shapes {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$box getTechLayer]]
    }
    return $boxes
}

set wired 0
set left  {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    set bterms [$net getBTerms]
    set iterms [$net getITerms]
    if {[llength $bterms] + [llength $iterms] < 2} continue
    set overlap {}
    if {[llength $bterms] == 1 && [llength $iterms] == 1
        && [[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
        set port_boxes {}
        foreach bpin [[lindex $bterms 0] getBPins] {
            lappend port_boxes {*}[pin_boxes [$bpin getBoxes]]
        }
        # The partition's pin is one shape on one layer, so the terminal's
        # bounding box, which is placed, is that shape.
        set iterm  [lindex $iterms 0]
        set ilayer {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                lappend ilayer [[$geometry getTechLayer] getName]
            }
        }
        set rect [$iterm getBBox]
        foreach port $port_boxes {
            lassign $port layer x0 y0 x1 y1 tech_layer
            if {[lsort -unique $ilayer] ne [list $layer]} continue
            set ox0 [expr {max($x0, [$rect xMin])}]
            set oy0 [expr {max($y0, [$rect yMin])}]
            set ox1 [expr {min($x1, [$rect xMax])}]
            set oy1 [expr {min($y1, [$rect yMax])}]
            if {$ox1 > $ox0 && $oy1 > $oy0} {
                set overlap [list $tech_layer $ox0 $oy0 $ox1 $oy1]
            }
        }
    }
    if {$overlap eq ""} {
        lappend left [$net getName]
        continue
    }
    # A segment's ends reach half a width past its points, and past the
    # pin they meet the partition's obstruction (520 shorts in sign-off's
    # routing check of R23).
    lassign $overlap tech_layer ox0 oy0 ox1 oy1
    set x    [expr {($ox0 + $ox1) / 2}]
    set half [expr {[$tech_layer getWidth] / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $tech_layer ROUTED
    $encoder addPoint $x [expr {$oy0 + $half}]
    $encoder addPoint $x [expr {$oy1 - $half}]
    $encoder end
    incr wired
}
puts "windsock: $wired nets joined by abutment given a wire inside their pins' overlap"
if {[llength $left]} {
    puts "windsock: [llength $left] nets without wire are not abutting pairs: [lrange $left 0 19]"
    # The database is kept for diagnosis before the flow's check stops.
    write_db $::env(RESULTS_DIR)/5_2_route_unrouted.odb
}
