Devizes-MRG integration notes
=============================

Devizes-MRG is a hard block of 1,224.1 x 217.08 um in ASAP7, placed as a strip between the NoC bridge to the north and the block builder to the south. It takes two AXI4 read ports from the bridge, gives four record streams to the block builder and has a register port on the west edge. The ports and registers are specified in the interface note, and the floorplan, clocking and budgets in the plan. The height follows from the measured area of the partitions at their utilisation targets (plan, section Partition sizes), and the block grew from 205.5 um when the partitions were sized to their routed area. The width and the pin positions below did not change with it.

Pins
----

x is measured from the west edge of the block.

=====  ==============================================  ======  ================================
Side   Interface                                       Pins    Position
=====  ==============================================  ======  ================================
north  read port 0 (`axi0_`)                           584     x 231 to 279 um
north  read port 1 (`axi1_`)                           584     x 983 to 1,031 um
south  record stream 0 (`rec0_`)                       260     below lane 0, x 40 to 243 um
south  record stream 1 (`rec1_`)                       260     below lane 1, x 267 to 470 um
south  record stream 2 (`rec2_`)                       260     below lane 2, x 792 to 995 um
south  record stream 3 (`rec3_`)                       260     below lane 3, x 1,019 to 1,222 um
west   register port (`csr_`)                          75
west   `clk`, `reg_clk`, `rst_n`, `reg_rst_n`          4
west   `scan_en`, `test_mode`, `scan_in`, `scan_out`   18
east   none
=====  ==============================================  ======  ================================

Signal pins are on M5 and M7 on the north and south edges. The block routes on M1 to M7 and leaves M8 and above to the chip.

Clocks and resets
-----------------

`clk` (1.111 ns) is the clock of both read ports and all four record streams, shared with the bridge and the block builder. `reg_clk` (10 ns) clocks the register port and is asynchronous to `clk`. In `shift` and `capture` both run at 10 ns, with `scan_en` and `test_mode` driven by the chip's test control.

`rst_n` is the core reset and also the interface reset of both read ports and the four record streams. The bridge's read port logic and the block builder's stream inputs must be reset with it, so that no response of an earlier request arrives after it rises. `reg_rst_n` resets the register port alone and may come from the register host's own reset. Both are active low. They may be asserted asynchronously and at any time, and the block synchronises their release itself.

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

Power
-----

The block's power pins are VDD and VSS straps on M7, running north-south over the whole strip: a pair every 10.8 um and one more pair over the middle of each partition, 118 straps a rail. The chip's M8 straps must cross them with a via at every crossing, no more than 30 um apart along each M7 strap, which is how the block's IR drop was modelled (826 feed points a rail, listed in the top's sign-off configuration). Sign-off holds static drop to 2% at the top, from those crossings to the partitions' pins, and 1% inside each partition, both of the typical corner's 0.7 V at which it analyses power, and we also hold the sum below 3% of 0.63 V (18.9 mV). The chip's own drop above M8 comes on top of this. Each of the 48 SRAM macros is counted at the power its view gives plus 2 mW, about 4.5 mW, as sign-off counts it.

What the chip must provide
--------------------------

- Read slaves that return `rid` equal to `arid` and keep the order of responses that share an ID. Responses with different IDs may come back in any order.
- About 400 reads in flight on each port. The throughput target of 3.4 input records per cycle assumes 400 cycles of read latency with responses in issue order at one beat per cycle.
- Record base and fence table addresses aligned to 64 bytes. The register port stores no lower address bits.
- A fence table for every run, holding the 16-byte key of record 64b for every block b, four fences per 64-byte beat.
- Runs sorted by key ascending and sequence number descending. A job with unsorted runs or wrong fences still ends, but its output is not specified.
- `rst_n` shared with the bridge's read port logic and the block builder's stream inputs.
- The M8 straps and vias described under Power.

Deliverables
------------

Each level (`mrg_lane`, `mrg_split` and `mrg_engine`) is delivered for stepping A0 and for stepping B0. B0 is an ECO on the routed A0 database, and its hand-off gives the number of instances changed at each level.

=========================  ==============================================================
View                       Contents
=========================  ==============================================================
RTL                        SystemVerilog of every level, the SRAM and clock gate
                           simulation models, and the top-level testbench
SDC                        per level, for `func`, `shift` and `capture`
netlists                   synthesized and routed, per level
LEF                        abstract of each partition and of the top
Liberty                    timing view of each partition and of the top, per corner
                           (SS 0.63 V 100 C, and the fast corner)
SPEF                       extracted parasitics per level and corner
GDS                        per level, and the top merged with its partitions
=========================  ==============================================================

The Makefile builds every view from a clean checkout. Netlists, SPEF and GDS are built, not committed.
