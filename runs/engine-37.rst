engine-37: the top routed on the wider port channels
====================================================

The top was routed at 0c6280c on the floorplan of trial G of engine-36 (port channels 26.784 um, west
region 37.584 um, register port held to the west region, top density 0.55), with the partitions of
this machine's rebuild (lane and split partition signed off, see below), 4 threads a stage. The stages up
to global routing are trial G's own checkpoints, taken over by make as they stood.

The setup round failed
----------------------

The closing rounds stopped in the setup round::

    [WARNING DPL-0005] Overlap check failed (5).
     rebuffer2764 (BUFx2_ASAP7_75t_R) overlaps u_register_port/job_value\[9\]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL)
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The west region that holds the register port is a fence. The round's new buffers on the port's nets
belong to no region, so legalisation could neither keep them among the port's cells nor find them a
free place nearby. The closing rounds now lift the region before they place (commit 7f51644). The setup
round, the last hold round and the clean round were then run by hand with the mended script, each with
the command that make gives it, from the hold round's checkpoint.

Results
-------

=====================  ==========  ==========  ======================================================
Stage                  Setup (ps)  Hold (ps)   Notes
=====================  ==========  ==========  ======================================================
detailed route         -58.4       -34.7       extracted, both corners in one session
clock balance, slew    -59.5       -15.1       190 buffers and 197 resized in the slew repair
hold round (fast)      +92.2       +2.6        190 hold cells (142 remain at the end), with the region still in place
setup round (slow)     +8.2        +17.4       66 hold cells taken out; region lifted
last hold round        +125.5      +3.0        at the fast corner; 18 hold cells
clean round            +6.3        +17.8       36 router violations left after 12 passes
14_final               +8.2        +2.2        the flow's own figures
=====================  ==========  ==========  ======================================================

The flow's drop check gives 1.77% (VDD) and 1.75% (VSS) at the split partition, against 2%.

The 36 router violations (shorts on M2 to M6, end-of-line keep-outs, one cut spacing) lie in one spot
of about 1.5 x 2.6 um, at x 239.9 to 241.4 um and y 196.5 to 199.1 um, the north-east corner of lane 0
where the north band meets port 0's channel. The router gives more nets than tracks as the cause of
every one of them, 19 in the box from (240.55, 196.45) to (241.43, 197.27) um alone.

The channel's top rows there hold the landing registers of port 0, the split write path's band stage and
about 20 hold and slew buffers within 5 um of the corner. The wires between the channel and lane 0's
north pins turn west round the corner there, beside the band's own east-west traffic.

Own checks
----------

``make checks`` on this layout (the top with the partitions of signoff-07):

- Flat timing, func at the slow corner, fails on two kinds of path. Scan hops across the strip miss by
  up to 720.8 ps (``g_port[1].u_steering/spare_data[66]`` SI, ``u_register_port/job_value[17]`` SI):
  the flat timer times SI at the core period in func although ``scan_en`` is held at 0, and this
  layout's flow, from 0c6280c on, had left those paths' setup out, so nothing repaired them. Commit
  a7c0a6c times them in the flow again. The raw ``rst_n`` path into lane 3 misses its 1.111 ns maximum
  delay by 19.5 ps (``u_lane3/_10009_/A2``), which the top's own sessions, with the lane as a timing
  view, do not see.
- Flat timing at the fast corner passes setup (+124.4 ps) and hold (+2.2 ps). Boundary skew fails as in
  earlier layouts (-34.6 ps at lane 0 and -30.8 ps at lane 3 against 20 ps; landing pairs 41.4 and
  25.1 ps against 50 ps), and boundary hold passes (+16.0 and +2.8 ps).
- The scan shift passes all 8 chains of the top with its partitions (``make scan-shift``).
- Clock skew across the hierarchy fails at the slow corner, 116.7 ps against 100 ps, from port 0's
  landing registers (1,103.5 ps) to lane 2's leaves (1,220.2 ps); the fast corner gives 67.4 ps. One
  clock pin, a copy of a clock gate in port 1's scheduler, reaches 94.4 ps of transition against 80 ps.
  The partitions' skew (21.6 and 21.2 ps) and clock transition pass.
- Hold buffers at the top come to 1,413.4 um2, 10.92% of its 12,943.4 um2 of cells, against under 10%
  (3.44% in the lane and 6.51% in the split partition). The plain channels (9.91 and 9.94 um) and the
  SLVT share (4.5%) pass.

Reproduction
------------

Because the hold round ran with the region in place, this database is not what make builds from any
later commit, and a7c0a6c changes the flow again. A rebuild of the routing stages from the same global
route, with the region lifted in every closing round, gave the same detailed route and clock balance
rounds (-58.4/-34.7 and -59.5/-15.1 ps) and then a different hold round (+2.8 ps hold instead of
+2.6 ps). It was stopped in its setup round.

Not run
-------

The top was not signed off, and B0 was not built on it. A whole top sign-off run takes about 140
minutes, which this session no longer had once the layout was routed, and the layout's flat timing
already fails. The sign-off groups routing, electrical and slack were started as a partial run; it had
not finished when this record was written.

A later make run rebuilt both partitions from an empty stage list at a7c0a6c (their final DEFs came out
byte-identical to signoff-07's) and the top's stages up to the clock tree on a7c0a6c's flow. That clock
tree stage ends at -558.3 ps setup, on the raw ``rst_n`` path to lane 3's reset pin
(``rst_n`` to ``u_lane3/rst_n``), against -1.5 ps on engine-37's flow, where the scan hops' setup had
been left out and the repair reached the reset path. The next top run must mend that path first.
