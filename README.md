# Devizes-MRG

Devizes-MRG is the compaction merge engine of a key-value storage offload processor. It merges up to eight sorted runs of 32-byte records (16-byte key, 56-bit sequence number, type, value handle), read through two 512-bit AXI4 read ports, into one sorted run with only the newest version of each key, and emits it on four 256-bit record streams. It is built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C) as four hardened lane partitions (`mrg_lane`), a split partition (`mrg_split`) that finds the exact lane boundaries of every round, and the top (`mrg_engine`), with 48 SRAM macros (FAN_IN = 8).

![Layout of the top with its partitions' GDS merged in (engine-34, A0): partitions grey, SRAM macros blue, the top's own wires by layer, M7 grey](doc/images/mrg_engine_layout.png)

The top with its partitions merged in, drawn by `make picture` from engine-34's GDS (drawn again, byte-identical, in the release build): four lanes and the split partition in the middle (grey, 183.6 um tall) with their 48 SRAM macros (blue), the top's north band of port logic and its wiring between and around them. The cell density maps of the routed top, lane and split partition are doc/images/mrg_engine_routed.png, mrg_lane_routed.png and mrg_split_routed.png.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.0, with misses.** Release 1.0 is the commit that first carries this statement; its layouts and figures come from the release build at commit 435fada (runs/signoff-05.rst). What is not signed off:

- **B0 top (`mrg_engine_b0`): SIGNOFF FAIL on `electrical`**, 9 data pins over B0's 120 ps at the slow corner (worst 161.2 ps at `load_slew40523/A`). Cause: six of them lie on the `test_mode` distribution, which every mode holds by case analysis, so the flow's timer gave those nets no transition and never repaired them, while sign-off judges them; three are nets that the ECO's slew round mended before routing and that came out over the limit once routed. The fix (the slew rounds free the test ports, and a second slew round follows on the routed result) is committed after the release and brings the ECO's own count to 0 pins over 120 ps with 359 changed cells, but has had no sign-off run (runs/engine-b0-01.rst). The same run's `power`, `ir` and `levels` failed only because it started in the same minute as the partitions' B0 runs, which empty their report folders first; run again alone afterwards (`--only power,ir,levels`), all three pass, the drop at 1.64% (11.5 mV) as in A0.
- **A0 top (`mrg_engine`): the release build's own sign-off run did not finish.** It was killed out of memory twice, beside the B0 runs; a third run, started at 02:04 once the B0 runs had ended, had not ended when this README was committed. The release build's final DEF is byte-identical to engine-34's, which gave SIGNOFF PASS (29 checks) in signoff-04.
- **Boundary skew at the far lanes** fails the own flat timing check in A0 and B0 (signoff/pending), after three attempts.

Signed off: `mrg_lane` and `mrg_split` A0 (SIGNOFF PASS, 29 checks each, under `make signoff`) and B0 (SIGNOFF PASS, 29 checks each, `--record` runs in the release checkout); every other own check passes on A0 and B0.

The figures below come from the release build, signoff-05: `make -j3 signoff` from a clean checkout at commit 435fada, started at 21:34 on 2026-12-21 with an empty home folder (runs/signoff-05.rst). It rebuilt every level, and the final DEFs of lane-08, split-07 and engine-34 came out byte-identical, so A0 is those layouts. RTL frozen at commit f0b7255; testbench figures from commit fa91320. Each figure names its run; runs/ holds the records.

