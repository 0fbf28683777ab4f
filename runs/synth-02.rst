synth-02: trial synthesis at FAN_IN = 7
=======================================

The sizing rule asks for the FAN_IN nearest the planned size at which the block still takes in 3.4 records per cycle. After synth-01 the units were made to build for an odd FAN_IN, and we synthesized the three levels at FAN_IN = 7 (RTL of commit 10e1c36) and at FAN_IN = 8 (commit b434b57, which differs from it only in the package). Both used `make synth-mrg_lane`, `make synth-mrg_split` and `make synth-mrg_engine` at the slow corner, and each level took under 10 s on 4 threads. The counts per unit are in the plan's section Choice of FAN_IN.

=========  ==========  ==========  ==========  ===========  ==========  ==========  ==========  ==========
Level      Cells at 8  Cells at 7  Change      Scaled       Planned     Statement   Registers   SLVT share
                                               estimate                 of work     at 7        at 7
=========  ==========  ==========  ==========  ===========  ==========  ==========  ==========  ==========
lane       27,828      24,534      -11.8%      24,300       21,600      22,000      8,211       2.5%
split      21,776      19,843      -8.9%       18,700       17,500      18,000      3,403       7.3%
top        37,102      34,270      -7.6%                    14,700      13,000      10,781      1.7%
engine     170,190     152,249     -10.5%      151,000      118,600     119,000
=========  ==========  ==========  ==========  ===========  ==========  ==========  ==========  ==========

A lane at seven runs keeps its eight leaf slots but builds six merge nodes, since no node is built over the empty slot and leaf 6 meets node 3 directly. Leaf 6 then reaches the lane output in four cycles and the other leaves in five. The lane's registers fall from 9,309 to 8,211, about the record registers of one leaf and one node. The split partition loses a fence and a bracket memory with their read and write registers, and the top's fetch schedulers lose the range state of two run buffers each. The top's output stages do not depend on the run count and stay at 4 x 1,162 cells.

The first build at FAN_IN = 7 kept logic in the split partition for the unknown value that a selection reads past the end of a run array. Reading the last built run there instead (commit 10e1c36) took the bounds unit from 4,610 to 4,277 cells.

Throughput at seven runs
------------------------

The testbench at seven runs (commit b8a8900) ran on the package at FAN_IN = 7. Every run but the workload passed once the new STATUS check of design review row DR-19 was set aside. The workload failed:

::

    job workload: 114688 records, 7 rounds, 57965 cycles
    FIGURE input_records_per_cycle 2.298
    BENCH FAIL workload: workload: 2.298 input records per cycle over rounds 1 to 5, below the stated 3.4 (1 errors)

With seven runs the co-ranks of the workload's boundaries are not multiples of 64, so the boundaries fall inside blocks. The testbench measures 6,450 to 8,670 cycles a round against the 4,820 that 3.4 records per cycle allow. The search model's throughput test fails in the same way at seven runs, and its counts show the cause:

=====================================  ==========  ===============
Search model, rounds 0 to 5            FAN_IN = 8  FAN_IN = 7
=====================================  ==========  ===============
record passes per boundary             1           1, or 2 at about
                                                   one boundary a
                                                   round
fence probes per boundary              5           6 to 12
record probes per boundary             1           1 to 12, or 21
                                                   to 23 with a
                                                   second pass
cycles per boundary                    1,098       1,146 to 2,968
four boundaries, rounds 1 to 5         4,392       6,487 to 8,427
=====================================  ==========  ===============

=====================================  ==========  ==========
Workload                               FAN_IN = 8  FAN_IN = 7
=====================================  ==========  ==========
input records per cycle                3.572       2.298
cycles for the whole job               42,664      57,965
records in the job                     131,072     114,688
=====================================  ==========  ==========

The figure at FAN_IN = 8 is the eight-run workload on the RTL of commit b434b57, and the same at the fix of DR-19, where all eleven testbench runs pass.

Decision
--------

FAN_IN = 7 would save 17,941 cells and six macros but misses the throughput target by a third, and FAN_IN = 6 misses it on run buffer supply alone. FAN_IN = 8 is the only accepted value that holds the target, so the design keeps eight runs and 48 macros (design review, DR-17 and DR-20). The units keep their support for an odd FAN_IN, which costs 435 cells in the split partition and 157 at the top at FAN_IN = 8, with the lane unchanged. All three levels stay within the size limits of the sign-off configuration at FAN_IN = 8 (27,828, 21,776 and 37,102 cells against 66,000, 54,000 and 39,000).

Not checked
-----------

- Equivalence, lint and placement of the FAN_IN = 7 netlists. Only a trial floorplan was made, which placed both partitions 164.16 um tall at 49% and 51%.
- The top at FAN_IN = 7 with its partitions, and the gate-level testbench.
- The testbench at seven runs with the STATUS check on, which failed on BUSY and DONE read together before the fix of DR-19.
