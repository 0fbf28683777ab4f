# Devizes-MRG

Devizes-MRG is the compaction merge engine of a key-value storage offload processor. It merges up to eight sorted runs of 32-byte records (16-byte key, 56-bit sequence number, type, value handle), read through two 512-bit AXI4 read ports, into one sorted run with only the newest version of each key, and emits it on four 256-bit record streams. It is built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C) as four hardened lane partitions (`mrg_lane`), a split partition (`mrg_split`) that finds the exact lane boundaries of every round, and the top (`mrg_engine`), with 48 SRAM macros (FAN_IN = 8).

![Layout of the top with its partitions' GDS merged in (engine-39, A0, not signed off): partitions grey, SRAM macros blue, the top's own wires by layer, M7 grey](doc/images/mrg_engine_layout.png)

The top with its partitions merged in, drawn by the picture script of `make picture` from engine-39's GDS (routed at 153d8a1, not signed off): four lanes and the split partition in the middle (grey, 183.6 um tall) with their 48 SRAM macros (blue), the top's north band of port logic and its wiring between and around them. The cell density maps in doc/images (mrg_engine_routed.png, mrg_lane_routed.png, mrg_split_routed.png) were drawn from engine-34 and its partitions (commit 7213fc0) and were not drawn again.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst).

## Status

**Not signed off.** The partitions' figures come from commit f254aa9 and run record signoff-08, the top's from commit 153d8a1 and run records engine-39 and signoff-09.

The RTL last changed at bd6230e and f254aa9: the job controller keeps five boundaries instead of a table of all 32, and the split partition searches a boundary when the top asks for it, always in job order (run record store-01). The top's synthesized netlist comes to 38,357 cells without buffers and ties, which sign-off's size check passes against 39,000. A held stream stops none of the others, a core reset over one `clk` edge lets no bracketing-block fetch of the abandoned job out, the capture mode times the scan enable's change at the 10 ns test period (runs/repairs-01.rst), and all twelve testbench runs pass (workload 3.572 input records per cycle).

- Partitions (run record signoff-08): A0 and B0 of the lane and of the split partition give SIGNOFF PASS on the present RTL (lane 28 and 29 checks, split 28 and 29). Their layouts have not changed since.
- Top (run record engine-39): routed again from its clock tree stage with a port buffer on `scan_en`, the test-mode nets in the routed round's slew repair, the taps kept fixed, hold padding only at missing ends in global routing, and new closing rounds. No router violation, drop 1.78%/1.76%. Flat timing passes setup and hold in every mode at both corners (+6.2 ps setup, +1.6 ps hold), hold cells are 9.54% of the top's cell area, and the scan shift passes all 8 chains. Own checks fail on one clock pin at 95.4 ps (limit 80 ps), clock skew across the hierarchy (127.6 ps) and boundary skew at lane 3.
- Top A0 sign-off (run record signoff-09, with `--record` on engine-39): every group that reported passed, slack (63 of 63), corners, LVS, DRC, crossings, gatesim and mutants among them, except electrical, which is open on its pending row: 2 data pins at 172 ps against 160 ps, each at the far end of a 188 um net along port 1's channel with one buffer of the largest size. The scan enable's port buffer and the test-mode reset path that failed in signoff-08 pass. The run had not ended when this session landed its records (at about 9,000 s): the macros, drop, routing, clocks, constrained, sdc and exceptions groups had not reported, so it has no verdict.
- B0 of the top (engine-b0-04, 664 changed cells) passes its frozen layout check now, but its timing fails at B0's limits: -13.1 ps setup and -0.9 ps hold, and 3 data pins over 120 ps. It was not signed off.

