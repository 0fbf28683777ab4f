# Devizes-MRG

Devizes-MRG is the compaction merge engine of a key-value storage offload processor. It merges up to eight sorted runs of 32-byte records (16-byte key, 56-bit sequence number, type, value handle), read through two 512-bit AXI4 read ports, into one sorted run with only the newest version of each key, and emits it on four 256-bit record streams. It is built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C) as four hardened lane partitions (`mrg_lane`), a split partition (`mrg_split`) that finds the exact lane boundaries of every round, and the top (`mrg_engine`), with 48 SRAM macros.

![Routed top level, cell density](doc/images/mrg_engine_routed.png)

The routed lane and split partition are in doc/images/mrg_lane_routed.png and doc/images/mrg_split_routed.png.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The specification, RTL, testbench, constraints and the flow through placement at every level are in place; the lane passes sign-off and the split partition's last whole run failed only its structure check, since fixed; the top has a first routed database that does not yet pass. Figures below come from the RTL of commit 89502dd (the last RTL change) and the testbench of commit 4db014b; each names the run it comes from, and runs/ holds the records.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 33 ps uncertainty | slack >= 0 | lane +50.2 ps, split +43.8 ps (sign-off on routed layouts); top -0.6 ps on the router's extracted wires, not timed by sign-off | runs lane-05, split-04, engine-24 |
| Hold at FF, 5 ps uncertainty (A0) | slack >= 0 | lane +9.9 ps, split +11.6 ps; top +7.5 ps (router's wires) | lane-05, split-04, engine-24 |
| Throughput on the workload | >= 3.4 input records per cycle | 3.572 (42,664 cycles for the job) | testbench `+test=workload` |
| Lane latency, run head to output | <= 7 cycles | 5 cycles | lane unit bench |
| Cells (statement of work) | lane 22,000, split 18,000, top 13,000 | 27,828, 21,341, 36,945 (engine about 169,600) | synthesis, runs/synth-01.rst |
| SRAM macros | 48 | 48 | RTL |
| Utilisation | lane 50%, split 52% | lane 54.0%, split 55% | lane-05, split-04 |
| Plain channels | <= 12 um | 9.91 and 9.94 um | `make checks`, placed top |
| Outline | about 6:1 | 1,224.1 x 205.5 um, 6.0:1 (north band 20.25 um instead of 14 um) | engine-19 |
| SLVT share | <= 28% of cells | 5.8% of all cells | `make checks`, placed databases |
| Clock skew in a partition | <= 80 ps | lane 19.4 ps, split 23.9 ps | lane-05, split-04 |
| Clock skew across the hierarchy, boundary skew | 100 ps, 20 ps | not measured on a routed hierarchy | open |
| Max transition | 160 ps data, 80 ps clock | partitions pass sign-off's electrical check; top not judged | lane-05, split-04 |
| Hold buffers | < 10% of cell area | partitions within; top about 19,400 buffers, over half its own cells | engine-24 |
| Static IR drop | 1% per partition, 2% top, SRAM at 2 mW | split 0.46% (sign-off); lane not judged yet; top 0.81% (flow's own check, feed at the M8 crossings) | split-04, engine-24 |
| DRC, LVS | clean | lane and split clean; top 35 router markers, LVS 642 shorts and 650 opens at the split's moved pins | lane-05, split-04, engine-24 |
| Mutants | 26 of 30, 14 of 20 | top 27/30 and 18/20, split 27/30 and 17/20, lane 29/30 and 19/20 | sign-off `--only mutants` |
| Coverage | 90% lines and branches | 98.1% lines, 98.5% branches | sign-off `--only coverage` |
| Sign-off verdict | SIGNOFF PASS at every level | lane SIGNOFF PASS (28 checks, run lane-05 signed off again after commit 7188611), split FAIL in split-04 on structure alone (144 write data bits that nothing reads; with their [[allow]] entry a later `--only structure` run passes, and the whole run has not been repeated), top FAIL | runs/lane-05-signoff.txt, runs/split-04-signoff.txt, runs/engine-24_signoff.txt |

Closed: the specification and interface note, the review table, the reference models, the RTL at FAN_IN = 8, the testbench and its runs, mutants in CI, constraints by mode, the flow through placement at every level with timing met, and routed partitions. Open, each listed in signoff/pending or the review table: FAN_IN = 7, which the plan's sizing rule gives (design review DR-17); the size over plan; the partitions' outlines, to be recomputed at RTL freeze; the top's clock trunk, hold buffers and its re-run on frozen partition views; a reset crossing at the top, whose synchroniser bypass synthesis builds with a redundant term; STATUS showing BUSY and DONE together for a few cycles (DR-19); RTL freeze and coverage in CI; B0.

## Building and testing

The test command, which CI runs, is

    signoff run signoff/mrg_engine.toml --only lock,design,bench,mutants -D partitions=unbuilt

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
| `make signoff` | every level from a clean checkout, then the sign-off command and the project's own checks |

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
