engine-07: the top's routing room, and the lanes' write pins
============================================================

With the split partition's own netlist and the top RTL of commit a65f760, the top placed without fences
and met setup at placement (engine-05, +30.2 ps, and engine-06 on a later synthesis, +46.3 ps). The
trial global route after repair, however, showed that the top will not route. In engine-05, 13% of the
die needed more tracks than it has, the worst gcell 653% of its capacity (at x = 268 um, y = 157 um),
with 287,220 tracks over 115% of capacity and 125,379 gcell edges short of free tracks.

Sorting the congestion report by region of the strip gave two causes.

================================  ==========  =================  ====================
Region                            Direction   Edges over (05)    Tracks over, 05 / 07
================================  ==========  =================  ====================
north band over lane 1            horizontal  5,503              57,418 / 47,314
port 0 channel                    vertical    8,510              42,665 / 10,255
north band over lane 2            horizontal  2,706              26,688 / 23,522
north band over the split         horizontal  1,773              17,876 / 18,520
port 1 channel                    vertical    364                969 / 7,750
================================  ==========  =================  ====================

Port channels
-------------

The lanes' write pins sat in the middle band of their east edge, 82 to 116 um up the strip. The 512 bits
of read data entered the port channel from its north pins, ran 80 um down to the landing registers
beside those pins, and the split partition's 267-bit write path ran back up to the north band. The write
and credit pins now sit on the east edge above the upper row of run buffers, 151.6 to 172 um up the lane
and a track apart, so the read data turns into the lanes as it enters the channel. Inside the lane the
change is neutral (lane-02, +98.7 ps against +94.7 ps before). At the top it took the port 0 channel's
excess from 42,665 tracks to 10,255 and the worst gcell from 653% to 358% (engine-07). Port 1's channel
now holds the lower half of its scheduler, which the move freed, and shows 7,750.

North band
----------

Only the bands carry east-west wires, because the top crosses a partition on M7 alone, which runs
north-south. A cut across the strip over lane 1 (x = 370 um) is crossed by 1,212 nets, and the 14 um
north band offers about 900 horizontal tracks on M2, M4 and M6 before the router's 25% adjustment. The
widest buses, counted from driver to loads through buffers:

====================================================  ====================
Driver to loads                                       Nets, each instance
====================================================  ====================
register port to each fetch scheduler                 408
steering to split write band to the split partition   267
job controller to each port's segment band            218
segment band to its fetch scheduler                   216
descriptor stage to each lane                         105
====================================================  ====================

The register port's 408-bit copy of the job registers runs to both schedulers, so one copy crosses
almost the whole strip, and the schedulers' 11,000 cells each spread along the band over up to 500 um
(port 1 from x = 500 to 1,000 um in engine-07). The band cannot carry this at any placement. It needs a
narrower job interface (for example the job registers kept beside the job controller, with the
schedulers given one range at a time), schedulers that fit their channels, or a taller band. Each of
the three changes the RTL or the plan.

Timing
------

engine-07 ended at -137.3 ps. The failing paths are the same RTL paths in every top run, and they move
by about 150 ps between placements, so they must be shortened in the RTL:

::

      -137.3 ps  logic 12  buffers 15  cells 979 ps  wires 136 ps  route 771 um  g_port[1].u_scheduler/error_table[1] -> error_address[38]
       -99.1 ps  logic 20  buffers  8  cells 974 ps  wires  96 ps  route 592 um  g_port[0].u_scheduler/error_table[1] -> error_address[39]
       -96.6 ps  logic 12  buffers 13  cells 927 ps  wires 121 ps  route 718 um  g_port[1].u_steering/in_id[0] -> lane_wr_valid[1]

The error address is an adder on a table lookup, about 975 ps of cells in 20 levels before any wire,
and the steering's write valids depend on the scheduler's state through 12 levels and a round trip
between the channel and the band. The plan allows about ten levels of wide logic a cycle.

Later run
---------

engine-09 placed the top again, with the plan's band, after the scheduler RTL of commit 47e5d60 (bases
of the tables picked a cycle early). The new `pick_base_q` registers took the worst paths, and the
router's estimate grew to 16% of the die over capacity, the worst gcell at 860%:

::

      -410.7 ps  logic 11  buffers 22  cells 1132 ps  wires 213 ps  route 1178 um  g_port[1].u_scheduler/pointer[14] -> pick_base_q[7]
      -392.3 ps  logic 13  buffers 18  cells 1075 ps  wires 240 ps  route 1062 um  g_port[1].u_scheduler/pointer[14] -> pick_base_q[33]

Port 1's scheduler again lies along 400 um of the band, so 18 to 22 buffers carry each of these paths.

Not checked
-----------

- Detailed routing; the overflow figures are those of the global router's estimate.
- The partitions' views come from their placed, unrouted layouts with ideal clocks, so every path that
  crosses a partition pin is an estimate.
