Devizes-MRG plan
================

Devizes-MRG merges up to eight sorted runs of 32-byte records into one sorted run, newest version first. It runs at 900 MHz in ASAP7 at the slow corner (SS, 0.63 V, 100 C) and was planned at about 119,000 cells and 48 SRAM macros, which the size section compares with the measured counts. The runs are read through two 512-bit AXI4 read ports, and the merged run leaves on four 256-bit record streams, one segment per stream and round. Software sets up and starts a job through a request/acknowledge register port. Everything seen at the ports and registers is specified in the interface note, which this plan does not repeat.

We build the engine in three levels:

- four identical lane partitions (`mrg_lane`, instances `u_lane0` to `u_lane3`), each merging its share of a round into one segment
- the split partition (`mrg_split`, instance `u_split`), which finds the lane boundaries of every round
- the top (`mrg_engine`), which fetches the runs, steers read data into the partitions, reconciles keys across lane boundaries and drives the ports.

A job flows through them as follows.

1. The top reads every run's fence table (the key of each 64-record block) into the split partition's fence memories.
2. Output is produced in rounds of 16,384 input records. While round n merges, the split partition finds the four boundaries of round n+1, first over the fences and then over the records of the blocks that bracket each run's position.
3. Two consecutive boundaries give one lane its segment as a start index and a record count for every run. The top turns these into fetch ranges, sends the lane its counts as a descriptor, and keeps the boundary's straddle flag.
4. The two fetch schedulers stream the ranges into the lanes' run buffers. Port 0 serves lanes 0 and 1 and runs 0 to 3 of the split partition, and port 1 serves lanes 2 and 3 and runs 4 to 7.
5. Each lane merges its eight ranges into one segment. The top's output stage removes a shadowed first record and passes the segment to its record stream.

A lane starts its next segment as soon as it has the counts, so the lanes need not finish a round together. Segments are ordered lane 0 to lane 3 within a round, and round by round.

Records and order
-----------------

The record layout is given in the interface note. We order records by three fields: key ascending (128 bits, byte 0 most significant), then sequence number descending (56 bits), then run index ascending. Type and value handle are carried and never compared.

Each merge node compares the 184-bit order value, the key followed by the inverted sequence number (`record_order` in `mrg_pkg`). On equality it takes its lower input. The lower input of every node is fed by the lower-indexed runs, so the tree breaks ties by run index without carrying it. Two records of one run never meet in a node, because a run presents one head at a time.

The split search has no such positional order. It compares 187 bits, the 184-bit order value followed by the 3-bit run index. Records of one run keep their run order, so position needs no comparison.

Of the records that share a key only the first in input order is emitted. The others are shadowed and dropped. Tombstones are records like any other.

Jobs and rounds
---------------

A job has up to eight runs of at most 16,384 records each, so N is at most 131,072 records and R at most 8 rounds. Rounds, the last round's size M(n) and the four shares of each round are defined in the interface note (section Jobs and rounds). Every round but the last has M = 16,384 and gives each lane 4,096 input records. The last round takes the remainder, and its shares differ by at most one record.

=======  ==  ======  ============================  ====================================
N        R   Last M  Last round's shares           Note
=======  ==  ======  ============================  ====================================
131,072  8   16,384  4,096 each                    throughput workload
39,999   3   7,231   1,807, 1,808, 1,808, 1,808    39,999 - 2 x 16,384 = 7,231
32,768   2   16,384  4,096 each                    an exact multiple gives a full round
3        1   3       0, 1, 1, 1                    stream 0 carries an empty segment
0        1   0       0 each                        four empty segments
=======  ==  ======  ============================  ====================================

The shares of the second row follow from floor(k x 7,231 / 4) for k = 1 to 4, which gives the boundaries 1,807, 3,615, 5,423 and 7,231 within the round.

Segments and shadowed records
-----------------------------

Every stream carries exactly one segment per round. A non-empty segment has one record per transfer and `last` on its final record. A segment without records is a single transfer with `last` and `empty` high and zero data.

Shadowed records are removed at two points:

- Within a lane. The lane's drop stage compares each record's key with the key of the record before it in the same segment and drops the record when they are equal. The first record of a segment always passes, because the lane does not see the segment before it.
- Across a lane boundary. The split partition reports, for each boundary, whether the record just below and the record just above it share a key (`bound_straddle`). The output stage drops the first record of a segment whose starting boundary straddles a key. The lane has already removed that key's later versions, so the top drops at most one record per segment. When that record was the segment's only one, the output stage closes the segment with a single `last` and `empty` transfer.

The starting boundary of stream 0 in round n+1 is the fourth boundary of round n, so the same rule covers round edges. The job's first boundary, at rank 0, never straddles. A key with more than 4,096 versions can fill a whole segment. The lane then emits that key once, the output stage drops it, and the segment leaves empty. The next segment's starting boundary straddles as well and is handled in the same way. An empty segment has no first record to drop, and the segment after it, whose starting boundary is at the same rank, drops its own.

.. include:: search.rst

Units
-----

Lane:

- Run buffer control. Eight circular 64-record buffers, one single-port SRAM each. Writes from the top have priority over reads, reads refill the leaves, and every freed slot returns a credit to the top.
- Leaves. A head and a next register for each run, so that one run can win on consecutive cycles. An exhausted run presents an end marker.
- Merge tree. FAN_IN - 1 two-input nodes in log2(FAN_IN) levels (7 nodes in 3 levels at FAN_IN = 8). Each node compares 184 bits and selects in one cycle, and a two-entry buffer on each node output keeps `ready` registered.
- Drop and output. Drops shadowed versions within the segment, marks the segment end and registers the output.
- Descriptor. Per-run counts of the current and the next segment.

Split partition:

- Fence store. Eight 256x128 SRAMs, one per run, written at job start.
- Fence search. The co-rank search over the fences for each boundary.
- Bracket store and record search. Eight 64x256 SRAMs, each holding one bracketing block of its run, and the exact search on key, inverted sequence and run index, repeated until every position is exact. It also finds the straddling key.
- Boundary output. Boundaries to the top over a narrow bus, and the bracketing block fetch requests.

