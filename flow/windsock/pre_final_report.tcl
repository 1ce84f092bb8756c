# ============================================================================
# pre_final_report.tcl
# Abutment segments before the final report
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
