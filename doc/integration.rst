Devizes-MRG integration notes
=============================

Devizes-MRG is a hard block of 1,226.7 x 217.08 um in ASAP7, placed as a strip between the NoC bridge to the north and the block builder to the south. It takes two AXI4 read ports from the bridge, gives four record streams to the block builder and has a register port on the west edge. The ports and registers are specified in the interface note, and the floorplan, clocking and budgets in the plan. The height follows from the measured area of the partitions at their utilisation targets (plan, section Partition sizes), and the block grew from 205.5 um when the partitions were sized to their routed area. Its width grew from 1,224.1 um when the port channels were widened (plan, section Floorplan).

Pins
----

x is measured from the west edge of the block.

=====  ==============================================  ======  ================================
Side   Interface                                       Pins    Position
=====  ==============================================  ======  ================================
north  read port 0 (`axi0_`)                           584     x 231 to 277 um
north  read port 1 (`axi1_`)                           584     x 986 to 1,032 um
south  record stream 0 (`rec0_`)                       260     below lane 0, x 120 to 168 um
south  record stream 1 (`rec1_`)                       260     below lane 1, x 343 to 391 um
south  record stream 2 (`rec2_`)                       260     below lane 2, x 872 to 920 um
south  record stream 3 (`rec3_`)                       260     below lane 3, x 1,097 to 1,145 um
west   register port (`csr_`)                          75
west   `clk`, `reg_clk`, `rst_n`, `reg_rst_n`          4
west   `scan_en`, `test_mode`, `scan_in`, `scan_out`   18
east   none
=====  ==============================================  ======  ================================

Signal pins are on M5 and M7 on the north and south edges. The block routes on M1 to M7 and leaves M8 and above to the chip.

Clocks and resets
-----------------

`clk` (1.111 ns) is the clock of both read ports and all four record streams, shared with the bridge and the block builder. `reg_clk` (10 ns) clocks the register port and is asynchronous to `clk`. In `shift` and `capture` both run at 10 ns, with `scan_en` and `test_mode` driven by the chip's test control.

`rst_n` is the core reset and also the interface reset of both read ports and the four record streams. The bridge's read port logic and the block builder's stream inputs must be reset with it, so that no response of an earlier request arrives after it rises. `reg_rst_n` resets the register port alone and may come from the register host's own reset. Both are active low. They may be asserted asynchronously and at any time, and the block synchronises their release itself. Each reset stays low across at least one rising edge of its own clock (`clk` for `rst_n`, `reg_clk` for `reg_rst_n`), and `rst_n` rises synchronously to `clk`, as AXI4 requires of ARESETn.

Port budgets
------------

The budgets below are external delays in `func`, counted from the clock arrival at the register nearest the mean arrival over the block's top-level registers, those outside its partitions. The chip's clock tree must balance the neighbours' port registers to that arrival, which the block's Liberty views give as its clock insertion delay.

================  =============  =============  ==============================================
Interface         Max delay      Min delay      Meaning for the neighbour
================  =============  =============  ==============================================
read ports        500 ps         0              inputs valid at our pins 500 ps after the edge,
                                                outputs given 500 ps from our pins to its flops
record streams    445 ps         0              the same at 445 ps
register port     5 ns           0              the same at 5 ns, on `reg_clk`
================  =============  =============  ==============================================

A minimum delay of 0 means that each side meets its own hold with the other's data changing no earlier than the clock edge. Every port is driven by a register, or feeds one, through at most a buffer. `rec*_ready` and `axi*_arready` may also reach the load enable of their own interface's output register inside that budget. The block's timing views assume a BUFx4_ASAP7_75t_R driver and a 5 fF load on each port.

In `shift` and `capture` the test ports take budgets of their own, counted from the same arrival. `scan_en`, `test_mode` and `scan_in[6:0]` are inputs at 778 ps max and 0 min on `clk`, and `scan_out[6:0]` outputs at the same. `scan_in[7]` and `scan_out[7]` are timed on `reg_clk` at 7 ns. The capture mode times the fall of `scan_en` after the last shift edge as data at the 10 ns test period, at every scan flip-flop and clock gate, so the chip's test control must change `scan_en` no earlier than the `clk` edge and no later than 778 ps after it, and hold it until the next edge.

