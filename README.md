# Devizes-MRG

Devizes-MRG is the compaction merge engine of a key-value storage offload processor. It merges up to eight sorted runs of 32-byte records (16-byte key, 56-bit sequence number, type, value handle), read through two 512-bit AXI4 read ports, into one sorted run with only the newest version of each key, and emits it on four 256-bit record streams. It is built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C) as four hardened lane partitions (`mrg_lane`), a split partition (`mrg_split`) that finds the exact lane boundaries of every round, and the top (`mrg_engine`), with 48 SRAM macros (FAN_IN = 8).

![Layout of the top with its partitions' GDS merged in (engine-37, A0, not signed off): partitions grey, SRAM macros blue, the top's own wires by layer, M7 grey](doc/images/mrg_engine_layout.png)

The top with its partitions merged in, drawn by the picture script of `make picture` from engine-37's GDS (routed at 0c6280c, not signed off): four lanes and the split partition in the middle (grey, 183.6 um tall) with their 48 SRAM macros (blue), the top's north band of port logic and its wiring between and around them. The cell density maps in doc/images (mrg_engine_routed.png, mrg_lane_routed.png, mrg_split_routed.png) were drawn from engine-34 and its partitions (commit 7213fc0) and were not drawn again.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst).

## Status

**Not signed off.** The RTL and constraints changed at commits e2091ed, a607d57, 95ff70f and 965a018 to repair three faults (run record runs/repairs-01.rst): a held stream no longer stops the others (the job controller keeps every boundary of a job in a table), a core reset over one `clk` edge no longer lets a bracketing-block fetch of the abandoned job out, and the capture mode times the scan enable's change at the 10 ns test period. The testbench catches both RTL faults on the RTL before e2091ed, and all twelve runs pass at 965a018 (workload 3.572 input records per cycle).

- Partitions (run record runs/signoff-07.rst): A0 and B0 of the lane and the split partition give SIGNOFF PASS on the present RTL (lane 28 and 29 checks, split 28 and 29), with their scan shift and B0 timing passing.
- Top: the table's cells overflowed the top's global route at the first floorplan. The register port held to the west region, a top placement density of 0.55, the table read through one multiplexer and port channels 2.592 um wider let the route finish (runs/engine-36.rst). The top was then routed at 0c6280c (engine-37), with 36 router violations left at lane 0's north-east corner, and its own checks fail: flat setup -720.8 ps on scan hops whose setup the flow had left out (timed again in the flow from a7c0a6c, not yet routed) and -19.5 ps on the raw reset into lane 3, hierarchy skew 116.7 ps, one clock pin at 94.4 ps and hold cells at 10.92% of the top's cell area. The top has no sign-off run and B0 was not built on it. Each miss is in signoff/pending.
- The figures of the top below are engine-37's flow and own checks, not sign-off's. The engine-34 layout signed off in signoff-06 is of the RTL before e2091ed and stands only as a record.

| Target | Limit | A0 | B0 | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | lane PASS (28 checks), split PASS (28); top not run | lane PASS (29), split PASS (29); top not built | signoff-07 |
| Core clock, setup at SS with 5% OCV and 33 ps uncertainty | slack >= 0 | lane +42.4 ps, split +48.4 ps (sign-off); top +8.2 ps in the flow; flat across the hierarchy **-720.8 ps** (scan hops) and -19.5 ps (raw reset into lane 3) | lane +42.4 ps, split +48.4 ps (sign-off) | signoff-07, engine-37 |
| Hold at FF | slack >= 0 at 5 ps (A0) and 10 ps (B0) of uncertainty | lane +15.1 ps, split +12.3 ps (sign-off); top +2.2 ps in the flow; flat +2.2 ps | lane +10.1 ps, split +7.3 ps (sign-off) | signoff-07, engine-37 |
| Changed instances (B0) | at most 4% of A0's placed cells | | lane 3 of 36,259, split 4 of 35,254 | signoff-07 |
| Max transition | data 160 ps (A0), 120 ps (B0); clock 80 ps | partitions pass sign-off's electrical check; top: one clock pin at 94.4 ps (own check) | partitions pass at 120 ps; `make b0-timing-LEVEL`, every mode at both corners: lane 111.7 ps, split 113.2 ps worst data pin | signoff-07, engine-37 |
| Throughput on the workload | >= 3.4 input records per cycle | 3.572 (42,664 cycles for the job) | same RTL | testbench `+test=workload`, sign-off bench |
| Lane latency, run head to output | <= 7 cycles | 5 cycles | same RTL | lane unit bench |
| Cells (statement of work) | lane 22,000, split 18,000, top 13,000 | 27,906, 21,334, 43,326 in synthesis at 965a018 | | synthesis, signoff-07 |
| Merge fan-in and SRAM macros | FAN_IN 6 to 8, 48 macros at 8 | FAN_IN = 8, 48 macros | | runs/synth-02.rst, review row DR-17 |
| Die area (sign-off goals) | lane 37,460, split 55,800, top 267,000 um2 | 37,278, 55,521 and 266,296 um2 | unchanged (frozen outline) | signoff-07, engine-37 |
| Utilisation | lane 50%, split 52% | lane 50.7%, split 52.0% | unchanged | floorplan check, signoff-06 |
| Outline | about 6:1 | 1,226.7 x 217.08 um, 5.7:1 (review row DR-21) | unchanged | engine-37 |
| Plain channels | <= 12 um | 9.91 and 9.94 um | | own checks, engine-37 |
| SLVT share | <= 28% of cells | 4.5% of the engine's cells | | own checks, engine-37 |
| Clock skew in a partition | <= 80 ps | lane 21.6 ps, split 21.2 ps (slow); 16.6 and 18.7 ps (fast) | unchanged (tree frozen) | own checks, engine-37 |
| Clock skew across the hierarchy | <= 100 ps | **116.7 ps** slow, 67.4 ps fast | | own checks, engine-37 |
| Boundary skew at the far lanes | 20 ps, 50 ps for the read ports' landing pairs (plan, review row DR-25) | **fails**: -34.6 and -30.8 ps (lane output clock gates against the output stages' registers); landing pairs 41.4 and 25.1 ps; boundary hold passes (+16.0 and +2.8 ps) | | own checks, engine-37 |
| Hold buffers | < 10% of cell area | lane 3.44%, split 6.51%, top **10.92%** | | own checks, engine-37 |
| Static IR drop | 1% per partition and 2% at the top, of sign-off's 0.7 V; summed below 3% of 0.63 V (18.9 mV) | the flow's check (OpenROAD): lane 0.30%/0.29%, split 0.68%/0.71%, top 1.77%/1.75% (VDD/VSS); the partitions pass sign-off's grid and drop checks | | signoff-07, engine-37 |
| DRC, LVS | clean | partitions clean in sign-off; top: 36 router violations at lane 0's north-east corner, sign-off not run | partitions clean in sign-off | signoff-07, engine-37 |
| Mutants | 26 of 30, 14 of 20 | the partitions pass in their own runs; the top's mutants pass in CI | same RTL | signoff-07, CI |
| Coverage | 90% lines and branches | passes in CI | same RTL | CI |
| Scan shift through every chain | every chain | lane 4, split 4, top 8 chains, every flop in order | lane 4, split 4 chains, on B0's netlists | `make scan-shift`, signoff-07, engine-37 |
| Frozen layout (B0) | outline, macros, taps, pins, supply wires as A0 | | 0 failed for the lane and the split partition | `eco/check_frozen.py`, signoff-07 |

