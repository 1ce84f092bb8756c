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
