======================================================
Run record: windsock, first sign-off of the routed top
======================================================

1 Run
=====

R22 took R21's global-route database through detailed routing again,
with the hook that wires the 520 host nets whose port overlaps the
partition's pin, on 14 threads. Detailed routing ended with no marker,
as in R21. The final stage then stopped in the flow's own analysis of
VSS::

  [ERROR PSM-0069] Check connectivity failed on VSS.

with about a thousand cells of the south row listed as unconnected
(``Unconnected instance output4210/VSS at location (268.623um,
0.000um)``). The final database had been written before that analysis,
so the final stage was run again without the flow's VSS analysis, which
gave the GDS; sign-off's grid and ir checks judge the grid instead.

2 Why the south rows are cut off
================================

The core is the die, so the first row's VSS rail lies on the die's south
edge, at y = -0.009 to 0.009 um, where no via from M2 to M5 fits. The
grid's shapes within 1.2 um of that edge in the final database are M1
and M2 rails, and M2 to M5 via stacks only on the rails at 0.27 um
(VDD, 9 stacks), 0.54 um (VSS, 126) and 0.81 um (VDD, 127). 117 of the
M5 VSS straps start at 0.517 um and 117 VDD straps at 0.787 um: with the
first M6 pair moved to 5.9 um (record: the top's detailed routing), the
grid generator no longer carries the M5 straps down to the rails below.
So the rail at y = 0 has no via at all, and the rail at 0.27 um only
nine. The mend is a core inset from the south edge by whole rows, so
that every rail lies inside it with its vias, and the TSV pins in the
inset; it needs the top to be repeated from the floorplan and is not
done yet.

3 Sign-off run
==============

``signoff run signoff/windsock.toml -D result=base -j 6`` was run whole
on R22's routed database, in both modes. Its failing checks, each with
its row in the pending list, are these:

=============  ============================================================
Check          Figure
=============  ============================================================
structure      ``pim_status[3]`` constant and not listed
crossings      50 crossings without an entry; the top's list is empty
grid           VSS cut off at 1,002 pins (south row)
ir             VDD drop 33.9% at y = 0.27 um against 2%; VSS in pieces
equiv, rtl     16 scan outputs and 6,860 registers differ; run before the
               top's ``[[inserted]]`` entry existed
electrical     19 pins over the SS slew limit (worst 0.385 ns against
               0.32 ns); 565 ports meet logic without a buffer
slack          setup -35.2 ps at SS (34 endpoints); hold -40.1 ps at FF
               (835 endpoints, SRAM write data); shift hold -369 ps
lvs            8 shorts, ``host_cmd_chN[36]`` to ``host_cmd_chN[42]``
clocks         clock slew 104.6 ps at TT at 12 pins (limit 60 ps)
gatesim        last_instruction and global_writes fail from the all-ones
               start, and from seed 2 on the final netlist
sdc            static clock inputs: input delays -0.42 to -0.52 ns against
               the mean clock arrival at SS
=============  ============================================================

Passed: lock, design, size, placement, parasitics, corners, power,
bench, coverage, exceptions, constrained, routing and macros; not
applicable: frozen, rebuilt and antenna. When this record was written
the run's drc, mutants, levels, goals, faults and record checks had not
finished, after 22 minutes of drc; their outcome is not in this record.

4 The timing ECO
================

The scripted ECO read the final database and timed it with the
platform's extraction rules: setup -35.2 ps at SS, hold -9.4 ps at SS
and -44.3 ps at FF. Its repair resized 11 cells and added 4 hold
buffers, yet 2,674 cells counted as new or resized and were legalized
(4,311 um of displacement), no wire was taken out, and detailed routing
had reached 1.3 million markers at 70% of its first pass when it was
stopped. The cause is not found. Sign-off reads the routed database
without the ECO, and the ECO stage stands in the pending list.

5 The project's own checks on R22
=================================

The clock targets (``make clock-targets-windsock``) pass at SS and FF on
the routed database with sign-off's parasitics: ``pim_clk`` insertion
511.9 ps at SS and 322.5 ps at FF (limit 600), unscheduled skew 17.2 to
57.7 ps within the ``ck_chN`` trees and 64.6 ps in ``pim_clk`` at SS
(limit 100), hold buffers 3,129 of 228.1 um2, 4.48% of the cell area
(limit 8%), no SLVT cell, and channels of 5.104 um.

The scan shift simulation of the top's final netlist (``make
scan-shift-windsock`` on R22's ``6_final.v`` with the partition's
sign-off netlist) shifted 698 cycles through 112 chains and 56,036
flops and passed.

The skew schedule (``make skew-schedule``) fails on the top: the eleven
SRAM clock offsets came out at -34.1 to +2.8 ps at SS and -19.4 to
+10.1 ps at FF, against plans of -60 and -35 ps (DR-11 allows 20 ps).
At the tree stage, with estimated wires, they lay within 16 ps of plan,
so the routed wires of the ``pim_clk`` tree move its registers' mean by
more than they move the SRAM branches.

Flat timing across the hierarchy (``make flat-timing`` on R22's netlist
and sign-off's parasitics of both levels) fails in the functional mode
at SS: boundary setup -31.9 ps and hold -12.1 ps, and the two levels'
``pim_clk`` registers apart by up to 50.0 ps (``ck_chN`` up to 26.5 ps)
against the 20 ps of DR-10. At FF the boundary passes (setup +426.4 ps,
hold +5.0 ps) but ``pim_clk`` is apart by up to 40.9 ps. In the shift mode
at SS the boundary's setup passes (+362.7 ps) and its hold misses by
-321.6 ps, and at FF by -234.6 ps.
