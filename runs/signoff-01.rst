signoff-01: make signoff from a clean checkout
==============================================

A fresh clone of commit 9c572ed, with no build folder, ran ``make -j3 signoff THREADS=4``. It
synthesized every level, built both partitions to GDS and views side by side, routed the top on those
views, ran the sign-off command on each level, and then the project's own checks. It took 81 minutes
of wall time (542 minutes of CPU), with other work sharing the machine.

Sign-off
--------

==========  ==============================================  ==================================================
Level       Verdict                                          Cause
==========  ==============================================  ==================================================
mrg_lane    FAIL, 26 checks passed, record failed            the recorded figures at 9c572ed were still those
                                                             of the 172.08 um outline (core 34,116 um2 against
                                                             the measured 36,448)
mrg_split   FAIL, 26 checks passed, record failed            the same, and synthesis cells 21,768 against the
                                                             recorded 21,341 after the reset synchroniser change
mrg_engine  killed after 3 minutes (out of memory, 13 GB)       rtl, structure, crossings and equiv had already
                                                             stopped: the netlist reader refused a clock cell
                                                             named like a wire (clock_branch_u_lane0)
==========  ==============================================  ==================================================

Every other check of both partitions passed, among them slack (63 items), lvs, drc, ir, gatesim and
mutants. The record figures were brought up to date in the commits that recorded lane-08 and split-07,
after this checkout was taken, and the clock cells were renamed in commit 3039e67. The top's sign-off
started once both partitions' runs had ended, as the make rules order them, but two other sign-off runs
from outside this checkout shared the machine then, and it ran out of memory. A top's sign-off needs
the machine to itself.

Own checks
----------

::

    PASS ir_drop: 0.38% (2.65 mV) against 1.0%          (lane, flow's drop check)
    PASS ir_drop: 0.58% (4.09 mV) against 1.0%          (split)
    PASS ir_drop: 1.69% (11.83 mV) against 2.0%         (top)
    FAIL setup: func at slow, WNS -313.3 ps, TNS -2575.0 ps, limit 0 ps
    FAIL hold: func at fast, WNS -7.2 ps, TNS -23.4 ps, limit 0 ps
    FAIL boundary_skew: u_lane0 in func at fast, largest -55.4 ps from u_lane0/u_output/out_data[129]
         to g_output[0].u_output/rec_data[129], limit 20.0 ps
    FAIL hierarchy_skew: mrg_engine at slow, 116.1 ps over 51566 flip-flops on clk, limit 100 ps
    PASS partition_skew: mrg_lane at slow, 21.3 ps over 9309 flip-flops on clk, limit 80 ps
    Error: clock_skew.tcl, 22 TypeError in method 'net_load_pins', argument 1 of type 'Net *'   (mrg_split)
    PASS hold_buffers: mrg_engine, 938.8 um2 in cells named hold<N> (11685), 9.39% of 10001.4 um2, limit under 10%
    PASS slvt_share: 3.4% of 242307 cells in the whole engine, limit 28%
    FAIL scan_chains: 0 stitched chains, 4 planned       (floorplan check on every routed level)
    scan-shift mrg_engine: PASS, 8 chains, 0 failed, 65 s
    FOUR-STATE PASS

- The scan shift simulation passed every chain of every level (4, 4 and 8 chains), and the four-state
  simulation passed.
- Flat timing failed in every mode on the top of this checkout: setup at the slow corner, hold at
  both corners, and the skew between each far lane's output registers and the top's output stage
  below it. That top's clock put the output stages 55 ps away from their lane. The top's later runs
  (engine-26 on) are checked again with the same scripts.
- Two of the project's own scripts failed for faults of their own. The skew check stopped on a net of
  the split partition that it could not look up, and the floorplan check, which traces chains only
  from flop to flop, found no chain on routed layouts, where hold buffers stand on the scan paths. The
  scan shift simulation shows the chains whole on the same netlists. Both scripts are to be mended and
  run again.

Not run
-------

The top's sign-off command beyond its first checks, and a second clean run at a later commit.
