engine-clock-01: where the top's clock latency goes
===================================================

We traced engine-33's clock from the clock port to every partition clock pin and to the top's earliest
and latest registers, stage by stage, at the slow and the fast corner, and timed the far lanes'
boundary flat at the fast corner. No layout was changed. Every table below comes from the three
reports of ``make clock-latency`` (checks/clock_latency.tcl): clock_latency_top_slow.txt,
clock_latency_top_fast.txt and clock_latency_flat_fast.txt. The script holds no limit and only writes
these tables. A session fails when an input is missing, as the top's fast session did when the flat
report was not there yet.

Inputs
------

The checkout was at commit 53fec62, with the script and make target of this record's commit. The top
is engine-33 as rebuilt from its detailed route at commit fb0dbdd, whose final DEF is byte-identical to
engine-33's.

====================================  ===============  ==============================================
File                                  sha256, first    Used for
                                      12 digits
====================================  ===============  ==============================================
build/mrg_engine/14_final.odb         0fde2c2a5677     the routed top and every cell's position
build/mrg_engine/mrg_engine.spef      7fbaa4d33496     the top's wires (OpenROAD's extraction)
build/mrg_engine/views                views.sha256     the partitions' slow and fast views
build/mrg_engine/mrg_engine.v         3c5fa61c173a     flat session
build/mrg_lane/mrg_lane.v, .spef      2c072f93cdcc,    flat session
                                      3fb0a7f5766b
build/mrg_split/mrg_split.v, .spef    25262d47cbb5,    flat session
                                      3b2b03d8c65b
====================================  ===============  ==============================================

The top's sessions load the routed database on the partitions' views, one corner each, as the top's
sign-off times it (7 s and 1.2 GB each). The flat session loads every level's netlist and parasitics
as the flat timing check does (22 s, 2.7 GB).

Method
------

- Delays are nominal. The constraints' 5% derates are read, used for the derated arrivals and the
  hold tables, and then set to 1.0 for the stage tables.
- Each stage has the wire into it and its own cell delay, from the rising arrival at each pin. Its
  distance is the Manhattan distance from the previous stage's output pin to its input pin, and its
  fanout the number of loads on its output net.
- The root is the port's driver and ``clock_root``. The trunk is ``clock_trunk_*``, the two arms
  (``clock_west_*``, ``clock_east_*``) and any repeater between them. Balancing is the
  ``clock_delay_*`` cells. The branch is the branch buffer, the partition's clock buffer, the group
  roots and the south feeds' repeaters. The register tree is everything below a group root.
- A partition's insertion delay is taken from its view, midway between the minimum and maximum clock
  tree path at the transition that its pin sees.
- The trunk's rate is its wire and cell delay per um over its full stages. The two steps of 58 um that
  a repeater made on the west arm are left out, so that their cost shows as trunk time beyond the
  rate. The rate is 53.8 ps per 120 um at the slow corner (0.448 ps/um) and 38.1 ps at the fast one.

The trunk at the slow corner
----------------------------

All trunk buffers are BUFx16f_ASAP7_75t_L. ``clock_trunk_5`` feeds both arms and the split
partition's tap, and ``clock_repeater27948`` and ``clock_east_2`` also feed the taps of lanes 1 and 2.

=====================  ======  =============  =========  =========  =============  ===============
Stage                  Fanout  Distance (um)  Wire (ps)  Cell (ps)  Arrival (ps)   Per 120 um (ps)
=====================  ======  =============  =========  =========  =============  ===============
clock_root             1       8.7            6.8        24.1       30.9
clock_trunk_0          1       130.5          19.9       33.5       84.2           49.1
clock_trunk_1          1       101.9          13.0       30.6       127.8          51.4
clock_trunk_2          1       102.2          19.9       34.0       181.7          63.3
clock_trunk_3          1       101.9          18.0       32.5       232.2          59.5
clock_trunk_4          1       101.6          13.3       30.7       276.2          52.0
clock_trunk_5          3       102.3          13.0       34.3       323.5          55.5
clock_west_0           1       88.9           10.1       29.4       363.1          53.4
clock_west_1           1       87.7           12.2       29.8       405.1          57.5
clock_west_2           1       88.3           15.2       31.3       451.6          63.2
clock_repeater27948    2       58.3           18.5       36.4       506.6          113.1
clock_west_3           1       58.0           17.6       33.6       557.7          105.7
clock_west_4           1       114.6          17.5       29.1       604.4          48.9
clock_east_0           1       87.4           10.5       30.2       364.2          55.8
clock_east_1           1       86.9           12.1       30.0       406.3          58.1
clock_east_2           2       87.6           10.3       29.0       445.6          53.9
clock_east_3           1       113.5          15.8       32.1       493.6          50.7
clock_east_4           1       113.0          12.0       26.5       532.1          40.9
=====================  ======  =============  =========  =========  =============  ===============

