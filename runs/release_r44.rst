============================================================
Run record: release 1.0.2, third run, partition R23, top R43
============================================================

1 Changes
=========

The third run of release 1.0.2 is a new layout of both levels. It carries
four RTL mends of the partition, the 500 ps bound of every crossing, and
the ECO and flow changes that follow from the second run (run record of
release 1.0.2, second run). The top's RTL is unchanged apart from one
package constant.

The RTL mends of the partition are listed in the following table. Each
has a test in the partition's testbench that fails on the RTL before the
mend (commit 870a691) and passes after it, and the top's testbench runs
the same cases at the top's pins.

======================================  ==========================================
Mend                                    Partition testbench (run, task)
======================================  ==========================================
With refresh disabled the debt is       ``refresh``: ``disabled_with_debt``,
kept and counts as none: no urgent      ``disabled_in_break``. Before the mend a
bank, no window request, done and       window of a kernel or of a save with
``host_status[7]`` do not wait for it   refresh disabled never ended.
(specification, section 2.3).
A refresh break pays a kernel's debt    ``quiesce``: ``long_column`` at tCCD 63
inside an instruction that outlasts     and at tCCD 20 with tRTP 63,
the window's margin, from a debt of 6   ``break_meets_window``. Before the mend
(specification, section 2.3).           bank 28 owed 9, and 37 refreshes of bank
                                        0 never reached the DRAM in one COL.
The halves of a host word issue in      ``host``: ``halves_together``. Before the
one cycle unless the row half is PREA   mend ACT bank 8 with RD bank 7 cost one
or touches the column's bank            stall and a cycle.
(interface, section 8.2).
A protocol error rises when its word    ``host`` and ``pim``:
leaves the head of the queue, in        ``clear_then_error``. Before the mend a
order with a STATUS clear (interface,   STATUS clear erased the error of a word
section 6.1).                           behind it.
======================================  ==========================================

The constraints bound every crossing of the specification, section 4.1,
to 500 ps, resets included (they were bounded to one period, 1111 ps). A
crossing that enters the partition at a pin keeps 200 ps inside the
partition, counted from its port's input delay, and 300 ps at the top up
to the pin, and flat timing bounds the whole path to 500 ps.

The flow changes are these.

* New ECO cells are legalized with a free site on either side, and the
  route-again pass legalizes the changed cells within 1 um of a marker
  that stays again, with two free sites, before their nets are routed
  anew. The first ECO route may retry a lost pin access (DRT-1231) six
  times.
* The top's clock tree stage keeps every net between a port and the
  partition pin that it abuts from repair (section 2).
* The hold-buffer share counts the ECO's hold buffers, and flat timing
  takes the skew of each clock over the registers of both levels.
