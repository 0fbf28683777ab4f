split-b0-01: the B0 ECO on the split partition's routed A0
==========================================================

B0 raises the hold uncertainty from 5 to 10 ps and lowers the max transition on data nets from 160
to 120 ps. The B0 stage ran twice on the split partition's routed A0 database, split-07, whose DEF is
the one that signoff-04 signed off (setup +51.5 ps, hold +12.1 ps at 5 ps):

- first at commit 367be62, on a copy of A0's database, when the hold rounds still let the router pad
  ends that met the margin: 49 changed cells. Its build folder was lost with the machine, and its
  figures stand below as that run printed them;
- then in the release build (run record signoff-05, ``make -j3 signoff`` from a clean checkout at
  commit 435fada), which rebuilt A0 with a final DEF byte-identical to split-07's and ran the stage
  with the hold rounds padding only the ends under the margin: 3 changed cells. This is B0.

As the forecast found (run record b0-forecast-01), A0 already met B0's hold. Timed at B0's limits, one
corner to a session on A0's own extraction, no hold end failed and none was under the 2 ps margin,
and no data pin was over 120 ps: the worst was 118.8 ps, 1.2 ps inside the new limit.

Release build: rounds
---------------------

Each round loads one corner, extracts the routed wires of its starting database with OpenROAD,
repairs, places the changed cells with every other cell locked, and routes only the changed nets.