Below the trunk at the slow corner
----------------------------------

Consecutive delay cells (BUFx4_ASAP7_75t_L, fanout 1) stand as one row with their sums. Cells are the
L flavour unless marked, and the um column is the distance from the previous stage.

The earliest partition pin, ``u_lane0/clk``:

========================  =======  ======  ====  =========  =========  ============
Stage                     Cell     Fanout  um    Wire (ps)  Cell (ps)  Arrival (ps)
========================  =======  ======  ====  =========  =========  ============
after ``clock_west_4``                                                 604.4
4 delay cells             BUFx4    1       3.7   0.2        99.7       704.4
``clock_branch_u_lane0``  BUFx12f  4       0.7   0.2        20.6       725.2
6 delay cells             BUFx4    1       11.4  2.2        150.7      878.2
``clock_buffer_u_lane0``  BUFx12f  1       0.6   0.2        18.7       897.2
``u_lane0/clk``                            2.1   0.5                   897.7
========================  =======  ======  ====  =========  =========  ============

The latest partition pin, ``u_lane1/clk``:

=============================  =======  ======  ====  =========  =========  ============
Stage                          Cell     Fanout  um    Wire (ps)  Cell (ps)  Arrival (ps)
=============================  =======  ======  ====  =========  =========  ============
after ``clock_repeater27948``                                               506.6
5 delay cells                  BUFx4    1       58.6  18.2       139.7      664.3
``clock_branch_u_lane1``       BUFx16f  1       0.4   0.2        22.5       687.0
``clock_repeater27949``        BUFx16f  4       59.4  7.3        29.7       724.0
6 delay cells                  BUFx4    1       56.1  13.0       160.8      897.9
``clock_buffer_u_lane1``       BUFx12f  1       0.7   0.2        18.8       916.9
``u_lane1/clk``                                 2.3   0.5                   917.4
=============================  =======  ======  ====  =========  =========  ============

The earliest top register, ``in_data[368]`` of ``g_port[1].u_steering``, a landing register on
lane 3's branch:

=========================  =================  ======  =====  =========  =========  ============
Stage                      Cell               Fanout  um     Wire (ps)  Cell (ps)  Arrival (ps)
=========================  =================  ======  =====  =========  =========  ============
after ``clock_east_4``                                                             532.1
6 delay cells              BUFx4              1       5.9    0.4        148.2      680.7
``clock_branch_u_lane3``   BUFx12f            4       0.6    0.2        20.4       701.3
9 delay cells              BUFx4              1       8.0    1.1        223.4      926.0
``clock_landing_u_lane3``  BUFx12f            1       0.2    0.1        21.7       947.7
tree level 0               BUFx16f            8       115.6  11.9       34.1       993.6
tree level 1               BUFx12f            3       4.9    2.0        23.3       1,018.9
tree leaf                  BUFx12f            2       2.8    1.0        22.6       1,042.5
clock gate copy            ICGx6p67DC (SLVT)  1       1.9    0.6        12.3       1,055.4
register clock pin                                    2.5    0.0                   1,055.5
=========================  =================  ======  =====  =========  =========  ============

The latest top register, ``spare_data[206]`` of ``g_output[0].u_output``, on lane 0's south
root:

========================  ==============  ======  =====  =========  =========  ============
Stage                     Cell            Fanout  um     Wire (ps)  Cell (ps)  Arrival (ps)
========================  ==============  ======  =====  =========  =========  ============
after ``clock_west_4``                                                         604.4
4 delay cells             BUFx4           1       3.7    0.2        99.7       704.4
``clock_branch_u_lane0``  BUFx12f         4       0.7    0.2        20.6       725.2
``wire12417``             BUFx16f         1       45.2   4.7        24.7       754.6
``clock_repeater27951``   BUFx16f         1       112.9  17.0       30.4       802.0
``wire12418``             BUFx6f (RVT)    1       54.3   4.3        31.2       837.5
``wire12419``             BUFx6f (RVT)    1       95.1   9.3        43.3       890.0
4 delay cells             BUFx4           1       113.2  9.9        111.2      1,011.2
``clock_south_u_lane0``   BUFx12f         1       0.6    0.2        18.0       1,029.5
tree level 0              BUFx16f         7       9.1    0.8        24.1       1,054.4
tree level 1              BUFx12f         5       9.8    4.7        22.7       1,081.9
tree leaf                 BUFx8           3       5.0    0.6        36.1       1,118.5
clock gate                ICGx8DC (SLVT)  8       5.0    1.8        16.6       1,136.9
register clock pin                                4.0    0.7                   1,137.6
========================  ==============  ======  =====  =========  =========  ============

Breakdown
---------

================================  ===========  ===========  ===========  ===========
Slow corner (ps)                  u_lane0 pin  u_lane1 pin  earliest     latest top
                                                            top reg.     register
================================  ===========  ===========  ===========  ===========
clock input and root              30.9         30.9         30.9         30.9
trunk                             573.5        475.7        501.3        573.5
balancing                         253.0        331.6        373.2        221.2
branch                            40.3         79.2         42.4         203.9
register tree                                                107.8        108.2
pin or register                   897.7        917.4        1,055.5      1,137.6
partition insertion (view)        221.5        221.5
partition registers               1,119.1      1,138.9
distance along the tree (um)      1,163        1,150        1,280        1,603
what the distance needs           521.5        515.3        573.6        718.7
root beyond the need              27.0         27.0         27.0         27.0
trunk beyond the need             64.3         43.8         -4.7         64.3
balancing beyond the need         246.2        280.2        367.0        168.8
branch beyond the need            38.7         51.1         42.0         65.5
register tree beyond the need                                50.5         93.4
================================  ===========  ===========  ===========  ===========

At the fast corner the earliest pin is the split partition's and the earliest top register is a
bracket band register on the split partition's north root:

================================  ===========  ===========  ===========  ===========
Fast corner (ps)                  u_split pin  u_lane1 pin  earliest     latest top
                                                            top reg.     register
================================  ===========  ===========  ===========  ===========
clock input and root              16.7         16.7         16.7         16.7
trunk                             208.5        336.7        208.5        407.8
balancing                         313.7        205.0        324.0        131.2
branch                            23.0         48.1         23.4         125.2
register tree                                                102.9        67.1
pin or register                   561.9        606.6        675.7        748.1
partition insertion (view)        124.1        139.0
partition registers               686.0        745.6
what the distance needs           218.9        365.2        286.3        515.9
balancing beyond the need         302.8        168.6        315.8        94.1
================================  ===========  ===========  ===========  ===========

Each branch at the slow corner, with the facing top registers' mean arrival and the delay cells ahead
of each knob of the balance:

=========  ========  ===============  ===========  ===========  ===========  ===========================
Branch     Pin (ps)  Registers (ps)   North (ps)   South (ps)   Landing      Delay cells ahead of branch,
                     pin + insertion                            (ps)         partition, north, south,
                                                                             landing
=========  ========  ===============  ===========  ===========  ===========  ===========================
u_lane0    897.7     1,119.1          1,113.5      1,136.0      1,072.3      4, 6, 8, 4, 8
u_lane1    917.4     1,138.9          1,113.1      1,131.2      1,093.2      5, 6, 6, 5, 6
u_split    903.4     1,107.7          1,104.8      1,109.5                   16, 5, 6, 4
u_lane2    898.1     1,119.6          1,112.9      1,119.7      1,081.6      12, 4, 5, 3, 6
u_lane3    898.0     1,119.5          1,096.3      1,121.2      1,057.8      6, 7, 10, 4, 9
=========  ========  ===============  ===========  ===========  ===========  ===========================

Where the time goes
-------------------

The tree is balanced to about 1,110 to 1,140 ps at the slow corner, and 155 delay cells (15.8 um2)
carry 221 to 373 ps of every path to a register. The wire itself needs about 515 ps to the partition
pins and 570 to 720 ps to the top's registers.

- Balancing only adds. The tree stage balanced on estimated wires, on which the south feeds came out
  about 70 ps slow, and put four to six cells ahead of every partition pin. The ECO round balanced
  again on the extracted wires by adding cells to the groups that were now early (three to five ahead
  of each south root, up to six ahead of the branch buffers). No cell came out, so each branch
  carries both rounds' cells, and the latest group sets the rest.
