flat-01: the flat timing check's port reference
===============================================

The port budgets in the top's SDC count from the register nearest the mean clock arrival, which the SDC helper
measures over every register of the clock in the session. In the top's sign-off session the partitions are
timing views, so that mean covers the top's own 10,725 `clk` registers. The flat timing check reads the same SDC
on the whole hierarchy, where the mean also took in the partitions' 40,841 registers. On engine-33 it came out
7.6 ps later at the slow corner and 7.4 ps later at the fast one, and the reference became a lane register. Port
paths then missed in the flat check by 0.2 ps of setup and 5.4 ps of hold, where sign-off passed them.

Fix
---

The flat check now redefines the helper's `at_mean_arrival` while it reads the SDC. The reference is the top
register nearest the mean arrival over the top's own registers, midway between early and late, with the
partitions' registers, memories and clock gates left out. This is the definition that the plan (Devizes-MRG
plan, "Port budgets") now gives. A new item, `port_reference`, reads the timer's constraints back with `write_sdc`. It
fails when a port delay counts from any other pin or from the ideal edge, and when no port delay or no top
register is found. For each clock it prints the reference, the top's mean and the mean over every register:

::

    PASS port_reference: clk in func at slow from u_job_control/error_address[6]$_DFFE_PP_/CLK, mean 1093.9 ps
      over 10725 top registers (over every register 1101.5 ps, 51566 registers), 2224 ports
    PASS port_reference: clk in func at fast from g_port[1].u_steering/spare_data[110]$_DFFE_PP_/CLK, mean 702.7 ps
      over 10725 top registers (over every register 710.1 ps, 51566 registers), 2224 ports

=============  ===================================================  ===================================================
Clock, corner  Before, mean over every register                     After, mean over the top's own registers
=============  ===================================================  ===================================================
clk, slow      ``u_lane2/u_tree/g_node[3].g_merge.u_node/``         ``u_job_control/error_address[6]$_DFFE_PP_/CLK``,
               ``head_data[216]$_DFFE_PP_/CLK``, mean 1,101.5 ps    mean 1,093.9 ps
clk, fast      ``u_lane3/u_tree/g_node[6].g_merge.u_node/``         ``g_port[1].u_steering/spare_data[110]$_DFFE_PP_/CLK``,
               ``spare_data[28]$_DFFE_PP_/CLK``, mean 710.1 ps      mean 702.7 ps
reg_clk, slow  ``u_register_port/fence_low[8]$_DFFE_PP_/CLK``,      unchanged (every `reg_clk` register is the top's)
               mean 163.5 ps
reg_clk, fast  ``u_register_port/fence_low[163]$_DFFE_PP_/CLK``,    unchanged
               mean 103.9 ps
=============  ===================================================  ===================================================

A session of the router on the top alone, with the partitions' Liberty views and the same top SPEF, takes the
same reference registers with the same means (1,093.87 and 702.74 ps). Its port paths match the flat ones, for
example `axi0_araddr[12]` with +112.44 ps of hold at the slow corner in both.

Results
-------

`make checks-flat` on engine-33's routed netlists and SPEF, every mode at both corners, with `CHECK_REPORTS`
set to a folder of its own:

========  ======  ============================  ============================
Mode      Corner  Before (engine-33)            After (flat-01)
                  setup / hold WNS (TNS), ps    setup / hold WNS (TNS), ps
========  ======  ============================  ============================
func      slow    -0.2 (-0.4) / +6.0            +10.6 / +8.5
func      fast    +119.5 / -5.4 (-35.2)         +113.6 / +2.9
shift     slow    +2,549.6 / +6.0               +2,549.6 / +8.5
shift     fast    +2,754.6 / -5.4 (-35.2)       +2,754.6 / +2.9
capture   slow    +2,549.6 / +6.0               +2,549.6 / +8.5
capture   fast    +2,754.6 / -5.4 (-35.2)       +2,754.6 / +2.9
========  ======  ============================  ============================

Every TNS after the fix is 0. The former misses are now met:

::

    g_port[0].u_steering/in_data[228]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R) 2040.88 2030.28   10.60 (MET)
    axi0_araddr[12] (output)              723.85  728.50    4.65 (MET)

The first is the read-data input at the slow corner, whose data arrives 10.8 ps earlier with the earlier
reference. The second is the read-address output at the fast corner. The worst port paths are now +10.6 ps of
input setup and +52.4 ps of output setup at the slow corner, and +3.3 ps of input hold (at
`g_output[0].u_output/rec_last`) and +4.7 ps of output hold at the fast corner. The worst hold overall,
+2.9 ps at the fast corner, is at the output stages' `spare_data` registers, where the far lanes' boundary hold
also ends. A session takes 23 to
24 s instead of 12 to 17 s, at most 2.8 GB.

`make checks-bad-input` was run in a copy of the tree with a build folder of its own, and every step passed.
The new case, tests/cases/port_reference, has two top port registers, and a lane and a split partition whose registers
are clocked later through a clock buffer and a delay cell of their own. With its SDC the check passes and takes `port_in/CLK`, although the mean over every
register (55.8 ps against 18.3 ps) is nearest the split register. With late_reference.sdc, whose ports count
from that split register, the check fails on `port_reference` and on hold, as engine-33 did:

::

    FAIL port_reference: clk in func at fast from port_in/CLK, mean 18.3 ps over 2 top registers (over every
      register 55.8 ps, 5 registers), 2 ports; in_data from u_split/bound/CLK, out_data from u_split/bound/CLK
    FAIL hold: func at fast, WNS -30.8 ps, TNS -30.8 ps, limit 0 ps

The kept bad hierarchy, whose SDC sets no port delay, now also fails `port_reference` for that, besides its
boundary faults.

Open
----

- Boundary skew at the far lanes still fails at the fast corner in every mode (33.6 ps at `u_lane0` and
  42.8 ps at `u_lane3` against 20 ps). The port reference does not enter it.
- Sign-off takes its reference by the same definition over the same registers (10,725 on `clk` and 803 on
  `reg_clk` in signoff-03's top run), but on its own extraction. It picked
  `g_output[3].u_output/flag_count[0]$_DFF_P_/CLK` at SS and `g_port[0].u_scheduler/last_beat[323]$_DFFE_PP_/CLK`
  at FF. In the flat session these arrive 9.4 and 20.3 ps after the check's means, so the two sessions' register
  arrivals differ by several picoseconds. The flat check was not run on sign-off's parasitics.
- The port registers alone (2,186 registers that ports drive or that drive ports) have a mean of 1,085.4 ps at
  the slow corner and 704.3 ps at the fast one. No check uses that mean, and the plan no longer names it.
