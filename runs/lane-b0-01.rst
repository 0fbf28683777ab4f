lane-b0-01: the B0 ECO on the lane's routed A0
==============================================

B0 raises the hold uncertainty from 5 to 10 ps and lowers the max transition on data nets from 160
to 120 ps. We ran the B0 stage (``make eco-mrg_lane`` at commit 5c48987) on the lane's routed A0
database, whose DEF is the one that signoff-03 signed off (setup +50.3 ps, hold +14.8 ps at 5 ps).
A0's database was not rebuilt, and its scripts and constraints are unchanged. Earlier builds of B0
failed two checks, and each failure is described below with its fix.

The A0 flow already repairs hold with a 10 ps margin, so A0 met B0 before the ECO. Timed at B0's
limits, one corner to a session on A0's own extraction, no hold end failed and no data pin was over
120 ps. The worst data pin was at 119.0 ps, 1 ps inside the new limit.

Rounds
------

Each round loads one corner, extracts the routed wires of its starting database with OpenROAD,
repairs, places the changed cells with every other cell locked, and routes only the changed nets.

==========  ======  ==================================================  ===================================
Round       Corner  Before the round                                    Change
==========  ======  ==================================================  ===================================
slew        slow    0 data pins over 120 ps, 3 over 114 ps (the         3 drivers resized, 3 buffers added
                    round's 5% margin), worst 119.0 ps at
                    ``rebuffer2427/A``
hold        fast    hold +9.8 ps, no end under the 2 ps margin          1 buffer added (see below)
setup       slow    setup +50.6 ps, no end under the 5 ps margin        none
hold_again  fast    hold +9.8 ps                                        none
==========  ======  ==================================================  ===================================

The hold round's repair padded one end that met hold, with a BUFx2 ahead of run buffer 6's memory
address input (``u_buffers/g_run[6].u_sram/hold12316``). The repair pads ends that it judges to meet
hold too narrowly even where they clear the given margin. The cell is counted below.

The router reported no violation in any round, and every round's DRC report is empty.

Changed instances
-----------------

An instance is any instance of the routed database other than fill. The limit counts against A0's
placed cells as sign-off counts them (``placed_cells``, 36,235), without taps and macros, because
sign-off's frozen check does not count a moved tap (tried on a copy of A0's DEF with one cell and one
tap moved and a filler removed, where it gave ``cells_moved=1``). Fill is removed before the repairs
and placed again at the end, so its names change and it is not counted. A cell that is resized and
moved counts once, as resized.

========  =====  =============================================================
Kind      Count  Instances
========  =====  =============================================================
added     4      ``load_slew12313``, ``load_slew12314``, ``load_slew12315``,
                 ``u_buffers/g_run[6].u_sram/hold12316``
resized   3      ``load_slew7231``, ``rebuffer1407``, ``rebuffer1432``
removed   0
moved     0
total     7      0.02% of 36,235, against a limit of 1,449 (4%)
========  =====  =============================================================

The final stage was also shown to stop on the count: with the limit set to 0.01% (3 cells) on a
copy of the ECO's database it printed ``FAIL changed_instances: 7 of 36235 (0.02%) against 3
(0.01%)`` and wrote no final database.

Timing before and after
-----------------------

Each corner timed alone with B0's constraints, on OpenROAD's extraction of A0's DEF and of B0's:

======================================  =======================  =======================
Figure                                  A0                       B0
======================================  =======================  =======================
setup WNS, slow                         +50.6 ps                 +50.6 ps
setup WNS, fast                         +165.4 ps                +165.3 ps
hold WNS, fast (10 ps uncertainty)      +9.8 ps                  +9.8 ps
hold ends under 0, fast                 0                        0
data pins over 120 ps, slow             0                        0
data pins over 114 ps, slow             3                        0
worst data transition, slow             119.0 ps                 112.8 ps
======================================  =======================  =======================

The worst setup path is unchanged, ``desc_valid`` to ``u_descriptor/entry_valid[1]``, and so is
the worst hold path, ``g_leaf[1].u_leaf/next_data[192]`` to ``next_data[190]`` on its scan input.

Failures on the way
-------------------

The first builds failed the frozen layout check:

::

    FAIL fixed_instances: in place but no longer fixed PHY_EDGE_ROW_0_Left_534, ... and 3689 more

Every tap stood where A0 put it, but had lost its fixed status. ``place_changed`` sets every
standing cell locked around the legalisation and then placed, and A0 holds its taps locked, so they
came out placed. The top's ECO rounds use the same procedure. The B0 rounds now give each standing
cell back the status it had before ``place_changed``.

The next build passed that check, and sign-off's routing check refused it:

::

    FAIL  routing      5 of 6 items passed, 679 s
            fail top_layer: 1 nets above M6: net11908 on M7 at 95.184 46.736 um

