signoff-05: the release build, A0 and B0 from a clean checkout
==============================================================

A fresh clone of the project at commit 435fada, with ``build/`` a link to an empty folder, ran
``env -i PATH=... HOME=EMPTY make -j3 signoff`` from 21:34 on 2026-12-21 (4 threads a stage). This is
the release build: every level of A0 from synthesis to sign-off, then B0's stages and sign-off runs,
and the project's own checks. What did not go as the make rule runs it is said below, with what was
run by hand in the same checkout instead.

A0
--

Every stage was rebuilt. The partitions were routed by 21:40 and the top by 22:53. The final DEFs are
byte-identical to the layouts signed off in signoff-04 (sha256 prefixes: lane 3f9e9f8ee718, split
bb683709cc49, top 64458c023ec8), so A0 is lane-08, split-07 and engine-34, and the layout picture of
the README stands.

The flow's drop checks, now in OpenROAD's grid analysis on both rails at every level:

::

    PASS ir_drop: VDD 0.30% (2.09 mV) at FILLER_248_644 (35.9100, 68.3100) against 1.0%
    PASS ir_drop: VSS 0.29% (2.02 mV) at FILLER_95_2931 (159.4080, 27.0000) against 1.0%
    PASS ir_drop: VDD 0.46% (3.24 mV) at rebuffer1999 (72.4950, 170.3700) against 1.0%
    PASS ir_drop: VSS 0.60% (4.19 mV) at clkbuf_3_8__f_clk (212.8140, 157.6800) against 1.0%
    PASS ir_drop: VDD 1.78% (12.44 mV) at u_split (631.5840, 104.0370) against 2.0%
    PASS ir_drop: VSS 1.75% (12.27 mV) at u_split (631.5840, 103.6530) against 2.0%

The top's 1.78% and 1.75% are below engine-34's 1.84% and 1.81% because the partitions' powers that the
top's check reads now come from their own OpenROAD analysis (the lane's 39.0 mW against 41.0 mW before).

Sign-off of A0
--------------

==========  ==============================================  ==================================================
Level       Verdict                                         Notes
==========  ==============================================  ==================================================
mrg_lane    SIGNOFF PASS, 29 checks (make signoff, 22:08)   setup +50.3 ps (SS), hold +14.8 ps (FF), lock
                                                            compared, record compared with runs/signoff.csv
mrg_split   SIGNOFF PASS, 29 checks (make signoff, 22:04)   setup +51.5 ps, hold +12.1 ps
mrg_engine  not finished: killed out of memory twice        the same final DEF gave SIGNOFF PASS, 29 checks,
            (below)                                         in signoff-04 (setup +1.2 ps, hold +1.6 ps,
                                                            drop 1.64% and 1.61%)
==========  ==============================================  ==================================================

The top's run under make started at 22:56 and was killed by the kernel's out-of-memory killer at 23:03
(status 137, ``Out of memory: Killed process ... (python3) ... anon-rss:14015244kB``): B0's ECO rounds on
both partitions and their B0 sign-off runs had started beside it, as ``signoff-b0-runs`` lets them once
every level is routed, and the machine's 47 GB did not hold them all. It was started again by hand in the same checkout at 23:39 and again at 00:08, beside
the top's B0 run with ``--record``, and set to be the first that the out-of-memory killer takes; it was
killed at 00:17. It was then left out, so that the top's B0 run, which has no earlier verdict, could
finish: the two runs of about three hours each do not fit side by side, nor one after the other in
what was left of the session. A third run of the top's A0 was started at 02:04, once the top's B0 run had ended, and had not
ended when this record was committed. The top's A0 verdict therefore stands on signoff-04, on a final
DEF byte-identical to this build's. Commit 9177692 makes the top's runs under make take the machine to
themselves (an exclusive lock, against the partitions' shared one); it was not exercised by a whole run.

Own checks of A0
----------------

The make run's recipe ran the floorplan and scan check of each level (``floorplan check of mrg_lane: 0
failed``, and so for the split partition and the top) and ``make checks``. Its skew check failed on every
level with ``FAIL inputs: SDC_func: constraints/.sdc cannot be read``: commit ee02a58 had left the shell
reading ``$level_func`` as one name. Commit 8f98314 mends that, and the clone was brought to it.

At 23:40 a watcher meant to stop the make run before its B0 step (whose top sign-off was by then
running by hand with ``--record``, see below) matched the recipe's own command line and stopped the make
run during ``make checks``. ``make checks``, ``make scan-shift`` and ``make four-state`` were then run
by hand in the same checkout at commit 8f98314, from 23:47:

- ``make checks`` (exit 2, from the one listed miss): flat timing in every mode at both corners passes
  setup (+2.1 ps func at SS), hold (+1.5 ps at FF), the port reference and boundary hold (+1.5 and +2.9 ps
  at the far lanes), and fails boundary skew at both far lanes in every mode, as in engine-34 (signoff/pending):

  ::

      FAIL boundary_skew: u_lane0 in func at fast, largest -38.3 ps from u_lane0/u_buffers/credit[5]$_DFF_P_/CLK to g_port[0].u_scheduler/credits[36]$_DFF_P_/CLK, limit 20.0 ps; landing registers 45.9 ps ..., limit 50.0 ps
      FAIL boundary_skew: u_lane3 in func at fast, largest -34.6 ps ..., limit 20.0 ps; landing registers 55.1 ps ..., limit 50.0 ps

  Clock skew: lane 20.7 ps and split 18.9 ps at SS (16.2 and 17.2 ps at FF) against 80 ps; 77.7 ps (SS)
  and 68.9 ps (FF) across the hierarchy against 100 ps; clock transition at most 77.2 ps (top, SS) against
  80 ps. Areas: plain channels 9.91 and 9.94 um, SLVT 3.6%, hold buffers 3.41%, 6.13% and 7.12% of cell
  area; ``area checks: 0 failed``.
