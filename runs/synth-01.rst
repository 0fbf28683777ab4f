synth-01: first synthesis of every level and the choice of FAN_IN
=================================================================

We synthesized the three levels at FAN_IN = 8, at the slow corner with RVT, LVT and SLVT cells, with `make synth-mrg_lane`, `make synth-mrg_split` and `make synth-mrg_engine` (the top with the partitions as black boxes). Each level took under 10 s on 4 threads. The counts per unit are in the plan's size table.

=========  ==========  ===========  ==========  ==========  ==========
Level      Cells       Planned      Registers   SLVT share  Size limit
=========  ==========  ===========  ==========  ==========  ==========
lane       27,828      22,000       9,309       2.3%        66,000
split      21,341      18,000       3,605       9.8%        54,000
top        52,350      13,000       16,044      1.9%        39,000
=========  ==========  ===========  ==========  ==========  ==========

The top failed the size limit of the sign-off configuration by 13,350 cells. Its fetch schedulers (2 x 9,810 cells) and output stages (4 x 2,548) held most of it. The output stages kept three 258-bit registers where an output register and one spare serve, the read steering copied landed records into write registers that the landing FIFO can drive directly, and each scheduler kept an incrementer per run where one for issue and one for landing serve. After these changes (commits 11c7c28 to f6cd62c) the top came to 37,986 cells and 11,630 registers, with the testbench passing in full and the workload unchanged at 3.572 input records per cycle.

With the top at 37,986 cells the engine comes to 170,639 cells against the plan's 118,600. Scaling the units that grow with the run count gives about 151,000 cells at FAN_IN = 7 and 133,000 at FAN_IN = 6. FAN_IN = 6 comes nearest the planned size, but we keep 8: the statement of work fixes 48 SRAM macros, FAN_IN = 6 would leave each run buffer unable to feed its share of a lane at one record per cycle, and the excess lies in registers that do not scale with the run count. The plan's size section gives the reasons in full.
