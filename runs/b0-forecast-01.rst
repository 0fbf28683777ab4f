b0-forecast-01: the B0 ECO forecast on the routed A0 levels
============================================================

B0 raises the hold uncertainty from 5 to 10 ps and lowers the data nets' transition limit from 160 to
120 ps, and is to be an ECO that changes at most 4% of each level's instances (the plan, Stepping B0,
and review row DR-15). We timed every routed level and the flat hierarchy at B0's limits and ran a
trial of that ECO on a scratch copy of each level's database. No level comes near its allowance. The
partitions need no change at all, and the top needs about 320 to 350 of the 2,360 it may make.

``make b0-forecast``, with the generator of the commit that adds this record, made every figure here
in a checkout at commit dba50c4. It read the routed databases of lane-08, split-07 and engine-33
(``build/LEVEL/14_final.odb``), the top with its partitions as the frozen views in
``build/mrg_engine/views``, and each level's parasitics from the final stage's OpenROAD extraction
(``build/LEVEL/LEVEL.spef``, one file for both corners). The flat hierarchy was linked from the three
routed netlists, as the flat timing check links it. Nothing was written back into the build tree. The
four levels ran side by side at one thread each in about eight minutes.

Method
------

Each mode's A0 constraints were read unchanged and then overridden: hold uncertainty 10 ps on every
clock, 120 ps on the design and 80 ps on the clock paths. Setup uncertainty stays at 33 ps. Every mode
(func, shift, capture) was timed at the slow and the fast corner, one corner a session. Transition is
read at every pin, and a clock pin is any pin that the timer puts on a clock network, as the skew
check's clock_slew item reads it. In the flat hierarchy the port budgets count from the top register
nearest the mean clock arrival over the top's own registers, as the flat timing check now takes them
(run record flat-01).

The trial works on a copy of each level's routed database, without routing:

1. fill removed, then transition repair at the slow corner in the functional mode, limits as above
2. hold repair at the fast corner with a 2 ps margin and the closing rounds' 10 ps setup margin, in the
   functional, capture and shift modes in turn, each mode a session
3. new and resized cells legalised around the standing cells, which keep their places
4. every mode timed again at both corners, and the instances compared with the A0 database

Two kinds of hold repair were tried. The repair trial is the router's own hold repair, told to pad
only the ends under the margin. The pad trial inserts one BUFx2 ahead of every end under the margin,
a pass at a time, as the top's closing rounds do.

Instances
---------

We count instances as sign-off does for its placed_cells figure, which its help on layout describes as
the placed cells without fill, decap or tap. Tie cells are in, and macros and the partitions' blocks
are out. The lane's sign-off report gives 36,235 placed cells, which is its 36,233 core cells and 2
tie cells, and the split partition's 35,347 is 34,769 and 578. The top has no kept sign-off report,
so its 59,020 is counted the same way from its database. The sign-off help on the frozen check gives
the ECO's own figures (cells added, removed, resized and moved against the start database), and the
trial counts those four, each instance once. Its help on limits, settings and levels sets no bar on
instances and says nothing more of how they are counted. Fill is left out because the ECO removes and
re-inserts it around every new cell, and the taps stay where the power grid put them.

The allowance is therefore larger than the plan's estimate:

==========  ===================  ================  =========================
Level       Instances (routed)   4% allowance      Plan's estimate at 4%
==========  ===================  ================  =========================
mrg_lane    36,235               1,449             864 (21,600 instances)
mrg_split   35,347               1,413             700
mrg_engine  59,020               2,360             588 (14,700 instances)
==========  ===================  ================  =========================

A0 at B0's limits
-----------------

The three modes gave the same hold and transition figures at each corner, because the scan input
checks of the flip-flops are timed in every mode, and the shift mode adds no end of its own. Setup
is the functional mode's. The shift and capture modes have more than 2.5 ns of setup slack everywhere.

===========  ======  ===========  ===============================  ===================  ==============
Level        Corner  Setup (ps)   Hold ends failing, worst, TNS    Data nets over       Clock nets
                                  (ends under 2 ps)                120 ps (worst)       over 80 ps
                                                                                        (worst)
