=====================================================
Run record: channel, die-area goal trials A1 to A3
=====================================================

1 The goal
==========

The partition's die-area goal is 8,200 um2, the outline that 62%
utilization gave at the frozen RTL (80 x 101.52 um) with 1% allowance.
The floorplan hook sets the height from the synthesized cell area after
scan replacement, at 62% of the core. R16 synthesized 6,923 flops and
5,314.9 um2 after scan, which gives 80 x 112.32 um (8,985.6 um2), 9.6%
over the goal.

The register tap holds 2,431 of those flops: its six buffer lines of 256
bits (1,536), the restore assembly, pending and ``tsv_wdata`` stages (768)
and its two delay lines (127). The three lines added by the room check of
design review CL-11 account for 768 flops.

Two trials were run on the partition, each in a build folder of its own
and taken only through synthesis and the floorplan's outline. Neither
changed a committed file. A third trial computes the outline that the
synthesized netlists give with every buffer taken out.

2 Trial A1, area mapping
========================

A1 synthesized the R16 RTL with the flow's area script for ABC
(``ABC_AREA=1``) in place of its speed script. The following table gives
the figures beside R16's.

=============================  ==============  ==============
Figure                         R16             A1
=============================  ==============  ==============
flops                          6,923           6,923
synthesized cell area          4,810.2 um2     4,756.0 um2
cell area after scan           5,314.9 um2     5,260.7 um2
ABC buffers (BUFx2)            3,311           3,340
outline                        80 x 112.32 um  80 x 111.24 um
die area                       8,985.6 um2     8,899.2 um2
=============================  ==============  ==============

The area script saves 54 um2 of logic, 1% of the die, and keeps ABC's
fanout buffers, so A1 misses the goal by 8.5%. The flops, 2,020 um2 of the
4,810 um2 before scan, are untouched by any mapping script.

3 Trial A2, the frozen RTL's tap buffer
=======================================

A2 synthesized a copy of the RTL with ``TAP_LINES`` = 3, the frozen RTL's
buffer, and ran the partition testbench on it through sign-off's bench
check (``--only bench``). The following table gives its figures.

=============================  ==============  ==============
Figure                         R16             A2
=============================  ==============  ==============
tap buffer lines               6               3
flops                          6,923           6,150
synthesized cell area          4,810.2 um2     4,303.1 um2
cell area after scan           5,314.9 um2     4,751.4 um2
outline                        80 x 112.32 um  80 x 100.98 um
die area                       8,985.6 um2     8,078.4 um2
bench runs passed              12 of 12        5 of 12
=============================  ==============  ==============

A2 meets the goal, and each buffer line costs about 302 um2 of die, so
four lines would already give about 8,380 um2. The bench fails every run
that saves registers (``pim``, ``quiesce``, both ``save`` runs,
``scalar``, ``chreset`` and ``pimreset``), each on the tap's pace of one
read every four cycles at RL 16 (specification, section 4.4)::

  BENCH FAIL: save, cycle 610: RRD 13 cycles after the previous one, the tap issues one every 4

At one read every four cycles about 30 words are reserved at any time
(RL + 6 cycles from grant to the FIFO write and 8 cycles of slot return,
section 4.4). Three lines and the FIFO hold 20, so the tap waits for room
between reads. The goal is therefore met only by a
buffer that the specification's save pace excludes.

4 Trial A3, the area bound
==========================

A3 asks whether taking out the buffers of synthesis could meet the goal
with the six lines. ``scripts/area_breakdown.tcl`` reads a synthesized
database, counts each flop as its scan twin, sorts the cells by class and
sizes the outline as the floorplan hook does. It then takes out every buffer that synthesis
put in, which placement repair would partly add back, so the second die
figure is a bound for these mappings with no buffer at all. It was run on
R17's and on A1's synthesized databases, and on A2's to show the other
verdict. The following table gives its output.

=============================  ==============  ==============  ==============
Figure                         R17             A1              A2
=============================  ==============  ==============  ==============
flops after scan               2,523.4 um2     2,523.4 um2     2,241.7 um2
buffers                        277.9 um2       251.1 um2       244.2 um2
inverters                      146.7 um2       170.9 um2       133.3 um2
other logic                    2,366.9 um2     2,315.3 um2     2,132.3 um2
die at 62%, as synthesized     8,985.6 um2     8,899.2 um2     8,078.4 um2
die at 62%, no buffers         8,553.6 um2     8,510.4 um2     7,646.4 um2
verdict against 8,200 um2      misses          misses          meets
=============================  ==============  ==============  ==============

With every buffer gone, the six-line partition still needs 8,510 um2,
3.8% over the goal. The goal leaves 4,821 um2 of cells at 62% for the whole
partition. The flops after scan, which no mapping changes, take 2,523 um2,
so logic and inverters would have to shrink from A1's 2,486 um2 to
2,298 um2 (7.6% less) with no buffer at all, where the area script saved
27 um2 (1.1%) of them against the speed script. The command for one database is::

  AREA_DB=build/channel/results/asap7/channel/base/1_synth.odb AREA_GOAL=8200 \
    openroad -exit -no_splash scripts/area_breakdown.tcl

The script stops with an error and exit status 1 when a variable is unset
or the database can't be read (seen with a missing file).

5 Options not run
==================

The following ways to hold the six lines in less area were weighed and
not built, each for the reason given.

* A latch array for the lines would need about half the flops' area, but
  the architecture makes every functional flop a scan flop in a chain,
  and a latch array would stand outside the chains and need its own test.
* A register-file SRAM would change the architecture's eleven SRAMs, all
  of them at the top.
* Sharing the restore stages with the save lines would save about 190 um2
  of cells (about 300 um2 of die, 3.4%), too little alone. A save could
  then begin while an RWR's data still waits for its write latency, so
  the XFER-to-busy bound of section 4.5 would need an interlock.

6 Result
========

The partition's die-area goal stays open in the pending list with these
figures. The goal was set before the six-line buffer that the room check
needs for the specification's save pace. No trial met both, and A3 shows
that taking out the buffers of synthesis is not enough, while utilization
stays at the specification's 62%.
