Boundary search
---------------

The split partition places each lane boundary exactly. For a boundary at input rank T it finds, for every run r, the co-rank c(r): the number of records of run r whose input rank is below T. The records are ordered by key ascending, sequence number descending, run index ascending and position ascending, so the co-ranks add up to T. We call P the record of rank T. A run's co-rank is then the number of its records that precede P.

The search works on two kinds of data. The fence memories hold the key of every 64th record of each run, and the bracket memories hold one block of 64 records per run. Fences carry no sequence number, and a block shows only its own records, so neither alone can place P. The search therefore keeps bounds on every co-rank and narrows them, first with fences and then with repeated passes over loaded blocks, until every bound is exact.

Bounds
~~~~~~

We keep, for every run, a lower bound lo(r) and an upper bound hi(r) with lo(r) <= c(r) <= hi(r). The records below lo(r) precede P and the records from hi(r) on do not. The unknown records of a run, its window, are those from lo(r) to hi(r) - 1.

A boundary starts from the previous boundary of the job, which has rank T' and co-ranks c'(r), and the first from T' = 0 and c'(r) = 0. Since the boundary advances by at most 4,096 records:

- lo(r) = c'(r) and hi(r) = min(L(r), c'(r) + T - T').

After every change the sum constraint is applied to all runs at once, with the sums taken before the change:

- lo(r) = max(lo(r), T - (sum of hi) + hi(r))
- hi(r) = min(hi(r), T - (sum of lo) + lo(r))

The bounds have crossed when the sum of lo exceeds T or the sum of hi falls below T. That never happens on correct data.

Counting against a probe
~~~~~~~~~~~~~~~~~~~~~~~~

Both stages use the same test. A probe is a record x, or a key in the fence stage, and each run gives a lower and an upper count of its records that precede x. Each count is clamped to the run's bounds, because records below lo(r) and from hi(r) on are already placed. A count of the probe's own run includes the probe. Then:

- if the upper counts add up to T or less, x precedes P, and every lo(r) is raised to its lower count;
- if the lower counts add up to more than T, x does not precede P, and every hi(r) is lowered to its upper count (the probe's own run to the probe's position);
- otherwise the probe is undecided and the bounds stay.

The clamping makes the test exact for every run whose window is loaded, whatever lies outside the window.

Fence search
~~~~~~~~~~~~

A run whose window spans three or more blocks is called wide. The fence search probes the widest wide run that is not settled (the lowest index on a tie). The probe key is the fence of that run halfway along its window, at block u + ceil(n/2), where u is the block of the first unknown record and n the number of blocks spanned.

For every other open run, a binary search over the fences from block u(r) to one block past its window counts the fences f whose key is below the probe key. A count of f fences gives between 64(f - 1) + 1 and 64f records with a smaller key, the upper count being capped at L(r). An undecided probe, or a decided one that leaves the probed run's span unchanged, settles that run. The fence search ends when no wide run is left unsettled.

Fence keys cannot separate versions of one key, and a block's fences do not show the records in between. On the throughput workload the fence search therefore stops with each window spanning two blocks, the last record below the boundary ending one block and the key of P opening the next.

Record passes
~~~~~~~~~~~~~

A pass loads at most one block per run and then probes loaded records. It repeats until every run is exact and the keys next to the boundary are known.

Blocks are chosen as follows.

- For a run that is not exact, the block holding the record before the estimated position lo(r) + (hi(r) - lo(r)) F, where F = floor(64 (T - sum of lo) / (sum of hi - sum of lo)) / 64 spreads the remaining records over the runs in proportion to their windows. The choice is clamped into the middle half of the run's blocks, from u + floor(n/4) to v - floor(n/4). The first record of the window is in block u and the last in block v, and n = v - u + 1.
- An exact run with c(r) not a multiple of 64 needs block (c(r) - 1)/64 for the key of the record above the boundary. A run that advanced past c'(r) needs the same block for the key of the record below, unless the straddling key is already known from other runs.
- A block that is already in the bracket memory is not fetched again.

The records of a run's window that lie in its loaded block form its part, and a run with a part is open. A pass probes in this order:

1. The largest last record of all parts. On the throughput workload this single probe precedes P and makes every run exact.
2. The middle record of the part of the lowest open run that is not stuck. An undecided middle probe marks its run stuck for the rest of the pass.
3. When no open run is left to probe, once per pass, the largest first record and the smallest last record of all parts. If either moves the bounds the stuck marks are cleared and step 2 resumes, otherwise the pass ends.