===========  ======  ===========  ===============================  ===================  ==============
mrg_lane     slow    +50.6        0, +35.0 ps                      0 (119.0 ps)         0 (62.2 ps)
mrg_lane     fast    +165.4       0, +9.8 ps                       0 (94.1 ps)          0 (46.6 ps)
mrg_split    slow    +51.2        0, +22.7 ps                      0 (118.8 ps)         0 (72.4 ps)
mrg_split    fast    +183.0       0, +7.2 ps                       0 (96.2 ps)          0 (60.9 ps)
mrg_engine   slow    +10.6        0, +3.5 ps                       1 (121.9 ps)         0 (76.2 ps)
mrg_engine   fast    +113.6       133, -2.0 ps, -112.7 ps (342)    0 (108.0 ps)         0 (69.7 ps)
flat         slow    +10.6        0, +3.5 ps                       1 (121.9 ps)         0 (76.2 ps)
flat         fast    +113.6       140, -2.1 ps, -126.2 ps (351)    0 (108.0 ps)         0 (69.7 ps)
===========  ======  ===========  ===============================  ===================  ==============

The worst hold end of each partition is a scan path: ``g_leaf[1].u_leaf/next_data[192]`` to
``next_data[190]/SI`` in the lane (+9.8 ps) and ``u_output/share[3]`` to ``share[0]/SI`` in the split
partition (+7.2 ps). Both are held by the 10 ps hold margin that A0's flow already gives the
partitions. The lane's read-data inputs (``wr_*``) and other ports have no end under 2 ps, nor do the
split partition's ``wr0_*`` and ``wr1_*``.

The one data net over 120 ps at the top, also seen flat, is ``net27613``. A BUFx2 (``load_slew28009``)
drives one load (``rebuffer5789``) 32.2 um away, at 121.9 ps at the slow corner. It is a weak driver
on a short net, not a long top net. No long top net is over the limit, and the top's worst data pins
after the trial are 114.8 ps at the slow corner and 108.0 ps at the fast one.

Trial ECO
---------

==========  =========  ===============================  ===============================  ============  ==========
Level       Allowance  Repair trial: added, resized,    Pad trial: added, resized,       Setup after   Verdict
                       moved (changed)                  moved (changed)                  (slow, ps)
==========  =========  ===============================  ===============================  ============  ==========
mrg_lane    1,449      0, 0, 0 (0)                      0, 0, 0 (0)                      +50.6         comfortable
mrg_split   1,413      0, 0, 0 (0)                      0, 0, 0 (0)                      +51.2         comfortable
mrg_engine  2,360      315, 2, 1 (318, 13% of it)       344, 1, 1 (346, 15% of it)       +10.6         comfortable
==========  =========  ===============================  ===============================  ============  ==========

We call a level comfortable when the trial needs less than half its allowance, close up to the
allowance and over beyond it. At the top the transition repair resized the driver of ``net27613``,
and the functional mode's hold round did the rest: 343 cells in the pad trial, then 1 more in the
capture mode and none in shift. After the trial every end meets hold by at least 2.0 ps at the fast
corner, no data net is over 120 ps, and setup at the slow corner is unchanged at +10.6 ps in both
trials. No instance was removed.

The router's hold repair in its default form, which the first trial of this run used, also pads ends
that already meet the margin. At the top it added 7,879 buffers and resized 117 cells for the 342
ends, 8,006 changes in all (13.6%, over the allowance), and setup at the slow corner fell to
-142.1 ps. The B0 ECO must pad only the ends that miss, as the tools notes (Hold repair) say.

Classes at the top
------------------

=======================================  =======  ==========  ==================================================
Class                                    Failing  Under 2 ps  Start and end points
=======================================  =======  ==========  ==================================================
Lane 2's output data                     57       157         ``u_lane2/out_data[*]`` to
                                                              ``g_output[2].u_output/spare_data[*]``
Far lanes' output data                   40       93          ``u_lane0/out_data[*]`` (30 failing) and
                                                              ``u_lane3/out_data[*]`` (10) to
                                                              ``g_output[0]`` and ``g_output[3]`` spare_data
