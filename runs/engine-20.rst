engine-20: the top's clock tree, and the hold cost of the boundaries and read ports
===================================================================================

engine-19 placed the top again with the 20.25 um north band, on the partitions' routed views of the
time. It came out at +69.9 ps of setup slack and -5.9 ps of hold. engine-20 to engine-23 then took that
placement through scan stitching, the clock tree and global routing, and differ only in how each
partition's clock pin is hung on the tree.

Scan chains
-----------

The seven `clk` chains run through the 20 partition segments and 10,000 top flops, cut west to east
into groups of near-equal length. Each chain starts and ends on a top flop of output stage 0, the top
flops nearest the scan ports, so that the run to the far end of a chain lies between two flops with a
whole cycle, and not inside a scan port's 333 ps budget. Chain 7 holds the 798 `reg_clk` flops.

=====  ======  ==========  ========  =====
Chain  Flops   Top flops   Segments  Ends
=====  ======  ==========  ========  =====
0      7,174   194         3         top
1      7,152   2,562       2         top
2      7,088   2,434       2         top
3      7,659   1,728       5         top
4      7,622   642         3         top
5      7,344   2,690       2         top
6      7,503   523         3         top
7      798     798         0         top
=====  ======  ==========  ========  =====

The `clk` chains lie within 8% of each other. A lane segment holds 2,327 flops and cannot be split, so
that is about as even as the groups can be.

Clock tree
----------

The tree builder puts the top's 10,700 `clk` registers and 1,067 clock gates on one tree with a 20 ps
skew bound. Along the 1,224 um strip it is 16 to 18 levels deep and reaches the registers after 732 to
750 ps at the slow corner. The partitions come off the clock while the tree is built. Each clock pin
then gets a buffer of its own, fed from the tree, and delay cells until the pin's arrival plus the
partition's insertion delay (the middle of the view's `min_clock_tree_path` and `max_clock_tree_path`)
meets the mean arrival at the top registers that face the partition.

In engine-20 the feed was the nearest tree buffer early enough, which for lane 0 was a first-level
buffer at 95 ps, followed by 13 RVT delay cells. The pin's arrival matched at the slow corner and not at
the fast one, where the lane's outputs came 80 ps ahead of the output stage's registers:

::

    274.9 ^ u_lane0/clk (mrg_lane)
    445.2 v u_lane0/out_data[136] (mrg_lane)
    528.1 ^ g_output[0].u_output/spare_data[136]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    -82.3   slack (VIOLATED)

From engine-21 the feed is the tree buffer near the pin whose arrival comes closest below the need,
and the delay cells are of the tree's own kind (LVT), so that the branch follows the tree from corner to
corner. Before hold repair, the violations of engine-20's tree were these:

=========================  =========  ===========
Paths                      Endpoints  Mean slack
=========================  =========  ===========
read-port input to top     1,095      -99.9 ps
partition to top           1,056      -49.6 ps
top to top, scan input     60         -8.8 ps
top to top                 20         -12.4 ps
=========================  =========  ===========

The read-port inputs are the larger part. Their minimum input delay of 0 counts from the reference
pin that the constraints pick at the mean arrival, while a read port's landing registers sit on a
branch up to 110 ps later, with 5% of derate on each side of a 750 ps tree:

::

    687.5 ^ g_port[0].u_scheduler/last_beat[72]$_DFFE_PP_/CLK (reference)
    798.6 ^ g_port[1].u_steering/in_data[241]$_DFFE_PP_/CLK

Results
-------

=========  ===========================  ============  =============  ===========  ================
Run        Partition feed               CTS setup/    Global route   Cells after  Hold buffers
                                        hold (ps)     setup/hold     global       (tree + global
                                                      (ps)           route        route)
=========  ===========================  ============  =============  ===========  ================
engine-20  nearest early tree buffer,   +11.9/-91.4   -81.5/-29.4    71,354       11,640 + 9,762
           RVT delay cells
engine-21  closest arrival, LVT delay   +2.3/-7.1     -14.2/-25.2    64,232       9,421 + 5,232
           cells, first radius only
engine-22  as engine-21, new split      +9.2/-7.9     -51.7/+6.9     72,692       9,870 + 12,872
           views
engine-23  closest arrival within 40,   +2.3/-9.9     -56.4/+10.3    69,390       8,227 + 11,161
           80 or 160 um, new lane
           views
=========  ===========================  ============  =============  ===========  ================

engine-23's balance, from its 11_cts_balance report (registers at pin arrival plus insertion delay,
slow corner):

=========  ==========  ===============  ======================
Partition  Tap         Registers (ps)   Facing top registers
=========  ==========  ===============  ======================
u_lane0    level 7     817.3            770.8 to 785.1
u_lane1    level 8     838.9            778.9 to 855.7
u_lane2    level 8     793.0            769.7 to 786.9
u_lane3    level 8     801.2            779.3 to 792.3
u_split    level 9     782.1            768.7 to 857.6
=========  ==========  ===============  ======================

Hanging a partition's feed on a tree net slows the other registers of that net, so some lane 1 and
split registers moved later in engine-23 after lane 0 was fed.

The partitions changed under these runs: lane insertion went from 211.6 to 231.6 ps and the split's
from 187.9 to 214.9 and back to 205.3 ps as their routing went on, and engine-22 and engine-23 ran on
those newer views. engine-23 went on to detailed routing (engine-24).

Open
----

- Hold buffers. About 19,000 of them, more than half the top's own cells, against the plan's 10% of
  cell area. The read ports need their landing registers at or before the reference arrival, or a
  shorter tree, and the boundaries need each partition's spread (178 to 235 ps between its earliest and
  latest register in the lane's view) narrowed at its port registers. A 20 ps boundary skew cannot be met
  while a partition's own port registers spread over 55 ps.
- The trunk of the plan (west edge to the centre of the north band, then balanced pairs) is not built.
  The tree builder's own tree stands in for it, with the partitions fed from it as above.
- Global routing left 1 to 4 gcell edges with more wires than free tracks in every run.
