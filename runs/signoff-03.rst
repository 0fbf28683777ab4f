signoff-03: sign-off of every level from a clean checkout, with the top of engine-33
==================================================================================

A fresh clone of commit 70e1a16, beside the project's tree so that the locked limits are compared, ran
``make -j2 signoff-mrg_lane signoff-mrg_split`` with an empty HOME and 4 threads a run. The same
checkout was then brought to commit ed3b225, whose only change is the top's ECO script, and ran
``make route-mrg_engine``, the top's sign-off as the Makefile's ``signoff`` target runs it (``signoff
run signoff/mrg_engine.toml``, with the pending list of commit 4dc484b, which holds no row of the top),
and the rest of that target: the floorplan check of each level, ``make checks``, ``make scan-shift``
and ``make four-state``. The top was not built through ``make signoff`` itself, because its sign-off
target would have run the partitions' sign-off again (about 50 minutes) on unchanged layouts.

The top's final DEF is byte-identical to that of engine-33 in the working tree
(sha256 1338823302c1...).

Sign-off
--------

==========  ==============================================  ==================================================
Level       Verdict                                          Notes
==========  ==============================================  ==================================================
mrg_lane    SIGNOFF PASS, 28 checks                          setup +50.3 ps, hold +14.8 ps (fast corner),
                                                             drop 0.29%, lock compared
mrg_split   SIGNOFF PASS, 28 checks                          setup +51.5 ps, hold +12.1 ps (fast corner),
                                                             drop 0.57%, lock compared
mrg_engine  SIGNOFF FAIL: 28 checks pass, ir and record fail  setup +9.1 ps (SS), hold +3.0 ps (FF), +8.6 ps
                                                             hold at SS; shift and capture +2.55 ns setup;
                                                             DRC, LVS, electrical, clocks, sdc, constrained,
                                                             exceptions, routing pass
==========  ==============================================  ==================================================

The top's run took 2 hours 51 minutes, most of it in its clock audits (about 30 minutes each for the
three modes at the slow corner, one at a time). Its two misses (runs/engine-33_signoff.txt):

::

    FAIL  ir           0 of 2 items passed, 10272 s
            fail drop/VDD: 2.6631 % (at most 2), 18.6 mV at u_split (631.584, 104.037)
            fail drop/VSS: 2.8507 % (at most 2), 20 mV at u_split (631.584, 103.653)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mrg_engine: run once with --record, and commit it

- ir: the worst drop lies over the split partition, in the middle of the strip, with the partitions
  counted at their own runs' power (79.68 mW for the split, 44.86 mW a lane) and 286.5 mW in all. The
  flow's own drop check read 1.63% (11.4 mV) on the same layout, with 289 mW in all. Run again with
  the metal and via resistances that sign-off gives the layers (the platform's setRC values times
  each layer's width, which equal sign-off's sheet resistances to three digits, and its via
  resistances), the router's grid analysis still read 1.63%, so its analysis itself reads lower than
  OpenROAD's, which sign-off runs. The flow's drop check is to move to OpenROAD as the extraction did.
  Both misses are in signoff/pending.
- record: the sign-off command compares a run's main figures with runs/signoff.csv, which has rows
  for the partitions only. The top's rows come from a whole run with ``--record``; this run was
  started without it, and the next whole run of the top takes it.

Own checks
----------

- Floorplan and scan check of each routed level: pass (0 failed on the lane, the split and the top).
- Scan shift: every chain of every level passes (4, 4 and 8 chains).
- Four-state check: passes.
- Clock skew and transition: pass at both corners on every level (skew across the hierarchy 90.4 ps at
  the slow corner; clock pins at most 76.2 ps at the slow corner on the top).
- Areas: plain channels 9.91 and 9.94 um, SLVT 3.4% of the engine's cells, hold cells 3.41%, 6.13% and
  7.56% of each level's cell area.
- Flat timing: fails, as on engine-33 in the working tree, on port paths only: setup -0.2 ps at the
  slow corner, hold -5.4 ps at the fast corner on ``axi0_araddr`` outputs, and boundary skew 33.6 and
  42.8 ps against 20 ps. Listed in signoff/pending with the cause (runs/engine-28.rst).
