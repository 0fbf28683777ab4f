b0-part-01: B0 scan shift and B0 timing of the partitions
=========================================================

A fresh clone of the project at commit a7ed3fe, with ``build/`` a link to an empty folder on a new
machine, ran ``env -i PATH=... HOME=EMPTY make -j3 eco-mrg_lane eco-mrg_split eco-mrg_engine`` from
15:17 on 2026-12-22 (4 threads a stage). The partitions' A0 and B0 were rebuilt; their final DEFs are
byte-identical to signoff-06's (sha256 prefixes: lane A0 3f9e9f8ee718, split A0 bb683709cc49, lane B0
80b7579bb868, split B0 ce747fc1f6bf). The top's stages were stopped at 16:40 in its A0 ECO stage, before
its B0, so that the work could land; the top's B0 scan shift and B0 timing were not run.

Scan shift on B0's netlists
---------------------------

``make scan-shift SCAN_LEVELS=LEVEL SCAN_NETLIST_LEVEL=build/LEVEL/b0/LEVEL.v`` with each partition's A0
chains file (B0 changes no scan cell and no chain):

.. code-block:: text

   PASS chain 0 length 2327 on clk, 2391 bits, every flop in order
   PASS chain 1 length 2327 on clk, 2391 bits, every flop in order
   PASS chain 2 length 2327 on clk, 2391 bits, every flop in order
   PASS chain 3 length 2326 on clk, 2390 bits, every flop in order
   scan-shift mrg_lane: PASS, 4 chains, 0 failed, 11 s
   PASS chain 0 length 901 on clk, 965 bits, every flop in order
   PASS chain 1 length 901 on clk, 965 bits, every flop in order
   PASS chain 2 length 901 on clk, 965 bits, every flop in order
   PASS chain 3 length 900 on clk, 964 bits, every flop in order
   scan-shift mrg_split: PASS, 4 chains, 0 failed, 10 s

A0 against B0 at B0's limits
----------------------------

``make b0-timing-mrg_lane`` and ``make b0-timing-mrg_split``: each database in func, shift and capture at
the slow and fast corners, one session each, 10 ps hold uncertainty, 120 ps data and 80 ps clock
transition limits. Both exited 0; no session failed. The worst figures over the three modes:

==========  ====  ==========  ==========  ================  =================
level       rev.  setup (SS)  hold (FF)   data transition   clock transition
==========  ====  ==========  ==========  ================  =================
mrg_lane    A0    +50.6 ps    +9.8 ps     119.0 ps          62.2 ps
mrg_lane    B0    +50.6 ps    +9.8 ps     112.8 ps          62.2 ps
mrg_split   A0    +51.2 ps    +7.2 ps     118.8 ps          72.4 ps
mrg_split   B0    +51.2 ps    +7.2 ps     113.4 ps          72.4 ps
==========  ====  ==========  ==========  ================  =================

No pin is over its limit in any mode at either corner, in either revision. In this timer A0 already met
B0's limits on the partitions; B0's changes (6 and 3 cells) lower the worst data transition.

Not run
-------

The top: B0 scan shift, ``make b0-timing-mrg_engine`` and the B0 top's sign-off run without the removed
pending row (about four and a half hours from an empty build: the top's A0 route, its B0 stage and the
sign-off run), which did not fit in the time left after the machine was replaced and its build lost.
