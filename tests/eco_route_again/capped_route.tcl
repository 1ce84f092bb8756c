# ============================================================================
# capped_route.tcl
# ECO round whose first detailed route stops early
# ============================================================================

# The ECO's route-again pass runs only when its first detailed route ends
# with markers, which no release round has done. Here the first call stops
# after the router's first iterations (ECO_FIRST_ROUTE_END_ITER), so the
# markers that search and repair would have removed are left to that pass.
# The ECO script itself is sourced unchanged.
rename detailed_route eco_detailed_route
set ::eco_route_calls 0
proc detailed_route {args} {
    incr ::eco_route_calls
    if {$::eco_route_calls == 1} {
        puts "eco route-again test: first detailed route ends after iteration $::env(ECO_FIRST_ROUTE_END_ITER)"
        return [eco_detailed_route {*}$args -droute_end_iter $::env(ECO_FIRST_ROUTE_END_ITER)]
    }
    # The router keeps the last -droute_end_iter it was given: without one,
    # the second call of the first trial (on R40's database) ran two
    # iterations again and ended with 246 markers. Later calls name the
    # router's full count.
    puts "eco route-again test: detailed route call $::eco_route_calls runs in full"
    return [eco_detailed_route {*}$args -droute_end_iter 64]
}

source $::env(ECO_SCRIPT)
