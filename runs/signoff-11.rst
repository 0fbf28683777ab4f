signoff-11: the top's A0 SIGNOFF PASS on engine-40; B0's timing audit runs out of time
======================================================================================

Both runs used ``signoff run`` with ``--record`` on the layouts of run record engine-40 (A0, routed at
d2397a2) and engine-b0-05 (B0, built at 470b5e2), with the partitions of signoff-08 (lane-10 and split-10,
whose layouts have not changed). They were started at 21:03 (A0, ``-j 8``) and 21:04 (B0, ``-j 7``) at
commit 4ee55d1 and ran beside each other, beside the rebuild of run record engine-41 (4 threads, 34 and
37 minutes) and beside CI on c9d81d5 (21 minutes). engine-41 showed that the flow at 37bf0dc builds the
same layouts, so both verdicts stand for the present flow.

A0: SIGNOFF PASS
----------------

The run ended at 02:53 (20,996 s) with::

    SIGNOFF PASS mrg_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every group passed: lock, design, size, structure, equiv, bench, coverage, rtl, placement, crossings,
grid, gatesim (24 of 24), mutants, lvs, power, drc, parasitics, electrical (19 of 19), slack (63 of 63),
corners (14 of 14), macros (11 of 11), exceptions (3 of 3), clocks (24 of 24), constrained (26 of 26),
sdc (33 of 33), ir (2 of 2), routing (6 of 6), levels and goals. Its figures (report.json):

- Setup slack +23.95 ps (func, SS), +160.3 ps (func, TT), +190.6 ps (func, FF); shift and capture at
  the 10 ns test period +2,744 ps or more.
- Hold slack +3.07 ps (every mode, FF), +13.9 ps at SS.
- Static drop 11.43 mV, 1.63% (limit 2% at the top).
- No router violation (router_violations 0 in routing's own check).
- 63,149 placed cells of the top's own, 766,517 um of signal wire, 286.86 mW on the workload, 99,248
  timed endpoints, 13 exceptions.

16 figures were written to runs/signoff.csv.

The timing audit ran one mode at a time at the slow corner: shift 23:21 to 00:25, func 00:32 to 01:28,
capture 01:35 to about 02:40. The routing check's first tiling (17 um) reported 112 markers over its
four strips; they did not stand in its second tiling, and the group passed. A box of the top's west
channel checked alone with OpenROAD's checker showed 51 markers on other nets again, so those markers
follow the checker's tiles and not the wires.

B0: SIGNOFF FAIL on the audit's time-out
----------------------------------------

The run ended at 02:44 with::

    SIGNOFF FAIL mrg_engine_b0 (not signed off): 26 passed; failed: clocks, sdc, constrained, exceptions; not applicable: antenna, rebuilt, faults, record

The four failed groups share one item::

    ERROR sdc          0 of 1 items passed, 19228 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../mrg_engine_b0/timing/func/SS/audit.log

The audit session of func at the slow corner ran out at the configuration's default 60 minutes, with the
A0 run's audit beside it (A0's, with patience 2, took 56 minutes). The B0 configuration had no patience
setting; it now has patience 3 (373c145). Every other group passed: lock, design, structure, size, equiv,
rtl, bench, frozen (6 of 6), coverage, gatesim (24 of 24), lvs, power, crossings, mutants, placement,
grid, parasitics, electrical at B0's 120 ps (19 of 19), slack (63 of 63), drc, corners (14 of 14), macros
(11 of 11), ir (1.63%, 11.43 mV), routing (6 of 6, no router violation), levels and goals. Setup +4.5 ps
and hold +2.0 ps at B0's 10 ps; sign-off counts 435 changed cells (the B0 stage's own count is 431 of
63,149; the difference was not traced).

The run wrote 13 figures to runs/signoff.csv; the audit's figures (timed endpoints, exceptions) were not
written, since the audit did not end. B0 has no SIGNOFF PASS until a whole run with patience 3 gives one.
