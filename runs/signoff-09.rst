signoff-09: the top's A0 on engine-39
=====================================

The top's A0 sign-off was started at 07:24 with ``signoff run signoff/mrg_engine.toml --record`` on
engine-39 (routed at 153d8a1), with the partitions of signoff-08 (lane-10 and split-10, whose layouts have
not changed). The top's B0 ECO and ``make b0-timing-mrg_engine`` ran beside it for about 50 minutes, and
CI for 15 minutes.

Groups reported
---------------

The run had not ended when these records were written (about 9,000 s in). The groups below had
reported; macros, ir, routing, clocks, constrained, sdc and exceptions had not, so the run has no verdict
yet. A top run took about 140 minutes alone in signoff-06; this one ran beside other work.

=============  ======================================  =========
Group          Result                                  Time (s)
=============  ======================================  =========
lock           PASS, 2 of 2                            0
design         PASS, 14 of 14                          4
size           PASS, 2 of 2                            120
structure      PASS, 7 of 7                            131
bench          PASS, 16 of 16                          232
equiv          PASS, 6 of 6                            263
coverage       PASS, 3 of 3                            285
rtl            PASS, 6 of 6                            355
gatesim        PASS, 24 of 24                          1,112
mutants        PASS, 2 of 2                            1,306
grid           PASS, 7 of 7                            3,048
power          PASS, 4 of 4                            4,238
parasitics     PASS, 3 of 3                            4,523
electrical     open, 10 of 19 (on the pending list)    4,523
slack          PASS, 63 of 63                          4,529
corners        PASS, 14 of 14                          4,531
crossings      PASS, 11 of 11                          4,682
lvs            PASS, 7 of 7                            4,791
drc            PASS, 3 of 3                            6,343
placement      PASS, 4 of 4                            8,353
=============  ======================================  =========

Electrical
----------

The scan enable now has its port buffer, and the test-mode reset path that failed in signoff-08 passes.
Two other data pins are over 160 ps in every mode and corner::

    fail slew/func/SS: 2 pins over; worst load_slew13774/A 0.1723 ns (at most 0.16),
      g_port[1].u_scheduler/land_cursor[100]$_DFFE_PP_/SI 0.1711 ns (at most 0.16)
    fail slew/func/FF: 2 pins over; worst g_port[1].u_scheduler/land_cursor[100]$_DFFE_PP_/SI 0.1639 ns
      (at most 0.16), load_slew13774/A 0.1618 ns (at most 0.16)

Each is the far end of a two-pin net of 188 um along port 1's channel, from the south band to the north
band and back: ``load_slew13373`` (BUFx24, at y = 10.5 um) drives the scan input of ``land_cursor[100]``
(y = 199.5 um), and ``load_slew13773`` (BUFx16f, y = 197.6 um) drives ``load_slew13774`` (y = 9.5 um).
The routed round's repair had warned that the limit less its margin was still not met at two drivers
(RSZ-9430, ``load_slew13373/Y``), since a single driver of the largest size cannot drive that length
within the limit. A repeater midway on each net is the mend, in the routed round's repair or as an ECO;
the run ended too late in the session for it. The clock pin that the own check fails
(``clock_repeater25967/A``, 95.4 ps) is not among electrical's failures. The pending row
``mrg_engine:electrical`` was updated to these figures after the run; the run itself read the row of
signoff-08.

Not run
-------

B0's sign-off of the top was not run, because B0's timing fails (run record engine-39).
