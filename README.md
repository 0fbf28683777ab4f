# Devizes-MRG

Devizes-MRG is the compaction merge engine of a key-value storage offload processor. It merges up to eight sorted runs of 32-byte records (16-byte key, 56-bit sequence number, type, value handle), read through two 512-bit AXI4 read ports, into one sorted run with only the newest version of each key, and emits it on four 256-bit record streams. It is built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C) as four hardened lane partitions (`mrg_lane`), a split partition (`mrg_split`) that finds the exact lane boundaries of every round, and the top (`mrg_engine`), with 48 SRAM macros (FAN_IN = 8).

![Routed top level (engine-33), cell density](doc/images/mrg_engine_routed.png)

The routed lane and split partition are in doc/images/mrg_lane_routed.png and doc/images/mrg_split_routed.png.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. Both partitions give SIGNOFF PASS from a clean checkout (runs/signoff-03.rst, 28 checks each, with the locked limits compared). The top (engine-33, flow at commit ed3b225), built in the same checkout on their frozen views, gives SIGNOFF FAIL on two checks of 30: its static IR drop is 2.66% on VDD and 2.85% on VSS over the split partition against 2%, and runs/signoff.csv has no row of its figures yet (a whole run with `--record` writes it). Every other check of the top passes, among them DRC, LVS, electrical, clocks and slack (+9.1 ps of setup at SS, +3.0 ps of hold at FF). The project's own checks pass except flat timing across the hierarchy, which misses on port paths only, and the plan's boundary skew budget (signoff/pending). The RTL is frozen at commit f0b7255: later RTL changes need a reason from a report, a review or a failing test. Testbench figures come from commit a0c57a5 on that RTL. Each figure below names the run that made it, and runs/ holds the records.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 33 ps uncertainty | slack >= 0 | lane +50.3 ps, split +51.5 ps (sign-off); top +9.1 ps in sign-off on the partitions' views; flat across the hierarchy -0.2 ps on two port paths, whose flat reference counts the partitions' registers | signoff-03 (sign-off and `make checks`) |
| Hold at FF, 5 ps uncertainty (A0) | slack >= 0 | lane +14.8 ps, split +12.1 ps (sign-off); top +3.0 ps in sign-off; flat -5.4 ps on `axi0_araddr` outputs, for the same reason | signoff-03 |
| Throughput on the workload | >= 3.4 input records per cycle | 3.572 (42,664 cycles for the job) | testbench `+test=workload` |
| Lane latency, run head to output | <= 7 cycles | 5 cycles | lane unit bench |
| Cells (statement of work) | lane 22,000, split 18,000, top 13,000 | 27,906, 21,768, 37,002 (engine about 170,400) | synthesis at f0b7255, runs/synth-02.rst |
| Merge fan-in and SRAM macros | FAN_IN 6 to 8, 48 macros at 8 | FAN_IN = 8, 48 macros; at 7 the workload reaches only 2.30 records per cycle | runs/synth-02.rst, review row DR-17 |
| Utilisation | lane 50%, split 52% | lane 50.7%, split 52.0% | signoff-03 |
| Plain channels | <= 12 um | 9.91 and 9.94 um | `make checks`, signoff-03 |
| Outline | about 6:1 | 1,224.1 x 217.08 um, 5.6:1 (partitions 183.6 um tall from the measured area; north band 20.25 um) | engine-26, review row DR-21 |
| SLVT share | <= 28% of cells | 3.4% of the engine's cells | `make checks`, signoff-03 |
| Clock skew in a partition | <= 80 ps | lane 20.7 ps, split 18.9 ps (slow corner) | `make checks`, signoff-03 |
| Clock skew across the hierarchy | <= 100 ps | 90.4 ps slow, 87.6 ps fast | `make checks`, signoff-03 |
| Boundary skew at the far lanes | <= 20 ps (the plan's budget) | 33.6 ps (lane 0) and 42.8 ps (lane 3), from the landing registers, which the top's clock runs 4% of its latency early for the read-data inputs' hold, to the run buffers' write registers; boundary hold passes (2.9 and 3.2 ps) | `make checks`, signoff-03 |
| Max transition | 160 ps data, 80 ps clock | partitions pass sign-off's electrical check; top passes sign-off's electrical check (data nets); clock nets at most 62.2 ps (lane), 72.4 ps (split), 76.2 ps (top) at the slow corner | signoff-03, `make checks` (clock_slew) |
| Hold buffers | < 10% of cell area | lane 3.4%, split 6.1%, top 7.6% | `make checks`, signoff-03 |
| Static IR drop | 1% per partition, 2% top, SRAM at 2 mW | lane 0.29%, split 0.57% (sign-off); top 2.66% (VDD) and 2.85% (VSS) in sign-off, over the limit; the flow's own check, run in the router, read 1.63% even with sign-off's metal and via resistances (runs/signoff-03.rst) | signoff-03 |
| DRC, LVS | clean | every level clean in sign-off (the top with no short or open on the frozen views) | signoff-03 |
| Mutants | 26 of 30, 14 of 20 | top 26/30 and 18/20; each partition passes in its own run | signoff-03 |
| Coverage | 90% lines and branches | 97.6% lines, 98.3% branches | sign-off `--only coverage` |
| Scan shift through every chain | every chain | lane 4, split 4, top 8 chains pass | `make scan-shift`, signoff-03 |
| Scan chains in the layout | 4 per partition, 7 balanced `clk` chains and one `reg_clk` chain at the top | traced on every routed level; the top's `clk` chains within 7.5% of each other | `make check`, signoff-03 |
| Sign-off verdict | SIGNOFF PASS at every level | lane PASS, split PASS, top FAIL on ir and record, 28 other checks pass | runs/signoff-03.rst, runs/engine-33_signoff.txt |

Closed: the specification, interface note and review table; the reference models; the RTL at FAN_IN = 8 and its freeze; the testbench with mutants and coverage in CI; constraints by mode; the flow to GDS at every level with scan stitching, clock trees, power grid and partition views, with the top's wires extracted and its timing closed as sign-off reads them (runs/engine-28.rst); both partitions signed off at the outline derived from their measured area; the scan shift, four-state, floorplan, flat timing, skew, clock transition and area checks, each with kept bad inputs; `make signoff` from a clean checkout (runs/signoff-01.rst to signoff-03.rst). Open, each listed in signoff/pending or the review table: the top's static IR drop (2.66% and 2.85% against 2%) and its first `--record` run; flat timing across the hierarchy on port paths (setup -0.2 ps, hold -5.4 ps), whose flat reference counts the partitions' registers; boundary skew at the far lanes; the size over the statement of work; the outline at 5.6:1; B0.

## RTL freeze and outline

The RTL was frozen at commit f0b7255, after the last changes that the runs called for: the reset synchroniser's test-mode bypass written as an OR (the sign-off crossing check had found the raw reset at top registers), STATUS BUSY and DONE made exclusive (review row DR-19), and support for an odd FAN_IN from the trial at seven runs. The outline follows from the measured areas at the utilisation targets:

| Level | Standard cells (sign-off) | Macros | Cells, taps and macros | Core | Die | Utilisation |
|---|---|---|---|---|---|---|
| `mrg_lane` | 5,928 um2 | 12,449 um2 (8 x fakeram7_64x256) | 18,485 um2 | 200.88 x 181.44 um | 203.04 x 183.6 um | 50.7% (target 50%) |
| `mrg_split` | 4,459 um2 | 23,685 um2 (8 x fakeram7_64x256, 8 x fakeram_256x128) | 28,323 um2 | 300.24 x 181.44 um | 302.4 x 183.6 um | 52.0% (target 52%) |
| `mrg_engine` | 9,806 um2 of its own cells | five partitions | | | 1,224.1 x 217.08 um | |

The partitions keep the plan's widths, so the strip's channels and pin regions stay, and take one height on the 2.16 um grid of the macro origins (the derivation is in runs/lane-06.rst). The lane and split figures come from lane-08 and split-07, the top's from engine-26.

## Building and testing

The test command, which CI runs, is

    signoff run signoff/mrg_engine.toml --only lock,design,bench,mutants,coverage -D partitions=unbuilt

and `bash .ci/run` runs it together with synthesis of every level, the lane's flow through global placement and its equivalence proof, the early sign-off of every level, the floorplan check and the project's own checks on their bad inputs. It ends with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make synth-LEVEL` | synthesis of `mrg_lane`, `mrg_split` or `mrg_engine` to `build/LEVEL/1_synth.v`, with a cell count per unit |
| `make place-LEVEL` | floorplan, scan swap, pins, taps, power grid, placement and repair |
| `make route-LEVEL` | scan stitching, clock tree, routing, fill, GDS, the partitions' LEF and Liberty per corner, and the drop check |
| `make equiv-LEVEL`, `make equiv-gpl LEVEL=...` | equivalence of the synthesized and the placed netlist to the RTL |
| `make check LEVEL=...` | the floorplan and scan check on a placed DEF |
| `make checks` | flat timing across the hierarchy, clock skew, channel width, SLVT share and hold buffer area |
| `make four-state` | a four-state simulation from power-up in which no control output may be unknown after reset |
| `make scan-shift` | a shift simulation of every scan chain on each level's routed netlist |
| `make -j3 signoff` | every level from a clean checkout, then the sign-off command and the project's own checks (about three hours on 4 threads a run: the top's sign-off alone took over two hours in signoff-03) |

Every result is rebuilt under `build/`, which is not committed.

## Tools

The sign-off command `signoff` (version 1.6d) is required: it is the project's sign-off, and the configurations are in `signoff/`. Synthesis, place and route, simulation and equivalence run on the team's tools, whose versions, commands and roles are in [tools/README.rst](tools/README.rst). OpenROAD, Yosys, Verilator and KLayout, as installed with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`), do the rest. Python 3 runs the reference model in `model/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `sim/` holds models of the memory macros |
| `model/` | the reference model of a job and the model of the boundary search, with their tests |
| `tb/`, `tests/` | the top-level testbench and its runs, generated cases, unit benches and bad inputs of the own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`) |
| `flow/` | one script per stage of the physical flow, and its make rules |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/pending` lists every open item |
| `checks/` | the project's own sign-off scripts |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | the specification, interface, review and integration notes |
| `tools/` | everything that names the team's tools |