Record stream ready inputs               16       44          ``rec0_ready`` to ``rec3_ready`` to each output
                                                              stage's ``rec_last``, ``rec_valid``,
                                                              ``rec_empty`` and clock gate enables; one end
                                                              under 2 ps from ``csr_wdata[14]``
Read-port inputs                         12       31          ``axi0_rdata[*]`` to
                                                              ``g_port[0].u_steering/in_data[*]``, and 2
                                                              ``axi0_rid`` ends under 2 ps; port 1 none
Scan paths                               5        9           scan inputs of
                                                              ``g_port[0].u_steering/in_data[*]`` (3),
                                                              ``g_port[1].u_steering/spare_data[252]`` and
                                                              ``g_port[0].u_scheduler/skip_last[10]``
Register to register                     2        5           ``g_port[1].u_steering/in_data[*]`` to
                                                              ``g_port[1].u_split_band/out[*]``
Output ports                             1        3           ``g_port[0].u_scheduler/output_address[6..8]``
                                                              to ``axi0_araddr[12..14]``
Long top nets                            0        0
Total                                    133      342
=======================================  =======  ==========  ==================================================

Every failing end of the top misses by at most 2.0 ps, so one BUFx2 (about 10 ps at the fast corner)
mends each. The output stages' spare_data registers, which take the lanes' ``out_data`` in the south
band, hold 97 of the 133 failing ends and 250 of the 342 under the margin. Of the plan's 1,044
read-port inputs only 31 come under the margin, all on port 0.

Flat, the same classes fail in nearly the same numbers: lane 2's output data 60, the far lanes 44
(``u_lane0`` 31, ``u_lane3`` 13), ready inputs 16, read-port inputs 12, scan paths 5, register to
register 2 and one output port. The seven ends more than at the top lie on the lanes' output data,
where the flat timing sees the lanes' own clock arrivals instead of their views.

Levers for A0's closing
-----------------------

No level is close, so A0's closing need not change for B0. Where the margins are thinnest:

- Top hold margin. The top's closing rounds pad to 3 ps at the fast corner, which leaves -2.0 ps at
  B0's 10 ps. A margin of 7 ps in those rounds pads in A0 the ends that the trial pads for B0, since
  every hold slack at A0 is its B0 slack plus 5 ps, and leaves the B0 ECO at the top with about the one
  transition fix. The trial's setup at the slow corner did not move with these cells.
- Partition hold margin. The partitions' 10 ps hold margin leaves +9.8 and +7.2 ps at B0, so it
  should not be lowered in A0.
- Transition target. The partitions' worst data pins are at 119.0 and 118.8 ps at the slow corner, 1 ps
  under B0's limit. Any change of load near them in the ECO can take them over. A repair target of
  120 ps in A0 (a slew margin of 25% of 160 ps) would leave that room, and would also take out the
  top's one net over the limit.
- Drivers on long top nets. None is needed for B0, since no long top net is over 120 ps.
- Free sites. The hold cells gather at the output stages' registers beside lanes 0, 2 and 3 in the
  south band, and at port 0's steering registers. The top's hold strips stand beside lanes 0 and 3
  only, and lane 2's output stage holds the largest group (157 ends under 2 ps).

Not checked
-----------

- The trial is not routed. New nets were timed on placement estimates, with the rest on A0's
  extracted wires, and the routing of about 320 new cells may move a few more.
- The trial's netlists were not proved equivalent to A0, and the flat hierarchy was not timed again
  with the top's trial in it.
- All figures come from the router's timer. On A0 it reads the top's hold as sign-off does (+3.0 ps at
  the fast corner at 5 ps) and its setup 1.5 ps higher (+10.6 against +9.1 ps). A cross-check of the
  top in OpenROAD from the routed DEF lost the parasitics of over a thousand nets to name escaping
  between the DEF and the SPEF, read 815 failing ends, and was discarded.
- The trial's hold margin of 2 ps and transition margin of 0 are the forecast's, not the B0 ECO's. A
  larger margin pads more ends: the top has 342 ends under 2 ps against 133 under 0.
