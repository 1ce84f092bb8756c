# ============================================================================
# pdn.tcl
# Power grid of the windsock top and its bump sources
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
# Offsets count from the core's edge, which lies above the die's, so the
# horizontal straps are placed from the die's edge through this.
set core_south [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# VDD and VSS bumps each repeat at the bump pitch in both directions. VSS is
# shifted by (-1/4, +1/2) of a pitch so that both sets land on M9 straps of
# their own net, which alternate at a quarter of the pitch.
set bump_pitch $::env(BUMP_PITCH_UM)
set strap_step [expr {$bump_pitch / 2.0}]
set strap_width 1.6
set columns    [expr {int(($die_width - $bump_pitch / 4.0) / $bump_pitch) + 1}]
set rows       [expr {int(($die_height - $bump_pitch / 2.0) / $bump_pitch) + 1}]
set vdd_x0     [expr {($die_width - ($columns - 1) * $bump_pitch + $bump_pitch / 4.0) / 2}]
set vdd_y0     [expr {($die_height - ($rows - 1) * $bump_pitch - $bump_pitch / 2.0) / 2}]
set vdd_x0     [expr {round($vdd_x0 * 100) / 100.0}]
set vdd_y0     [expr {round($vdd_y0 * 100) / 100.0}]
set m9_offset  [expr {fmod($vdd_x0 - $strap_width / 2, $strap_step)}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
# The first M6 pair stands 5.913 um from the die's south edge. At 0.37 um (R20) it
# lay just north of the TSV pins' ends, and the router left about 920
# spacing, end-of-line and short markers there between those pins' wires and
# VDD or VSS on M5 to M7 (5_route_drc.rpt-10).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset [expr {5.913 - $core_south}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 repeats at half the M9 step, so that no cell lies more than 5 um from an
# M8 strap of each net. The M9 step is bound to the bumps and 2 um is the
# widest M8 strap the kit allows, so M8 was the layer left to add copper to
# (R25: cells beside the kernel store dropped 12.8 mV of its 30 mV on VDD).
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {$strap_step / 4 - $strap_width}] \
    -pitch [expr {$strap_step / 2}] -offset [expr {4.0 - $core_south}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_step / 2 - $strap_width}] \
    -pitch $strap_step -offset $m9_offset

# Cut pitches keep V6 cuts 45 nm apart and V8 arrays legal for the deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The SRAMs bring VDD and VSS on M4 rails. Each SRAM gets its own M5 pairs
# over it, tied to the rails and to the core M6 straps. Left to the core's
# M5 pitch of 5.4 um, the 6.08 um kernel store met one VDD strap (R25).
# With pairs of 0.12 um the kernel store's VSS dropped 2.08% in R26, its
# nearest VSS bump lying half a bump pitch north of it; the project's own
# drop estimate on R25 put pairs of 0.216 um 0.22 points under those of
# 0.12 um.
define_pdn_grid -name sram -voltage_domains CORE -macro -halo {1.0 1.0 1.0 1.0} \
    -cells {fakeram_256x128 fakeram7_64x256 fakeram_32x46 fakeram7_256x34}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 1.344 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The partitions bring their supplies on M6 straps, joined from the M7 straps.
define_pdn_grid -name partition -voltage_domains CORE -macro -halo {0.5 0.5 0.5 0.5} -cells channel
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Sign-off sources
# ----------------------------------------------------------------------------

# The flow runs pdngen after this file.

# Three points along the M9 strap under each bump stand for its pad. An M9
# strap ends at the last M8 strap of its net, which can lie half a strap
# step under the die's top, so no point goes higher (R23: a VSS point at
# 198.6 um lay beyond its strap's end at 194.8 um).
set sources(VDD) {}
set sources(VSS) {}
for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {$vdd_x0 + $i * $bump_pitch}]
        set y [expr {$vdd_y0 + $j * $bump_pitch}]
        foreach net {VDD VSS} {
            if {$net eq "VSS"} {
                set x [expr {$x - $bump_pitch / 4.0}]
                set y [expr {$y + $bump_pitch / 2.0}]
            }
            if {$x < 1 || $y > $die_height - 1} continue
            foreach dy {-6 0 6} {
                set point [expr {min($die_height - $strap_step / 2 - 0.5, max(0.5, $y + $dy))}]
                lappend sources($net) [format {["M9", %.2f, %.2f]} $x $point]
            }
        }
    }
}

set file [open $::env(POWER_SOURCES_FILE) w]
puts $file "# Generated by flow/windsock/pdn.tcl from the bump pitch and the die."
puts $file "\[power\]"
foreach net {VDD VSS} {
    puts $file "sources.$net = \[\n    [join $sources($net) ",\n    "]\n\]"
}
close $file
puts "windsock: [expr {[llength $sources(VDD)] / 3}] VDD and [expr {[llength $sources(VSS)] / 3}] VSS bumps in $::env(POWER_SOURCES_FILE)"
