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
mrg_engine  still running when this was written; every check  setup +9.1 ps (SS), hold +3.0 ps (FF), +8.6 ps
            printed so far passes (runs/engine-33_signoff.txt)  hold at SS; shift and capture +2.55 ns setup
==========  ==============================================  ==================================================

The top's run prints its checks one at a time, and its clock audits (clocks, sdc, constrained,
exceptions) took about 33 minutes each at the slow corner. ir, clocks, sdc, constrained, exceptions,
routing and levels had not printed when this was written.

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
