# Devizes-MRG

Devizes-MRG is the compaction merge engine of a key-value storage offload processor. It merges up to eight sorted runs of 32-byte records (16-byte key, 56-bit sequence number, type, value handle), read through two 512-bit AXI4 read ports, into one sorted run with only the newest version of each key, and emits it on four 256-bit record streams. It is built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C) as four hardened lane partitions (`mrg_lane`), a split partition (`mrg_split`) that finds the exact lane boundaries of every round, and the top (`mrg_engine`), with 48 SRAM macros (FAN_IN = 8).

![Routed top level (engine-34), cell density](doc/images/mrg_engine_routed.png)

The routed lane and split partition are in doc/images/mrg_lane_routed.png and doc/images/mrg_split_routed.png.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst).

## Status

Every level gives SIGNOFF PASS: `mrg_lane` and `mrg_split` (28 checks each) and `mrg_engine` (29 checks, on the partitions' frozen views), all with `--record` and the locked limits compared, in one checkout at commit 6095707 (runs/signoff-04.rst). The design is still **not signed off** as the statement of work defines it: that takes one clean-checkout `make signoff` with the project's own checks passing, which has not run on these layouts, and the own flat timing check fails on the far lanes' boundary skew (signoff/pending). The top's timing margins are thin (+1.2 ps of setup at SS, +1.6 ps of hold at FF).

The layouts are lane-08 and split-07 (unchanged since commit 70e1a16) and engine-34, the top built at commit 96e4825 on the partitions' frozen views (runs/engine-34.rst). The sign-off runs of all three levels ran in one checkout at commit 6095707 with `--record` (runs/signoff-04.rst). The project's own checks ran on the same layouts at commit 939c01c. The RTL is frozen at commit f0b7255, and the testbench figures come from commit 125b8c1 on that RTL. A0 is not yet frozen: no clean-checkout `make signoff` has passed at every level. Each figure below names the run that made it, and runs/ holds the records.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 33 ps uncertainty | slack >= 0 | lane +50 ps, split +52 ps; top +1.2 ps (sign-off) on the partitions' views; flat across the hierarchy +2.1 ps | signoff-04; `make checks` on engine-34 |
| Hold at FF, 5 ps uncertainty (A0) | slack >= 0 | lane +15 ps, split +12 ps; top +1.6 ps (sign-off); flat +1.5 ps | signoff-04; `make checks` on engine-34 |
| Throughput on the workload | >= 3.4 input records per cycle | 3.572 (42,664 cycles for the job) | testbench `+test=workload` |
| Lane latency, run head to output | <= 7 cycles | 5 cycles | lane unit bench |
| Cells (statement of work) | lane 22,000, split 18,000, top 13,000 | 27,906, 21,768, 37,002 (engine about 170,400) | synthesis at f0b7255, runs/synth-02.rst |
| Merge fan-in and SRAM macros | FAN_IN 6 to 8, 48 macros at 8 | FAN_IN = 8, 48 macros; at 7 the workload reaches only 2.30 records per cycle | runs/synth-02.rst, review row DR-17 |
| Die area (sign-off goals) | lane 37,460, split 55,800, top 267,000 um2 | 37,278, 55,521 and 265,733 um2 | signoff-04 |
| Utilisation | lane 50%, split 52% | lane 50.7%, split 52.0% | signoff-04 |
| Plain channels | <= 12 um | 9.91 and 9.94 um | `make checks` on engine-34 |
| Outline | about 6:1 | 1,224.1 x 217.08 um, 5.6:1 (partitions 183.6 um tall from the measured area; north band 20.25 um) | engine-26, review row DR-21 |
| SLVT share | <= 28% of cells | 3.6% of the engine's cells | `make checks` on engine-34 |
| Clock skew in a partition | <= 80 ps | lane 21 ps, split 19 ps (sign-off); 16.2 and 17.2 ps at the fast corner | signoff-04, `make checks` |
| Clock skew across the hierarchy | <= 100 ps | 77.7 ps slow, 68.9 ps fast | `make checks` on engine-34 |
| Boundary skew at the far lanes | 20 ps, and 50 ps for pairs launched by the read ports' landing registers (the plan's budgets, review row DR-25) | landing pairs 45.9 ps (lane 0) and 55.1 ps (lane 3); other pairs -38.3 and -34.6 ps, lane credit registers to the port schedulers' credit registers; boundary hold passes (+1.5 and +2.9 ps) | `make checks` on engine-34 |
| Max transition | 160 ps data, 80 ps clock | every level passes sign-off's electrical check; clock nets at most 77.2 ps at the top (slow corner) | signoff-04, `make checks` (clock_slew) |
| Hold buffers | < 10% of cell area | lane 3.4%, split 6.1%, top 7.1% | `make checks` on engine-34 |
| Static IR drop | 1% per partition and 2% at the top, of sign-off's 0.7 V; summed below 3% of 0.63 V (18.9 mV) | lane 0.29% (2.0 mV), split 0.57% (4.0 mV); top 1.64% on VDD (11.5 mV) and 1.61% on VSS (11.3 mV) in sign-off, 15.5 mV summed with the split partition's 4.0 mV against 18.9 mV; the flow's own check (OpenROAD, conservative partition powers) 1.84% VDD and 1.81% VSS | signoff-04, runs/engine-34.rst |
| DRC, LVS | clean | every level clean in sign-off, the top with the partitions' GDS merged in | signoff-04 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 and 19 of 20 (top); each partition passes in its own run | signoff-04 |
| Coverage | 90% lines and branches | 97.6% lines, 98.3% branches | sign-off `--only coverage` at 125b8c1 |
| Scan shift through every chain | every chain | lane 4, split 4, top 8 chains pass | `make scan-shift` on engine-34 |
| Scan chains in the layout | 4 per partition, 7 balanced `clk` chains and one `reg_clk` chain at the top | traced on every routed level; the top's `clk` chains within 7.1% of each other | `make check` on engine-34 |
| B0 forecast | at most 4% of instances changed | lane 0, split 0, top 318 to 346 of 2,360 allowed | runs/b0-forecast-01.rst (engine-33) |
| Sign-off verdict | SIGNOFF PASS at every level | lane PASS, split PASS, top PASS (29 checks) | runs/signoff-04.rst |

