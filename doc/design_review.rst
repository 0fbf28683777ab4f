Devizes-MRG design review
=========================

Before design work the plan was reviewed against the statement of work by working concrete cases through it: area and pin counts against the floorplan, budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Every finding below was shown with a failing case, and the plan was fixed. DR-14 and DR-15 come from a second review of the plan after those fixes, DR-16 to DR-19 from a review of the changes made after the first synthesis and placement, and DR-20 and DR-21 from the trial at FAN_IN = 7 and the outline at RTL freeze.

Testbench runs are named by their plusarg. Rows whose check comes from a later stage name the run that will cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Eight runs, boundary at rank 4,096. The fences of runs 1 to 7 are the same whether their records 513 to 575 hold keys 9,100 to 9,603 (set A) or 20,000 to 20,503 (set B), yet run 0's co-rank is 64 in A and 505 in B. One bracketing block per run cannot serve both, and lane 0 emits keys above lane 1's. A key with 192 versions gives fences K, K, K.
     - high
     - The record search repeats, loading for each run not yet exact the block that its latest bounds point to, until all positions are exact. The plan bounds the passes. A run's bracketing block holds its last record below the boundary.
     - `+test=directed`: sets A and B, a key with more than 64 versions across blocks and a lane boundary, hidden block-0 contents of runs 2 to 7 moving run 0 by up to 7 x 63 records
   * - DR-2
     - Ranks 4,095 and 4,096 hold (K, sequence 7) from run 0 and from run 1. On key and sequence alone no co-rank sums to 4,096, or run 1's copy lands in lane 0 and run 0's is dropped.
     - medium
     - The order is key, inverted sequence, run index, both in the tree (the lower input wins ties) and in the split search.
     - `+test=directed`: equal key and sequence in two runs on a lane boundary and on a round boundary
   * - DR-3
     - A co-rank on the first record of the loaded block leaves the record below the boundary unfetched, but the straddle test needs its key.
     - medium
     - The bracketing block is the one holding the last record below the boundary. The first record above is then in it, or is the next block's first record, whose key is that block's fence.
     - `+test=directed`: every boundary on a block edge with keys straddling it. `+test=workload` also has every boundary on a block edge.
   * - DR-4
     - About 400 reads are in flight per port when `rst_n` pulses alone. A job started in the first cycle after release reuses the buffer IDs, and beats of the old job land as its records.
     - high
     - `rst_n` is also the interface reset of both read ports and the record streams, and the NoC bridge and block builder are reset with it. Each region has its own synchroniser, so assertion is simultaneous.
     - `+test=resets`: core reset alone in mid-traffic with slave and sink reset with it and a START in the first cycle after release, a START raised as `rst_n` falls, one-edge core resets in test mode with each stream carrying records, register port reset alone in mid-job, an access in the first cycle after each reset
   * - DR-5
     - `rresp` = SLVERR on one beat had no defined outcome, so the credits or the job could hang.
     - medium
     - The beat is landed as data, the first failing address is latched, the job runs to its end and READ_ERROR is set.
     - `+test=errors`: status, error address, completion and segment framing
   * - DR-6
     - `rec0_ready` falls while record 100 is presented. A ready that reaches only a flop lets the output register load record 101, and record 100 is lost. On the address channel a read is lost and its buffer hangs.
     - medium
     - A ready input may drive the load enable of its own interface's output register through a buffer tree and a mux, within the port budget (633 ps for a stream, 578 ps for a read port).
     - `+test=random` (two seeds) and `+test=reorder`: random back-pressure and `arready`, every record checked once. Timing of these paths at the port budgets in the first placed top.
   * - DR-7
     - Port 0 issues reads for lanes 0, 1, 0, 1 in cycles 0 to 3, and the slave returns both lane 0 beats in cycles 400 and 401. Lane 0 takes one record per cycle, and a registered `rready` cannot stop the second beat.
     - high
     - Each port lands beats in a FIFO of at least two beats and lowers `rready` from a register when it fills. The throughput target assumes in-order returns.
     - `+test=reorder`: a slave that reorders IDs and inserts gaps, all records checked. `+test=workload` runs in order.
   * - DR-8
     - Disjoint runs put each lane's segment in one run. 64 records per 408-cycle round trip give 0.157 records per cycle per lane, about 0.6 for the block.
     - medium
     - The specification states the bound, and that a lane emits one record per cycle only while its buffers hold data. FAN_IN below 8 is recorded as a throughput risk.
     - `+test=disjoint`: output checked, rate reported against the bound
   * - DR-9
     - At the fast corner a port channel flop and a lane flop 5 um apart share no clock below the strip's centre. 100 ps of skew needs about 85 ps of hold padding on each of about 1,250 boundary bits, 365 um2 of hold buffers against about 295 um2 allowed at the top.
     - high
     - Top registers facing a partition are clocked from that partition's branch and balanced to its insertion delay, with a boundary skew budget of 20 ps. Repairing A0 hold to B0's 10 ps was not adopted, because A0's hold margin is a flow setting that the designers choose and record.
     - Flat timing across the hierarchy at FF on engine-33, the top routed on frozen partition views (`make checks`): boundary hold passes (2.9 and 3.2 ps), but boundary skew is 33.6 ps at lane 0 and 42.8 ps at lane 3 against 20 ps, from the landing registers that run 4% of the latency early for the read-data inputs' hold. Open, listed in pending. Hold buffers 3.4%, 6.1% and 7.6% of cell area per level
   * - DR-10
     - Eight 33.25 um bracket macros in one 302 um row leave four 9 um channels, each facing 1,042 pins, with about 790 nets on 437 tracks.
     - medium
     - The north row holds the eight fence memories and two bracket memories, and the south row the other six bracket memories, which leaves about 100 um of channels per row.
     - First placed and globally routed split partition: congestion map and overflow in its run record
   * - DR-11
     - A read port has 584 signal pins against 437 pin places at two-track spacing on M5 and M7 over its 24 um channel.
     - medium
     - Each port's pins are spread over about 48 um of the north edge centred on its channel, 875 places.
     - Floorplan check in CI (pin sides and spacing), and the top's first global route
   * - DR-12
     - About 30,000 `clk` flops in the lanes against fewer than 1,500 `reg_clk` flops. Eight near-equal chains and separate `reg_clk` chains cannot both hold.
     - low
     - Seven balanced `clk` chains, and chain 7 for the `reg_clk` flops alone.
     - Scan shift simulation through every chain, and the CI check of the seven `clk` chain lengths
   * - DR-13
     - The lane units summed to 21,600 cells, not the stated 22,100, and the band register stages belonged to no unit.
     - low
     - Sums corrected, and band registers listed as a top unit.
     - Cell count per unit at the first synthesis, entered in the plan's size table
   * - DR-14
     - The fence beat for blocks 8 to 11 of run 0 returns an error with zero data, and the true position is 512. The zero fences put the lower bound at 705, while loading block 11 shows an upper bound of 704. The bounds cross, the search repeats for ever and the job hangs.
     - high
     - The search ends when the bounds cross, the pass limit is reached or the final check of the cut fails. It then forces positions that sum to the rank and never precede the previous boundary, and SEARCH_ERROR is set. On this case the cut check is what ends it: the sum constraint keeps the bounds from crossing.
     - `+test=errors`: SEARCH_ERROR and READ_ERROR set, exactly R segments on every stream. The same case in the split partition's search model and unit testbench.
   * - DR-15
     - A0 closed with no provision for B0, whose ECO may change only 4% of instances. At the top that is 588 changes (4% of 14,700 cells) against 1,044 read-port inputs with zero minimum input delay. In a lane it is 864 changes against about 8,190 data flops with short scan paths.
     - high
     - Before A0 is frozen, every level is timed at B0's limits, and hold slack, stronger drivers and free sites are added in A0 until the predicted changes fit within 4%. A0's own limits stay unchanged.
     - Each level's routed A0 timed at 10 ps hold uncertainty and 120 ps data transition before freeze, with the predicted change count in its run record. The B0 ECO run's count of changed instances per level. Neither has run yet.
   * - DR-16
     - With the plan's 14 um north band the top's trial global route left 3% of its routing cells over capacity (worst 264%), even after the job parameters, segments and split writes were narrowed. The two fetch schedulers, about 9,900 cells each, fit neither their 24 um channel nor the band.
     - medium
     - North band widened to 20.25 um, the smallest of the trial heights (16.2, 18.9, 20.25 um) that routed. The die becomes 1,224.1 x 205.5 um, still about 6:1.
     - Run engine-10 and the first routed top
   * - DR-17
     - The first reasons for keeping FAN_IN = 8 did not hold: the macro count follows FAN_IN, FAN_IN = 7 meets the throughput target (0.121 records per cycle needed per run against 0.135 measured) and would remove about 19,600 of the 52,000 cells over plan. FAN_IN = 6 fails it (4 x 6 x 0.135 = 3.24).
     - medium
     - Closed, FAN_IN stays at 8. The units were made to build for an odd FAN_IN (run index bit 2 still names the port, port 1 takes runs 4 to 6) and the design was tried at FAN_IN = 7. It synthesizes to 152,249 cells against 170,190 at 8, but the run buffers' supply was not the only bound, and the seven-run workload misses the target (DR-20). FAN_IN = 8 is the only accepted value that holds 3.4 records per cycle, so the sizing rule gives 8.
     - Run synth-02 (the three levels at FAN_IN = 7 and 8). `+test=workload` at seven runs on the FAN_IN = 7 package and at eight runs on the same RTL at FAN_IN = 8, last in run workload-01 (2.288 and 3.572 records per cycle).
   * - DR-18
     - The plan's outline sum 20.25 + 172 + 12 gives 204.25 um, not the 205.5 um that the flow builds.
     - low
     - The plan gives the flow's derivation (row pitch, core margin) and the 19.35 um of the north band that lies inside the core.
     - Floorplan check in CI
   * - DR-19
     - STATUS can read BUSY and DONE both 1 for a few `reg_clk` cycles after a job ends (26 of 40 clock phases in a register port bench), against the interface note, which makes them exclusive. No START was lost.
     - low
     - Fixed. BUSY now holds until the register side's copy of the core's job-active flag has fallen, and DONE and the error outcome are set in the cycle in which BUSY falls. A core reset before that abandons the job.
     - Register port unit bench: every STATUS read checked for both bits, and STATUS read back to back across twelve job ends at different phases (the old RTL failed ten). Top testbench: every STATUS read of every run checked, and six jobs in `+test=registers` read back to back over the job end
   * - DR-20
     - Seven runs of the workload (key 7i + r). The co-ranks at rank 4,096k are about 4,096k / 7, not multiples of 64, so the lane boundaries fall inside blocks. A boundary then needs up to 12 record probes instead of 1, and about one per round a second pass with its own fetch. A round takes 6,484 to 8,228 cycles against the 4,820 that 3.4 records per cycle allow, and the block takes in 2.288 records per cycle (run workload-01). The plan's one pass per boundary held only because eight runs put every boundary on a block edge.
     - high
     - FAN_IN stays at 8 (DR-17). The plan and the search notes state that the single pass rests on boundaries at block edges.
     - `+test=workload` at seven runs on the FAN_IN = 7 package (``make workload-trial``, run workload-01), and the search model's throughput test at seven runs (6,487 to 8,427 cycles a round, run synth-02)
   * - DR-21
     - The outlines of 203 x 172 and 302 x 172 um rest on 5,000 and 3,300 um2 of cells. The routed partitions hold 5,976 and 4,462 um2 of cells and taps, so lane-05 sits at 54% and split-04 at 55% against the targets of 50% and 52%.
     - medium
     - The partitions are 183.6 um tall, the lowest height on the macro grid at which both come within a point of their targets (50.6% and 51.7% on the routed areas). The die grows from 205.5 to 217.08 um, and its ratio falls from 6.0 to 5.6, which must be held against the statement of work's "about 6:1" before the outline joins the sign-off limits.
     - Trial routes at 183.6 um (lane 50.7%, split 52.0%), the floorplan check in CI, and the partitions' sign-off at that height (lane-08 and split-07 pass, also from a clean checkout in signoff-02). The ratio of 5.6 stays open
   * - DR-22
     - With `test_mode` at 0, the reset synchroniser's bypass mux was built with a redundant term through which the raw `rst_n` reached the D pins of about 50 top registers, and sign-off's reset crossing check failed on the top.
     - medium
     - The bypass is written as `stage2 | (test_mode & reset_n)`, which equals the mux because a low reset leaves `stage2` low at once. A scratch synthesis with `test_mode` tied to 0 shows `rst_n` reaching only the synchronisers' asynchronous resets and the partitions' `rst_n` pins.
     - Reset crossing check of the top's sign-off on engine-26 and engine-27: passes
   * - DR-23
     - The top's first clock tree (engine-24) was one tree of 20 to 23 levels, 913 to 929 ps deep at the slow corner. Port paths share no clock path with their reference, and inter-partition paths shared only its first levels, so the 5% derates opened hold on them, and this gave most of the 19,400 hold buffers.
     - high
     - The tree is built as planned for DR-9: a trunk along the north band and a branch per partition, which also clocks the top registers facing that partition from its own roots, balanced to the partition's insertion delay. On the eight-run views, hold repair at the tree adds 5,050 cells (4.5% of the top's cell area) against 8,281 (7.5%) for engine-23's tree.
     - engine-26 to engine-33: top hold buffers 7.5% to 8.3% of cell area (7.6% on engine-33), skew across the hierarchy 90.4 ps at the slow corner and 87.6 ps at the fast one on engine-33; the flat timing of DR-9 leaves boundary skew open
   * - DR-24
     - A mutant of lane 0 with bit 1 of one node's inverted sequence number stuck at 0 survived every testbench run, because no job made two versions of one key meet in a node with sequence numbers that differ in that bit alone.
     - low
     - A directed job puts two versions of one key in neighbouring runs, with sequence numbers that differ in one bit, for every bit, both ways round and in every lane's share, so that every merge node decides on each bit of the inverted sequence number.
     - `+test=directed`, and the mutant run of sign-off
   * - DR-25
     - The plan's 20 ps between a top register and the partition register it faces is missed at the far lanes (engine-33, fast corner: 33.6 ps at lane 0 and 44.3 ps at lane 3), by pairs that the read ports' landing registers launch. Those registers run early by the landing lead so that read data meets hold. Meeting 20 ps would need 319, 269 and 134 hold buffers at 5 ps of uncertainty and 415, 360 and 226 at B0's 10 ps on the landing groups. A review of the first version of the fix found its lead figure and hold margin unstated at the budget's edge, the B0 allowance without a basis, and the drop limit's supply and the SRAMs' power against the statement's wording.
     - medium
     - Pairs launched by a landing register have a budget of the slow corner's lead plus the 6 ps balance tolerance, 50 ps, at both corners, with the hold slack at that budget worked out (43.6 ps at A0 and 38.6 ps at B0). The allowance is stated as 4% of engine-33's placed standard cells. The drop limits are taken of sign-off's 0.7 V, and the sum of the levels' drops is also held below 3% of 0.63 V. The SRAMs count at their views' power plus 2 mW, as sign-off counts them.
     - Flat timing check, item boundary_skew, with a kept case whose landing pair is refused at 116.5 ps (make checks-bad-input); run records engine-clock-01 and flat-01

