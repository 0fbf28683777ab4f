signoff-04: sign-off of every level with --record, with the top of engine-34
===========================================================================

A clone of the project at commit 9f00128, beside the project's tree so that the locked limits are
compared, took copies of the routed files of lane-08, split-07 and, later, engine-34 from the working
tree's build, and ran ``signoff run signoff/LEVEL.toml --record`` for each level: the two partitions
side by side with ``-j 4`` from 13:22, and the top alone with the default parallelism from 14:56, after
the clone was brought to commit 6095707 (the grid, drop check and feed points of engine-34, and a
pending list without the top's rows). This is not a ``make signoff`` from a clean checkout: the
layouts were built in the working tree (runs/engine-34.rst), and the partitions' layouts are those of
signoff-03. The own checks ran on the same layouts in the working tree at commit 939c01c.

Sign-off
--------

==========  ==============================================  ==================================================
Level       Verdict                                          Notes
==========  ==============================================  ==================================================
mrg_lane    SIGNOFF PASS, 28 checks                          setup +50 ps (SS), hold +15 ps (FF), drop 0.29%
                                                             (2.0 mV), skew 21 ps, lock compared; its figures
                                                             equal the rows of runs/signoff.csv
mrg_split   SIGNOFF PASS, 28 checks                          setup +52 ps, hold +12 ps, drop 0.57% (4.0 mV),
                                                             skew 19 ps, lock compared
mrg_engine  SIGNOFF PASS, 29 checks                          setup +1.2 ps (func, SS), hold +1.6 ps (func,
                                                             FF); shift and capture +2.55 ns setup; drop
                                                             1.64% VDD, 1.61% VSS; skew 77.8 ps
==========  ==============================================  ==================================================

The top's run took 2 hours 57 minutes with the default parallelism, alone on the machine but for the
project's own checks and a rebuild in another checkout at 4 threads. Excerpt of its report
(runs/engine-34_signoff.txt):

::

    PASS  drc          3 of 3 items passed, 3120 s
    PASS  slack        63 of 63 items passed, 3393 s
    PASS  clocks       24 of 24 items passed, 9938 s
    PASS  ir           2 of 2 items passed, 10441 s
            note: static, with ideal supplies: VDD at the 826 points of power.sources; VSS at the 826 points of power.sources
    PASS  routing      6 of 6 items passed, 10597 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS mrg_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- ir: 1.6444% (11.5 mV) on VDD and 1.6133% (11.3 mV) on VSS, both at ``u_split`` (631.6, 104.0 um),
  against 2%. The trial on engine-33 with the middle pairs had read 1.63% and 1.61%, and the flow's
  own check, with its conservative partition powers, 1.84% and 1.81%. The split partition's 4.0 mV
  and the top's 11.5 mV sum to 15.5 mV, below 3% of 0.63 V (18.9 mV).
- record: the run wrote the top's rows into runs/signoff.csv, which this commit carries; the
  partitions' rows came out unchanged. The next runs are compared with them.
- Timing at the top is thin: +1.2 ps of setup at SS, from ``axi0_rdata[332]`` to its landing register
  ``g_port[0].u_steering/in_data[332]``, and +1.6 ps of hold at FF, from ``u_lane0/out_data[139]`` to
  ``g_output[0].u_output/spare_data[139]``. The flow read +2.5 and +1.6 ps on the same layout. The
  last clean-up routing of the top (runs/engine-34.rst) took about 5 ps of the setup margin.

Own checks (engine-34)
----------------------

- Floorplan and scan check of the routed top: 0 failed.
- Scan shift: every chain of every level passes (4, 4 and 8 chains).
- Four-state check: passes.
- ``make checks``: skew, clock transition, channels, SLVT share, hold buffers and flat setup and hold
  pass; the far lanes' boundary skew fails (signoff/pending).
