===============================================
Run record: channel, sign-off of the frozen RTL
===============================================

1 Run
=====

Run R6 took the frozen RTL through the partition flow (``make channel-views``
in a work folder of its own) and was signed off whole with
``signoff run signoff/channel.toml -j 4 --record``. The outline came out at
80.00 x 101.52 um, with 61.9% of the core used by the cells after scan
replacement.

2 Results
=========

The main figures of the run are given in the following table.

=========================  ===================  =====================
Figure                     Result               Limit
=========================  ===================  =====================
setup slack (func, SS)     +27.8 ps             0
hold slack (func, FF)      +6.9 ps              0
setup slack (shift, SS)    +288.1 ps            0
clock latency (ck_ch, SS)  155 ps               350 ps (own check)
clock latency (pim_clk)    117 ps SS, 69 ps FF  200 ps (own check)
port skew                  35 ps                30 ps or 5% of 1111
clock slew (TT)            30.4 ps              60 ps
power (workload)           10.8 mW              none
static IR drop             0.25% (1.7 mV)       1% of the partition
router and DRC markers     0 and 0              0
synthesized cells          33,907               72,000 (1.5 x 48,000)
line and branch coverage   99.5% and 99.6%      90%
=========================  ===================  =====================

3 Failures and fixes
====================

The run passed 24 checks and failed three:

* ``crossings``: the new synthesis kept the binary name of a different bit
  for the register it merged with a Gray pointer bit (for example
  ``u_command_fifo.write_binary[3]``). The synchroniser entry now names the
  binary pointers by pattern, and ``--only crossings`` passed (8 of 8).
* ``gatesim``: every run failed from the all-ones start with ``completion
  count 1f when the channel became present``. The bench's spine model judged
  the spine outputs at the first edge, before any reset had reached them. It
  now arms itself on the first cycle with ``spine_present`` low.
* ``faults``: the floorplan check failed on the clean copy as well, with
  4,052 supply pins of placement buffers on no net. The partition flow now
  joins them after detailed placement (``flow/common/supplies.tcl``), and run
  R7 repeats the flow from placement with that step.

4 Run R7: sign-off passed
=========================

Run R7 repeated the partition flow from placement with the supply step, on
the same frozen RTL, and the whole sign-off run
(``signoff run signoff/channel.toml -j 8 --record``) ended with::

  SIGNOFF PASS channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, record

Its figures equal those of R6 in section 2 (setup +27.8 ps, hold +6.9 ps,
IR drop 0.25%, 33,907 synthesized cells), and its hand-off views equal R6's
but for the order of two arcs in the fast Liberty. The planted fault of the
floorplan check (routing on M7) failed that check as required.
