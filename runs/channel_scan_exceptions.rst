=============================================================
Run record: channel, scan replacement and crossing exceptions
=============================================================

1 Run
=====

Run S1 tried the partition's floorplan and scan hooks on a register-only
stand-in with the partition's ports before the RTL was complete.

2 Symptom
=========

``swapMaster`` refused to turn DFFHQN flops into SDFH flops::

  [ERROR ODB-0045] Failed(termSize) to swap

The scan step therefore rebuilds each flop as an SDFH under its own name.
Rebuilding the flops dropped them from every pin exception already read, and
``write_sdc`` then wrote ``set_max_delay -ignore_clock_latency 1111`` with no
``-from`` or ``-to`` (a bound on every path) and ``set_false_path -hold -from``
with an empty list. The next step stopped with STA-0560.

3 Fix
=====

The crossing exceptions are made only once the flops are SDFH, and both scan
hooks read the flow SDC again after their edits. Every pin list of an
exception goes through ``require``, which stops the flow on an empty list
instead of writing a blanket exception.

4 Figures
=========

After the fix the stand-in ran to routing. The results are given in the
following table.

======================  ==============================
Item                    Result
======================  ==============================
Chains                  ck_ch 8 x 174, pim_clk 4 x 179
Mean clock arrival      ck_ch 137 ps SS, 81 ps FF
Setup after CTS repair  +68.7 ps, no failing endpoint
Hold after CTS repair   +15 ps (the flow's margin)
======================  ==============================
