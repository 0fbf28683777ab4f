signoff-02: make signoff from a clean checkout, second run
=========================================================

A fresh clone of commit 78e2a1c ran ``make -j3 signoff THREADS=4`` like signoff-01. The partitions
came out as lane-08 and split-07 had (the same figures to the last digit), and both give SIGNOFF PASS
from the clean checkout. The top was built with the trunk and branch clock of engine-26, but from the
constraints and sign-off configuration of 78e2a1c, which two later commits changed (1a465d9 and
5c93271).

Sign-off
--------

==========  ==============================================  ==================================================
Level       Verdict                                          Notes
==========  ==============================================  ==================================================
mrg_lane    SIGNOFF PASS, 27 checks                          setup +50.3 ps, hold +14.8 ps, 0.29% drop
mrg_split   SIGNOFF PASS, 27 checks                          setup +51.5 ps, hold +12.1 ps, 0.57% drop
mrg_engine  not a pass (see below)                           DRC, placement, gatesim, mutants, bench, coverage
                                                             and structure pass
==========  ==============================================  ==================================================

The partitions' lock check reads N/A here, since a clone outside the project's tree finds no locked
limits to compare. The limits themselves are in signoff/ and were applied.

What the top's run found, check by check:

- rtl and equiv stopped: the configuration of 78e2a1c listed the partitions' scan inputs under
  ``[[inserted]] ports``, which take top ports only. Commit 1a465d9 holds them low instead, and both
  checks pass on engine-26 and engine-27.
- slack failed only on setup of the seven scan inputs' first flops in ``func`` (``scan_in[5]`` to
  ``u_job_control/error_address[4]``/SI, -314.9 ps at the slow corner). The functional constraints of
  78e2a1c still timed those ports at the core clock, while the flow left them to the shift mode. Commit
  5c93271 sets their setup false in ``func`` alone, with its reason, and keeps their hold.
- lvs, crossings, parasitics, electrical and corners failed only because signoff/pending at 78e2a1c
  still listed them: each printed "nothing fails under the pending row". LVS found no short or open
  on the top built on frozen partition views.

::

    PASS  drc          3 of 3 items passed, 3069 s
    FAIL  lvs          7 of 9 items passed, 1510 s
            fail pending/shorts: nothing fails under the pending row mrg_engine:lvs:shorts: remove the row
    OPEN  slack        60 of 63 items passed, 3331 s
            fail setup/func/SS: -0.31491 ns (at least 0), scan_in[5] to u_job_control/error_address[4]$_DFFE_PP_/SI

Own checks
----------

The flow's own drop checks ran with the layouts (lane 0.38%, split 0.58%, top 1.69% against 1%, 1%
and 2%). The floorplan, flat timing, skew, area, scan shift and four-state checks run after the top's
sign-off ends, and had not run when this record was written.

Not run
-------

Some of the top's checks had not printed when this record was written; the README gives the latest
top verdict and its run.
