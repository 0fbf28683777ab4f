engine-40: the top's long clock and data nets in the routed round
=================================================================

Engine-39 (run record signoff-09) left three pins over their transition limits, all on long top nets:

- ``clock_repeater25967/A`` at 95.4 ps against 80. The routed round had put one repeater midway to
  ``clock_west_2``'s farthest load, ``clock_west_3`` 115 um away in the north band, and the router laid
  the 58 um from the driver to it in short M4 and M5 jogs.
- ``load_slew13774/A`` at 172.3 ps and the scan input of ``g_port[1].u_scheduler/land_cursor[100]`` at
  171.1 ps against 160. Each is the only load of a 188 um net between the south and the north band at
  x = 887 um, which lies over lane 2 (792.7 to 995.8 um), so the wire runs on M7 and no repeater can stand
  midway. The drivers are already a BUFx24 and a BUFx16f, and the routed round's repair reported them
  as unmet (RSZ-9430).

A first try inserted a repeater midway on each data net: detailed placement could find no site over the
partition and put both repeaters beside their far loads, where their inputs came to 185 and 182 ps. A
trial on that database gave both nets a rule of wider M7 and routed them again. At three times the
layer's width the router kept the default width on M7 (the segment was written as TAPER), and M7's
width table lists 0.032, 0.16 and 0.288 um and up, not 0.096. At 0.16 um it laid them wide with no
violation, and the two ends came to 68 and 72 ps.

Changes (commit d2397a2, flow/top_eco.tcl and flow/top_round.tcl):

- A clock net that reaches further than 70 um gets repeaters at most 45 um apart along the line to its
  farthest load, each taking only the loads beyond it, so no near load waits behind a repeater.
- After the routed round's repair, a data net that is still over 144 ps (90% of the limit) and reaches
  further than 70 um gets the wide M7 rule (0.16 um width, 0.064 um spacing) and is routed again.

The top was built by ``make route-mrg_engine`` at d2397a2 from its global-route stage, which is
engine-39's (the clock tree and global-route stages did not change), with 4 threads a stage.

Results
-------

=====================  ==========  ==========  ======================================================
Stage                  Setup (ps)  Hold (ps)   Notes
=====================  ==========  ==========  ======================================================
13_drt                 +30.9       -14.0       as engine-39; 0 router violations
ECO round              +18.0       -31.8       30 clock repeaters (engine-39: 11), 12 clock drivers
                                               resized, 2 nets on wide M7 (171.2 and 172.3 ps before)
hold round (fast)      +145.1      +0.3        537 pad buffers
setup round (slow)     +12.1       +2.4        56 delay cells swapped, 25 pad buffers
hold round (fast)      +146.0      +2.1        66 pad buffers
setup round (slow)     +23.7       +14.1       7 swapped, 5 pad buffers
last hold round        +146.0      +3.0        30 pad buffers
trim round (slow)      +23.7       +14.1       no pad buffer strengthened; 0 router violations
14_final               +23.7       +3.0        no pin over a transition limit in the flow's report
=====================  ==========  ==========  ======================================================

The drop is 1.78% (VDD) and 1.76% (VSS) at the split partition, against 2%.

Own checks
----------

``make checks`` and ``make scan-shift SCAN_LEVELS=mrg_engine`` on this layout:

- Flat timing passes setup and hold in every mode at both corners: func +23.7 ps setup and +14.1 ps
  hold at the slow corner, +3.0 ps hold at the fast corner (shift and capture +2.6 ps).
- Clock transition passes: worst 72.9 ps (slow) and 67.7 ps (fast) at ``wire13034/A``, 0 of 68,913 clock
  network pins over 80 ps.
- Hold cells at the top: 857.9 um2 in 10,510 cells, 8.39% of its 10,226.2 um2 of cells, against under 10%.
- The scan shift passes all 8 chains.
- Hierarchy skew fails at the slow corner, 127.4 ps against 100 ps, from
  ``u_south_reset/stage2`` (969.1 ps) to ``u_lane0/g_leaf[7].u_leaf/next_data[207]`` (1,096.5 ps), and
  passes at the fast corner (95.7 ps).
- Boundary skew fails at both far lanes: lane 0 at -57.5 ps, from ``u_lane0/u_buffers/credit[6]`` to
  ``g_port[0].u_scheduler/credits[45]`` (engine-39: -16.6 ps), and lane 3 at -28.9 ps, from
  ``g_output[3].u_output/flag_known`` to lane 3's output clock gate (engine-39: 26.9 ps). The landing
  pairs come to 32.2 and 37.4 ps against 50 ps, and boundary hold passes (+5.4 and +3.1 ps). Why lane
  0's pairs moved was not traced; the routed round's balance does not look at them.
- Plain channels, SLVT share and the partitions' own skew and hold cells pass as before.

Sign-off of this layout is run record signoff-10.

B0 on this layout (engine-b0-05)
--------------------------------

``make eco-mrg_engine`` at 470b5e2 built B0 on this layout with the partitions' B0 views. The top's B0
recipe now has a hold round at the slow corner after the first fast one, and a last fast round after
the second slew round, since engine-b0-04 had missed hold by 0.7 ps at the slow corner and no round
repaired it there.

=====================  ==========  ==========  ======================================================
Round                  Setup (ps)  Hold (ps)   Notes
=====================  ==========  ==========  ======================================================
slew (slow)            +23.7       +9.1 slow   3 buffers, 2 resized
hold (fast)                        +1.9 fast   301 pad buffers
hold (slow)            -20.0       +8.8 slow   no end under the margin; no cell changed
setup (slow)           +6.0                    17 cells resized
hold (fast)                        +1.8 fast   15 pad buffers
slew (slow)            +4.0                    no cell changed
hold (fast)                        +1.9 fast   8 pad buffers
=====================  ==========  ==========  ======================================================

431 of 63,149 instances changed (0.68%, against 2,525), with no router violation, and the frozen layout
check passes (outline, 10,189 fixed instances, 10,184 taps, 2,307 pins and the supply wires unchanged).
``make b0-timing-mrg_engine`` passes in every mode at both corners at B0's limits: setup +4.0 ps at the
slow corner, hold +8.9 ps at the slow corner and +1.9 ps at the fast corner, data transition 113.6 ps
worst (against 120) and clock transition 72.9 ps worst. Engine-b0-04's misses (-13.1 ps setup on
``axi0_arready``, -0.7 and -0.9 ps hold, three data pins and one clock pin over their limits) are gone.

``make checks-b0`` and the scan shift of the B0 netlists (``make scan-shift SCAN_LEVELS=mrg_engine`` with
every level's B0 netlist) on this B0: flat timing passes setup and hold in every mode at both corners at
B0's constraints (+4.0 ps setup, +8.9 ps hold at the slow corner, +1.9 ps at the fast one), hold cells
come to 8.60% of the top's cell area (881.4 um2 in 10,834 cells), and the scan shift passes all 8 chains.
Boundary skew fails as in A0 (-57.5 and -28.9 ps, landing pairs 31.9 and 37.4 ps, boundary hold +2.2
and +2.1 ps at 10 ps), and hierarchy skew at the slow corner (127.5 ps), since the clock tree is A0's.
B0's sign-off is in run record signoff-10.
