# Devizes-MRG

Devizes-MRG is the compaction merge engine of a key-value storage offload processor. It merges up to eight sorted runs of 32-byte records (16-byte key, 56-bit sequence number, type, value handle), read through two 512-bit AXI4 read ports, into one sorted run with only the newest version of each key, and emits it on four 256-bit record streams. It is built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C) as four hardened lane partitions (`mrg_lane`), a split partition (`mrg_split`) that finds the exact lane boundaries of every round, and the top (`mrg_engine`), with 48 SRAM macros (FAN_IN = 8).

![Layout of the top with its partitions' GDS merged in (engine-40, A0): partitions grey, SRAM macros blue, the top's own wires by layer, M7 grey](doc/images/mrg_engine_layout.png)

The top with its partitions merged in, drawn by the picture script of `make picture` from engine-40's GDS (routed at d2397a2): four lanes and the split partition in the middle (grey, 183.6 um tall) with their 48 SRAM macros (blue), the top's north band of port logic and its wiring between and around them. The cell density maps in doc/images (mrg_engine_routed.png, mrg_lane_routed.png, mrg_split_routed.png) were drawn from engine-34 and its partitions (commit 7213fc0) and were not drawn again.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst).

## Status

**A0 signed off at every level; B0 not signed off at the top.** The partitions give SIGNOFF PASS in A0 and B0, and the top gives SIGNOFF PASS in A0 (run record signoff-11, 29 checks). The top's B0 run failed only on its timing audit, whose func session at the slow corner ran out at the default 60 minutes; every other group passed, and the B0 configuration now allows three times as long (373c145), but no whole B0 run has been made with it. The partitions' figures come from commit f254aa9 and run record signoff-08, the top's from commit d2397a2 (A0) and 470b5e2 (B0) and run records engine-40 and signoff-11. At 37bf0dc the top's routed rounds share their steps in flow/top_round.tcl and B0's rounds are one list per level; the top rebuilt there gives the same DEFs, netlists and GDS (dates aside) in A0 and B0 (run record engine-41), so those figures stand for the present flow.

The RTL last changed at bd6230e and f254aa9: the job controller keeps five boundaries instead of a table of all 32, and the split partition searches a boundary when the top asks for it, always in job order (run record store-01). The top's synthesized netlist comes to 38,357 cells without buffers and ties, which sign-off's size check passes against 39,000. A held stream stops none of the others, a core reset over one `clk` edge lets no bracketing-block fetch of the abandoned job out, the capture mode times the scan enable's change at the 10 ns test period (runs/repairs-01.rst), and all twelve testbench runs pass (workload 3.572 input records per cycle). At FAN_IN = 7 the workload takes in 2.288 input records per cycle, a miss of the 3.4 target that the plan states (run record workload-01); FAN_IN stays at 8.

- Partitions (run record signoff-08): A0 and B0 of the lane and of the split partition give SIGNOFF PASS on the present RTL (lane 28 and 29 checks, split 28 and 29). Their layouts have not changed since.
- Top A0 (run record engine-40): routed again from its global-route stage, with clock repeaters at most 45 um apart ahead of a long clock net's far loads and wide M7 on long data nets over lane 2. No router violation, drop 1.78%/1.76%, no clock or data pin over its limit, flat timing +23.7 ps setup and +3.0 ps hold in every mode at both corners, hold cells 8.39%, scan shift of all 8 chains. Sign-off (signoff-11): SIGNOFF PASS, 29 checks, setup +23.95 ps (func, SS), hold +3.07 ps (FF), drop 1.63% (11.43 mV), no router violation.
- Top B0 (engine-b0-05, 431 changed instances, frozen layout check passes): B0's timing passes in every mode at both corners (+4.0 ps setup, +1.9 ps hold at 10 ps, 113.6 ps worst data pin), hold cells 8.60%, scan shift of all 8 chains. Sign-off (signoff-11): SIGNOFF FAIL on clocks, sdc, constrained and exceptions, whose one audit session (func, slow corner) ran out at 60 minutes beside the A0 run; the other 26 groups passed, electrical at 120 ps (19 of 19), slack (63 of 63, setup +4.5 ps, hold +2.0 ps), routing, drop 1.63%, DRC, LVS and the frozen check among them.
- Own checks that fail at the top, A0 and B0 alike: clock skew across the hierarchy at the slow corner (127.4 ps against 100 ps) and boundary skew at both far lanes.

