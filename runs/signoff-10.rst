signoff-10: the top's A0 on engine-40 and B0 on engine-b0-05
=============================================================

Both runs used ``signoff run`` with ``--record`` on the layouts of run record engine-40, with the
partitions of signoff-08 (lane-10 and split-10, whose layouts have not changed), and ran beside each
other, beside CI for about 20 minutes, and beside the top's B0 ECO and own checks for about 45 minutes.

The first A0 run
----------------

The first A0 run was started at 15:59 (commit d2397a2), while signoff/pending still held the row for
engine-39's two data pins over 160 ps (``mrg_engine:electrical``). The row was removed at 8dcb4c3, but
the run had read the list at its start. Electrical then failed on that row alone::

    FAIL  electrical   19 of 20 items passed, 6114 s
            fail pending/*: nothing fails under the pending row mrg_engine:electrical: remove the row

Every slew, capacitance and port-buffer item passed. Every other group that had reported by then passed:
lock, design, size, structure, bench, equiv, coverage, rtl, gatesim (24 of 24), mutants, power, placement,
crossings, grid, parasitics, slack (63 of 63) and corners (14 of 14). The run was stopped at 6,130 s and
started again with the list as committed.

The second A0 run
-----------------

The second A0 run was started at 17:46 with the pending list as committed at 8dcb4c3. At 20:28, when
these records were written, every group that had reported passed:

=============  ==================  =========
Group          Result              Time (s)
=============  ==================  =========
lock           PASS, 2 of 2        0
design         PASS, 14 of 14      3
size           PASS, 2 of 2        113
structure      PASS, 7 of 7        123
bench          PASS, 16 of 16      226
equiv          PASS, 6 of 6        244
coverage       PASS, 3 of 3        281
rtl            PASS, 6 of 6        458
gatesim        PASS, 24 of 24      1,790
mutants        PASS, 2 of 2        2,238
lvs            PASS, 7 of 7        2,960
power          PASS, 4 of 4        5,498
drc            PASS, 3 of 3        5,591
crossings      PASS, 11 of 11      6,500
placement      PASS, 4 of 4        6,889
parasitics     PASS, 3 of 3        7,851
electrical     PASS, 19 of 19      7,852
slack          PASS, 63 of 63      7,861
corners        PASS, 14 of 14      7,862
=============  ==================  =========

Grid, macros, routing, the drop check (ir) and the timing audit (clocks, sdc, constrained, exceptions)
had not reported. In both runs the audits' files showed one mode at a time at the slow corner, and in the
B0 run below the audit of func took an hour (19:04 to 20:04). The run has no verdict, and its figures were not written to runs/signoff.csv.

B0
--

The B0 run was started at 16:38 on engine-b0-05 with ``--record -j 6``. At 20:28 every group that had
reported passed: lock, design, structure, size, equiv, bench, rtl, frozen (6 of 6), coverage, crossings,
lvs, gatesim (24 of 24), placement, power, mutants, grid, parasitics, electrical at B0's 120 ps (19 of
19, at 8,548 s), slack (63 of 63), corners (14 of 14), macros (11 of 11) and drc (3 of 3, at 10,777 s).
Routing, the drop check and the timing audit had not reported; the audit had finished func at the slow
corner (19:04 to 20:04) and was in shift. The run has no verdict, and its figures were not written to
runs/signoff.csv.
