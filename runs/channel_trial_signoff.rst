=======================================================
Run record: channel, first routed database and sign-off
=======================================================

1 Run
=====

Run R3 took the partition RTL of the first complete version through the whole
flow (pins held FIRM, see section 3) and was signed off as a trial with
``signoff run signoff/channel.toml -j 4 --out build/signoff/channel.trial``.
The RTL had moved on by then, so the checks that compare the layout with the
RTL were expected to fail.

2 Results
=========

The physical checks passed. The results are given in the following table.

=================  =======================================================
Check              Result
=================  =======================================================
slack              36 of 36: setup +11.7 ps (func, SS), hold +12.4 ps (FF)
clocks             13 of 13: latency 162 ps, port skew 77 ps, slew 29 ps
electrical         13 of 13
sdc, constrained   21 of 21, 19 of 19
routing, drc, lvs  0 router violations, 0 DRC markers beyond stock rules
placement, grid    4 of 4, 7 of 7; utilization 63.6%
equiv, crossings   5 of 5, 8 of 8
coverage           99.5% of lines, 99.6% of branches
=================  =======================================================

The failures were these:

* ``rtl``, ``gatesim``, ``power`` and ``ir``: the layout was older than the
  RTL (a PREA five cycles after reset, before the 64-cycle wait of the
  current specification).
* ``structure``: reserved fields of the command words are constant outputs
  and unread inputs. They are now listed under ``[[allow]]``.
* ``lock``: the project's port entries set ``against``, which only the
  locked file may set. The key was removed.
* ``mutants``: with no mutant on, the save run failed on the RTL as Yosys
  reads it, while it passed in Verilator. The construct is being traced.
* ``record``: ``runs/signoff.csv`` had no row yet.

3 Pin placement
===============

Run R2 had shown ``ck_ch`` on the west edge and ``host_cmd[0]`` on the
south edge of the early abstract. ORFS's pin placement step placed every pin
again, because pins placed as PLACED were free to move. The pin script now
places them FIRM, and ``place_pins`` then reports ``Number of I/O 0``.

4 Hold repair
=============

Post-CTS repair inserted 2,565 hold buffers (3.7% of cell area), almost all
on scan-in pins, where adjacent flops leave no data delay. The worst hold
slack before repair was -10.1 ps at ``u_spine_stage.spine_cfg_data[2]/SI``.