| Target | Limit | A0 | B0 | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | lane PASS, split PASS (29 checks each, under make); top: the release build's run was killed out of memory twice and not finished, and the same final DEF gave SIGNOFF PASS, 29 checks, in signoff-04 | lane PASS, split PASS (29 checks each, `--record` runs); top **FAIL** on `electrical` (and on `power`, `ir` and `levels` for want of the partitions' reports at its start; see the status above) | signoff-05 |
| Core clock, setup at SS with 5% OCV and 33 ps uncertainty | slack >= 0 | lane +50.3 ps, split +51.5 ps, top +1.2 ps (sign-off in signoff-04 on the same final DEF, on the partitions' views); flat across the hierarchy +2.1 ps | lane +50.3 ps, split +51.5 ps (sign-off); top +5.8 ps (sign-off); flat +5.9 ps | signoff-05; `make checks`, `make checks-b0`; engine-b0-01 |
| Hold at FF | slack >= 0 at 5 ps (A0) and 10 ps (B0) of uncertainty | lane +14.8 ps, split +12.1 ps, top +1.6 ps (sign-off in signoff-04 on the same final DEF); flat +1.5 ps at FF (boundary hold of the far lanes +1.5 and +2.9 ps) | lane +9.8 ps, split +7.1 ps (sign-off); top +2.1 ps (sign-off); flat +1.9 ps at FF | signoff-05; `make checks`, `make checks-b0`; engine-b0-01 |
| Changed instances (B0) | at most 4% of A0's placed cells | | lane 6 of 36,235 (3 added, 3 resized); split 3 of 35,347 (2 added, 1 resized); top 360 of 58,861 (350 added, 6 resized, 4 moved), 0.61% | lane-b0-02, split-b0-01, engine-b0-01 |
| Max transition | data 160 ps (A0), 120 ps (B0); clock 80 ps | every level passes sign-off's electrical check | lane 112.8 ps, split 113.4 ps worst data pin (slow); top **fails**: 9 pins over 120 ps, worst 161.2 ps | signoff-05, `make b0-timing-LEVEL` |
| Throughput on the workload | >= 3.4 input records per cycle | 3.572 (42,664 cycles for the job) | same RTL | testbench `+test=workload`, sign-off bench |
| Lane latency, run head to output | <= 7 cycles | 5 cycles | same RTL | lane unit bench |
| Cells (statement of work) | lane 22,000, split 18,000, top 13,000 | 27,906, 21,768, 37,002 (engine about 170,400) | | synthesis at f0b7255, runs/synth-02.rst |
| Merge fan-in and SRAM macros | FAN_IN 6 to 8, 48 macros at 8 | FAN_IN = 8, 48 macros | | runs/synth-02.rst, review row DR-17 |
| Die area (sign-off goals) | lane 37,460, split 55,800, top 267,000 um2 | 37,278, 55,521 and 265,733 um2 | unchanged (frozen outline) | signoff-05 |
| Utilisation | lane 50%, split 52% | lane 50.7%, split 52.0% | unchanged | floorplan check, signoff-05 |
| Outline | about 6:1 | 1,224.1 x 217.08 um, 5.6:1 (review row DR-21) | unchanged | engine-26 |
| Plain channels | <= 12 um | 9.91 and 9.94 um | 9.91 and 9.94 um | `make checks`, signoff-05 |
| SLVT share | <= 28% of cells | 3.6% of the engine's cells | 3.6% | `make checks`, signoff-05 |
| Clock skew in a partition | <= 80 ps | lane 20.7 ps, split 18.9 ps (slow); 16.2 and 17.2 ps (fast) | unchanged (tree frozen): 20.7 and 18.9 ps (slow) | `make checks-skew`, signoff-05 |
| Clock skew across the hierarchy | <= 100 ps | 77.7 ps slow, 68.9 ps fast; clock transition at most 77.2 ps at the top | 78.0 ps slow, 68.8 ps fast; clock transition 77.2 ps | `make checks-skew`, signoff-05 |
| Boundary skew at the far lanes | 20 ps, 50 ps for the read ports' landing pairs (plan, review row DR-25) | **fails**: other pairs -38.3 and -34.6 ps (lane credit registers to the port schedulers' credit registers); landing pairs 45.9 and 55.1 ps; boundary hold passes | **fails** as in A0: other pairs -38.3 and -34.6 ps; landing pairs 46.1 and 55.1 ps; boundary hold passes at 10 ps (+1.9 and +2.1 ps) | `make checks`, signoff-05 |
| Hold buffers | < 10% of cell area | lane 3.4%, split 6.1%, top 7.1% | lane 3.4%, split 6.1%, top 7.4% | `make checks`, signoff-05 |
| Static IR drop | 1% per partition and 2% at the top, of sign-off's 0.7 V; summed below 3% of 0.63 V (18.9 mV) | lane 0.29%, split 0.57% (4.0 mV), top 1.64% VDD and 1.61% VSS (signoff-04, same final DEF; 15.5 mV summed with the split partition's 4.0 mV) in sign-off; the flow's check (OpenROAD): lane 0.30%/0.29%, split 0.46%/0.60%, top 1.78%/1.75% (VDD/VSS) | top 1.64% (11.5 mV, `--only power,ir,levels` on B0); grid unchanged | signoff-05 |
| DRC, LVS | clean | clean at every level: partitions in signoff-05, the top with the partitions merged in signoff-04 (same final DEF) | clean at every level (the top's B0 with the partitions' B0 merged in: drc and lvs pass) | signoff-05 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 and 19 of 20 (top, signoff-04); each partition passes in its own run (signoff-05) | same RTL | signoff-05 |
| Coverage | 90% lines and branches | 97.6% lines, 98.3% branches | same RTL | test command at fa91320 |
| Scan shift through every chain | every chain | lane 4, split 4, top 8 chains, every flop in order | netlists differ from A0 by buffers only; not simulated | `make scan-shift`, signoff-05 |
| Scan chains and floorplan | 4 per partition, 7 balanced `clk` chains and one `reg_clk` chain at the top | floorplan and scan check: 0 failed at every level | 0 failed at every level, on B0's DEFs | `make check`, signoff-05 |
| Frozen layout (B0) | outline, macros, taps, pins, supply wires as A0 | | 0 failed at every level | `eco/check_frozen.py`, signoff-05 |