- The south feeds. Lane 0's south root is fed around its partition through four repeaters and 419 um
  of wire, about 185 ps, which is the trunk's rate. Its root, two tree levels, a leaf and a clock gate
  then take 126 ps. That is about 310 ps after the branch buffer against 241 ps for the partition's
  own registers (its clock buffer and insertion delay), so the south registers are the latest group
  of a far branch.
- The west arm. The ECO round split the 116 um step from ``clock_west_2`` to ``clock_west_3``, which
  also feeds lane 1's tap, with ``clock_repeater27948``. The two 58 um steps take 106 ps, 54 ps more
  than the rate, and the west arm ends 72 ps after the east arm (604.4 against 532.1 ps).
- The derates. Late less early arrival is 111.7 to 148.7 ps at the slow corner, 12.5 to 13.3% of the
  mean arrival. That is more than the 10% of the derates, because the early arrival also takes the
  faster transitions.

================================================  ==========  =========  =================
Derated arrival, slow corner                      Early (ps)  Late (ps)  Late - early (ps)
================================================  ==========  =========  =================
``u_lane0/clk``                                   830.9       942.5      111.7 (12.6%)
``u_lane1/clk``                                   850.3       963.3      113.0 (12.5%)
earliest top register                             973.7       1,108.3    134.6 (12.9%)
latest top register                               1,045.8     1,194.5    148.7 (13.3%)
================================================  ==========  =========  =================

The fast corner
---------------

The trunk's rate is 38.1 ps per 120 um, 0.71 of the slow figure, while a BUFx4 delay cell takes 14.1
ps against 24.3 ps, 0.58 of it. A branch that delay cells balance against wire at the slow corner
therefore runs early at the fast one. The split partition's pin, behind 21 delay cells, is 14.0 ps
ahead of lane 1's at the slow corner and 44.7 ps ahead at the fast corner (561.9 against 606.6 ps).
The latest register is 748.1 ps at the fast corner, and the derates put 67.0 to 97.6 ps (12.0 to
13.3%) between early and late.

Latency budget
--------------

The plan's section Clock tree and skew now carries the budget and its derivation (subsection
Latency budget). The far lanes' south registers set it, 73 ps after the lanes' own registers.