Closed: the specification, interface note and review table; the reference models; the RTL at FAN_IN = 8 and its freeze; the testbench with mutants and coverage in CI; constraints by mode; the flow to GDS at every level with scan stitching, clock trees, power grid and partition views, the top's wires extracted and its timing closed as sign-off reads them (runs/engine-28.rst); the top's static drop, found at the partitions' middles and mended there, with the flow's drop check in OpenROAD (runs/engine-34.rst); flat timing with the port reference as the plan defines it (runs/flat-01.rst); the flow's repeated blocks as procs, with byte-identical rebuilds (runs/engine-34.rst); both partitions signed off at the outline derived from their measured area; the B0 forecast (runs/b0-forecast-01.rst) and the B0 ECO stage with its constraints, sign-off configuration and frozen layout check, tried on the lane (runs/lane-b0-01.rst).

Open, each listed in signoff/pending or the review table: a clean-checkout `make signoff` at every level, and with it A0's freeze; boundary skew at the far lanes (the channel registers that face lanes 0 and 3 take the branches of lanes 1 and 2); thin timing margins at the top (+1.2 ps setup, +1.6 ps hold in sign-off), of which the last clean-up routing took about 5 ps; the top's clock tree, about 267 ps deeper at the slow corner than the plan's latency budget (runs/engine-clock-01.rst); B0 of the split partition and the top, the hand-off views and release 1.0; the size over the statement of work; the outline at 5.6:1 (review row DR-21). The shared ECO procedures leave cells that were LOCKED as PLACED after an ECO placement (found on the lane's B0), which the top's A0 rounds share.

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
| `make eco-LEVEL`, `make signoff-b0-LEVEL` | B0: the ECO stage on the level's routed A0 database into `build/LEVEL/b0/` (tried on the lane so far), and its sign-off with `signoff/LEVEL_b0.toml` |
| `make b0-forecast`, `make clock-latency` | the B0 forecast on the routed A0 databases, and the top's clock latency stage by stage (run records b0-forecast-01 and engine-clock-01) |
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
| `eco/` | the B0 ECO stage, its constraints and its frozen layout check |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | the specification, interface, review and integration notes |
| `tools/` | everything that names the team's tools |