A run's count of a record probe is a binary search over its part. When the probe follows the whole part and the part ends at the end of the block, the probe's key is compared with the next block's fence, the key of the record just past the block, and the count is exact if the probe's key is the smaller. A window wholly above the block is counted the same way when it starts at the block's end. A window wholly below the block is counted against the block's first record.

Ending a boundary
~~~~~~~~~~~~~~~~~

When all runs are exact and every key above the boundary is at hand, two scans check the cut and find the straddling key. The first takes the largest record below the boundary over the runs that advanced. The second compares every record above the boundary with it, using the block's record or, at a block edge, the fence key.

- If any record above precedes that record, the data is not sorted and the search fails.
- `bound_straddle` is 1 when a key above equals the key of the largest record below.
- A run whose record below is not loaded is left out of the scans. Its key is fetched in one more pass only when no loaded record already gives a straddle of 1.

Two boundaries need no search. One whose rank equals the previous one repeats the previous co-ranks and flags. The boundary at rank N takes the run lengths, with `bound_straddle` 0.

Bounds on passes and probes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every pass that does not make all runs exact leaves at least one run's window entirely off its loaded block. At the start of a pass every open run has a part, because the chosen block lies within the window's span. Let x be the largest first record and y the smallest last record of the parts. There are three cases.

- If x does not precede P, x's run is cut below its block.
- If y precedes P, y's run is cut above its block.
- Otherwise x < y, both lie inside every part, their counts are exact, and the two decisions move every window inside its part. From then on every probe is decided and the pass ends with all runs exact.

Step 3 makes exactly these probes once all middle probes are spent. A run whose window leaves its block keeps at most n - floor(n/4) - 1 of its n blocks, because of the middle-half clamp. A window of at most 4,096 records spans at most 65 blocks, and 11 such cuts take 65 to 1. The bound on a boundary is:

- 8 runs x 11 cuts = 88 passes that end with a cut;
- 1 pass that makes all runs exact;
- 1 pass that loads blocks for keys next to the boundary.

The pass limit is therefore 90.

Within a pass there are at most 75 probes: 1 of the largest last record, 56 decided middle probes (each halves a part of at most 64 records), 16 undecided ones (8 before and 8 after the extreme round) and 2 extreme probes. There are also 3 scans, and the cut check adds 2 scans per boundary. The fence search makes at most about 64 probes, since each decided probe cuts the probed run's span about in half and each run settles once.

Cycle budget
~~~~~~~~~~~~

The two searches share one comparator per half of the partition (runs 0-3 and 4-7) and one probe register. The four runs of a half take turns, one per cycle, so a binary search step of a run takes one turn of four cycles. This covers the memory read, the capture register and the compare.

============================  =======================================================================
Step                          Cycles
============================  =======================================================================
Fence probe                   26 + 4 (s + 3), s the longest fence search of a run (7 for 66 fences)
Record probe                  14 + 4 (s + 2), s the longest count of a run (7 for 64 records, 1 more
                              for an edge)
Middle probe read             5
Scan (largest or smallest)    19
Block choice of a pass        20
Fetch                         2 per request + read latency + records of the busier port (1 per cycle),
                              the first request leaving during the block choice
Cut check                     39
Boundary set-up and result    19
============================  =======================================================================

On the throughput workload each boundary takes one pass with eight blocks, four on each port. The split testbench measured it with a fixed fetch delay of 400 cycles and the top's write rate of one record per cycle per port, in steady state:

============================  ======
Step                          Cycles
============================  ======
Fence search (5 probes)       290
Block choice                  20
Fetch of 8 blocks             663
Record search (1 probe)       71
Cut check                     39
Set-up and result             19
Boundary                      1,101
Round of four boundaries      4,404
============================  ======

A round merges in about 4,608 cycles (16,384 records at 3.56 records per cycle), so the four boundaries of round n+1 are ready with 204 cycles, or 4.4%, to spare. The engine testbench's workload run, with the top's own fetch scheduling, takes in 3.572 input records per cycle, so the split keeps pace there. The margin is thin all the same. Running the fence search of the next boundary during the current boundary's fetch would save its 290 cycles, but that needs a second set of bounds and is not built.