Power
-----

The block's power pins are VDD and VSS straps on M7, running north-south over the whole strip: a pair every 10.8 um and one more pair over the middle of each partition, 118 straps a rail. The chip's M8 straps must cross them with a via at every crossing, no more than 30 um apart along each M7 strap, which is how the block's IR drop was modelled (826 feed points a rail, listed in the top's sign-off configuration). Sign-off holds static drop to 2% at the top, from those crossings to the partitions' pins, and 1% inside each partition, both of the typical corner's 0.7 V at which it analyses power, and we also hold the sum below 3% of 0.63 V (18.9 mV). The chip's own drop above M8 comes on top of this. Each of the 48 SRAM macros is counted at the power its view gives plus 2 mW, about 4.5 mW, as sign-off counts it.

Stepping B0
-----------

B0 is an ECO on each level's routed A0 database (plan, section Stepping B0). It tightens two limits and keeps every other constraint of A0, the setup uncertainty, derates and port budgets included:

=================================  =======  =======
Limit                              A0       B0
=================================  =======  =======
hold uncertainty, every clock      5 ps     10 ps
max transition, data nets          160 ps   120 ps
max transition, clock paths        80 ps    80 ps
=================================  =======  =======

The ECO adds, resizes and moves standard cells and routes only their nets, at most 4% of a level's placed cells. The pins, the outline, the clock tree, the power grid, the macros and the taps stay as A0 routed them, so a chip floorplan, pin assignment and M8 grid made for A0 need no change for B0. In the clean-checkout build of run record signoff-06 B0 changed 6 of the lane's 36,235 placed cells, 3 of the split partition's 35,347 and 359 of the top's 58,861 (0.61%, mostly hold buffers at the far lanes' outputs into the top's output units, and 14 transition buffers), and every level passed the frozen layout check of outline, fixed instances, taps, pins and supply wiring (run records signoff-06 and engine-b0-02). The lane's B0 LEF abstract was byte-identical to A0's when first compared (``make handoff`` at commit 7d6e970).

Each revision has its own views, and the top of each revision is timed on the partition views of the same revision:

=========  ======================================  ==============================================
View       A0                                      B0
=========  ======================================  ==============================================
LEF        abstract of the routed A0 layout        the same abstract, since pins and outline stay
Liberty    timed with A0's constraints             timed with B0's constraints on the ECO's layout
netlist    routed A0 netlist                       A0's netlist with the ECO's cells, proved
                                                   equal to A0's by sign-off
SPEF       extracted from A0's layout              extracted again after the ECO
GDS        A0's layout                             the ECO's layout
SDC        A0's constraints                        A0's constraints with B0's two limits
=========  ======================================  ==============================================

For B0 the chip must:

- change the Liberty, netlists, SPEF, GDS and SDC of all three levels together, and keep the LEF
- time the block's interfaces with 10 ps of hold uncertainty on `clk` and `reg_clk`. The minimum budgets stay at 0, and the block meets its own side in its B0 views, so the neighbours' registers that face the block must meet hold at 10 ps on theirs
- hold the transition at every data input of the block to 120 ps at the slow corner, and keep each output's load within the B0 view's limits
- hold the block's clock pins to 80 ps itself. The Liberty views give a clock pin about the data limit (117 ps in B0), not the clock path's 80 ps

What the chip must provide
--------------------------

- Read slaves that return `rid` equal to `arid` and keep the order of responses that share an ID. Responses with different IDs may come back in any order.
- About 400 reads in flight on each port. The throughput target of 3.4 input records per cycle assumes 400 cycles of read latency with responses in issue order at one beat per cycle.
- Record base and fence table addresses aligned to 64 bytes. The register port stores no lower address bits.
- A fence table for every run, holding the 16-byte key of record 64b for every block b, four fences per 64-byte beat.
- Runs sorted by key ascending and sequence number descending. A job with unsorted runs or wrong fences still ends, but its output is not specified.
- `rst_n` shared with the bridge's read port logic and the block builder's stream inputs.
- The M8 straps and vias described under Power.
- For B0, hold met at 10 ps of uncertainty on the neighbours' side of every interface, and 120 ps of transition at the block's data inputs (see `Stepping B0`_).

