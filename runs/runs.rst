======================
Windsock-PRA run table
======================

1 Runs
======

Each run of either level that reached a stage is listed in the following
table. Timing is at the slow corner for setup and the fast corner for hold,
in the functional mode, from the flow's own sessions unless the row names a
sign-off run. A dash means that the stage was not reached. Areas are
standard-cell areas without fill.

===  ========  =================  ==========  ========  ======  =========  ========  ===  ==================
Run  Level     RTL                Stage       WNS (ps)  TNS     Hold (ps)  Overflow  DRC  Area (um2)
===  ========  =================  ==========  ========  ======  =========  ========  ===  ==================
S1   channel   register stand-in  clock tree  +68.7     0       +15.0      --        --   --
R1   channel   first complete     placement   +8.7      0       +35.5      --        --   5,111 after scan
R2   channel   00:58 snapshot     clock tree  +11.5     0       +15.0      --        --   5,100 after scan
R3   channel   00:58 snapshot     final       +11.7     0       +12.4      0         0    5,195 (63.6%)
R4   channel   01:25 snapshot     clock tree  +2.2      0       +15.0      --        --   4,704 after scan
R5   channel   02:08 snapshot     final       +12.8     0       +9.9       0         0    4,940 (64.6%)
R6   channel   frozen             final       +27.8     0       +6.9       0         0    4,971 (64.8%)
R7   channel   frozen             final       +27.8     0       +6.9       0         0    4,971 (64.8%)
R8   channel   frozen             final       +27.8     0       +6.9       0         0    4,971 (64.8%)
R9   channel   frozen             final       +27.8     0       +6.9       0         0    4,971 (64.8%)
R10  channel   six-line tap       final       n/k       n/k     n/k        0         0    5,529 (64.5%)
R11  channel   six-line tap       final       +2.4      0       +11.4      0         0    5,529 (64.5%)
R12  channel   tap bound reset    final       +0.8      0       +11.7      0         0    5,499 (64.6%)
R13  channel   tap bound reset    final       +0.8      0       +11.7      0         0    5,499 (64.6%)
R14  channel   tap bound reset    final       +0.8      0       +11.7      0         0    5,499 (64.6%)
R15  channel   tap bound reset    final       +0.8      0       +11.7      0         0    5,499 (64.6%)
R16  channel   tap bound reset    final       +0.8      0       +11.7      0         0    5,499 (64.6%)
R17  channel   tap bound reset    final       +0.8      0       +11.7      0         0    5,499 (64.6%)
A1   channel   tap bound reset    floorplan   --        --      --         --        --   5,261 after scan
A2   channel   three-line tap     floorplan   --        --      --         --        --   4,751 after scan
A3   channel   tap bound reset    synthesis   --        --      --         --        --   5,010 no buffers
R18  channel   tap bound reset    final       +0.8      0       +11.7      0         0    5,499 (64.6%)
R19  channel   tap bound reset    placement   stopped   --      --         --        --   --
R20  channel   tap bound reset    final       n/k       n/k     n/k        0         0    n/k
R21  channel   tap bound reset    final       +1.8      0       +10.5      0         0    5,543 (65%)
R22  channel   tap bound reset    final       +1.8      0       +10.5      0         0    5,543 (65%)
R23  channel   refresh break      final       -2.7      -2.7    +12.1      0         0    5,621 (66%)
R2   windsock  early abstract     placement   diverged  --      --         --        --   --
R3   windsock  early abstract     placement   crashed   --      --         --        --   --
R7   windsock  early abstract     placement   -33.4     -33.4   -322.5     --        --   4,747
R10  windsock  R5 views           placement   -42.5     -110.3  -12.9      --        --   --
R12  windsock  R5 views           placement   +11.2     0       -12.3      --        --   --
R14  windsock  frozen views       clock tree  +1.7      0       +5.3       --        --   --
R15  windsock  frozen views       global rt.  --        --      --         1,121     --   --
R16  windsock  frozen views       placement   --        --      --         --        --   5,406 (tree stage)
R17  windsock  frozen views       clock tree  n/k       n/k     n/k        --        --   5,390
R18  windsock  frozen views       global rt.  n/k       n/k     n/k        stopped   --   5,003 (tree stage)
R19  windsock  early abstract     clock tree  stopped   --      -3,938     --        --   --
R20  windsock  frozen views       det. route  +4.9      0       +5.0       0         920  n/k
R21  windsock  frozen views       det. route  +4.0      0       +5.0       0         0    n/k
R22  windsock  frozen views       final       -35.2     -347.1  -40.1      0         0    5,090
R23  windsock  R9 views           final       +1.7      0       -49.4      0         0    5,047
R24  windsock  R9 views           final       -3.6      -15.3   -41.3      0         0    5,050
R25  windsock  R9 views           final       -3.6      -15.3   -41.3      --        0    5,050
E1   windsock  R25 database       ECO test    +3.5      0       -7.9       --        0    n/k
R26  windsock  R11 views          final       +28.2     0       -24.8      0         0    5,098
E2   windsock  R26 database       ECO         stopped   --      --         --        --   --
R27  windsock  R12 views          final       +13.4     0       -26.3      0         0    n/k
E3   windsock  R27 database       ECO         +52.8     0       +2.6       --        0    5,105
E4   windsock  R27 database       ECO rd. 1   +46.7     0       -16.3      --        0    n/k
E5   windsock  E4 database        ECO rd. 2   +72.4     0       +5.1       --        0    n/k
R28  windsock  R13 views          final       +36.4     0       -32.3      0         0    n/k
E6   windsock  R28 database       ECO rd. 1   +56.9     0       -23.4      --        0    n/k
E7   windsock  E6 database        ECO rd. 2   +57.0     0       +3.8       --        0    5,096
R29  windsock  R14 views          final       +41.8     0       -28.4      0         0    n/k
E8   windsock  R29 database       ECO rd. 1   stopped   --      --         --        --   --
E9   windsock  R29 database       ECO rd. 1   stopped   --      --         --        --   --
E10  windsock  R29 database       ECO rd. 1   +65.7     0       -22.4      --        242  n/k
E11  windsock  E10 database       ECO rd. 2   +65.0     0       +4.3       --        0    5,135
R30  windsock  R29 placement      global rt.  n/k       n/k     n/k        0         --   --
R31  windsock  R15 views          final       +22.8     0       -28.8      0         0    n/k
E12  windsock  R31 database       ECO rd. 1   +55.1     0       -14.5      --        0    n/k
E13  windsock  E12 database       ECO rd. 2   +55.3     0       -5.4       --        0    n/k
E14  windsock  R31 database       ECO rd. 1   +55.1     0       -14.5      --        0    n/k
E15  windsock  E14 database       ECO rd. 2   +55.3     0       -5.4       --        0    n/k
E16  windsock  E15 database       ECO rd. 3   +55.2     0       +5.0       --        0    5,100
R32  windsock  R16 views          final       +22.8     0       -28.8      0         0    n/k
E17  windsock  R32 database       ECO rd. 1   +55.1     0       -14.5      --        0    n/k
E18  windsock  E17 database       ECO rd. 2   +55.3     0       -5.4       --        0    n/k
E19  windsock  E18 database       ECO rd. 3   +55.2     0       +5.0       --        0    5,100
R33  windsock  R16 views          placement   --        --      --         --        --   --
R34  windsock  R17 views          final       +22.8     0       -28.8      0         0    n/k
E20  windsock  R34 database       ECO rd. 1   +55.1     0       -14.5      --        0    n/k
E21  windsock  E20 database       ECO rd. 2   +55.3     0       -5.4       --        0    n/k
E22  windsock  E21 database       ECO rd. 3   +55.2     0       +5.0       --        0    5,100
R35  windsock  R17 views          clock tree  --        --      --         --        --   --
R36  windsock  R17 views          final       +19.5     0       -23.8      0         0    n/k
E23  windsock  R36 database       ECO rd. 1   +49.6     0       -6.4       --        0    n/k
E24  windsock  E23 database       ECO rd. 2   +50.6     0       +3.1       --        0    5,113
R37  windsock  R18 views          final       +22.8     0       -28.8      0         0    n/k
E25  windsock  R37 database       ECO rd. 1   +55.1     0       -14.5      --        0    n/k
E26  windsock  E25 database       ECO rd. 2   +55.3     0       -5.4       --        0    n/k
E27  windsock  E26 database       ECO rd. 3   +55.2     0       +5.0       --        0    5,100
E28  windsock  R37 database       ECO test    stopped   --      --         --        --   --
E29  windsock  R37 database       ECO test    stopped   --      --         --        --   --
E30  windsock  R37 database       ECO test    stopped   --      --         --        --   --
R38  windsock  R20 views          placement   stopped   --      --         --        --   --
R39  windsock  R20 views          clock tree  stopped   --      --         --        --   --
R40  windsock  R21 views          final       +11.3     0       -24.8      0         0    n/k
E31  windsock  R40 database       ECO rd. 1   +20.9     0       -9.7       --        0    n/k
E32  windsock  E31 database       ECO rd. 2   stopped   --      --         --        --   --
E33  windsock  R40 database       ECO rd. 1   +20.9     0       -9.7       --        0    n/k
E34  windsock  E33 database       ECO rd. 2   -5.2      n/k     +1.8       --        0    n/k
E35  windsock  E34 database       ECO rd. 3   +7.3      0       -1.9       --        0    n/k
E36  windsock  E35 database       ECO rd. 4   -19.3     n/k     -1.5       --        0    n/k
E37  windsock  R40 database       ECO test    stopped   --      --         --        --   --
E38  windsock  R40 database       ECO test    stopped   --      --         --        --   --
E39  windsock  R40 database       ECO test    stopped   --      --         --        --   --
E40  windsock  R40 database       ECO test    stopped   --      --         --        --   --
E41  windsock  R40 database       ECO test    stopped   --      --         --        --   --
R41  windsock  R40 netlist        placement   n/k       n/k     n/k        --        --   n/k
R42  windsock  R22 views          final       +16.0     0       -26.9      0         0    n/k
E42  windsock  R42 database       ECO rd. 1   stopped   --      --         --        95   --
E43  windsock  R42 database       ECO rd. 1   +31.5     0       -15.0      --        95   n/k
E44  windsock  E43 database       ECO rd. 2   stopped   --      --         --        --   --
R43  windsock  R23 views          global rt.  n/k       n/k     n/k        270       --   n/k
R44  windsock  R23 views          final       +22.6     0       -23.0      0         0    n/k
E45  windsock  R44 database       ECO rd. 1   +14.9     0       -4.0       --        0    n/k
E46  windsock  E45 database       ECO rd. 2   +14.9     0       +4.6       --        0    n/k
E47  windsock  E46 database       ECO rd. 3   +14.9     0       +5.0       --        0    n/k
E48  windsock  E47 database       ECO rd. 4   +14.9     0       +4.6       --        0    n/k
===  ========  =================  ==========  ========  ======  =========  ========  ===  ==================

