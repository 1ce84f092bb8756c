======================================================
Run record: windsock, detailed routing at the TSV pins
======================================================

1 Symptom
=========

R20 took the top on the floorplan without the mirror from synthesis to
global routing, which ended with no overflow, setup slack +4.9 ps and hold
slack +5.0 ps after the stage's repair (282 hold buffers). Detailed routing
on 8 threads then stalled. The router's marker counts by iteration were:

=========  =======  =======  =======  =====  =====  =====  =====  =====
Iteration  0        1        2        3      5      7      10     12
=========  =======  =======  =======  =====  =====  =====  =====  =====
Markers    17,169   2,352    2,050    1,157  1,016  952    928    920
=========  =======  =======  =======  =====  =====  =====  =====  =====

The run was stopped in its 14th iteration, about 35 minutes in.

2 Diagnosis
===========

The router's report after iteration 10 (``5_route_drc.rpt-10``) lists 928
markers, every one of them less than 2 um from the die's south edge, and
each between VDD or VSS and a TSV, scan or test pin's wire:

====  =====  ==========================
Count Layer  Rule
====  =====  ==========================
335   M6     metal spacing
173   M7     metal spacing
137   M7     end-of-line spacing
100   M5     metal spacing
53    M5     end-of-line spacing
77    M5/M7  end-of-line keep-out
35    M5/M7  short
12    V6     cut spacing
6     M3     metal spacing
====  =====  ==========================

The south pins are 0.3 um deep on M5 and M7. The core grid's first M6 pair
lay at y = 0.369 to 0.657 um (VDD) and 0.753 to 1.041 um (VSS), with its
M5 and M7 vias, so every pin's wire had to leave the pin and change layer
in the 69 nm between the pin's end and the VDD strap. A check of the
floorplan database found no south pin on or beside a strap of its own
layer, so the pins' positions were not the cause.

3 Fix
=====

The core grid's M6 straps start one pitch later (offset 5.913 um in place
of 0.513 um), which takes out the pair at the south edge and leaves every
other strap where it was. The band under 5.9 um keeps its M1/M2 rails and
M5 and M7 straps. R21 repeats the top from the floorplan with this grid.

4 Result (R21)
==============

R21 repeated the top from the floorplan with the new grid; its tree and
global routing came out as R20's (no overflow, setup +4.0 ps and hold
+5.0 ps after the stage's repair, 239 hold buffers). Detailed routing on
8 threads then counted 15,284, 1,141, 641, 39, 12, 9, 9 and 0 markers in
its successive iterations and ended clean about 48 minutes after it
started.

The stage then stopped with ``Error: detail_route.tcl, 79 Design has
unrouted nets.`` before it wrote its database. The 520 nets between a
host port and its partition's host pin have no wire: the floorplan puts
each port on the partition's pin, on the same layer, so the two shapes
overlap at the north edge and the router has nothing to lay. The hook
below, run on R21's global-route database, found 520 such pairs. The
check names no nets, and R21's routed database was not written, so
whether other nets lacked a wire is not known from R21.

5 Fix (R22)
===========

A hook after detailed routing gives each such net one segment inside
the overlap of its two shapes, on their layer, so no metal is added
outside them; any other net without a wire is listed and the database is
kept before the flow's check. R22 routes R21's global-route database
again with the hook, on 14 threads in place of 8, since nothing else ran
beside it.