Deliverables
------------

Each level (`mrg_lane`, `mrg_split` and `mrg_engine`) is delivered for stepping A0 and for stepping B0.

=========================  ==============================================================
View                       Contents
=========================  ==============================================================
RTL                        SystemVerilog of every level, the SRAM and clock gate
                           simulation models, and the top-level testbench
SDC                        per level and revision, for `func`, `shift` and `capture`
netlists                   synthesized per level, and routed per level and revision
LEF                        abstract of each partition and of the top
Liberty                    timing view of each level and revision at the slow (SS 0.63 V
                           100 C), typical (TT 0.7 V 25 C) and fast (FF 0.77 V 0 C)
                           corners
SPEF                       extracted parasitics per level and revision
GDS                        per level and revision, the top merged with its partitions
=========================  ==============================================================

The Makefile builds every view from a clean checkout. Netlists, SPEF and GDS are built, not committed.

Hand-off views
--------------

``make handoff`` gathers the routed views of every level and revision into ``build/handoff/``, one folder a revision and level (``a0/mrg_lane/`` to ``b0/mrg_engine/``). A0's views come from the level's build folder and B0's from its ``b0/`` folder, through the same rules.

=========  ===========================  ===================================================
Kind       File                         Source
=========  ===========================  ===================================================
GDS        ``LEVEL.gds``                the routed layout, the top's with its partitions'
                                        layouts merged in
LEF        ``LEVEL.lef``                the routed database
Liberty    ``LEVEL_CORNER.lib``         the routed database and its SPEF, one corner a
                                        session
netlist    ``LEVEL.v``                  the routed database
SPEF       ``LEVEL.spef``               OpenROAD's extraction of the routed DEF
SDC        ``LEVEL_MODE.sdc``           the level's constraints of that revision
=========  ===========================  ===================================================

The manifest, ``build/handoff/MANIFEST.rst``, lists every file with its level, revision, kind, corner or mode and SHA-256, and the run that built it as the commit of the checkout and the SHA-256 of the routed database that the file comes from. The target fails, and names each gap, when any view of any level and revision is missing or empty, so a hand-off is complete only when ``make handoff`` passes. Note the following about the views:

- The top's LEF abstract has one obstruction a layer over the whole outline on M1 to M7, with the pins inside it, so the chip routes over the block on M8 and above and reaches the M7 supply pins from M8. The partitions' abstracts close M1 to M6 in the same way.
- Each Liberty view is timed with the level's functional constraints without their driving cell, because the chip's own cells drive the ports. The A0 top is timed on the partition views that it was built on.
- The memories are characterised at the typical corner only, and the flow reads that model at every corner with the partitions' 10% derate, so the slow and fast Liberty of every level are estimates. The manifest marks them.
- The top's Liberty is written without the exceptions that its constraints give with ``-to`` or ``-through``, so its arcs may be tighter than the constraints there.
- The platform's extraction rules have one corner, so one SPEF per level and revision serves every corner.
- Each SDC is the level's own with the files that it sources written in. The port budgets still source the sign-off command's SDC procedures, which find the reference register of `Port budgets`_, so a timer that reads them needs that file too.
- The kit draws no memory, so every memory in the GDS is an empty cell under the memory's name.

What was not checked
--------------------

- ``make handoff`` in the checkout of run record signoff-06 wrote all 60 views of both revisions with ``0 missing``; each level's B0 LEF abstract is byte-identical to its A0 one.
- The sign-off verdicts of each level and revision are in the README's status (run record signoff-06).
- The top's LEF and Liberty and the lane's B0 LEF and Liberty were read back into OpenROAD without error at commit 7d6e970, and were not compared with the timing of the routed netlists behind them.
- No memory's own layout, and no timing model of a memory at the slow or fast corner, was available.
- No chip has read the views: the LEF abstract in a floorplan, the GDS merged with the memories' layouts, or the SDC in the chip's timing.