==================================================  ==========  ==========
Part                                                Slow (ps)   Fast (ps)
==================================================  ==========  ==========
clock input and root buffer                         31          17
trunk to the far lanes' taps, 1,129 um at the rate  506         358
branch buffer                                       21          11
partition clock buffer                              19          12
lane insertion delay (view)                         222         139
far lanes' registers, the floorplan's minimum       799         537
balancing ahead of the far lanes' pins              73          60
latest register (far lanes' south registers)        872         597
measured latest register                            1,139       748
==================================================  ==========  ==========

Rebuilding the tree to the budget would change these stages:

- The 155 delay cells come out and the branches are balanced again from none on the extracted wires.
  No cell then stands ahead of the far lanes' branch buffers or their south roots. About 73 ps stand
  ahead of the far partition pins, 102 ps ahead of the branch buffers of lanes 1 and 2, 236 ps ahead
  of the split partition's and about 190 ps ahead of the far north roots.
- ``clock_repeater27948`` goes, and the west arm takes lane 1's tap at a stage output, as the east
  arm takes lane 2's at ``clock_east_2``. That saves about 54 ps on the west arm.
- The south feeds and their repeaters stay, since they set the latest register.

The latest register would come 267 ps earlier at the slow corner and 151 ps at the fast one. At the
derates' 12.5% spread that is about 33 ps more setup at the slow corner and 19 ps more hold at the
fast one on every port path, which would cover the flat misses on port paths (-0.2 ps of setup and -5.4 ps
of hold) and for B0's 5 ps more hold uncertainty on the read-port inputs. The landing lead, 4% of
the latency, would shrink from 45 to 35 ps.

The risks:

- Skew across the hierarchy (limit 100 ps, 90.4 and 87.6 ps now). The shorter branches stay balanced
  by delay cells, which run early at the fast corner by about 0.13 of their slow delay: about 31 ps
  for the split partition and 13 ps for lanes 1 and 2. That is less than today's 30.7 ps of drift
  between the split partition's pin and lane 1's, but it must be measured at both corners.
- Skew inside a partition (limit 80 ps) does not change, since the partitions keep their views.
- Clock transition (limit 80 ps, worst 76.2 ps now at ``wire12422/A``). Without the delay cells the
  branch buffers drive their roots and clock buffer directly, as they did before the balance. The
  west arm's new step must hold lane 1's tap within the limit, as the 113 um steps of the east arm do.
- B0 keeps the clock tree as routed, so the rebuild is an A0 change that takes the closing rounds and
  sign-off again.

Boundary skew at the far lanes
------------------------------

For every register inside a far lane that a landing register reaches across the lane's pins, the
flat session takes the worst hold path from a landing register and the skew of its register pair. A
port channel's landing registers stand on the branches of both lanes beside it, and a lane takes
data from both. Lane 3's largest skew comes from lane 2's landing registers (44.3 ps, ``in_data[0]``
to ``write_data[0]``). ``make checks`` read 42.8 ps there, because it takes each end's worst hold
path from any register, and for ``write_data[0]`` that path starts at
``g_port[1].u_steering/spare_data[0]``, which is not a landing register.

=======  =============  ====  ============  ============  =============  ==============
Lane     Landing        Ends  Largest skew  Shift to      Worst hold,    Worst hold at
         registers of                       20 ps         A0 (ps)        B0, shifted
=======  =============  ====  ============  ============  =============  ==============
u_lane0  u_lane0        158   33.6          13.6          71.3           79.2
u_lane0  u_lane1        102   16.2          0             67.7           62.7
u_lane3  u_lane2        140   44.3          24.3          49.3           67.4
u_lane3  u_lane3        120   42.6          22.6          54.3           70.8
=======  =============  ====  ============  ============  =============  ==============

Hold across these boundaries has at least 49 ps in hand at A0, so the early landing clock costs
nothing there. What it buys is hold on the read-data inputs,
which the top's sign-off times from the port reference at the mean clock arrival. At the fast corner
one BUFx2 hold pad takes 14.3 ps (the mean of the design's 2,741) and 0.0729 um2:

=================  =========  =============  =================  =================
Landing registers  Lead (ps)  Input hold     Without the lead,  Without the lead,
                              as built (ps)  A0 (ends, pads)    B0 (ends, pads)
=================  =========  =============  =================  =================
u_lane0 (337)      45.2       +23.1          289, 319           330, 415
u_lane2 (278)      37.2       +10.3          255, 269           272, 360
u_lane3 (243)      45.2       +29.2          129, 134           210, 226
u_lane1 (184)      21.0       +3.3           168, 196           178, 267
=================  =========  =============  =================  =================

Lane 1's landing registers already miss B0 by 1.7 ps on 12 ends (12 pads) as built.

There are two ways forward:

- Meet 20 ps by mending hold at the inputs. The landing clocks of lanes 0, 2 and 3 move later by
  13.6, 24.3 and 22.6 ps. Their input hold is then +8.9, -15.2 and +5.4 ps at A0 and +3.9, -20.2 and
  +0.4 ps at B0. Only lane 2's registers need pads: 47 ends short by 104 ps in all, 48 pads (3.5 um2)
  at A0, and 153 ends short by 574 ps, 154 pads (11.2 um2) at B0. The pads go into port 1's channel,
  where the tree stage already found little room, and at B0 they count against the 4% of changes.
  The boundary hold into the far lanes rises to at least 62.7 ps at B0.
- Derive the budget again from the measured hold cost. Pairs launched by a landing register keep the
  lead, and their budget becomes the lead plus the balance tolerance, 45 + 6 ps, about 50 ps at the
  fast corner. Hold at these boundaries keeps at least 44 ps at B0, so no pad is needed at either
  stepping. The other facing registers keep 20 ps.

Not checked
-----------

- The budget's savings are estimates from the measured rates, not a rebuilt tree. The far north
  roots' tree is taken to be as deep as the south one.
- The insertion delay comes from the views and is not the partitions' own registers. Flat, the lanes'
  registers reach up to 1,131.4 ps at the slow corner (``make checks``), close to the view's 1,138.9.
- The pad counts assume one BUFx2 per 14.3 ps on each short end, with no placement or routing.
- The landing moves shift every register of a group alike. A group balanced to a new target would
  land within the balance's 6 ps tolerance of it.
