lane-b0-02: the lane's B0 in the release build
==============================================

The release build (run record signoff-05, ``make -j3 signoff`` from a clean checkout at commit
435fada) rebuilt the lane's A0 (lane-08, final DEF byte-identical to the one signed off in signoff-04)
and ran the B0 stage on it. Since lane-b0-01 the hold rounds pad only the ends under the margin
(``repair_hold_only`` in ``hold_repair.tcl``, the tools notes, Hold repair), so the BUFx2 that
lane-b0-01 put ahead of run buffer 6's address input, on an end that met hold, is no longer added.

Rounds
------

==========  ======  ==================================================  ===================================
Round       Corner  Before the round                                    Change
==========  ======  ==================================================  ===================================
slew        slow    3 data pins over 114 ps (the round's 5% margin),    3 drivers resized, 3 buffers added
                    worst 119.0 ps at ``rebuffer2427/A``
hold        fast    hold +9.8 ps at 10 ps uncertainty, no end under     none (RSZ-0033, no hold violation)
                    the 2 ps margin
setup       slow    setup +50.6 ps                                      none (RSZ-0098)
hold_again  fast    hold +9.8 ps                                        none
==========  ======  ==================================================  ===================================

The router reported no violation in any round (``PASS router_violations: none in
build/mrg_lane/b0/reports/hold_again_drc.rpt``).

Changed instances
-----------------

Counted as in lane-b0-01, against A0's placed cells as sign-off counts them (36,235), without taps,
macros and fill (``build/mrg_lane/b0/reports/b0_changed_instances.txt``):

========  =====  =============================================================
Kind      Count  Instances
========  =====  =============================================================
added     3      ``load_slew12313``, ``load_slew12314``, ``load_slew12315``
resized   3      ``load_slew7231``, ``rebuffer1407``, ``rebuffer1432``
removed   0
moved     0
total     6      0.02% of 36,235, against a limit of 1,449 (4%)
========  =====  =============================================================

The final stage printed ``PASS changed_instances: 6 of 36235 (0.02%) against 1449 (4%)``. The frozen
layout check passed every item (outline, fixed instances, 3,694 taps, 648 pins, 83,237 pieces of supply
wiring unchanged).

Timing before and after
-----------------------

``make b0-timing-mrg_lane`` in the release checkout: each mode and corner in a session of its own, at
B0's limits, on OpenROAD's extraction of A0's and B0's final databases. The shift and capture modes
give the same hold and transition figures as the functional mode.

======================================  ==========================  ==========================
Figure (functional mode)                A0                          B0
======================================  ==========================  ==========================
setup WNS, slow                         +50.6 ps                    +50.6 ps
setup WNS, fast                         +165.4 ps                   +165.3 ps
hold WNS, fast (10 ps uncertainty)      +9.8 ps                     +9.8 ps
hold ends failing, fast                 0                           0
data pins over 120 ps, slow             0                           0
worst data transition, slow             119.0 ps (rebuffer2427/A)   112.8 ps (rebuffer9852/A)
worst clock transition, slow            62.2 ps                     62.2 ps
======================================  ==========================  ==========================

The worst setup path at the slow corner is ``desc_valid`` into ``u_descriptor/entry_valid[1]`` in both,
and the worst hold path at the fast corner a scan input, ``g_leaf[1].u_leaf/next_data[192]`` to
``next_data[190]``, in both.

Sign-off
--------

Under ``make signoff`` the B0 run passed 29 checks and failed ``record``, since runs/signoff.csv had no
row for ``mrg_lane_b0`` yet (run record signoff-05). Run again by hand in the same checkout with
``--record -j 4`` from 23:39, it gave SIGNOFF PASS and wrote the level's 17 figures, which are committed
with this record. Excerpt:

::

    PASS  equiv        6 of 6 items passed, 88 s
    PASS  lvs          7 of 7 items passed, 317 s
    PASS  frozen       6 of 6 items passed, 408 s
    PASS  electrical   19 of 19 items passed, 1742 s
    PASS  slack        63 of 63 items passed, 1745 s
    PASS  ir           2 of 2 items passed, 2258 s
    PASS  drc          3 of 3 items passed, 4711 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mrg_lane_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +50.3 ps at SS, hold +9.8 ps at FF with 10 ps of uncertainty, ``b0_changed_cells=6``.