Closed: the specification, interface note and review table; the reference models; the RTL at FAN_IN = 8 and its freeze; the testbench with mutants and coverage in CI; constraints by mode; the flow to GDS at every level with scan stitching, clock trees, power grid and partition views; the top's timing closed as sign-off reads it; the top's static drop, mended at the partitions' middles, with the flow's drop check in OpenROAD's grid analysis at every level (runs/engine-34.rst, signoff-05); flat timing with the port reference as the plan defines it (runs/flat-01.rst); the flow's repeated blocks as procs, with byte-identical rebuilds; A0 rebuilt byte for byte from a clean checkout (signoff-05); the B0 forecast (runs/b0-forecast-01.rst); B0's ECO at every level, within 0.61% of the 4% allowance, with its constraints, sign-off configurations, frozen layout check and own checks (lane-b0-02, split-b0-01, engine-b0-01); the hand-off views (`make handoff`) and the integration notes.

Open, each listed in signoff/pending or the review table:

- Boundary skew at the far lanes fails the own flat timing check in A0 and B0 (the lanes' credit registers against the port schedulers' credit registers, -38.3 and -34.6 ps against 20 ps; the landing pairs 45.9 and 55.1 ps against 50 ps). Three attempts are on record (engine-28's groups, the budget of review row DR-25 with engine-34, engine-35); boundary hold passes at both revisions.
- The release build's own top A0 sign-off did not finish: it was killed out of memory twice beside the B0 runs (signoff-05), and the top's A0 verdict stands on signoff-04's run on the byte-identical layout. The lock of commit 9177692, which gives a top's run the machine to itself, has not been exercised by a whole `make signoff`, which with it takes about eight hours.
- The B0 verdicts come from runs with `--record` in the release build's checkout, after the runs under make had failed only on `record` (no rows yet for a B0 level); the rows are committed, and no later `make signoff` has compared them.
- Thin timing margins at the top (+1.2 ps setup, +1.6 ps hold in A0's sign-off; +5.8 and +2.1 ps in B0's); the top's clock tree, about 267 ps deeper at the slow corner than the plan's latency budget (runs/engine-clock-01.rst); the size over the statement of work; the outline at 5.6:1 (review row DR-21).
- A0's flow has the same blind spot as B0's first ECO: the test-mode nets, held by case analysis in every mode, are not repaired for transition; A0 passes sign-off's 160 ps there by 0.4 ps (`load_slew23910/A`, 159.6 ps in B0's sign-off run on a net that B0 left as A0 had it).
- The shared ECO procedures leave cells that were LOCKED as PLACED after an ECO placement (found on the lane's B0), which the top's A0 rounds share; the B0 rounds restore the taps' status themselves.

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
| `make -j3 signoff` | every level of A0 from a clean checkout and its sign-off, B0's ECO and sign-off at every level beside A0's top sign-off, and the project's own checks on both (signoff-05: A0 routed at every level in 80 minutes; each top sign-off takes about three hours and has the machine to itself, since two at once with the B0 partitions' runs beside them did not fit in 47 GB, so the whole run takes about eight hours) |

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