The single pass and its single probe rest on the workload's boundaries falling on block edges, which holds with eight runs only. On a seven-run workload (key 7i + r) the co-ranks are not multiples of 64. The model then takes 6 to 12 fence probes and up to 12 record probes per boundary, about one boundary per round needs a second pass, and a round's four boundaries take 6,500 to 8,400 cycles. That is why FAN_IN stays at 8 (plan, section Choice of FAN_IN).

The model estimates other workloads with the same costs:

===============================  ==========  =======  ==============  ============
Workload                         Passes      Loads    Record probes   Cycles
===============================  ==========  =======  ==============  ============
Throughput workload              1.00        8.0      1.0             1,095
Uniform random keys, 8 x 16,384  2.39 (3)    11.3     29.4 (48)       3,437 (4,708)
Key versions, 8 x 16,384         2.26 (3)    11.5     27.3 (49)       3,253 (4,612)
Block edges, straddling keys     2.00        15.0     18.0            2,407
DR-1 set A                       2.67 (5)    9.3      40.7 (78)       4,027 (6,892)
DR-1 set B                       2.33 (3)    9.0      38.7 (57)       3,752 (4,768)
===============================  ==========  =======  ==============  ============

Figures are means per boundary, with maxima in parentheses. On runs of uniformly random keys the boundary search takes about 13,700 cycles per round, three times the merge time, so the lanes wait for boundaries and the block takes in about 1.2 records per cycle. Most second passes come from windows that the fences leave across a block edge, where one block per run cannot hold both candidates.

Error exit
~~~~~~~~~~

Bad input can make the search fail in three ways:

- the bounds cross;
- the pass limit of 90 is reached;
- the cut check finds a record above the boundary that precedes one below it.

The positions are then forced. Each run keeps its previous co-rank c'(r), and the remaining T - T' records are given to runs 0 upwards, each up to its length. The forced co-ranks add up to T, never precede the previous boundary's and never exceed the run lengths. `bound_straddle` is 0 and `bound_error` is 1. The next boundary starts from the forced positions.

On correct data the search never fails. A read error that lands zeros in place of fences is the expected case. With fences 8 to 11 of run 0 read as zero and run 0's true position 512 at rank 4,096, the zero fences count as keys below every probe. The fence search then raises lo(0) to 705 and hi(0) to 768, and the pass loads block 11. Its records all follow P, so the only consistent position left is 705, and the cut check finds record 704 of run 0 above the records that open the other runs' windows. The boundary is forced and flagged.

Verification
~~~~~~~~~~~~

The search is written first as a model (model/split_search.py) that counts passes, block loads, probes, memory reads and estimated cycles. Its tests (model/test_split_search.py) run in about five seconds and cover the following:

- 150 random jobs, checked against a full sort;
- the design review cases for DR-1 to DR-3, each asserting the condition it names: sets A and B with equal fences and run 0 at 64 and 505, block-0 contents of runs 1-7 or 2-7 that move run 0 by 7 x 63 or 6 x 63 records, a key of 300 versions across blocks and a lane boundary, equal key and sequence in runs 0 and 1 at ranks 4,095/4,096 and 16,383/16,384, and block-edge boundaries with straddling keys;
- a job of three rounds with a short last round, jobs of zero, one and three records, one run, and unequal and empty runs;
- the throughput workload, with exactly one pass for every boundary but the last (at rank N, which needs none);
- the zero-fence case above, and 40 jobs with swapped records, which must end with positions that add up, never move back and never exceed the lengths.

The model writes 23 case jobs for the split testbench (tests/unit/mrg_split_tb.sv), which checks the RTL's co-ranks, straddle and error flags at every boundary against them. The bench takes fences and fetch requests as the top does, with random delays and random `bound_ready`, and asks for the boundaries either in order or, with `+order=shuffled`, last first and then in a random order with repeats (`+order=mixed`, the default, shuffles about one job in three). In order it passed all 144 boundaries on seeds 1 to 4, and shuffled or mixed it passed every request on the same seeds. A search started from zero for a boundary past the first gave wrong positions in three of the cases (equal_order, zero_fences, unequal_lengths), some without the error flag, so the split runs the search in job order whatever the order of requests. It was not run against the top's own fetch scheduler, and the cycle figures assume bracket fetches that reach the split at one record per cycle per port.