``route_eco`` takes its top layer from the top's layers (M7), and the detailed route of one changed
net put 0.45 um on M7, above the lane's M6. The B0 rounds now route to the level's own top layer.
The last build, which is the one recorded here, has no wire on M7, the same 7 changed cells and the
same timing. Its frozen layout check:

::

    PASS outline: die ( 0 0 ) ( 203040 183600 ), 1036 rows
    PASS fixed_instances: 3702 unchanged (3694 TAPCELL_ASAP7_75t_R, 8 fakeram7_64x256)
    PASS pins: 648 pins unchanged
    PASS supply_wires: 83237 pieces of wiring on VDD, VSS unchanged
    frozen check of mrg_lane: 0 failed (13 s)

Sign-off
--------

B0 was signed off group by group with ``signoff run signoff/mrg_lane_b0.toml --only ...`` on one
core a run, because a run is kept under 8 GB on the shared machine. A run of the logic and timing
groups on two cores took the sign-off command and its sessions to 8.2 GB (3.6 GB in the command,
2.4 and 2.2 GB in two timing sessions) and was stopped there, and the routing check alone reached
7.3 GB on one core.

=====  =====================================================  ===================================
Run    Checks                                                 Result
=====  =====================================================  ===================================
1      lock, size, equiv, rtl, structure, crossings, frozen,  9 passed
       placement, goals
2      corners, parasitics, slack, clocks, electrical, sdc,   8 passed
       constrained, exceptions
3      routing                                                passed
4      grid, macros, antenna, power, ir                       4 passed, antenna N/A (the kit has
                                                              no antenna rules)
=====  =====================================================  ===================================

::

    PASS  equiv        6 of 6 items passed, 102 s
            pass registers: 9309 of 9309 registers' next states proved equal to the synthesised netlist
    PASS  frozen       6 of 6 items passed, 175 s
    PASS  goals        2 of 2 items passed, 0 s
            pass die_area_um2: 37278 (at most 37460)
            pass b0_changed_cells: 7 (at most 1449)
    figures: ... cells_added=4 cells_removed=0 cells_resized=3 cells_moved=0 nets_rerouted=10 ...
    SIGNOFF PARTIAL mrg_lane_b0 (not signed off): 9 passed; not run: design, bench, ...

Here the synthesised netlist is A0's routed netlist, so equiv proves B0 equal to A0. Sign-off's
figures count the same 7 changed cells as the final stage.

=====================================  ==========================  ==========================
Sign-off figure                        A0 (signoff-03's layout)    B0
=====================================  ==========================  ==========================
hold uncertainty, max data transition  5 ps, 160 ps                10 ps, 120 ps
setup, func, SS                        +50.3 ps                    +50.3 ps
hold, func, FF                         +14.8 ps                    +9.8 ps
worst data transition, SS              118.9 ps (rebuffer2427/A)   112.7 ps (rebuffer9852/A)
clock slew at registers, TT            42.1 ps                     42.1 ps
clock skew                             20.8 ps                     20.8 ps
static drop, VDD                       0.29%                       0.29%
power on the workload                  44.86 mW                    44.86 mW
=====================================  ==========================  ==========================

The worst setup path is ``desc_valid`` to ``u_descriptor/entry_valid[1]`` in both, and the worst
hold path ``g_leaf[1].u_leaf/next_data[192]`` to ``next_data[190]`` on its scan input. The A0 column
is from the sign-off run of the same A0 DEF, with A0's constraints.

A whole run on four cores was started next and stopped after 3.5 minutes, at 8.5 GB, with lock,
design, structure, size, equiv and crossings passed. A fifth run on one core then took the checks
that the first four left out:

::

    PASS  design       14 of 14 items passed, 1 s
    PASS  lvs          7 of 7 items passed, 1384 s
    PASS  bench        14 of 14 items passed, 3206 s
    PASS  coverage     3 of 3 items passed, 4016 s

When this record was written, after 100 minutes, its gate simulation had passed every bench run so
far, 30 on A0's routed netlist and 28 on B0's, and gatesim, mutants, drc, levels, faults and record
had not reported.

Not run
-------

- The fifth run's gatesim, mutants and drc had not reported (see above).
- No whole sign-off run finished, so there is no SIGNOFF verdict for B0, and its figures are not in
  runs/signoff.csv (the record check has no row of ``mrg_lane_b0`` until a whole run with
  ``--record``).
- The project's own checks (``make checks``, ``make check``, ``make scan-shift``) were not run on
  B0. The B0 netlist keeps A0's flip-flops and chains, and the one new hold cell sits on a memory
  address input, off every chain.
- Only the lane was built. The split partition and the top need their own B0 constraints and
  configurations, and the top's B0 would take the partitions' B0 views, which neither the stage nor
  the GDS merge reads yet.
- The ECO's repair of real hold misses was not exercised on this lane, which had none at 10 ps.