The partitions' figures come from their sign-off runs at 965a018 (split), 48a7ed8 (lane) and fede8d6 (both B0 runs), with `--record` into runs/signoff.csv. The top's come from its route at 0c6280c with the closing rounds of 7f51644.

Closed: the specification, interface note and review table; the reference models; the RTL at FAN_IN = 8 with the three repairs above; the testbench with mutants and coverage in CI; constraints by mode; the flow to GDS at every level with scan stitching, clock trees, power grid and partition views; the partitions' A0 and B0 signed off on the present RTL; B0's ECO, frozen layout check and own checks on the partitions; the hand-off views (`make handoff`) and the integration notes.

Open, each listed in signoff/pending or the review table:

- The top. It must be routed again on a7c0a6c's flow, which times the scan hops (its clock tree stage ends at -558.3 ps on the raw `rst_n` path to lane 3, which must be mended first), with the corner of lane 0 and port 0's channel given room for its wires, and then closed on hierarchy skew, clock transition and hold-buffer area, signed off with `--record`, and taken through B0 and B0's sign-off (runs/engine-37.rst). The README's table then needs the top's sign-off figures.
- engine-37's database is not what make builds from any later commit: its hold round ran before the closing rounds lifted the west region (commit 7f51644), and a rebuild with the region lifted gave a different hold round.
- Boundary skew at the far lanes fails the own flat timing check. Three attempts are on record (engine-28's groups, the budget of review row DR-25 with engine-34, engine-35); boundary hold passes.
- `make signoff` has never run to its end in one go (runs/signoff-06.rst); this session's runs were started by hand with the make rules' commands.
- The top's clock tree, about 267 ps deeper at the slow corner than the plan's latency budget (runs/engine-clock-01.rst); the size over the statement of work; the outline at 5.7:1 (review row DR-21).
- A0's flow does not repair the test-mode nets for transition, which B0's slew rounds do since commit 854e6d7.
- The shared ECO procedures leave cells that were LOCKED as PLACED after an ECO placement (found on the lane's B0), which the top's A0 rounds share; the B0 rounds restore the taps' status themselves.
- The B0 round's changed-cell test in eco/b0.tcl repeats the comparison that the shared procedures in flow/common.tcl make.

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
| `make eco-LEVEL`, `make signoff-b0-LEVEL`, `make checks-b0`, `make b0-timing-LEVEL` | B0: the ECO stage on the level's routed A0 database into `build/LEVEL/b0/`, its sign-off with `signoff/LEVEL_b0.toml`, the own checks on B0's hierarchy, and A0 against B0 at B0's limits in every mode at both corners |
| `make handoff`, `make picture` | the hand-off views of every level and revision with their manifest in `build/handoff/`, and the layout picture of the README |
| `make b0-forecast`, `make clock-latency` | the B0 forecast on the routed A0 databases, and the top's clock latency stage by stage (run records b0-forecast-01 and engine-clock-01) |
| `make -j3 signoff` | every level of A0 from a clean checkout and its sign-off; A0's own checks (`a0-checks`) and B0's ECO at every level (`signoff-b0-layouts`) beside A0's sign-off runs; then B0's sign-off runs and own checks. A top's sign-off run holds the machine alone under make (about 30 GB at the command's default parallelism), so the whole run takes about six and a half hours (signoff-06: A0 routed at every level in 98 minutes, the top's A0 run 142 minutes) |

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
