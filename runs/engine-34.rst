engine-34: the top's static drop, found at the partitions' middles and mended there
===================================================================================

Sign-off of engine-33 (signoff-03) failed the top's static drop: 2.66% on VDD and 2.85% on VSS, both
at ``u_split`` (631.6, 104.0 um), against the top's 2%. The flow's own check, then run in the router,
read 1.63% on the same layout. This run finds where the drop accrues, moves the flow's check to
OpenROAD, whose grid analysis sign-off runs, adds a pair of M7 straps over the middle of each
partition, and builds the top again from its grid stage (engine-34, flow at commit 96e4825, before the
refactor of commit 7851a06). The partitions are lane-08 and split-07, unchanged.

Where the drop accrues
----------------------

We read engine-33's final DEF in OpenROAD with the partitions at the powers of their own sign-off runs
(44.9 mW a lane, 79.7 mW for the split partition) and the same 791 feed points a rail: VDD read 2.65%,
against sign-off's 2.66%. The analysis draws a hardened partition's whole current at the middle of
each of its M6 pin stripes, so the current of the split partition enters the top's grid along the
column x = 631.6 um. The currents through the M6-to-M7 via arrays show it: of the 1,092 arrays over
the split partition, the largest carry 5.4, 4.8 and 4.2 mA, all on the VDD strap at x = 630.15 um,
1.4 um from that column, where an even spread would give each about 0.12 mA. Each array has six cuts
(via6_7_544_288, 3 x 2), so the drop is mostly in those cuts and in the M6 pin stripes between the
column and the strap, not in the M7 straps between feed points.

Trials on engine-33's DEF in OpenROAD, with straps and vias added in the session (scripts under the
run's work folder, not kept), one rail each:

====================================================  ==========  ==========  ==========================
Grid over the partitions                              Partitions  VDD         VSS
                                                      at
====================================================  ==========  ==========  ==========================
as routed (engine-33)                                 sign-off's  2.65%       2.85%
                                                      powers
M7 pitch halved over the split partition (27 straps)  sign-off's  2.02%
one strap over the split partition's middle           sign-off's  1.85%       1.85%
three straps there, 5.4 um apart                      sign-off's  1.85%
one double-width strap there                          sign-off's  1.85%
a pair over the middle of every partition             sign-off's  1.63%       1.61%
a pair over the middle of every partition             the flow's  1.84%       1.81%
                                                      powers
====================================================  ==========  ==========  ==========================

With the split partition mended, the lanes' middles (1.85% at ``u_lane3``) set the figure, so every
partition gets a pair. More straps at one middle gain nothing once one strap sits on the column.

Fixes
-----

- Grid (``flow/pdn.tcl``): after pdngen, a VDD and a VSS strap of the regular width run over the
  middle of each partition, 0.128 um apart, over the strip's full height, with a via array to every
  M6 pin stripe of their net, and each is made a pin like the other M7 straps. The script refuses a
  strap that would come within the strap spacing of another. Each rail now has 118 M7 straps and 826
  feed points (signoff/mrg_engine_feed.toml, written by the drop stage).
- Drop check (``flow/top_power.tcl``): runs in OpenROAD on the final DEF, judges both rails, and takes
  each partition at its analysed power plus its memories' own view power, which is how sign-off
  counts a memory (its 2 mW on top of the view's power): 61.7 mW a lane and 89.7 mW for the split
  partition at the flow's uniform activity, against sign-off's 44.9 and 79.7 mW on the workload. The
  check is therefore conservative by about 0.2 points.
- On engine-33's layout the new check fails, as it should: ``FAIL ir_drop: VDD 2.98% (20.88 mV) at
  u_split (631.5840, 104.0370) against 2.0%``.
- With OpenROAD and the flow's old partition powers (45.7 and 57.7 mW), engine-33 read 1.92%, so of
  the old gap between 1.63% and 2.66%, about 0.3 points came from the router's grid analysis and the
  rest from the partition powers (tools/README.rst, section Static drop).

The layout
----------

Global placement is as engine-33's. After global routing the top read -79.4 ps of setup and -1.0 ps
of hold (engine-33: +4.6/+9.1 ps). The router reported 3,722 gcell edges over their adjusted
capacity, all with free tracks. The closing rounds then ran as on engine-33:

==================  =====================  ========================================
Round               Setup / hold (ps)      Notes
==================  =====================  ========================================
13_drt              -159.1 / -39.4         both corners, extracted
13_eco              -186.3 / -8.8          clock balance and transitions
13_close_hold       +139.1 / +2.7          fast corner alone
13_close_setup      +7.6 / +19.4           slow corner alone
13_close_last       +139.5 / +3.0          fast corner alone; 2 shorts left
13_clean            +2.1 (slow)            213 nets routed again, no violation left
14_final            +2.5 / +1.6            setup at slow, hold at fast
==================  =====================  ========================================

The last closing round left two M6 shorts at the north-west corner of ``u_lane1`` (267.3, 196.9 um),
where read port 0's channel meets the north band and the hold cells crowd (74 BUFx2 among 434 cells
in a 10 x 9 um window). Before, the next round's routing took such violations away, and the last
round's were saved with the database. A new stage (``flow/top_clean.tcl``, run last in the top's
routing recipe) takes the nets of each violation left by the last round and every net of the cells
within 2 um, removes their wires and routes them again, up to three times. Here one attempt left
none. It cost the slow corner's setup margin: 7.6 ps after the setup round, 2.1 ps after the clean
stage, against the rounds' 10 ps. A layout without violations passes that stage unchanged.

