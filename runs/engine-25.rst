engine-25: a trunk and a branch per partition for the top's clock
=================================================================

engine-25 placed the top again on the views of lane-05 and split-04 (the same eight-run partitions as
engine-24, now with the 172.08 um outline taken from the views themselves), stitched it, and took it
through several clock trees and one global route in a scratch copy of the build. It decided how the
top is clocked. No layout of it was kept for sign-off.

Why engine-24 needed 19,400 hold buffers
----------------------------------------

We first rebuilt engine-24's tree on this placement and read the hold paths at the fast corner before
any repair. The tree builder had made one tree over the whole strip, 20 to 23 levels deep, because of
the 20 ps skew bound over 1,224 um:

::

    [INFO CTS-0102]  Path depth 20 - 23
    [INFO CTS-0901]  Latency 912.8 - 929.3 ps, skew 16.5 ps, largest slew at a register 53.5 ps, wire 24480 um

=========================  =========  ===========
Paths (fast corner)        Endpoints  Mean slack
=========================  =========  ===========
read-port input to top     1,110      -73.0 ps
top to output port         356        -4.5 ps
top to top, scan input     49         -22.0 ps
top to top                 20         -22.7 ps
=========================  =========  ===========

A read-port input's minimum delay of 0 counts from the reference register that the constraints pick
at the mean arrival, and the timer gives that reference no common path with the landing register, so
no reconvergence pessimism is removed. The early derate on one side and the late derate on the other
then part the two by 10% of the tree's depth, about 60 ps on a 640 ps tree at the fast corner, before
any skew:

::

    556.6 ^ g_port[1].u_scheduler/first_beat[125]$_DFFE_PP_/CLK (reference, early)
    641.9 ^ g_port[1].u_steering/in_data[74]$_DFFE_PP_/CLK (late)
      0.0   clock reconvergence pessimism
    -95.3   slack (VIOLATED)

Paths between registers behave the same way wherever the two clock paths part early, and in the
single tree the partitions' feeds and the registers facing them parted a few levels below the root.
The depth of the tree, not the boundary skew, was the cause.

The clock as built now
----------------------

- A trunk of BUFx16f buffers runs from the clock port up to the north band and east along it to the
  split partition's clock pin, then in two arms to the lanes, 120 um between buffers, so that lanes 1
  and 2 and lanes 0 and 3 sit at the same depth of their arms.
- Each partition's tap feeds a branch buffer. The branch feeds the partition's clock pin and three
  roots for the top registers that face the partition: north of the partitions' middle, south of it,
  and the registers that land read data from the ports. The tree builder builds a tree below each root
  and nothing above it.
- Within a branch, delay cells of the tree's own kind go ahead of each root until its registers, and
  the partition's (pin arrival plus the middle of its insertion delay), meet the latest of them. The
  branches are then brought level with delay cells ahead of their branch buffers, where the delay is
  common to a partition and the registers facing it. The landing registers stay 4% of the latency
  ahead of the rest.
- A clock gate whose registers lie more than a 25 um patch apart gets a copy for each patch. With one
  root per group and no copies, four roots had slews of 310 to 352 ps at registers, behind gates
  driving up to 304 um of wire. Listing the gates' nets for the tree builder instead left the gated
  registers unbalanced, 763 to 1,044 ps in one group.
- Hold repair at the tree may use the HB delay cells, which every stage otherwise bars, because the
  port channels where the landing registers stand have little room.

The balance at the slow corner, from 11_cts_balance.rpt:

::

    u_lane0  pin  735.7 + insertion 231.6 =  967.2 ps, north 1059 at  961.6 ( 956.7 to  965.6),
             south 530 at  968.7 ( 963.6 to  971.1), landing 433 at  932.7 ( 928.9 to  936.3)
    u_split  pin  781.7 + insertion 205.3 =  987.0 ps, north 2364 at  980.9 ( 971.0 to  989.0)

Results
-------

Before repair the partition boundaries are almost clean (22 endpoints at -0.9 ps on average, against
the 1,056 at -49.6 ps of engine-20), and the read ports are the larger part of what is left:

=========================  ===============  ===============
Paths (fast corner)        engine-24's      engine-25's
                           tree             tree
=========================  ===============  ===============
read-port input to top     1,110, -73.0     1,122, -62.1
top to top, scan input     49, -22.0        183, -13.8
top to top                 20, -22.7        383, -6.8
partition to top           0                22, -0.9
top to output port         356, -4.5        0
=========================  ===============  ===============

===========================  ===============  ===============
Figure                       engine-24        engine-25
===========================  ===============  ===============
tree depth, slow corner      913 to 929 ps    trunk to 580 ps,
                                              registers 930 to
                                              990 ps
hold cells after the tree    8,281 (657 um2)  5,050 (411 um2)
hold cells after global      19,388           7,075 (579 um2)
route
hold cell area, share of     18%              6.0%
the top's cell area
cells after global route     69,390           57,925
setup/hold after global      -56.4/+10.3      -85.5/-62.8
route (ps)
===========================  ===============  ===============

The hold cells stay under the plan's 10% of cell area. What is left after global route is unrepaired
hold where the rows are full (the seven scan inputs' first flops in the west region and a few landing
registers), and a setup miss on the split write path across lane 1, whose wire the global router
detoured through the band. Both are left to the routed run and its ECO.

Not checked
-----------

- Skew across the hierarchy and at the boundaries on a flat netlist, which needs routed partitions.
- The latency is still about 970 ps, set by the trunk's 1,100 um to the far lanes (45 ps for each
  120 um stage) and the wire from the north band around a partition to its south root. A shorter tree
  would shrink the read ports' 10% gap, which is now padded.
