# ============================================================================
# power_split.tcl
# Sign-off's power, split by group
# ============================================================================

# Usage: POWER_DIR=build/signoff/LEVEL/power openroad -no_init -exit
# scripts/power_split.tcl
# Reads the Liberty files, database, parasitics and activity that sign-off's
# power check named in its own script, and reports the same power by
# OpenSTA's groups: registers (sequential), logic (combinational), clock
# tree and macros, with the leakage of each.

set here $::env(POWER_DIR)
set handle [open $here/power.tcl]
set script [read $handle]
close $handle

namespace eval ::so {}
foreach name {libs odb spef annotate} {
    if {![regexp "\nset ::so::$name (\[^\n\]+)" $script -> value]} {
        error "power split: no ::so::$name in $here/power.tcl"
    }
    eval [list set ::so::$name] $value
}

foreach lib $::so::libs {
    read_liberty $lib
}
read_db $::so::odb
if {$::so::spef eq ""} {
    error "power split: sign-off's power run read no parasitics"
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $here
source ports.sdc

# Sign-off's power run defines no clock, so every tree buffer counts as
# logic. The clocks of the mode's SDC are defined here only to mark the
# clock network; every pin's activity is still the annotated one.
set handle [open mode.sdc]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(create_clock|set_propagated_clock) } $line]} {
        eval $line
    }
}
close $handle
source $::so::annotate
report_power -digits 4
puts "power split: PASS"