Top:

- Register port on `reg_clk`, with the job registers, status and the crossings to `clk`.
- Job controller. Sequences the fence load and the rounds, turns boundaries into descriptors and fetch ranges, and ends the job. It asks the split partition for one boundary at a time, the lowest that a lane still needs, and keeps them in a store of five entries. Every active lane's opening boundary is kept, and so is its closing one while the lane has room for a segment. A lane without room has its closing boundary fetched ahead only into an empty entry or one that no lane will need again, and that entry gives way to a kept boundary. A lane that cannot send holds at most one kept entry, so when all five are kept some lane can send and free its own. A held stream therefore stops neither the search nor the other streams, and a boundary that a lagging lane needs after its entry went to another is searched again. A segment goes to its lane while the lane has fewer than two segments sent and not yet emitted, which bounds the lane's two descriptors, the fetch scheduler's two segment slots per lane and the output stage's two straddle flags.
- Fetch schedulers, one per read port. A credit counter per run buffer, one single-beat read per cycle, and an ID per destination.
- Read steering, one per read port. A landing FIFO of at least two beats, `rready` from a register, and serialisation of beats into records for the lanes and the split partition.
- Output stages, one per stream. The straddling-key drop, `last` and `empty`, and a skid buffer at the stream port.
- Band registers. Register stages on the north band's long paths (split write paths, descriptor buses).

Sizes
-----

The estimates count the cells of the synthesized netlist.

=========  ===========================  ==========  ==========================
Level      Unit                         Copies      Cells, estimate
=========  ===========================  ==========  ==========================
lane       run buffer control           1           1,500
lane       leaves                       1           5,500
lane       merge tree                   1           12,000
lane       drop and output              1           1,800
lane       descriptor                   1           800
lane       total                                    21,600
split      fence store                  1           500
split      fence search                 1           5,000
split      bracket store and search     1           8,500
split      boundary output              1           3,500
split      total                                    17,500
top        register port                1           1,500
top        job controller               1           2,000
top        fetch scheduler              2           3,000 for both
top        read steering                2           4,600 for both
top        output stage                 4           2,800 for all four
top        band registers               1           800
top        total                                    14,700
engine     4 lanes, split and top                   118,600
=========  ===========================  ==========  ==========================

The engine total is 4 x 21,600 + 17,500 + 14,700 = 118,600 cells, against 4 x 22,000 + 18,000 + 13,000 = 119,000 in the statement of work. The top is 1,700 cells above its share, which the landing FIFOs and the band registers account for. The lane and the split partition stay below theirs.

FAN_IN (accepted 6 to 8) moves size most. It sets the number of runs, run buffers, fence and bracket memories and merge nodes. The sizing rule sets it after the first synthesis to the value that comes nearest the planned size while the block still takes in 3.4 records per cycle on the throughput workload. That value is 8 (section Choice of FAN_IN).

Measured sizes
~~~~~~~~~~~~~~

