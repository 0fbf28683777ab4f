signoff-08: every level on the boundary store's RTL
====================================================

The RTL of bd6230e and f254aa9 changed the split partition (boundary requests, the job's lengths one run
a cycle) and the top (run record store-01), so every level was laid out and signed off again. The lane
was rebuilt by make from its floorplan on this machine, and its final DEF and its B0 ECO's final DEF
came out byte-identical to signoff-07's (lane-10, lane-b0-04). The split partition was routed at
bd6230e (split-10) and its B0 built on it (split-b0-04), and the top at f254aa9 (engine-38). Every
sign-off run below was started by hand with ``signoff run signoff/LEVEL.toml --record``, the lane's and
the split partition's beside the top's routing and the top's run.

==============  ========  ===========================================================  ==========  =========
Configuration   Commit    Verdict                                                      Setup (ps)  Hold (ps)
==============  ========  ===========================================================  ==========  =========
mrg_split       bd6230e   SIGNOFF PASS, 28 passed                                      +48.4       +10.6
mrg_split_b0    bd6230e   SIGNOFF PASS, 29 passed (5 cells changed of 34,934)          +48.4       +4.8
mrg_lane        f254aa9   SIGNOFF PASS, 28 passed                                      +42.4       +15.1
mrg_lane_b0     f254aa9   SIGNOFF PASS, 29 passed (3 cells changed of 36,259)          +42.4       +10.1
mrg_engine      f254aa9   no verdict: stopped at session end; electrical FAIL
==============  ========  ===========================================================  ==========  =========

The partitions' runs test them in the top-level testbench with the present RTL around them, so the
lane's runs were repeated although its layout did not change (bench of 42,709 cycles for the workload
against signoff-07's 42,664).

The top's run was started at 00:40 beside the lane's runs and the top's B0 ECO, and had not ended when the session stopped at 04:05 (it takes about 140 minutes with the machine to itself, signoff-06). By then these groups had reported: lock, design, size, structure, equiv, bench, coverage, rtl, placement, gatesim, mutants, crossings, grid, power, macros, parasitics, slack (63 of 63 items), corners, LVS and DRC passed, and electrical failed::

    FAIL  electrical   9 of 19 items passed, 8724 s
            fail slew/func/SS: 3 pins over; worst load_slew19952/A 0.386 ns (at most 0.16), load_slew19953/A 0.385 ns (at most 0.16)
            fail slew/func/FF: 3 pins over; worst load_slew19952/A 0.1689 ns (at most 0.16), load_slew19953/A 0.1662 ns (at most 0.16)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The same three pins fail in every mode and corner. They lie on the scan enable's distribution, which the flow's functional sessions hold at a constant, so its timer sees no transition there and no A0 round repairs it; B0's slew rounds take that case analysis off first (commit 854e6d7). The exceptions, clocks, constrained and sdc groups, the drop and the routing check had not reported, and the run's figures were not written to runs/signoff.csv.

Own checks
----------

- Split partition's B0 (``make b0-timing-mrg_split``): every mode at both corners passes, setup +38.1 ps
  at the slow corner in func, hold +5.2 ps at the fast corner with B0's 10 ps, worst data transition
  113.3 ps against 120 ps. Its scan shift passes all 4 chains on B0's netlist (``make scan-shift
  SCAN_LEVELS=mrg_split SCAN_NETLIST_mrg_split=build/mrg_split/b0/mrg_split.v``).
- The top (run record engine-38): flat timing passes setup and hold in every mode, the scan shift
  passes all 8 chains, the plain channels and SLVT share pass. Boundary skew (-31.3 and -24.3 ps against
  20 ps), hierarchy skew at the fast corner (100.3 ps against 100 ps) and the top's hold cells (12.76%
  against under 10%) fail.

Not run
-------

B0 of the top was built (engine-b0-03) but fails its frozen layout check and ends at -12.1 ps setup, so
its sign-off was not run. ``make signoff`` as one run from a clean checkout was not run.