| Target | Limit | A0 | B0 | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | lane PASS (28 checks), split PASS (28), top PASS (29) | lane PASS (29), split PASS (29), top **FAIL**: the timing audit ran out of time, every other group passes (signoff-11) | signoff-08, signoff-11 |
| Core clock, setup at SS with 5% OCV and 33 ps uncertainty | slack >= 0 | lane +42.4 ps, split +48.4 ps, top +23.95 ps in sign-off; flat across the hierarchy +23.7 ps | lane +42.4 ps, split +48.4 ps, top +4.5 ps in sign-off; flat +4.0 ps | signoff-08, signoff-11, engine-40 |
| Hold at FF | slack >= 0 at 5 ps (A0) and 10 ps (B0) of uncertainty | lane +15.1 ps, split +10.6 ps, top +3.07 ps in sign-off; flat +3.0 ps | lane +10.1 ps, split +4.8 ps, top +2.0 ps in sign-off; flat +1.9 ps, and +8.9 ps at SS | signoff-08, signoff-11, engine-40 |
| Changed instances (B0) | at most 4% of A0's placed cells | | lane 3 of 36,259, split 5 of 34,934, top 431 of 63,149 | signoff-08, engine-40 |
| Max transition | data 160 ps (A0), 120 ps (B0); clock 80 ps | every level passes sign-off's electrical check (top 19 of 19 items in signoff-11); clock pins 72.9 ps worst at the top (own check) | partitions pass at 120 ps; top passes sign-off's electrical check (19 of 19); `make b0-timing-mrg_engine`: 113.6 ps worst data pin, 72.9 ps worst clock pin | signoff-08, signoff-11, engine-40 |
| Throughput on the workload | >= 3.4 input records per cycle | 3.572 | same RTL | testbench `+test=workload`, sign-off bench |
| Lane latency, run head to output | <= 7 cycles | 5 cycles | same RTL | lane unit bench |
| Cells (statement of work) | lane 22,000, split 18,000, top 13,000 | 27,906, 21,255, 38,405 in synthesis (sign-off's size check passes at every level: top 38,357 without buffers and ties against 39,000) | | synthesis, store-01 |
| Merge fan-in and SRAM macros | FAN_IN 6 to 8, 48 macros at 8 | FAN_IN = 8, 48 macros | | runs/synth-02.rst, review row DR-17 |
| Die area (sign-off goals) | lane 37,460, split 55,800, top 267,000 um2 | 37,278, 55,521 and 266,296 um2 | unchanged (frozen outline) | signoff-08, engine-40 |
| Utilisation | lane 50%, split 52% | lane 50.7%, split 51.8% | unchanged | lane-10, split-10 |
| Outline | about 6:1 | 1,226.7 x 217.08 um, 5.7:1 (review row DR-21) | unchanged | engine-40 |
| Plain channels | <= 12 um | 9.91 and 9.94 um | | own checks, engine-40 |
| SLVT share | <= 28% of cells | 3.5% of the engine's cells | | own checks, engine-40 |
| Clock skew in a partition | <= 80 ps | lane 21.6 ps, split 19.4 ps (slow); 16.6 and 15.4 ps (fast) | unchanged (tree frozen) | own checks, engine-40 |
| Clock skew across the hierarchy | <= 100 ps | **127.4 ps** slow, 95.7 ps fast | **127.5 ps** slow (tree frozen) | own checks, engine-40 |
| Boundary skew at the far lanes | 20 ps, 50 ps for the read ports' landing pairs (plan, review row DR-25) | **fails** at both: lane 0 -57.5 ps (its buffers' credit registers to port 0's), lane 3 -28.9 ps (output stage to lane 3's output clock gate); landing pairs 32.2 and 37.4 ps; boundary hold passes (+5.4 and +3.1 ps) | the same pairs; boundary hold +2.2 and +2.1 ps at 10 ps | own checks, engine-40 |
| Hold buffers | < 10% of cell area | lane 3.44%, split 6.12%, top 8.39% | top 8.60% | own checks, engine-40 |
| Static IR drop | 1% per partition and 2% at the top, of sign-off's 0.7 V; summed below 3% of 0.63 V (18.9 mV) | the flow's check (OpenROAD): lane 0.30%/0.29%, split 0.38%/0.50%, top 1.78%/1.76% (VDD/VSS); sign-off's drop check: top 1.63% (11.43 mV) | top 1.63% in sign-off | signoff-08, signoff-11, engine-40 |
| DRC, LVS | clean | partitions clean in sign-off; top: sign-off's routing, DRC and LVS pass, no router violation | partitions clean in sign-off; top: sign-off's routing, DRC and LVS pass | signoff-08, signoff-11, engine-40 |
| Mutants | 26 of 30, 14 of 20 | pass in every level's sign-off and in CI | same RTL | signoff-08, signoff-11, CI |
| Coverage | 90% lines and branches | passes in every level's sign-off and in CI | same RTL | signoff-08, signoff-11, CI |
| Scan shift through every chain | every chain | lane 4, split 4, top 8 chains, every flop in order | lane 4 chains (signoff-07, the same netlist), split 4 chains on split-b0-04, top 8 chains with every level's B0 netlist | `make scan-shift`, engine-40, signoff-08 |
| Frozen layout (B0) | outline, macros, taps, pins, supply wires as A0 | | 0 failed at every level (top: 10,184 taps and 2,307 pins unchanged) | `eco/check_frozen.py`, signoff-08, engine-40 |