The first synthesis of the whole design, at FAN_IN = 8 and the slow corner, gave the counts below (synthesis unit report, RTL of commit f6cd62c for the top and of the first partition landings for the lanes and the split partition). Cells are those of the netlist, buffers and inverters included. A module's count includes the modules inside it, and the cells that synthesis leaves at a level's own boundary (the lane's 1,129 clock gates among them) are counted only in the level's total.

=========  ===========================  ======  ===========  ===========
Level      Unit                         Copies  Cells each   Cells
=========  ===========================  ======  ===========  ===========
lane       run buffer control           1       1,401        1,401
lane       leaves                       8       1,186        9,495
lane       merge tree (7 nodes)         1       12,095       12,095
lane       drop and output              1       1,804        1,804
lane       descriptor                   1       324          324
lane       total                                             27,828
split      fence store                  1       1,256        1,256
split      fence search                 1       1,720        1,720
split      bracket store                1       2,170        2,170
split      record search                1       5,735        5,735
split      bounds                       1       4,534        4,534
split      boundary output              1       762          762
split      total                                             21,341
top        register port                1       2,533        2,533
top        job controller               1       957          957
top        fetch scheduler              2       9,239        18,479
top        read steering                2       1,524        3,048
top        output stage                 4       1,164        4,657
top        band and descriptor stages   19                   2,500
top        total                                             37,986
engine     4 lanes, split and top                            170,639
=========  ===========================  ======  ===========  ===========

The engine comes to 170,639 cells against the plan's 118,600, 44% over. Registers dominate: a lane holds 9,309 flip-flops, mostly 256-bit record registers (a head and a next per run, two entries per node), and the only scan flip-flop of the library has an inverted output alone, so most registers carry an inverter as well. The top's fetch schedulers keep per-run range state for sixteen run buffers, which the plan's estimate of 1,500 cells each did not allow for.

Choice of FAN_IN
~~~~~~~~~~~~~~~~

At 170,639 cells the engine stood 44% over plan, and FAN_IN was the one parameter left that moves size. Scaling the units that grow with the run count gave about 151,000 cells at FAN_IN = 7 and 133,000 at FAN_IN = 6.

FAN_IN = 6 comes nearest the planned size but cannot hold the throughput target, because six runs per lane ask more of each run buffer than it delivers (section Throughput and buffer depths). We therefore built the RTL for any FAN_IN from 6 to 8 and tried FAN_IN = 7. The run count splits between the read ports by run index bit 2, so port 0 keeps runs 0 to 3 and port 1 takes runs 4 to 6. The merge tree keeps its eight leaf slots and builds no node over the empty one, so leaf 6 meets the second level directly.

The trial synthesis at FAN_IN = 7 (run record synth-02) gave the counts below, beside the same RTL at FAN_IN = 8:

=========  ===========================  ==============  ==============
Level      Unit                         FAN_IN = 8      FAN_IN = 7
=========  ===========================  ==============  ==============
lane       run buffer control           1,401           1,312
lane       leaves                       8 x 1,186       7 x 1,186
lane       merge tree                   12,095          10,182
lane       drop and output              1,804           1,797
lane       descriptor                   324             291
lane       total                        27,828          24,534
split      fence store                  1,276           1,077
split      fence search                 1,765           1,566
split      bracket store                2,156           1,802
split      record search                5,817           5,695
split      bounds                       4,801           4,277
split      boundary output              778             711
split      total                        21,776          19,843
top        register port                3,560           3,162
top        job controller               1,023           931
top        fetch scheduler              2 x 8,972       2 x 7,856
top        read steering                2 x 1,532       2 x 1,521
top        output stage                 4 x 1,162       4 x 1,162
top        band and descriptor stages   2,246           2,207
top        total                        37,102          34,270
engine     4 lanes, split and top       170,190         152,249
=========  ===========================  ==============  ==============

Seven runs save 17,941 cells, 10.5% of the engine, and leave it 28% over the planned 118,600 against 44% at eight. The lane and the split partition come within 1% and 6% of the scaled estimates. A trial floorplan at seven runs placed both partitions 164.16 um tall at 49% and 51% before the clock tree, 19.4 um lower than eight runs need (section Partition sizes).

The throughput target does not hold at FAN_IN = 7. On the seven-run workload (record i of run r has key 7i + r) the testbench measures 2.288 input records per cycle over rounds 1 to 5, against 3.4, so FAN_IN = 7 misses the target (run record workload-01, ``make workload-trial``). The run buffers are not the cause, since each run needs only 3.4 / 28 = 0.121 records per cycle. The boundary search is. With eight runs every lane boundary of the workload falls on a block edge of every run, and one record pass places it (section Boundary search). With seven runs the co-ranks at rank 4,096k are no longer multiples of 64 (about 4,096k / 7), so the boundaries fall inside blocks. The search model then needs 6 to 12 fence probes per boundary instead of 5 and up to 12 record probes instead of 1, and about one boundary per round takes a second pass with a block fetch of its own. A round of the workload takes 6,484 to 8,228 cycles in the engine testbench, and its four boundaries 6,500 to 8,400 in the search model (rounds 1 to 5), against the 4,820 cycles that 3.4 records per cycle allow, so the lanes wait for boundaries. The split partition searches a boundary only when the job controller asks for it, and the request's round trip adds about 8 cycles to each boundary while the lanes wait.

FAN_IN = 8 is therefore the only accepted value that holds the target, and the design keeps eight runs and 48 macros (design review, DR-17 and DR-20). The units keep their support for an odd FAN_IN. At FAN_IN = 8 that support costs 435 cells in the split partition and 157 at the top, against the same levels before it was added. The lane is unchanged.

The size limits of the sign-off configuration (1.5 times the locked planned size of each level, buffers and ties aside) are met at FAN_IN = 8: lane 27,900 cells against 66,000, split 21,249 against 54,000 and top 38,357 against 39,000 (27,906, 21,255 and 38,405 with buffers and ties).

Memories
--------

=====================  ===============  ==================  =====  ==============  ===============
Use                    Macro            Wrapper             Count  Size (um)       Area each (um2)
=====================  ===============  ==================  =====  ==============  ===============
run buffer             fakeram7_64x256  `mrg_sram_64x256`   32     33.25 x 46.8    1,556.1
bracketing block       fakeram7_64x256  `mrg_sram_64x256`   8      33.25 x 46.8    1,556.1
fence keys             fakeram_256x128  `mrg_sram_256x128`  8      16.72 x 84.0    1,404.5
=====================  ===============  ==================  =====  ==============  ===============

Each lane holds one run buffer per run (8 x 1,556.1 = 12,449 um2). The split partition holds one bracket memory and one fence memory per run (12,449 + 8 x 1,404.5 = 23,685 um2). At FAN_IN = 8 that makes 4 x 8 + 8 + 8 = 48 macros.

Every SRAM is reached only through its wrapper. Read data is valid in the cycle after the read and is captured into a register at once. The PDK ships only a black box for fakeram7_64x256, so we keep our own simulation models of both macros in `sim/`. In those models a write also returns the old word, which the design never uses.

The macros' Liberty views are characterised at the typical corner only (0.7 V, 25 C). Sign-off derates them by 10%, and every figure that rests on them is an estimate. All signal pins of both macros sit on the west edge on M4 (521 on fakeram7_64x256, 267 on fakeram_256x128).

Partition interfaces
--------------------

Every partition port is driven by a register or feeds a register, through at most a buffer, except that a ready input may also drive the load enable of its own interface's output register. Each partition takes `clk` and the raw `rst_n`, synchronises the reset itself, and may leave reset one cycle before or after the top. FAN_IN is 8 in the widths below.

Lane
~~~~

=================  =====  ===  =====================================================================
Port               Width  Dir  Use
=================  =====  ===  =====================================================================
`wr_valid`         1      in   a record for a run buffer
`wr_run`           3      in   its run
`wr_data`          256    in   the record
`credit`           8      out  bit r: one record slot of run r's buffer freed in this cycle
`desc_valid`       1      in   a segment descriptor
`desc_ready`       1      out  the lane can take a descriptor
`desc_count`       104    in   bits [13r+12:13r]: records of run r in the segment, 0 to 4,096
`out_valid`        1      out  a record stream transfer
`out_ready`        1      in
`out_data`         256    out
`out_last`         1      out  last transfer of the segment
`out_empty`        1      out  the segment has no record (with `out_last`)
=================  =====  ===  =====================================================================

Each run buffer holds 64 records. The top holds 64 credits for each run buffer after reset, spends one for each record that it writes and gets one back for each `credit` bit. It writes a run's records in run order, and a segment's records of a run directly after those of the run's previous segment. A write takes at most one record per cycle and is never refused.

A descriptor is taken when `desc_valid` and `desc_ready` are both high. The lane holds the descriptors of the current and the next segment, so the top can send a segment's descriptor before or after its records. The lane merges the segment's records of all eight runs in input order, drops every record whose key equals the key of the record before it in the same segment, and emits the rest on the output with `out_last` on the final one. A segment whose counts are all zero gives one transfer with `out_last` and `out_empty`. The output follows the record stream rules of the interface note.

Split partition
~~~~~~~~~~~~~~~

=====================  =====  ===  ================================================================
Port                   Width  Dir  Use
=====================  =====  ===  ================================================================
`job_start`            1      in   one-cycle pulse at the start of a job
`length_valid`         1      in   a run length of the job, written before `job_start`
`length_run`           3      in   the run r
`length_value`         15     in   L(r), 0 to 16,384, zero for unused runs
`request_valid`        1      in   one-cycle pulse asking for one boundary
`request_index`        5      in   boundary 4n + k - 1: round n in bits [4:2], k - 1 in bits [1:0]
`wr0_valid`            1      in   a write from read port 0, for runs 0 to 3
`wr0_fence`            1      in   1: a fence, 0: a record of a bracketing block
`wr0_run`              2      in   run within the half (run = `wr0_run` for port 0)
`wr0_address`          8      in   fence index 0 to 255, or record index 0 to 63 in the block
`wr0_data`             256    in   the record, or the fence key in bits [127:0]
`wr1_*`                       in   the same from read port 1, for runs 4 to 7 (run = 4 + `wr1_run`)
`fetch_valid`          1      out  a request to load a bracketing block
`fetch_ready`          1      in
`fetch_run`            3      out
`fetch_block`          8      out  block b: records 64b to 64b+63 of the run, or to its end
`bound_valid`          1      out  a boundary
`bound_ready`          1      in
`bound_corank`         128    out  bits [16r+14:16r]: records of run r below the boundary, with bit 16r+15 at 0
`bound_straddle`       1      out  the records on either side of the boundary share a key
`bound_error`          1      out  the search ended without exact positions, which were forced
=====================  =====  ===  ================================================================

After `job_start` the top writes every fence of every run: run r has ceil(L(r)/64) fences, fence b being the key of record 64b. The split counts them and starts searching when all have arrived. For a fetch request the top writes the records of that block at addresses 0 upwards, and the split counts them to know when the block is loaded. The split never has two requests of one run outstanding. Writes are never refused.

A job of R rounds has 4R boundaries: for each round n and k = 1 to 4, the boundary at input rank 16,384n + floor(k M(n) / 4), as defined in the interface note. The last is at rank N, with the run lengths as co-ranks. The split answers each request with one boundary, and the top sends the next request only after it has taken the last result. The search itself always runs in job order, one boundary from the one before (section Boundary search). A request past the next boundary searches those between and passes them over, and one for a boundary already passed starts again from the first. A request may come at any time after `job_start`, and the split holds it until the lengths are summed. The lengths of a job are all written before its `job_start` and hold until the next job's are written. A boundary's co-ranks are the numbers of records of each run whose input rank is below the boundary's rank. `bound_straddle` is 1 when both the record just below and the record just above the boundary exist and have the same key.

Clocks, resets and modes
------------------------

The core runs on `clk` and the register port on `reg_clk`, which is asynchronous to it. Both enter on the west edge. The partitions take `clk` only.

=========  ==========================  ===========  ===========
Mode       `scan_en`, `test_mode`      `clk`        `reg_clk`
=========  ==========================  ===========  ===========
`func`     0, 0                        1.111 ns     10 ns
`shift`    1, 1                        10 ns        10 ns
`capture`  0, 1                        10 ns        10 ns
=========  ==========================  ===========  ===========

In `capture` the constraints leave `scan_en` free, so that its fall after the last shift edge is timed as data at the test period, setup and hold, at every scan flip-flop and clock gate, with the test ports' budgets of the integration notes (section Port budgets).

Signals between the two clocks cross only through `mrg_sync` (level and toggle signals) and `mrg_reset_sync`. A multi-bit value, such as the job registers copied at START, crosses only while its source is held stable.

Resets
~~~~~~

`rst_n` is the core reset and `reg_rst_n` the register port reset. Both are active low, asserted asynchronously and released through a synchroniser. ASAP7 has no scan flop with an asynchronous reset, so every register uses a synchronous reset from its region's synchroniser. Data registers covered by a valid bit carry no reset. Only the synchronisers' own flops are reset asynchronously. They stay off the scan chains, and in `test_mode` the raw reset bypasses them so that capture controls the reset.

Every region has its own synchroniser on the raw reset, so that assertion reaches all regions at once:

========================  =========  ===========  =============
Region                    Clock      Reset        Synchronisers
========================  =========  ===========  =============
west region               `reg_clk`  `reg_rst_n`  1
west region               `clk`      `rst_n`      1
port channels 0 and 1     `clk`      `rst_n`      2
north and south bands     `clk`      `rst_n`      2
lanes and split           `clk`      `rst_n`      5, inside each partition
========================  =========  ===========  =============

Release can fall on different edges in different regions, because the raw reset reaches them at different times. Logic between two regions must therefore tolerate a neighbour leaving reset one cycle earlier or later. No port accepts a transfer while the logic behind it is in reset.

Each reset can be asserted alone. The outcomes seen at the ports are tabled in the interface note (section Resets).

- `rst_n` alone abandons the job. It is also the interface reset of both read ports and of the four record streams, and the NoC bridge and the block builder are reset with it. No beat of the abandoned job can therefore arrive after the reset ends, and a new job may reuse every buffer ID at once. The job registers on the `reg_clk` side keep their values.
- `reg_rst_n` alone clears the register port, the job registers and the status. A running job continues with the values copied at its START.

Read errors
~~~~~~~~~~~

A read response other than OKAY is landed as data, so the credits stay whole and every segment is still produced. The first failing address, in order of arrival, is latched and the job runs to its end, where READ_ERROR is set with DONE. When the failed beat held fences or bracketing-block records, the search may be unable to place a boundary exactly. It then stops on its own limit, forces the positions and sets SEARCH_ERROR (section Boundary search, and design review, DR-14).

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Scan is muxed-D with SDFH flops, which have a QN output only, so every chain inverts from stage to stage. Shift runs at 10 ns on both clocks.

==============  ======  =========================  =============================================
Level           Chains  Ports                      Contents
==============  ======  =========================  =============================================
lane, split     4 each  `scan_in[3:0]`,            the partition's own flops
                        `scan_out[3:0]`
top, `clk`      7       `scan_in[6:0]`,            the 20 partition chains and the top's `clk`
                        `scan_out[6:0]`            flops, stitched to near-equal length
top, `reg_clk`  1       `scan_in[7]`,              the `reg_clk` flops alone
                        `scan_out[7]`
==============  ======  =========================  =============================================

The lanes alone hold about 37,000 `clk` flops (4 x 9,309) against fewer than 1,500 `reg_clk` flops, so eight equal chains with the `reg_clk` flops on chains of their own cannot be built. We balance the seven `clk` chains and accept a short chain 7. No chain ends on the first stage of a synchroniser.

The RTL holds no clock gate. Registers are written with plain load enables, and synthesis turns an enable shared by eight bits or more into an ICGx1_ASAP7_75t_R gate where that pays. The scan stage of the flow ties every gate's test enable to `scan_en`, so every gate is open during shift. We dropped the planned `mrg_clock_gate` wrapper for this reason: a gate instantiated in the RTL races its own registers in the cycle-based simulator, and the inferred gates carry the same cell.

Floorplan
---------

The engine is a strip between the NoC bridge to the north and the block builder to the south, at about 6:1 as the neighbours set it. From west to east:

===================  ==========  ===================  ===============================================
Region               Width (um)  x (um)               Contents
===================  ==========  ===================  ===============================================
west region          37.6        0 to 37.6            register port, reset synchronisers, clock
                                                      entry, scan ports
lane 0, R0           203         37.6 to 240.6
port 0 channel       26.8        240.6 to 267.4       landing FIFO, serialisers, fetch scheduler 0
lane 1, MY           203         267.4 to 470.5       mirror of lane 0
plain channel        10          470.5 to 480.4
split partition      302         480.4 to 782.8
plain channel        10          782.8 to 792.7
lane 2, R0           203         792.7 to 995.8
port 1 channel       26.8        995.8 to 1,022.6     as port 0 channel, for read port 1
lane 3, MY           203         1,022.6 to 1,225.6
===================  ==========  ===================  ===============================================

All partitions have one height, which follows from their area (section Partition sizes). A north band of 20.25 um above them carries the clock trunk, the job controller, the descriptor buses and the split partition's write paths from each port channel across the neighbouring lane. A south band of 12 um below them holds the four output stages directly under their lanes, so that the record streams run straight south. The flow rounds the south band up to eight rows (12.96 um), adds the partitions, the north band and one row, and rounds the sum to the 0.27 um row pitch. The core lies 1.08 um inside the die on every side. With the first partitions, 172.08 um tall, this gave a die of 1,224.1 x 205.5 um, a ratio of 6.0. Of the 20.25 um north band, 19.35 um lies inside the core and takes cells.

The plan first gave the north band 14 um. With the top's buses narrowed as far as they go (job parameters sent one entry a cycle, segments one run a cycle, only key and sequence to the split partition), a 14 um band still left 3% of the top's routing cells over capacity, in the fetch schedulers, which fit neither their 24 um channel nor the band. Trial placements with bands of 16.2, 18.9 and 20.25 um showed 20.25 um as the smallest that routes (run record engine-10), and we took it. The strip stayed at 6:1, as the neighbours require. The two plain channels stay within the 12 um limit. The port channels and the west region hold top logic and are not plain channels.

The port channels were first 24 um wide and the west region 40 um. With a job controller that then kept every boundary of a job in flip-flops, the top's global route stopped with up to 43 gcell edges short of tracks, at the north end of each port channel, where the read port's data comes down from the north edge and the write paths leave for both lanes, and along the band over the split partition (run records repairs-01 and engine-36). Holding the register port to the west region, placing the top at a density of 0.55 and narrowing that table's read path brought that down to 5 edges. Widening each port channel by 2.592 um (six steps of the 0.432 um slot pitch) and narrowing the west region by as much then let the route finish. Only lanes 0 and 3 move, which keeps every partition's middle M7 pair clear of the grid's straps (section Power). The die grows to 1,226.7 x 217.08 um, 266,296 um2.

Port 0 serves lanes 0 and 1, and port 1 lanes 2 and 3, so each port's 512-bit data spans only its own pair of lanes. Lanes 1 and 3 are mirrored, so that every lane's write pins, on its east edge before mirroring, face its port channel.

Partition sizes
~~~~~~~~~~~~~~~

Utilisation is the area of standard cells, taps and macros over the partition's core, as OpenROAD reports it. The targets are 50% in the lanes and 52% in the split partition. The core lies 1.08 um inside the outline on every side. The widths of the outlines (203.04 um for a lane, 302.4 um for the split partition) fix the strip and the pins, so we keep them and derive the height from the area:

- core height = (macros + cells and taps) / utilisation / (width - 2 x 1.08 um)
- outline height = core height + 2 x 1.08 um.

The partitions stand in one row of the strip and share one height. It lies on the 2.16 um grid of the macro origins, and we take the lowest grid height at which both partitions come within a point of their targets.

The first outlines (203 x 172 and 302 x 172 um) rested on 5,000 um2 of cells in a lane and 3,300 um2 in the split partition. The routed partitions hold more (run table): lane-05 has 18,425 um2 at 54%, of which 5,976 um2 are cells and taps, and split-04 has 28,147 um2 at 55%, of which 4,462 um2 are cells and taps. For RTL freeze the outline is derived again from these areas:

=========  ============  ====================  ==========  ===========  ==========  ===========  ===========
Partition  Macros (um2)  Cells and taps (um2)  Area (um2)  Utilisation  Core (um2)  Core height  Outline
                                                                                    (um)         height (um)
=========  ============  ====================  ==========  ===========  ==========  ===========  ===========
lane       12,449        5,976                 18,425      50%          36,850      183.4        185.6
split      23,685        4,462                 28,147      52%          54,129      180.3        182.4
=========  ============  ====================  ==========  ===========  ==========  ===========  ===========

For a lane the core height is 36,850 / (203.04 - 2.16) = 183.4 um, and the outline 185.6 um. On the 2.16 um grid, 183.6 um puts the lane at 18,425 / (200.88 x 181.44) = 50.6% and the split partition at 51.7%, both within a point of their targets, while 181.44 um would put the lane at 51.2%. The partitions are therefore 183.6 um tall. Trial routes at that height measure 50.7% in the lane and 52.0% in the split partition.

The die then follows as in section Floorplan: 12.96 + 183.6 + 20.25 + 0.27 = 217.08 um, a die of 1,226.7 x 217.08 um with the wider port channels. That is a ratio of 5.7, against the 6:1 that the neighbours set (design review, DR-21).

The routed areas include the flow's own repair and hold buffers, and the outline of record holds once the partitions are signed off at 183.6 um.

Macro placement
~~~~~~~~~~~~~~~

Macros are placed only in R0, MY, MX or R180, with their pin edge facing a logic channel.

In a lane the eight run buffers stand in two rows of four. Their width is 4 x 33.25 = 133 um, which leaves 70 um of the 203 um for two vertical logic channels. Each channel has a column of MY macros on its west side and a column of R0 macros on its east side, so that four run buffers face it. The channel holds those four runs' leaves and first-level nodes. The rows take 2 x 46.8 = 93.6 um of the 183.6 um height, and the remaining 90 um holds the middle band between the rows, the output area at the south edge and the descriptor and credit area at the north edge. The second level and the root sit in the middle band, and the drop stage and the output registers at the south edge above the output pins.

In the split partition the north row holds the eight fence memories and two bracket memories (8 x 16.72 + 2 x 33.25 = 200.3 um), and the south row the other six bracket memories (6 x 33.25 = 199.5 um). Each row keeps about 100 um for pin channels. The fence memories are 84 um tall and the bracket memories 46.8 um, which leaves a middle band of 183.6 - 84 - 46.8 = 52.8 um. Runs 0 to 3 stay in the west half and runs 4 to 7 in the east half, with the search logic in the channels and the middle band. Putting all eight bracket memories in one row would leave 302 - 8 x 33.25 = 36 um, four channels of 9 um, each facing the 2 x 521 = 1,042 pins of two macros. On M3 (36 nm pitch) and M5 (48 nm) a 9 um channel holds 250 + 187 = 437 vertical tracks against about 790 nets, which is why the fence memories share the north row (design review, DR-10).

Pins
~~~~

=======  ==========================  ========  ==========================================
Side     Interface                   Pins      Placement
=======  ==========================  ========  ==========================================
north    read port 0 (`axi0_`)       584       about 48 um centred on port 0 channel,
                                               x 231 to 279
north    read port 1 (`axi1_`)       584       x 983 to 1,031
south    record stream k (`reck_`)   260 each  below lane k
west     register port (`csr_`)      75
west     clocks, resets, scan        22
=======  ==========================  ========  ==========================================

A read port has 61 address-channel and 523 data-channel signals, 584 in all. At two-track spacing on M5 (96 nm) and M7 (128 nm) a 24 um channel offers 250 + 187 = 437 pin places, which is too few, while 48 um offers 500 + 375 = 875. Each port's pins are therefore spread over about 48 um of the north edge, centred on its channel (design review, DR-11). A record stream has 260 signals below a 203 um lane and needs no such care.

A lane's write and credit pins sit on the edge facing its port channel, and its output pins on the south edge. The lanes' descriptor pins and the split partition's write, fetch and boundary pins sit on the north edge under the north band. Each partition's clock pin is at the centre of its north edge.

Routing layers and power
~~~~~~~~~~~~~~~~~~~~~~~~

The partitions route on M1 to M6 and the top on M1 to M7. The top can cross a partition only on M7, which runs north-south, so every east-west top path runs in the north or south band.

The partitions carry M1 and M2 rails and M5 and M6 straps, with macro grids over the SRAMs and their power pins on M6. The top adds M7 straps over the whole strip, a VDD and VSS pair every 10.8 um, joined to the partitions' M6 pins. A further pair runs over the middle of each partition, because the drop analysis draws a hardened partition's whole current at the middle of each of its M6 pins. The chip's M8 straps cross ours, and we model the feed at those crossings, every 30 um along each M7 strap.

Static IR drop is limited to under 3% per rail. Drops at the two levels add, so the sign-off limits share it as 1% inside each partition, from its M6 pins to its cells, and 2% at the top, from the M8 crossings to the partition pins. Sign-off analyses power and drop at the typical corner and takes these percentages of its supply, 0.7 V, so the shares are 7 mV and 14 mV. The statement of work names only the timing corner's 0.63 V, and 3% of that, 18.9 mV, is the stricter reading, so we also hold the sum of the measured drops of a partition and of the top below 18.9 mV. The sign-off command adds each SRAM's 2 mW to the power that the SRAM's view gives, about 2.5 mW, so a macro counts at about 4.5 mW and the 48 macros at about 220 mW, 2.25 times the statement's 96 mW. The grid is sized to that larger load.

Timing
------

The core period is 1.111 ns, with 33 ps of setup and 5 ps of hold uncertainty. Timing is signed off at the slow and the fast corner, with extracted parasitics and 5% OCV. That leaves 1,111 - 33 - 56 = 1,022 ps, about 1,020 ps, per cycle for logic and wire at the slow corner. We keep to about ten levels of wide logic per cycle.

RVT is the base flavour, and LVT and SLVT serve where speed needs them, with SLVT at most 28% of cells. Max transition is 160 ps on data nets and 80 ps on clock nets. Hold buffers stay under 10% of the cell area at every level.

Merge node and SRAM paths
~~~~~~~~~~~~~~~~~~~~~~~~~

The longest planned path is a merge node:

==============================================  ==============
Step                                            At SS (ps)
==============================================  ==============
184-bit compare of the two head registers       about 300
select fanout to about 768 mux inputs           about 100
launch register, 2:1 mux, wire and setup        about 200
total                                           about 600
==============================================  ==============

It fits the 1,020 ps with room for placement beside the wide macros. SRAM clock-to-output is 218 ps in the typical view, 240 ps derated, and the read data goes straight into a register.

Port budgets
~~~~~~~~~~~~

Every top port is driven by a register, or feeds a register, through at most a buffer. The budgets are external delays in `func`, counted from the clock arrival at the top register nearest the mean arrival over the top's own registers, with the partitions' registers and clock gates left out. The top's sign-off session, where the partitions are timing views, and the flat timing check take their reference by this same definition at each corner. Ports are driven by BUFx4_ASAP7_75t_R and loaded with 5 fF.

================  ==============  ==============================
Interface         External delay  Left inside (max)
================  ==============  ==============================
read ports        500 ps          1,111 - 500 - 33 = 578 ps
record streams    445 ps          1,111 - 445 - 33 = 633 ps
register port     5 ns            10,000 - 5,000 - 33 = 4,967 ps
================  ==============  ==============================

A registered `ready` cannot stop an output register in time, so a ready input (`rec*_ready`, `axi*_arready`) may also drive the load enable of its own interface's output register through a buffer tree and a mux. That path has the whole inside share, 633 ps for a stream and 578 ps for a read port.

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition port is registered under the same rule. The partition constraints give the outside 70% of the period on each side, 0.7 x 1,111 = 778 ps, which leaves 333 ps inside. A path between two partitions spends at most 333 ps in each, so 1,111 - 33 - 2 x 333 = 412 ps, about 410 ps, remain for the top wire. Top paths longer than about 300 um, such as the descriptor buses and the split write paths, get a register stage in the north band.

Clock tree and skew
~~~~~~~~~~~~~~~~~~~

The top clock trunk runs from the west edge along the north band to x = 631 um, the centre of the split partition. From there it branches in balanced pairs to the partitions' clock pins: 262.5 um to lanes 1 and 2 (x = 368.5 and 893.5) and 489.5 um to lanes 0 and 3 (x = 141.5 and 1,120.5). The top's own delay on each branch is matched to the partition's insertion delay.

The top registers that face a partition (port channel, output stage, band stages) are clocked from that partition's branch and balanced to its insertion delay.

=========================================  ======
Scope                                      Skew
=========================================  ======
within a partition                         80 ps
across the hierarchy                       100 ps
top register to partition register         20 ps
landing register to partition register     50 ps
=========================================  ======

With 100 ps of skew at a boundary, hold at 5 ps uncertainty would need about 85 ps of padding on each of about 1,250 boundary bits. That is about 365 um2 of hold buffers against about 295 um2 allowed at the top, so boundary paths are held to 20 ps (design review, DR-9).

The read ports' landing registers are the one exception. They take their clock from the branch of the partition that they feed, but early by the landing lead, 4% of the latency to the latest branch when the tree is balanced at the slow corner (35 ps on the budget's 872 ps, 44 ps on engine-33's 1,100 ps), so that read data arriving from the ports meets hold without padding. Taking the lead away on engine-33 would need 319, 269 and 134 hold buffers on the landing groups beside lanes 0, 2 and 3 at 5 ps of hold uncertainty, and 415, 360 and 226 at B0's 10 ps, where the top's B0 allowance is 2,360 changed cells, 4% of engine-33's 59,020 placed standard cells without fill, decap and taps (run records engine-clock-01 and b0-forecast-01). The pairs that a landing register launches into a partition are budgeted at the slow corner's lead plus the branch balance tolerance of 6 ps, 50 ps, at both corners, since the lead shrinks at the fast one. On engine-33, with the lead in place, those pairs measured 33.6 and 44.3 ps of skew at the fast corner and kept at least 49.3 ps of hold slack at 5 ps of uncertainty and 44.3 ps at 10 ps. A tree at the full 50 ps would leave them at least 49.3 - (50 - 44.3) = 43.6 ps and 38.6 ps, so the lead costs them no padding in A0 or in B0 (design review, DR-25).

Latency budget
^^^^^^^^^^^^^^

The budget rests on the trunk's measured stage delay. On engine-33 a full trunk stage, a BUFx16f and 87 to 130 um of wire, takes 53.8 ps per 120 um at the slow corner and 38.1 ps at the fast one, 0.448 and 0.318 ps/um (run record engine-clock-01). Delays here are nominal, without the derates.

The clock port is on the west edge, and the clock pins of lanes 0 and 3 lie 1,129 um from it along the tree. Lane 3 is that far in the floorplan itself, and the west arm brings lane 0 as far, which balances the two by wire. The far lanes' registers therefore come no earlier than the root, 1,129 um of trunk, the branch buffer, the lane's clock buffer and its insertion delay, about 800 ps at the slow corner. That is the least latency that the floorplan permits.

The top registers facing a partition take their clock from its branch, as planned above. Those in the south band are fed around the partition, about 420 um from the branch buffer, and then pass their root and a tree of three levels and a clock gate. At the trunk's rate that is 188 + 18 + 108 = 314 ps after the branch buffer, against 19 + 222 = 241 ps for the lane's own registers. The south registers of the far lanes therefore set the latency, and the lanes' pins wait 73 ps for them.

=========================================  =========  =========  ======================================
Part                                       Slow (ps)  Fast (ps)  Derivation
=========================================  =========  =========  ======================================
clock input and root buffer                31         17         measured
trunk to the far lanes' taps               506        358        1,129 um at the trunk's rate
branch buffer                              21         11         one BUFx12f
lane clock buffer                          19         12         one BUFx12f
lane insertion delay                       222        139        the lane's view, midway between its
                                                                 earliest and latest register
far lanes' registers                       799        537        the floorplan's minimum
balancing ahead of the far lanes' pins     73         60         south feed, root and tree, less the
                                                                 lane's clock buffer and insertion
latest register                            872        597        the far lanes' south registers
=========================================  =========  =========  ======================================

Delay cells balance only the branches and groups that come early, so none stands on the latest path. The far lanes' branch buffers and south roots take none. The other branches wait at their branch buffer for the part of the arm that they do not travel, 102 ps for lanes 1 and 2, whose taps lie 227 um nearer, and 236 ps for the split partition, whose tap is 489.5 um nearer and whose insertion delay is 17 ps shorter. A far branch's north roots wait about 190 ps, and its landing roots as long less the landing lead, 4% of the latency or 35 ps. The balance starts from no delay cells each time the wires are extracted again, because a balance that only adds keeps the cells placed on estimated wires.

A delay cell takes 0.58 of its slow delay at the fast corner and a trunk stage 0.71, so a branch balanced by cells at the slow corner arrives early at the fast one by about 0.13 of their delay, 31 ps for the split partition. The skew across the hierarchy must hold at both corners with that drift.

Early and late arrival at the registers differ by about 12.5% of the latency, since the early arrival also takes the faster transitions. Each picosecond of latency therefore costs about 0.125 ps on every port path. engine-33's latest register is at 1,139 ps at the slow corner and 748 ps at the fast one, 267 and 151 ps over the budget, which is about 33 ps of setup and 19 ps of hold on each port path.

Throughput and buffer depths
----------------------------

Each read port returns one 64-byte beat, two records, per cycle, so two ports peak at four records per cycle. Every read is a single beat, because a beat's two records go to one single-port run buffer that takes one record per cycle. The scheduler alternates its two lanes, so that each receives at most one beat every two cycles. Each read's ID names its destination buffer, and data is steered by `rid`.

Port 0 carries the records of lanes 0 and 1 and the bracketing blocks and fences of runs 0 to 3, and port 1 those of lanes 2 and 3 and runs 4 to 7. A round reads:

===============================================  ======  ======  ======
Reads                                            Port 0  Port 1  Both
===============================================  ======  ======  ======
records, 2 lanes x 4,096 / 2                     4,096   4,096   8,192
bracketing blocks, 4 boundaries x 4 runs x 32    512     512     1,024
total                                            4,608   4,608   9,216
===============================================  ======  ======  ======

The bracketing reads assume one search pass per boundary, which is what the throughput workload needs. A lane's records come only through its own port, so the ports cannot share their load and the busier one sets the pace. Steady state can therefore reach 16,384 / 4,608 = 3.56 records per cycle. The target of 3.4 leaves 1 - 3.4 / 3.56 = 4.4% for bubbles. The fence tables (8 runs x 256 fences x 16 bytes = 512 beats, 256 on each port) are read once at job start, before round 0.

A returned beat reaches a lane's buffer a few cycles after it lands, and the credit comes back a few cycles after the record leaves. We take the round trip as 408 cycles at 400 cycles of read latency. Each port must keep about 400 reads in flight, one issued per cycle over the latency.

At 3.4 records per cycle each of the 32 run buffers drains 3.4 / 32 = 0.106 records per cycle. Over 408 cycles that puts 0.106 x 408 = 43 records in flight per buffer and leaves 64 - 43 = 21 resident.

A lane emits one record per cycle only while its runs' buffers hold data. A single run cannot feed a lane faster than one buffer's 64 records per round trip, 64 / 408 = 0.157 records per cycle. Runs of disjoint key ranges put each lane's segment in one run, and the block then merges at about 4 x 0.157 = 0.63 records per cycle. This bound is part of the specification, and a testbench run shows it (design review, DR-8). That run measures 0.142 records per cycle per lane at 400 cycles of latency, and 0.135 over the middle of its segments, which puts the effective round trip at about 450 to 475 cycles: the block's own landing, steering and credit return add to the read latency.

The rate that one buffer delivers bounds the fan-in from below. At FAN_IN = 7 each run would have to supply 3.4 / 28 = 0.121 records per cycle, 10% under the 0.135 measured, which the buffers can do. At FAN_IN = 6 it would be 3.4 / 24 = 0.142, more than a buffer delivers, and four lanes of six runs give at most 4 x 6 x 0.135 = 3.24 records per cycle. The boundary search bounds it as well, and at FAN_IN = 7 that is the tighter bound (section Choice of FAN_IN).

Returns in issue order run at one beat per cycle, and the throughput target assumes them. A return out of issue order can bring two beats for one lane in consecutive cycles, so each port lands beats in a FIFO of at least two beats and lowers `rready` from a register when it fills.

Lane latency from a leaf head to the lane output is one cycle per tree level, one for the drop stage and one for the output register, 3 + 1 + 1 = 5 cycles at FAN_IN = 8 against a limit of 7. A run buffer read adds one cycle before the head.

Measurement
~~~~~~~~~~~

The testbench measures throughput on eight equal, interleaved runs of 16,384 records (record i of run r has key 8i + r), with 400 cycles of read latency and in-order returns. The window runs from the cycle in which round 0's last segment has completed on all four streams to the cycle in which round 6's has. Rounds 1 to 6 lie in it, 6 x 16,384 = 98,304 input records, while the lanes are in steady state. The bench prints the ratio as `FIGURE input_records_per_cycle` and the whole job's cycles, from START to DONE, as `FIGURE cycles`. At 3.4 the window may take at most 98,304 / 3.4 = 28,913 cycles, and the read ports alone need 6 x 4,608 = 27,648. At FAN_IN = 8 the run measures 3.572 input records per cycle (run record workload-01).

Stepping B0
-----------

A0 tapes out with the limits above. B0 raises the hold uncertainty to 10 ps and lowers the max transition on data nets to 120 ps. It is delivered as an ECO on each level's routed A0 database:

- outline, macros, pins, clock tree and power grid stay as routed
- cells may be added, resized or moved, at most 4% of the level's instances
- setup stays met in every mode
- equivalence to A0 is proved

On the estimates, 4% allows 0.04 x 21,600 = 864 changes in a lane, 700 in the split partition and 588 at the top. The limit is taken on the routed database's own count. An A0 closed without regard to B0 can need far more. The top has 2 x (1 + 1 + 512 + 6 + 2) = 1,044 read-port inputs with zero minimum input delay (`arready`, `rvalid`, `rdata`, `rid` and `rresp`, since `rlast` is ignored), and a lane has about 8,190 data flops with short scan paths, each of which can fail hold at 10 ps (design review, DR-15).

Before A0 is frozen, we therefore time every level at B0's limits and predict the changes the ECO will need. Where the count exceeds 4% we add hold slack, stronger drivers and free sites in A0 until it fits, and A0's own limits stay unchanged. The hold margin used in the A0 flow is a designer's setting, chosen per level and recorded with the run. The ECO is a script on the frozen database, with its own sign-off configuration under the same limits and B0's two changes.