==========  ======  ==================================================  ===================================
Round       Corner  Before the round                                    Change
==========  ======  ==================================================  ===================================
slew        slow    3 nets over 114 ps (the round's 5% margin), worst   1 driver resized, 2 buffers added
                    118.8 ps at ``rebuffer4928/A``
hold        fast    hold +7.2 ps, no end under the 2 ps margin          none (RSZ-0033, no hold violation)
setup       slow    setup +51.2 ps, no end under the 5 ps margin        none (RSZ-0098)
hold_again  fast    hold +7.2 ps                                        none
==========  ======  ==================================================  ===================================

The slew round's router left one violation after its first two passes and none after the third; the
later rounds reported none (``PASS router_violations: none in
build/mrg_split/b0/reports/hold_again_drc.rpt``). The three nets were mended at their drivers:
``rebuffer10368``, which drives ``rebuffer4928``, went from RVT to LVT, and ``load_slew20061`` and
``load_slew20062`` split the two other loads, as in the first build.

First build: rounds
-------------------

Each round loads one corner, extracts the routed wires of its starting database with OpenROAD,
repairs, places the changed cells with every other cell locked, and routes only the changed nets.

==========  ======  ==================================================  ===================================
Round       Corner  Before the round                                    Change
==========  ======  ==================================================  ===================================
slew        slow    0 data pins over 120 ps, 6 pins on 3 nets over      1 driver resized, 2 buffers added
                    114 ps (the round's 5% margin), worst 118.8 ps
                    at ``rebuffer4928/A``
hold        fast    hold +7.2 ps, no end under the 2 ps margin          41 buffers added, 3 resized
setup       slow    setup +51.2 ps, no end under the 5 ps margin        none
hold_again  fast    hold +7.2 ps, no end under the 2 ps margin          2 buffers added
==========  ======  ==================================================  ===================================

The fixes fall into two classes.

- Transition. The three nets over 114 ps were mended at their drivers. ``rebuffer10368``, which
  drives ``rebuffer4928`` (118.8 ps), went from BUFx2 RVT to BUFx2 LVT. ``load_slew20062`` now
  drives ``_07342_/A`` and ``length_q[69]/SI`` (116.6 ps) from ``length_q[72]``, and
  ``load_slew20061`` drives ``remap18591/B`` (114.0 ps).
- Hold padding. The router found no hold violation in either hold round, and then padded ends that
  it judged to meet hold too narrowly for coupling and variation (116 ends in the first round, 45 in
  the second). That added 43 BUFx2 and took 3 of A0's hold buffers from BUFx2 to BUFx4. Of the 43, 33
  lengthen port 1's write paths (``wr1_data`` 28, ``wr1_address`` 3,
  ``wr1_run`` 2) into the ``write_*`` registers, each already behind three of A0's hold buffers, 9
  sit on memory inputs (6 in the fence store, 3 in the bracket store) and 1 on a register path
  from ``write_data[195]``. The worst hold slack at the fast corner stays +7.2 ps, on a scan path.

The hold padding is not needed for B0, and it takes 46 of the 49 changes. The router's hold repair
pads only the ends under the margin when told to (the tools notes, Hold repair), and at commit
367be62 the ECO's hold rounds did not tell it so. On the split partition the padding costs no timing and stays far inside
the allowance.

The router reported no violation left in any round of the first build.

Changed instances
-----------------

Counted as on the lane (run record lane-b0-01), against A0's placed cells as sign-off counts them
(``placed_cells``, 35,347), without taps, macros and fill
(``build/mrg_split/b0/reports/b0_changed_instances.txt``).

========  ======  =======  ====================================================================
Kind      First   Release  Instances in the release build
========  ======  =======  ====================================================================
added     45      2        ``load_slew20061``, ``load_slew20062``
resized   4       1        ``rebuffer10368`` (RVT to LVT)
removed   0       0
moved     0       0
total     49      3        0.01% of 35,347, against a limit of 1,413 (4%)
========  ======  =======  ====================================================================

The release build's final stage printed ``PASS changed_instances: 3 of 35347 (0.01%) against 1413 (4%)``.

Timing before and after
-----------------------

``make b0-timing-mrg_split`` in the release checkout: each mode and corner in a session of its own, at
B0's limits, on OpenROAD's extraction of A0's and B0's final databases. The shift and capture modes
give the same hold and transition figures as the functional mode.

======================================  ==========================  ==========================
Figure (functional mode)                A0                          B0
======================================  ==========================  ==========================
setup WNS, slow                         +51.2 ps                    +51.2 ps
setup WNS, fast                         +183.0 ps                   +178.5 ps
hold WNS, fast (10 ps uncertainty)      +7.2 ps                     +7.2 ps
hold ends failing, fast                 0                           0
data pins over 120 ps, slow             0                           0
worst data transition, slow             118.8 ps (rebuffer4928/A)   113.4 ps (_07370_/A)
worst clock transition, slow            72.4 ps                     72.4 ps
======================================  ==========================  ==========================

The worst setup path at the slow corner is ``u_record_search/divide_count[2]`` to ``remainder[16]`` in
both (first build's reading), and the worst hold path at the fast corner ``u_output/share[3]`` to
``share[0]`` on its scan input.

The frozen layout check on B0's DEF:

::

    PASS outline: die ( 0 0 ) ( 302400 183600 ), 2316 rows
    PASS fixed_instances: 6173 unchanged (6157 TAPCELL_ASAP7_75t_R, 8 fakeram7_64x256, 8 fakeram_256x128)
    PASS taps: 6157 unchanged
    PASS pins: 816 pins unchanged
    PASS supply_wires: 114837 pieces of wiring on VDD, VSS unchanged

Sign-off
--------

Under ``make signoff`` the B0 run passed 29 checks and failed ``record``, since runs/signoff.csv had no
row for ``mrg_split_b0`` yet (run record signoff-05). Run again by hand in the same checkout with
``--record -j 4`` from 23:39, it gave SIGNOFF PASS and wrote the level's 17 figures, which are committed
with this record. Excerpt:

::

    PASS  equiv        6 of 6 items passed, 98 s
            note: compared only with scan_en = 0
            note: not a full proof: 67 of 14190 compare points rest on 20000 random cycles (u_bounds.sum_a[10], u_bounds.sum_a[11], u_bounds.sum_a[12] and 64 more)
    PASS  frozen       6 of 6 items passed, 335 s
    PASS  lvs          7 of 7 items passed, 762 s
    PASS  electrical   19 of 19 items passed, 1345 s
    PASS  slack        63 of 63 items passed, 1345 s
    PASS  ir           2 of 2 items passed, 1590 s
    PASS  drc          3 of 3 items passed, 2689 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mrg_split_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +51.5 ps at SS, hold +7.1 ps at FF with 10 ps of uncertainty, ``b0_changed_cells=3``.
The equivalence to A0's routed netlist is a proof except on 67 compare points of the bounds unit's
adders, which rest on 20,000 random cycles, as the command says.