The partitions' figures come from their sign-off runs in signoff-08 (split at bd6230e, lane at f254aa9), with `--record` into runs/signoff.csv. The top's come from engine-40 (A0 routed at d2397a2, B0 built at 470b5e2), its own checks and its sign-off runs in signoff-11, with `--record` (B0's audit figures missing, as its audit did not end). CI (`.ci/run`) passed on a clean clone of a965ca4 with an empty HOME: 14 passed, 0 failed, in about 18 minutes; the commits after it change only documents.

Closed: the specification, interface note and review table; the reference models; the RTL at FAN_IN = 8 with the repairs above and the boundary store; the testbench with mutants and coverage in CI; constraints by mode; the flow to GDS at every level with scan stitching, clock trees, power grid and partition views; the partitions' A0 and B0 and the top's A0 signed off on the present RTL; B0's ECO, frozen layout check and own checks; the hand-off views (`make handoff`) and the integration notes. No ECO script or patch of an earlier layout is left that the present layouts do not use.

Open, each listed in signoff/pending or the review table:

- The top's B0 sign-off (signoff-11): the timing audit's func session at the slow corner ran out at 60 minutes, failing clocks, sdc, constrained and exceptions; every other group passed. The configuration now has patience 3, and signoff/pending lists the four groups, whose rows must go before the next B0 run starts. A whole top run takes about six hours (signoff-11: A0 5 h 50 min, B0 5 h 40 min, beside each other), since the audit runs its three modes one after another at about an hour each; the next session should start the B0 run first.
- Clock skew across the hierarchy at the slow corner: 127.4 ps (A0) and 127.5 ps (B0) against 100 ps, from the south band's reset synchroniser (`u_south_reset/stage2`, 969.1 ps) to lane 0's leaves (1,096.5 ps); the fast corner passes at 95.7 ps. The port channels' landing branches are also held about 40 ps ahead of the rest.
- Boundary skew at both far lanes fails the own flat timing check: lane 0 at -57.5 ps (engine-39: -16.6 ps), lane 3 at -28.9 ps; landing pairs and boundary hold pass. Three attempts are on record (engine-28's groups, the budget of review row DR-25 with engine-34, engine-35).
- Throughput at FAN_IN = 7: 2.288 input records per cycle against 3.4 (run record workload-01). FAN_IN = 8 meets it, and the design is built at 8.
- `make signoff` has never run to its end in one go (runs/signoff-06.rst); this session's runs were started by hand with the make rules' commands.
- The top's clock tree, about 267 ps deeper at the slow corner than the plan's latency budget (runs/engine-clock-01.rst); the size over the statement of work; the outline at 5.7:1 (review row DR-21).
- The B0 round's changed-cell test in eco/b0.tcl repeats the comparison that `unroute_changed` in flow/common.tcl makes. A shared procedure there would change an input of every stage of every level, and no rebuild of every level has been run to show the layouts unchanged (run record engine-41).
- The top's synthesized size passes sign-off's bound with 643 cells to spare, and the fetch schedulers' count moves by a few hundred cells between syntheses of RTL that differs elsewhere (run record store-01).

## RTL and outline

The RTL last changed at commit f254aa9 (the job controller's boundary store, from bd6230e, with the split partition's boundary requests). Before that it changed at e2091ed, 95ff70f and 965a018 for the repairs of run record repairs-01, after the freeze at f0b7255 from which the outline was derived. The outlines have not changed since, and the present layouts still meet the utilisation targets:

| Level | Standard cells (sign-off) | Macros | Cells, taps and macros | Core | Die | Utilisation |
|---|---|---|---|---|---|---|
| `mrg_lane` | 5,926 um2 | 12,449 um2 (8 x fakeram7_64x256) | 18,483 um2 | 200.88 x 181.44 um | 203.04 x 183.6 um | 50.7% (target 50%) |
| `mrg_split` | 4,345 um2 | 23,685 um2 (8 x fakeram7_64x256, 8 x fakeram_256x128) | 28,209 um2 | 300.24 x 181.44 um | 302.4 x 183.6 um | 51.8% (target 52%) |
| `mrg_engine` | 10,226 um2 of its own cells | five partitions | | | 1,226.7 x 217.08 um | |

The partitions keep the plan's widths, so the strip's channels and pin regions stay, and take one height on the 2.16 um grid of the macro origins (the derivation is in runs/lane-06.rst). The lane's figures come from lane-10, the split partition's from split-10 and the top's from engine-40 (own area check).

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
| `make workload-trial TRIAL_FAN_IN=N` | the throughput workload on a copy of the RTL at another FAN_IN (run record workload-01) |
| `make eco-LEVEL`, `make signoff-b0-LEVEL`, `make checks-b0`, `make b0-timing-LEVEL` | B0: the ECO stage on the level's routed A0 database into `build/LEVEL/b0/`, its sign-off with `signoff/LEVEL_b0.toml`, the own checks on B0's hierarchy, and A0 against B0 at B0's limits in every mode at both corners |
| `make handoff`, `make picture` | the hand-off views of every level and revision with their manifest in `build/handoff/`, and the layout picture of the README |
| `make b0-forecast`, `make clock-latency` | the B0 forecast on the routed A0 databases, and the top's clock latency stage by stage (run records b0-forecast-01 and engine-clock-01) |
| `make -j3 signoff` | every level of A0 from a clean checkout and its sign-off; A0's own checks (`a0-checks`) and B0's ECO at every level (`signoff-b0-layouts`) beside A0's sign-off runs; then B0's sign-off runs and own checks. A top's sign-off run holds the machine alone under make (about 30 GB at the command's default parallelism), so the whole run takes longer than one session (signoff-06: A0 routed at every level in 98 minutes, the top's A0 run 142 minutes; signoff-11: the top's A0 and B0 runs 5 h 50 min and 5 h 40 min beside each other, about an hour of each in every mode's timing audit) |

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
