engine-b0-01: the top's B0 in the release build
===============================================

The release build (run record signoff-05, ``make -j3 signoff`` from a clean checkout at commit
435fada) rebuilt the top's A0 with a final DEF byte-identical to engine-34's (sha256 64458c02...),
built the lane's and the split partition's B0 (run records lane-b0-02 and split-b0-01), wrote their
B0 views one corner to a session with ``flow/abstract.tcl``, and ran the B0 stage on the top
(``make eco-mrg_engine``) with copies of those views in ``build/mrg_engine/b0/build/``. The stage took
23 minutes on 4 threads, from 23:07 to 23:30, beside the partitions' B0 sign-off runs.

At B0's limits, A0's top misses hold at the fast corner by 3.4 ps on 332 ends, as the forecast on
engine-33 found (run record b0-forecast-01: 318 to 346 changed cells). The worst ends are the
partition boundary: lane 0's ``out_data`` into the output units' ``spare_data`` registers
(``u_lane0/out_data[139]`` to ``g_output[0].u_output/spare_data[139]``, -3.4 ps, with 530.5 ps of clock
to the lane's pin and 760.8 ps to the top's register, less 61.8 ps of common path).

Rounds
------

Each round loads one corner, extracts the routed wires of its starting database with OpenROAD,
repairs, places the changed cells with every other cell locked, and routes only the changed nets.

==========  ======  ==================================================  ===================================
Round       Corner  Before the round                                    Change
==========  ======  ==================================================  ===================================
slew        slow    11 data nets over 114 ps (the round's 5% margin);   9 drivers resized, 9 buffers added;
                    setup +2.1 ps                                       setup +2.7 ps after
hold        fast    hold -3.4 ps at 10 ps uncertainty, 332 ends under   341 hold buffers added; hold +2.1 ps
                    the 2 ps margin                                     after
setup       slow    setup +1.0 ps, 1 end under the 5 ps margin          1 cell sized down; setup +5.9 ps
                                                                        after
hold_again  fast    hold +2.1 ps, no end under 0                        none (RSZ-0033)
==========  ======  ==================================================  ===================================

The router left 8 and 7 violations at the end of the slew and hold rounds' detailed routes, and
none at the end of the setup and hold_again rounds, which route only their own changed nets; the
final stage reads the last round's report (``PASS router_violations: none in
build/mrg_engine/b0/reports/hold_again_drc.rpt``). Sign-off's DRC on the merged B0 GDS is the check of
the whole layout.

The hold padding only pads the ends under the margin (``repair_hold_only``, the tools notes, Hold
repair). With the router's default padding the forecast's trial on engine-33 had added 7,879 buffers
and lost 150 ps of setup.

Changed instances
-----------------

Counted against A0's placed cells as sign-off counts them (``placed_cells``, 58,861: the top's own
cells, without fill, taps and the five partitions), from ``build/mrg_engine/b0/reports/b0_changed_instances.txt``:

========  =====  ====================================================================
Kind      Count  Instances
========  =====  ====================================================================
added     350    341 hold buffers and 9 transition buffers
resized   6      ``hold32844``, ``load_slew10919``, ``load_slew40030``, ``rebuffer3374``,
                 ``rebuffer3864``, ``rebuffer6050``
moved     4      ``_08976_``, ``_09190_``, ``hold16894``, ``hold16983`` (legalisation beside
                 new cells)
removed   0
total     360    0.61% of 58,861, against a limit of 2,354 (4%)
========  =====  ====================================================================

The final stage printed ``PASS changed_instances: 360 of 58861 (0.61%) against 2354 (4%)``. The frozen
layout check passed every item (outline, fixed instances, taps, pins and supply wiring unchanged).

Timing before and after
-----------------------

From the rounds' own reports (one corner a session, B0's functional constraints, the scan enable
free, OpenROAD's extraction of each round's starting database):

======================================  ==========================  ==========================
Figure (functional mode)                A0 at B0's limits           B0
======================================  ==========================  ==========================
setup WNS, slow                         +2.1 ps                     +5.9 ps
hold WNS, fast (10 ps uncertainty)      -3.4 ps, 332 ends           +2.1 ps, no end failing
data nets over 114 ps, slow             11                          0 (slew round)
======================================  ==========================  ==========================

``make b0-timing-mrg_engine`` (every mode at both corners) was not run in the release build: each of
its twelve sessions loads the top, and the machine's memory was taken by the two top sign-off runs.

Sign-off
--------

The top's B0 run under make was stopped at 23:38: its ``levels`` check reads the partitions' B0 runs,
which had failed on ``record`` for want of rows (run record signoff-05). It was started again by hand
in the same checkout with ``--record`` at 23:39, beside the partitions' runs.

The run took 136 minutes and gave ``SIGNOFF FAIL mrg_engine_b0 (not signed off): 26 passed; failed:
power, ir, electrical, levels``. Excerpt:

::

    PASS  equiv        6 of 6 items passed, 281 s
    PASS  frozen       6 of 6 items passed, 470 s
    PASS  mutants      2 of 2 items passed, 987 s
    PASS  gatesim      24 of 24 items passed, 997 s
    PASS  lvs          7 of 7 items passed, 2070 s
    FAIL  electrical   13 of 19 items passed, 3190 s
    PASS  slack        63 of 63 items passed, 3194 s
    PASS  drc          3 of 3 items passed, 3271 s
    PASS  clocks       24 of 24 items passed, 7751 s
    ERROR power        0 of 1 items passed, 7904 s
            error run: macro.report: there is no file build/signoff/mrg_lane_b0/report.json
    ERROR ir           0 of 1 items passed, 7904 s
            error run: macro.report: there is no file build/signoff/mrg_lane_b0/report.json
    PASS  routing      6 of 6 items passed, 8135 s
    ERROR levels       0 of 1 items passed, 0 s
            error run: macro.report: there is no file build/signoff/mrg_lane_b0/report.json
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Setup +5.8 ps at SS and hold +2.1 ps at FF with 10 ps of uncertainty (the run's figures), 360 changed
cells against the goal of 2,354. ``power``, ``ir`` and ``levels`` failed because the run was started in
the same minute as the partitions' B0 runs, which empty their folders first: the partitions' reports
were missing when the top's run looked for them, and both partitions' runs wrote theirs, with SIGNOFF
PASS, an hour later. Those three checks were run again alone afterwards (``signoff run signoff/mrg_engine_b0.toml --only power,ir,levels`` with an out folder of its own, 24
minutes from 02:04: ``PASS power 4 of 4``, ``PASS ir 2 of 2`` (drop 1.64%, 11.5 mV, as A0's), ``PASS
levels 2 of 2``, ``SIGNOFF PARTIAL`` as any run with ``--only`` is). The 16 figures
that this failed run wrote to runs/signoff.csv are not committed: the top's B0 layout changes with the
fix below, and its first passing run is to record them.

Transition miss: cause
----------------------

``electrical`` fails on 9 data pins over 120 ps at the slow corner in every mode (1 at the typical
corner):

::

    FAIL  electrical   13 of 19 items passed, 3190 s
            fail slew/func/SS: 9 pins over; worst load_slew40523/A 0.1612 ns (at most 0.12), load_slew23910/A 0.1596 ns (at most 0.12)
            fail slew/func/TT: 1 pins over; worst load_slew40523/A 0.1212 ns (at most 0.12)

The nine are ``load_slew40523/A`` (161.2 ps), ``load_slew23910/A`` (159.6), ``u_register_port/_4214_/A``,
``_13041_/A``, ``rebuffer7/Y``, ``u_register_port/_5859_/A``, ``u_register_port/_6030_/C2`` (145 to 146),
``load_slew13249/Y`` (141.0) and ``load_slew40519/A`` (120.9). Read on B0's database in the ECO's own
timer (one session, slow corner, B0's functional constraints), they fall into two classes:

- Six lie on the ``test_mode`` distribution (``test_mode`` through ``rebuffer948`` to ``rebuffer957``,
  ``_10606_`` and ``wire23342``, into the register port and the reset logic). Every mode holds
  ``test_mode`` by case analysis, and the timer then gives its nets no transition at all
  (``rebuffer7/Y`` reads 0.0 ps), so neither A0's repair nor the ECO's slew round saw them. With the
  case analysis on ``scan_en`` and ``test_mode`` taken off, the same session reads the same nine pins as
  sign-off, to 0.2 ps (161.5, 159.8, 146.3, ...). In A0 they passed the 160 ps limit, the worst by
  0.2 ps.
- Three (``load_slew40523/A``, ``load_slew13249/Y``, ``load_slew40519/A``) are on nets that the slew
  round mended before routing and that came out over the limit once routed, or that the hold round's
  buffers loaded; no round looked at transition after them.

Transition miss: fix, not signed off
------------------------------------

The slew rounds now take the case analysis off the test ports before they repair, and a second slew
round (``slew_again``, slow corner) follows the second hold round on the routed result. A round that
changes no cell no longer places or routes anything. On a copy of the release build's databases
(the same A0, the partitions' B0 built again with the new rounds, 6 and 3 changes as before), the top's
B0 came to:

==========  ==================================================  ===================================
Round       Before the round                                    Change
==========  ==================================================  ===================================
slew        14 nets over 114 ps, the test-mode nets among them  12 resized, 13 buffers added
hold        322 ends under the 2 ps margin, hold -3.4 ps        332 hold buffers; hold +2.2 ps
setup       setup +3.5 ps                                       1 cell sized down; +6.1 ps
hold_again  hold +2.2 ps                                        none
slew_again  2 nets over 114 ps                                  2 resized, 1 buffer added; setup
                                                                +7.3 ps
==========  ==================================================  ===================================

``PASS changed_instances: 359 of 58861 (0.61%) against 2354 (4%)`` (346 added, 10 resized, 3 moved), no
router violation in the last round, and the frozen check passed. In the ECO's timer with the test ports
freed, no data pin is over 120 ps; the nine pins above read 36 to 81 ps. That layout has had no sign-off
run: the top's run takes about three hours, and its ``levels`` check needs the partitions' runs on the
partitions' B0 as these rounds rebuild it.