Own checks on engine-34 (``make checks``, ``make check``, ``make scan-shift``, ``make four-state``,
all at commit 939c01c):

- Flat timing: setup +2.1 ps at slow and hold +1.5 ps at fast, in every mode, port references as the
  plan defines them (10,725 top registers). Boundary hold +1.5 ps (lane 0) and +2.9 ps (lane 3).
- Boundary skew fails: landing pairs 45.9 ps at lane 0 and 55.1 ps at lane 3 against their 50 ps,
  and the other pairs -38.3 and -34.6 ps against 20 ps, from the lanes' credit registers to the port
  schedulers' credit registers, which are clocked early.
- Skew across the hierarchy 77.7 ps (slow) and 68.9 ps (fast); clock transition at most 77.2 ps;
  hold cells 7.12% of the top's cell area (8,290 cells); SLVT 3.6% of the engine's cells.
- The floorplan and scan check passes on the routed top; scan shift passes on all 16 chains; the
  four-state check passes.

The flow's repeated blocks
--------------------------

Commit 7851a06 puts the blocks that stitch.tcl and top_stitch.tcl, cts.tcl and top_cts.tcl, and
top_eco.tcl and top_close.tcl each wrote out into procs of flow/common.tcl. Every level was rebuilt
from its floorplan with that commit, in a separate checkout on copies of engine-34's synthesis
netlists, and the final DEFs, routed netlists, the partitions' LEF and Liberty views all came out
byte-identical to engine-34's (sha256 of the final DEFs: lane 3f9e9f8ee718..., split
bb683709cc49..., top 64458c023ec8...). The same refactor had given byte-identical DEFs on engine-33's
flow before. ``duplicates --repo flow`` now lists two pairs: a same-shape pair inside floorplan.tcl and
the opening lines of power.tcl and top_power.tcl (marked boilerplate). The two drop checks no longer
share their verdict: the partitions' check still runs ``check_drop`` in the router on VDD, and the
top's judges both rails in OpenROAD.

Open
----

- Setup margin at slow is thin (+2.5 ps in the flow), and the clean stage took 5.5 ps of it. A
  further setup round after the clean stage, or a clean stage that routes with the setup round's
  timing in view, is the next step.
- Boundary skew at the far lanes (above). Tracing the clock of the worst pairs' top registers back
  through the netlist shows the cause: ``g_port[0].u_scheduler/credits[36]`` is clocked from
  ``clock_north_u_lane1`` and ``g_port[0].u_steering/in_data[77]`` from ``clock_landing_u_lane1``,
  both on lane 1's branch, while they face lane 0. Port 0's channel lies between lanes 0 and 1, and
  the clock stage gives a register the branch of the partition nearest to it in x, with the boundary
  in the middle of the channel (``facing`` in flow/top_cts.tcl), so the channel's registers east of
  that middle that exchange data with lane 0 are balanced to lane 1's insertion. The same holds for port 1, lane 2's branch and lane 3. The fix
  is to give each facing register the branch of the partition whose pins its data meets.
- The flow's drop check counts partitions at a uniform activity of 0.2, not the workload's.
