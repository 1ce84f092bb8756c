# ============================================================================
# pre_final_report.tcl
# Abutment segments and host ports before the final report
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Abutment segments
# ----------------------------------------------------------------------------

# The segments are laid again by the route hook, so that a database routed
# before the hook kept its segments inside the pins (R24) gets them too.
set relaid 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[[[lindex $iterms 0] getInst] getMaster] isBlock]} continue
    set pin  [[lindex $iterms 0] getBBox]
    set port [$bterm getBBox]
    if {[$port xMax] <= [$pin xMin] || [$port xMin] >= [$pin xMax]
        || [$port yMax] <= [$pin yMin] || [$port yMin] >= [$pin yMax]} continue
    odb::dbWire_destroy [$net getWire]
    incr relaid
}
puts "windsock: $relaid abutment segments taken up"
source [file join [file dirname [info script]] post_route.tcl]

# ----------------------------------------------------------------------------
# Port length
# ----------------------------------------------------------------------------

# A host port as deep as the partition's pin lies wholly inside it, and
# extraction then stops on the net's wire (ODB-0420, tmg_conn::detachTilePins:
# tilepin inside iterm, run R23). Each such port is made one database unit
# longer than the pin, outward past the die's edge, because inside the
# partition any metal beyond the pin meets the partition's obstruction.
set lengthened 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[[[lindex $iterms 0] getInst] getMaster] isBlock]} continue
    set pin [[lindex $iterms 0] getBBox]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] < [$pin xMin] || [$box xMax] > [$pin xMax]
                || [$box yMin] < [$pin yMin] || [$box yMax] > [$pin yMax]} continue
            set layer [$box getTechLayer]
            set area  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box yMax] == [$pin yMax]} {
                lset area 3 [expr {[$pin yMax] + 1}]
            } else {
                lset area 1 [expr {[$pin yMin] - 1}]
            }
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer {*}$area
            $bpin setPlacementStatus $status
            incr lengthened
            break
        }
    }
}
puts "windsock: $lengthened host ports lengthened one unit past the die edge"