| Target | Limit | A0 | B0 | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | lane PASS (28 checks), split PASS (28); top **not signed off**: electrical open (2 data pins over 160 ps), run not ended | lane PASS (29), split PASS (29); top built, not signed off (timing fails) | signoff-08, signoff-09 |
| Core clock, setup at SS with 5% OCV and 33 ps uncertainty | slack >= 0 | lane +42.4 ps, split +48.4 ps (sign-off); top sign-off's slack check passes (63 of 63 items); flat across the hierarchy +6.2 ps | lane +42.4 ps, split +48.4 ps (sign-off); top **-13.1 ps** (`make b0-timing-mrg_engine`) | signoff-08, signoff-09, engine-39 |
| Hold at FF | slack >= 0 at 5 ps (A0) and 10 ps (B0) of uncertainty | lane +15.1 ps, split +10.6 ps (sign-off); top sign-off's slack check passes; flat +1.6 ps | lane +10.1 ps, split +4.8 ps (sign-off); top **-0.9 ps**, and -0.7 ps at SS | signoff-08, signoff-09, engine-39 |
| Changed instances (B0) | at most 4% of A0's placed cells | | lane 3 of 36,259, split 5 of 34,934, top 664 of 65,296 | signoff-08, engine-39 |
| Max transition | data 160 ps (A0), 120 ps (B0); clock 80 ps | partitions pass sign-off's electrical check; top **2 data pins over 160 ps** (172.3 ps at SS, sign-off's electrical check); clock pins: **one at 95.4 ps** (`clock_repeater25967/A`, own check) | partitions pass at 120 ps; `make b0-timing-mrg_split`, every mode at both corners: 113.3 ps worst data pin (lane 111.7 ps, signoff-07); top **3 data pins over 120 ps** (172.4 ps) and the same clock pin | signoff-08, signoff-09, engine-39 |
| Throughput on the workload | >= 3.4 input records per cycle | 3.572 | same RTL | testbench `+test=workload`, sign-off bench |
| Lane latency, run head to output | <= 7 cycles | 5 cycles | same RTL | lane unit bench |
| Cells (statement of work) | lane 22,000, split 18,000, top 13,000 | 27,906, 21,255, 38,405 in synthesis (sign-off's size check passes at every level: top 38,357 without buffers and ties against 39,000) | | synthesis, store-01 |
| Merge fan-in and SRAM macros | FAN_IN 6 to 8, 48 macros at 8 | FAN_IN = 8, 48 macros | | runs/synth-02.rst, review row DR-17 |
| Die area (sign-off goals) | lane 37,460, split 55,800, top 267,000 um2 | 37,278, 55,521 and 266,296 um2 | unchanged (frozen outline) | signoff-08, engine-39 |
| Utilisation | lane 50%, split 52% | lane 50.7%, split 51.8% | unchanged | lane-10, split-10 |
| Outline | about 6:1 | 1,226.7 x 217.08 um, 5.7:1 (review row DR-21) | unchanged | engine-39 |
| Plain channels | <= 12 um | 9.91 and 9.94 um | | own checks, engine-39 |
| SLVT share | <= 28% of cells | 3.5% of the engine's cells | | own checks, engine-39 |
| Clock skew in a partition | <= 80 ps | lane 21.6 ps, split 19.4 ps (slow); 16.6 and 15.4 ps (fast) | unchanged (tree frozen) | own checks, engine-39 |
| Clock skew across the hierarchy | <= 100 ps | **127.6 ps** slow, **116.8 ps** fast | | own checks, engine-39 |
| Boundary skew at the far lanes | 20 ps, 50 ps for the read ports' landing pairs (plan, review row DR-25) | lane 0 passes (-16.6 ps); lane 3 **fails** at 26.9 ps (port 1's descriptor registers to lane 3's); landing pairs 31.0 and 42.3 ps; boundary hold passes (+7.7 and +6.3 ps) | | own checks, engine-39 |
| Hold buffers | < 10% of cell area | lane 3.44%, split 6.12%, top 9.54% | | own checks, engine-39 |
| Static IR drop | 1% per partition and 2% at the top, of sign-off's 0.7 V; summed below 3% of 0.63 V (18.9 mV) | the flow's check (OpenROAD): lane 0.30%/0.29%, split 0.38%/0.50%, top 1.78%/1.76% (VDD/VSS); the top's sign-off drop check had not reported when the run was last read | | signoff-08, signoff-09, engine-39 |
| DRC, LVS | clean | partitions clean in sign-off; top: no router violation, sign-off's DRC and LVS pass | partitions clean in sign-off | signoff-08, signoff-09, engine-39 |
| Mutants | 26 of 30, 14 of 20 | pass in every level's sign-off and in CI | same RTL | signoff-08, CI |
| Coverage | 90% lines and branches | passes in every level's sign-off and in CI | same RTL | signoff-08, CI |
| Scan shift through every chain | every chain | lane 4, split 4, top 8 chains, every flop in order | lane 4 chains (signoff-07, the same netlist), split 4 chains on split-b0-04 | `make scan-shift`, engine-39, signoff-08 |
| Frozen layout (B0) | outline, macros, taps, pins, supply wires as A0 | | 0 failed at every level (top: 10,184 taps unchanged) | `eco/check_frozen.py`, signoff-08, engine-39 |

The partitions' figures come from their sign-off runs in signoff-08 (split at bd6230e, lane at f254aa9), with `--record` into runs/signoff.csv. The top's come from engine-39, routed at 153d8a1, its own checks and its sign-off run signoff-09. CI (`.ci/run`) passed on a clean clone of b39dac0 with an empty HOME: 14 passed, 0 failed, in about 15 minutes; the commits after it change only records and documents.

Closed: the specification, interface note and review table; the reference models; the RTL at FAN_IN = 8 with the repairs above and the boundary store; the testbench with mutants and coverage in CI; constraints by mode; the flow to GDS at every level with scan stitching, clock trees, power grid and partition views; the partitions' A0 and B0 signed off on the present RTL; B0's ECO, frozen layout check and own checks on the partitions; the hand-off views (`make handoff`) and the integration notes. No ECO script or patch of an earlier layout is left that the present layouts do not use.

Open, each listed in signoff/pending or the review table:

- The top's A0 sign-off (signoff-09) is open on electrical: `load_slew13774/A` at 172.3 ps and the scan input of `g_port[1].u_scheduler/land_cursor[100]` at 171.1 ps (SS), against 160 ps. Each net runs 188 um along port 1's channel between the south and north bands from one buffer that the routed round's repair could not size further; a repeater midway on each is the mend. The run had no verdict when the session's records landed.
- One clock pin of the top, `clock_repeater25967/A`, at 95.4 ps against 80 ps. The routed round put that repeater midway to `clock_west_2`'s farthest load with a near load behind it too, and the router laid the 58 um to it on M5 in short jogs (run record engine-39). Moving it a tenth of the way back on this database met the limit but shifted port 0's landing registers and cost 5.9 ps of setup; the routed round should put the repeater ahead of the far loads alone, which needs the top's rounds again.
- Clock skew across the hierarchy, 127.6 ps (slow) and 116.8 ps (fast) against 100 ps: the port channels' landing branches stand about 40 ps ahead of the rest.
- Boundary skew at lane 3 (26.9 ps against 20 ps) fails the own flat timing check. Three attempts are on record (engine-28's groups, the budget of review row DR-25 with engine-34, engine-35); boundary hold passes.
- B0 of the top: built on engine-39 (664 changed instances) with a clean frozen layout check, but it misses setup by 13.1 ps and hold by 0.9 ps at B0's limits and has 3 data pins over 120 ps, so it was not signed off. B0's hold rounds pad at the fast corner alone, and the read ports' ready and data inputs leave a window of a few picoseconds between slow setup and fast hold at 10 ps.
- The top's trim and clean rounds of engine-39 were run by hand with the commands of 153d8a1's make recipe on the database that make had built; a make run of the top's whole recipe at 153d8a1 has not been repeated.
- `make signoff` has never run to its end in one go (runs/signoff-06.rst); this session's runs were started by hand with the make rules' commands.
- The top's clock tree, about 267 ps deeper at the slow corner than the plan's latency budget (runs/engine-clock-01.rst); the size over the statement of work; the outline at 5.7:1 (review row DR-21).
- The B0 round's changed-cell test in eco/b0.tcl repeats the comparison that the shared procedures in flow/common.tcl make.
- The top's synthesized size passes sign-off's bound with 643 cells to spare, and the fetch schedulers' count moves by a few hundred cells between syntheses of RTL that differs elsewhere (run record store-01).

## RTL and outline

The RTL last changed at commit f254aa9 (the job controller's boundary store, from bd6230e, with the split partition's boundary requests). Before that it changed at e2091ed, 95ff70f and 965a018 for the repairs of run record repairs-01, after the freeze at f0b7255 from which the outline was derived. The outlines have not changed since, and the present layouts still meet the utilisation targets:

| Level | Standard cells (sign-off) | Macros | Cells, taps and macros | Core | Die | Utilisation |
|---|---|---|---|---|---|---|
| `mrg_lane` | 5,926 um2 | 12,449 um2 (8 x fakeram7_64x256) | 18,483 um2 | 200.88 x 181.44 um | 203.04 x 183.6 um | 50.7% (target 50%) |
| `mrg_split` | 4,345 um2 | 23,685 um2 (8 x fakeram7_64x256, 8 x fakeram_256x128) | 28,209 um2 | 300.24 x 181.44 um | 302.4 x 183.6 um | 51.8% (target 52%) |
| `mrg_engine` | 10,352 um2 of its own cells | five partitions | | | 1,226.7 x 217.08 um | |

The partitions keep the plan's widths, so the strip's channels and pin regions stay, and take one height on the 2.16 um grid of the macro origins (the derivation is in runs/lane-06.rst). The lane's figures come from lane-10, the split partition's from split-10 and the top's from engine-39 (own area check).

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