The top's rows R14, R15 and R16 are the flow runs that the records and the
README call run 6 (clock tree), run 7 (global route) and run 8 (placement on
the mended floorplan).

R17 and R18 are the top's tree runs with hold margins of 15 and 5 ps
(record: the top's clock tree, sections 5 and 6); their timing figures
were not kept, shown as n/k. R18's global route stopped at pin access on
the mirrored ``channel_7`` (record: the top's global route, section 4).

R19 placed the top on the floorplan without the mirror, from the early
abstract of a new partition placement, to try the floorplan while the
partition was routed. Placement passed; the tree stage stopped with
``[ERROR RSZ-0060] Max buffer count reached`` after 10,071 hold buffers.
The early abstract, written with ideal clocks, gives the ``ck_ch`` pins a
latency of 4,248 ps at SS, so the tree's partition targets and the hold
figures of that run (-3,938 ps at ``channel_4/host_cmd[17]``) mean
nothing for the final views, and the run was not taken further.

R20 is the first top run on the floorplan without the mirror. Its timing
figures are those of global routing after the stage's repair; detailed
routing was stopped in its 14th iteration with 920 markers, all at the
south edge (record: the top's detailed routing).

R21 repeated the top from the floorplan with the south M6 straps moved;
its timing figures are again those of global routing. Detailed routing
ended with no marker, and the stage then stopped at the flow's check for
unrouted nets before it wrote its database (record: the top's detailed
routing, sections 4 and 5).

R22 routed R21's global-route database again with the hook that wires
the host nets joined by abutment, and reached GDS. Its figures are
sign-off's, from the whole run on the routed database before any ECO; the
DRC column gives the router's markers (record: the top's first
sign-off).

R23 took the top from synthesis to GDS on the views of the partition's
R9, with the mends that R22's sign-off asked for. Its first global route
kept 1,106 gcells of overflow at the root muxes' test inputs, and its
final report stopped in extraction. Both were mended in the run, which
was then signed off whole (record: the top's run R23).

R24 repeated R23 from its clock tree database with the hooks mended after
R23's sign-off, and was signed off whole with ``--record``; its DRC column
gives the router's markers. R25 took R24's routed database through the
final stage again with the abutment segments kept inside the pins, and
was checked by sign-off for routing, parasitics, LVS, slack and electrical
only. Its timing is R24's; it is the database that the base variant of
the flow now gives.

R3 of the partition was also signed off as a trial, with setup +11.7 ps and
hold +12.4 ps as sign-off timed them. R6, R7 and R8 figures are sign-off's; R7 gave SIGNOFF PASS. R8 repeated the
partition's flow from synthesis on a new build machine, at the same 4
threads, and its whole sign-off run gave SIGNOFF PASS again with 28 checks
passed (the record check among them) and the same figures.

R9 rebuilt the partition from synthesis once more on a replaced build
machine, at the same 4 threads, with the benches of the second mutant
round. Its whole sign-off run (``signoff run signoff/channel.toml -j 4``)
gave SIGNOFF PASS with 28 checks passed and the figures of R7 and R8:
setup +27.8 ps, hold +6.9 ps and 4,970.7 um2 of cells.

2 Records
=========

The runs that decided something have a record each, in this folder, by
title:

* *Run record: channel, first synthesis and outline*: R1, the outline and the FIFO depth.
* *Run record: channel, scan replacement and crossing exceptions*: S1, scan replacement and crossing exceptions.
* *Run record: channel, first routed database and sign-off*: R2 and R3, pin placement, hold repair and the trial sign-off.
* *Run record: windsock, TSV band fences and scan port names*: R2 and R3 of the top, TSV band fences and scan port names.
* *Run record: windsock, clock arrivals and offsets*: R6 to R14 of the top, clock arrivals, views and offsets.
* *Run record: windsock, global route overflow*: run 7 of the top, overflow at the partitions' edges.
* *Run record: channel, mutants of the bench*: the partition bench against the mutant check.
* *Run record: channel, sign-off of the frozen RTL*: R6 and R7, the sign-off of the frozen partition.
* *Run record: windsock, detailed routing at the TSV pins*: R20 and R21 of the top, markers at the TSV pins and the abutting host nets.
* *Run record: windsock, first sign-off of the routed top*: R22, the south rails, the ECO and the sign-off's misses.
* *Run record: windsock, mutants of the bench*: the top bench against the mutant check.
* *Run record: windsock, R23 from the mended floorplan*: R23 and R24 of the top, the root muxes' test inputs, extraction at abutting ports, and the sign-off of both.
* *Run record: windsock, partition R12, top R27*: the tap bounds after reset, the views' insertion with the pin's driver, the routed clock trims, shift hold and port buffers of the ECO, and the sign-off of both.
* *Run record: first release run, partition R13, top R28*: the first release run from an empty build folder, the views' insertion without the driver's delay, the ECO's second round that stopped on a used cell name, and the sign-off and own checks of both levels.
* *Run record: closure run, partition R14, top R29*: the partition pins' delay cells ahead of their driver, the ECO's driver slew pass, its two stops, and the sign-off and own checks of both levels.
* *Run record: partition R15, top R31*: the repeated ``pim_clk`` trunk and the SRAM node chosen at both corners, the trial R30, the ECO's hold miss after two rounds and its rounds until no slack is negative, and the sign-off and own checks of both levels.
* *Run record: release 1.0, partition R16, top R32*: the release run, one unbroken ``make signoff`` from an empty build folder that repeated R15 and R31 byte for byte, ``signoff run --release`` at both levels, and the own checks.
* *Run record: release 1.0.1, partition R17, top R34*: the release run at commit 271fd35 with the top's M9 supply pins, compared with release 1.0, and ``signoff run --release`` at both levels.
* *Run record: windsock R35 and R36, partitions below the north edge*: the partitions placed 1 nm and 48 nm below the edge so that the host ports end at it, the pin-access stop of R35, and R36's flat timing misses, after which the change was reverted.
* *Run record: channel, die-area goal trials A1 to A3*: the partition's outline with ABC's area script, with the frozen RTL's three-line tap buffer, whose bench fails the tap's pace, and the outline with every synthesized buffer taken out.
* *Run record: partition R18, top R37, release run on a replaced machine*: the release run repeated by one ``make signoff`` from committed files on a new build machine, compared with release 1.0.1, and the port-buffer 'tool:' row tried again.
* *Run record: release 1.0.2, partition R21, top R40*: the release run of release 1.0.2 with the partitions below the north edge, the fine clock trim, spare cells and routed-port buffers, its four stops and their mends (R19, R20, R38, R39, E32), and the sign-off of both levels.
* *Run record: release 1.0.2, second run, partition R22, top R42*: the top's core two rows below the north edge, the ECO's clock slew pass by resizing, hold buffers at ports and repeaters by far partition pins, the 95 route markers of its first round, and the sign-off trial of that round.
* *Run record: release 1.0.2, third run, partition R23, top R44*: the partition's RTL mends and the 500 ps crossing bound in a new layout of both levels, the top's global route stopped by a hold buffer at an abutting host pin (R43), the ECO's padded cells and re-placement at markers, and the sign-off and own checks of both levels.

R19 to R21 and R38 to R40 are release 1.0.2's run, made in one build
folder and carried on after each stop (run record of release 1.0.2). R19
stopped in placement and R38 in the top's placement on hook errors, R20
reached its views with its spare cells on no supply net, and R39 was
stopped in its tree stage for that fault. E32 was stopped by hand in the
fine trim of the ECO's second round, and E33 repeated E31 exactly from
the mended script. R21's row gives sign-off's figures, and R40's those
of the ECO's first reading of the routed database.

R10 and R11 are the partition on the register tap that counts its reads in
flight. R10's sign-off was stopped when the transfer op crossing was found
without its constraints; R11 repeated it with them from the floorplan and
gave byte-identical views, so its figures stand for both. R11's row gives
sign-off's figures.

R12 is the partition whose tap bounds are judged once a reset has acted,
and whose views give the clock insertion with the top's driver at each
pin. R27 is the top on R12's views. E3 is its first ECO, whose port
buffers shorted the ``pim_status`` outputs; E4 and E5 are the two rounds
of the corrected ECO, and E5 is signed off (run record: partition R12, top
R27). Their figures are the ECO's own extraction.

R13 and R28 are the first release run (run record of the first release
run). R13 came out
identical to R12. R28's row gives the routed figures before the ECO from
the ECO's own extraction, and E6 and E7 are the two ECO rounds on it; E7 is
signed off.

R14 and R29 are the closure run (run record of R29). R14 came out
identical to R13. R29's row gives the routed figures before the ECO from
the ECO's own extraction. E8 stopped with nets unrouted after its slew
pass had lost the placement snapshot, and E9 on a DRT-1231 pin name that
it misread. E10 and E11 are the two rounds of the corrected ECO, and E11
is signed off.

R15 and R31 are the run of the repeated ``pim_clk`` trunk (run record of
R31). R15 came out byte-identical to R14. R30 is a trial of R31's tree
stage on a copy of R29's placed database, whose tree stage and global
route gave R31's figures; it was stopped in detailed routing. R31's row
gives the routed figures before the ECO from the ECO's own extraction.
E12 and E13 are the ECO's first pass, stopped after its second round left
a hold miss at FF; E14 to E16 are the rounds of the stage as changed to go
on while a slack is negative, and E16 is signed off.

R16 and R32 are the release run (run record of release 1.0), one unbroken
``make signoff`` at commit aab8302 from an empty build folder. R16 is
byte-identical to R15, and R32's routed database and its three ECO rounds
E17 to E19 repeat R31 and E14 to E16 to the byte. E19 is signed off.

E1 is the incremental ECO on a copy of R25's routed database, and E2 the
ECO rule on R26, whose legalization stopped (run record of the top's ECO).
R26 is the top on R11's views, built by the stage targets; its figures
are sign-off's, and its overflow and DRC columns the global and detailed
router's (run record of the top's run R26).

A1 to A3 are the partition's die-area trials (run record of trials A1
to A3). A1 and A2 were taken through synthesis and the outline only. A1
maps the R16 RTL with ABC's area script. A2 is a copy of the RTL with the
frozen RTL's three-line tap buffer. Its outline meets the goal and its
bench fails 7 of 12 runs on the tap's pace. A3 reads A1's and R17's
synthesized databases and sizes the outline with every buffer taken out,
which gives at least 8,510.4 um2. Its row gives A1's cell area after scan
without buffers.

R33 repeated R32's floorplan and placement on a copy of its build folder,
with the hook that makes the M9 straps supply pins. Its 50,001 placed
instances match R32's in master, location and orientation.

R17 and R34 are the release run of release 1.0.1 (run record of release
1.0.1), one unbroken ``make signoff`` at commit 271fd35 from an empty
build folder. R17 is byte-identical to R16. R34 is R32 with the M9 supply
pins, its routed DEF equal to R32's outside the PINS section, and the ECO
rounds E20 to E22 logged the lines of E17 to E19. E22 is signed off.

R35 and R36 rebuilt the top from its floorplan on R17's views, in a copy
of the release run's build folder, with the partitions placed below the
north edge (run record of R35 and R36). R35, 1 nm below, stopped at the
start of global routing on the partition's M4 clock pin. R36, one M4
track below, was routed and signed off with the release's open items, and
E23 and E24 are its ECO rounds. Its flat timing missed the ``pim_clk``
level match and flat hold at SS, and the change was reverted.

R18 and R37 repeat the release run of release 1.0.1 on a replaced build
machine, one unbroken ``make signoff`` at commit ff7c85c from an empty
build folder (run record of R18 and R37). R18's figures are R17's, and
R37's routed database read as R34's did. E25 to E27 are its ECO rounds,
which changed the cells and reached the slacks of E20 to E22, and E27 is
signed off.
E36 is the fourth round of R40's ECO, whose figures R40's sign-off
repeats (run record of release 1.0.2). E37 to E41 are trials of the
mended ECO script on a copy of R40's routed database (run record of
release 1.0.2, second run). E37 to E40 stopped before routing: E37 on a
clock view path (the script was run from outside a build folder), E38 on
a procedure that OpenROAD does not have, E39 on a shift hold endpoint at
a host port that a partition pin drives, and E40 at the stop on over 5%
of the cells changed, since the new clock slew pass had reused the
snapshot's variable name (55,332 cells). E41 is the route-again test on
the mended script; its capped first route left 123 markers, and its
route-again pass ran two iterations only, because the router kept the
first call's iteration limit, and was stopped. R41 is the top's floorplan
and placement on R40's netlist and R21's views with the core two rows
below the north edge (794 rows); ``make check-floorplan-windsock`` passes
on it.

R22 and R42 are release 1.0.2's second run (run record of release 1.0.2,
second run), from a fresh clone with an empty build folder. R22's views
are byte-identical to R21's, and its row gives sign-off's figures; it
passed ``signoff run --release``. R42's row gives the routed figures
before the ECO from the ECO's own extraction. E42 is the ECO's first
round with the route-again pass that routes the database as it stood;
its three routes each ended with 95 markers, and it was stopped in the
last. E43 repeated the round with the pass that first takes out the
marked nets' wires, and ended with the same 95 markers; its timing
figures are its own extraction after the round. E44, its second round,
was stopped in its shift timing.

R23 and R44 are release 1.0.2's third run (run record of release 1.0.2,
third run), a new layout of both levels after the partition's RTL mends
and the 500 ps crossing bound. R23's row gives sign-off's figures: one
spine output misses its budget by 2.7 ps. R43 is the top's first run on
R23's views, stopped in global routing with 270 overflows behind a hold
buffer between a host port and the partition pin it abuts. R44 redid the
top from its clock tree stage with such nets kept from repair, and its
row gives the routed figures before the ECO from the ECO's own
extraction. E45 to E48 are its ECO's four rounds, each ending its route
with no marker; their hold column is the FF corner, and at SS each round
after the first left -0.6 to -1.0 ps on ``channel_5/host_cmd[7]``, an
abutting host pin that the top does not buffer.

E28 to E30 are the ECO's first round on R37's database with the hold
margin raised to 80, 35 and 15 ps, a bad input for the stop on over 5% of
the cells changed. E28 and E29 stopped in hold repair on OpenROAD's
buffer limit, and E30 at the stop, with 4,884 changed cells (run record
of R18 and R37, section 8).