- ``make scan-shift``: every chain of every level shifts with every flop in order (4, 4 and 8 chains).
- ``make four-state``: ``FOUR-STATE PASS``.

B0
--

B0's stages ran under make beside the top's A0 sign-off: lane and split from 22:53, the top from 23:07
to 23:30 (run records lane-b0-02, split-b0-01 and engine-b0-01).

========  ======================  =====  =======  =====  =======  ==========================
Level     A0's placed cells       Added  Resized  Moved  Total    Against 4%
========  ======================  =====  =======  =====  =======  ==========================
lane      36,235                  3      3        0      6        0.02% (limit 1,449)
split     35,347                  2      1        0      3        0.01% (limit 1,413)
top       58,861                  350    6        4      360      0.61% (limit 2,354)
========  ======================  =====  =======  =====  =======  ==========================

The frozen layout check passed at every level (outline, fixed instances, taps, pins and supply wiring).

Sign-off of B0
--------------

Under make, both partitions' B0 runs passed 29 checks and failed one, ``record``:

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mrg_lane_b0: run once with --record, and commit it
    SIGNOFF FAIL mrg_lane_b0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

and the same for ``mrg_split_b0``. A B0 level has no recorded figures until a run writes them. The top's
B0 run under make was stopped at 23:38, since its ``levels`` check reads the partitions' B0 runs and
needs them to say PASS. From 23:39 each level's B0 run was started by hand in the same checkout with
``--record`` (the partitions with ``-j 4``), and the rows that they wrote to runs/signoff.csv are
committed with this record:

==============  ==============================================  ==============================================
Level           Verdict                                         Notes
==============  ==============================================  ==============================================
mrg_lane_b0     SIGNOFF PASS, 29 checks (00:58)                 setup +50.3 ps, hold +9.8 ps at 10 ps, frozen
                                                                6 of 6, 6 changed cells
mrg_split_b0    SIGNOFF PASS, 29 checks (00:31)                 setup +51.5 ps, hold +7.1 ps at 10 ps, frozen
                                                                6 of 6, 3 changed cells
mrg_engine_b0   SIGNOFF FAIL, 26 passed (01:55): electrical;    setup +5.8 ps, hold +2.1 ps at 10 ps, frozen
                power, ir and levels (partitions' reports       6 of 6, drc and lvs pass, 360 changed cells
                missing when it started)
==============  ==============================================  ==============================================

The top's B0 run fails ``electrical`` on 9 data pins over 120 ps at the slow corner (worst 161.2 ps at
``load_slew40523/A``), six of them on the ``test_mode`` distribution, which the flow's timer does not
give a transition while the mode holds it, and three on nets that the ECO's slew round mended before
routing (run record engine-b0-01, with the fix of commit 854e6d7, not yet signed off). Its ``power``,
``ir`` and ``levels`` checks failed on ``there is no file build/signoff/mrg_lane_b0/report.json``: it
was started in the same minute as the partitions' runs, which empty their folders first. Run again alone afterwards, ``signoff run signoff/mrg_engine_b0.toml --only power,ir,levels`` with an out folder of its own, 24
minutes from 02:04: ``PASS power 4 of 4``, ``PASS ir 2 of 2`` (drop 1.64%, 11.5 mV, as A0's), ``PASS
levels 2 of 2``, ``SIGNOFF PARTIAL`` as any run with ``--only`` is.

Own checks of B0, by hand in the same checkout at commit 8f98314 (the steps of ``signoff-b0`` after
the sign-off runs): the floorplan and scan check on each level's B0 DEF (``0 failed`` at every level),
the frozen layout check (``0 failed`` at every level, under make), and ``make checks-b0`` (exit 2):
flat timing at B0's limits passes setup (+5.9 ps func at SS), hold (+1.9 ps at FF with 10 ps) and
boundary hold (+1.9 and +2.1 ps) and fails boundary skew as A0 does (-38.3 and -34.6 ps; landing pairs
46.1 and 55.1 ps); skew 78.0 ps (SS) and 68.8 ps (FF) across the hierarchy, clock transition 77.2 ps;
channels, SLVT share 3.6% and hold buffers (top 7.36%) pass.

``make handoff`` then wrote the 60 views of both revisions: ``hand-off of mrg_lane mrg_split mrg_engine
(a0 b0): 60 views, 0 missing``. Each level's B0 LEF abstract is byte-identical to its A0 one. ``make
picture`` drew doc/images/mrg_engine_layout.png byte-identical to the committed one.

Not done
--------

- The top's A0 sign-off in this build (above); its verdict stands on signoff-04.
- ``make b0-timing-mrg_engine`` (the top at B0's limits in every mode at both corners).
- The B0 ECO fix of commit 854e6d7 (run record engine-b0-01) has had no sign-off run at any level; it
  changes the partitions' B0 wiring too (same 6 and 3 cells, other routes), so all three B0 runs are due
  again with it.
