# Devizes-MRG

Devizes-MRG is the compaction merge engine of a key-value storage offload processor. It merges up to eight sorted runs of 32-byte records (16-byte key, 56-bit sequence number, type, value handle), read through two 512-bit AXI4 read ports, into one sorted run with only the newest version of each key, and emits it on four 256-bit record streams. It is built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C) as four hardened lane partitions (`mrg_lane`), a split partition (`mrg_split`) that finds the exact lane boundaries of every round, and the top (`mrg_engine`), with 48 SRAM macros (FAN_IN = 8).

![Layout of the top with its partitions' GDS merged in (engine-34, A0): partitions grey, SRAM macros blue, the top's own wires by layer, M7 grey](doc/images/mrg_engine_layout.png)

The top with its partitions merged in, drawn by `make picture` from engine-34's GDS (drawn again, byte-identical, in the release build): four lanes and the split partition in the middle (grey, 183.6 um tall) with their 48 SRAM macros (blue), the top's north band of port logic and its wiring between and around them. The cell density maps of the routed top, lane and split partition are doc/images/mrg_engine_routed.png, mrg_lane_routed.png and mrg_split_routed.png.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst) and the notes for chip integration are [doc/integration.rst](doc/integration.rst).

## Status

**Not signed off at the present RTL.** The RTL and constraints changed at commits e2091ed, a607d57 and 95ff70f to repair three faults (run record runs/repairs-01.rst): a held stream no longer stops the others (the job controller keeps every boundary of a job), a core reset over one `clk` edge no longer lets a bracketing-block fetch of the abandoned job out, and the capture mode times the scan enable's change at the 10 ns test period. The testbench catches both RTL faults on the RTL before e2091ed, and all twelve runs pass at 95ff70f (workload 3.572 input records per cycle).

- Layouts of the present RTL: the lane and split partitions were routed at a607d57; the split partition gives SIGNOFF PASS (28 checks, bench of 8481a08), and the lane failed only its gate-level simulation, on a time-out of a bench run that 95ff70f shortened, and has not been run again. The top stopped at global route on congestion in port 0's channel and the north band (43 gcell edges short; 13 with the register port held to the west region) and is open. B0 has not been built on the new A0.
- The table below gives the figures of the layouts signed off in signoff-06 (`make -j3 signoff` at commit 242908f; A0 SIGNOFF PASS at every level, B0's partitions SIGNOFF PASS, the B0 top with no verdict). Those layouts are of the RTL before e2091ed, which held the two RTL faults above, so they stand as a record and not as the delivered design.
- Boundary skew at the far lanes failed the own flat timing check in A0 and B0 (signoff/pending), after three attempts.

| Target | Limit | A0 | B0 | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | lane PASS (29 checks), split PASS (29), top PASS (30), all under make | lane PASS (30), split PASS (30); top: FAIL on the stale pending row alone (every design item passes; see the status above) | signoff-06 |
| Core clock, setup at SS with 5% OCV and 33 ps uncertainty | slack >= 0 | lane +50.3 ps, split +51.5 ps, top +1.2 ps (sign-off, the top on the partitions' views); flat across the hierarchy +2.1 ps | lane +46.5 ps, split +51.5 ps, top +5.4 ps (sign-off); flat +7.3 ps | signoff-06; own checks under make (A0) and `make checks-b0` (B0) |
| Hold at FF | slack >= 0 at 5 ps (A0) and 10 ps (B0) of uncertainty | lane +14.8 ps, split +12.1 ps, top +1.6 ps (sign-off); flat +1.5 ps at FF (boundary hold of the far lanes +1.5 and +2.9 ps) | lane +9.8 ps, split +7.1 ps, top +2.1 ps (sign-off); flat +2.0 ps at FF (boundary hold +2.0 and +2.1 ps) | signoff-06; own checks |
| Changed instances (B0) | at most 4% of A0's placed cells | | lane 6 of 36,235 (3 added, 3 resized); split 3 of 35,347 (2 added, 1 resized); top 359 of 58,861 (346 added, 10 resized, 3 moved), 0.61% | signoff-06, engine-b0-02 |
| Max transition | data 160 ps (A0), 120 ps (B0); clock 80 ps | every level passes sign-off's electrical check | every level passes sign-off's electrical check at 120 ps (the top's 9 pins of signoff-05 mended by the rounds of 854e6d7); `make b0-timing-LEVEL` on the partitions, every mode at both corners: lane 112.8 ps, split 113.4 ps worst data pin | signoff-06, b0-part-01 |
| Throughput on the workload | >= 3.4 input records per cycle | 3.572 (42,664 cycles for the job) | same RTL | testbench `+test=workload`, sign-off bench |
| Lane latency, run head to output | <= 7 cycles | 5 cycles | same RTL | lane unit bench |
| Cells (statement of work) | lane 22,000, split 18,000, top 13,000 | 27,906, 21,768, 37,002 (engine about 170,400) | | synthesis at f0b7255, runs/synth-02.rst |
| Merge fan-in and SRAM macros | FAN_IN 6 to 8, 48 macros at 8 | FAN_IN = 8, 48 macros | | runs/synth-02.rst, review row DR-17 |
| Die area (sign-off goals) | lane 37,460, split 55,800, top 267,000 um2 | 37,278, 55,521 and 265,733 um2 | unchanged (frozen outline) | signoff-06 |
| Utilisation | lane 50%, split 52% | lane 50.7%, split 52.0% | unchanged | floorplan check, signoff-06 |
| Outline | about 6:1 | 1,224.1 x 217.08 um, 5.6:1 (review row DR-21) | unchanged | engine-26 |
| Plain channels | <= 12 um | 9.91 and 9.94 um | 9.91 and 9.94 um | own checks, signoff-06 |
| SLVT share | <= 28% of cells | 3.6% of the engine's cells | 3.6% | own checks, signoff-06 |
| Clock skew in a partition | <= 80 ps | lane 20.7 ps, split 18.9 ps (slow); 16.2 and 17.2 ps (fast) | unchanged (tree frozen): 20.7 and 18.9 ps (slow) | own checks, signoff-06 |
| Clock skew across the hierarchy | <= 100 ps | 77.7 ps slow, 68.9 ps fast; clock transition at most 77.2 ps at the top | 77.8 ps slow, 68.8 ps fast; clock transition 77.2 ps | own checks, signoff-06 |
| Boundary skew at the far lanes | 20 ps, 50 ps for the read ports' landing pairs (plan, review row DR-25) | **fails**: other pairs -38.3 and -34.6 ps (lane credit registers to the port schedulers' credit registers); landing pairs 45.9 and 55.1 ps; boundary hold passes | **fails** as in A0: other pairs -38.3 and -34.6 ps; landing pairs 45.9 and 55.1 ps; boundary hold passes at 10 ps (+2.0 and +2.1 ps) | own checks, signoff-06 |
| Hold buffers | < 10% of cell area | lane 3.4%, split 6.1%, top 7.1% | lane 3.4%, split 6.1%, top 7.35% | own checks, signoff-06 |
| Static IR drop | 1% per partition and 2% at the top, of sign-off's 0.7 V; summed below 3% of 0.63 V (18.9 mV) | lane 0.29%, split 0.57% (4.0 mV), top 1.64% (11.5 mV; 15.5 mV summed with the split partition's 4.0 mV) in sign-off; the flow's check (OpenROAD): lane 0.30%/0.29%, split 0.46%/0.60%, top 1.78%/1.75% (VDD/VSS) | top 1.64% (11.5 mV); grid unchanged | signoff-06 |
| DRC, LVS | clean | clean at every level, the top with the partitions merged in | clean at every level (the top's B0 with the partitions' B0 merged in) | signoff-06 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 and 19 of 20 (top); each partition passes in its own run | same RTL | signoff-06 |
| Coverage | 90% lines and branches | 97.6% lines, 98.3% branches | same RTL | test command at fa91320 |
| Scan shift through every chain | every chain | lane 4, split 4, top 8 chains, every flop in order | lane 4, split 4 chains, every flop in order, on B0's netlists; the top's B0 not simulated | `make scan-shift`, signoff-06; B0: b0-part-01 |
| Scan chains and floorplan | 4 per partition, 7 balanced `clk` chains and one `reg_clk` chain at the top | floorplan and scan check: 0 failed at every level | 0 failed at every level, on B0's DEFs | `make check`, signoff-06 |
| Frozen layout (B0) | outline, macros, taps, pins, supply wires as A0 | | 0 failed at every level | `eco/check_frozen.py`, signoff-06 |

Closed: the specification, interface note and review table; the reference models; the RTL at FAN_IN = 8 and its freeze; the testbench with mutants and coverage in CI; constraints by mode; the flow to GDS at every level with scan stitching, clock trees, power grid and partition views; the top's timing closed as sign-off reads it; the top's static drop, mended at the partitions' middles, with the flow's drop check in OpenROAD's grid analysis at every level (runs/engine-34.rst, signoff-05); flat timing with the port reference as the plan defines it (runs/flat-01.rst); the flow's repeated blocks as procs, with byte-identical rebuilds; A0 rebuilt byte for byte from a clean checkout (signoff-05, signoff-06) and signed off at every level under `make signoff` (signoff-06); the B0 forecast (runs/b0-forecast-01.rst); B0's ECO at every level, within 0.61% of the 4% allowance, with its constraints, sign-off configurations, frozen layout check and own checks (lane-b0-02, split-b0-01, engine-b0-01, engine-b0-02); B0's partitions signed off (signoff-06); the hand-off views (`make handoff`) and the integration notes.

Open, each listed in signoff/pending or the review table:

- The present RTL (95ff70f) is not laid out at the top: the top's global route overflowed after the job controller's boundary table (about 8,000 more cells in the north band) came in, and no fix has yet been placed and routed (runs/repairs-01.rst). Then every level of A0 and B0 needs its sign-off again, with `--record`, and the README its figures.
- The interface note's rule for a START whose handshake meets a reset (Starting a job) does not hold in two cases found by reading the register port: with `reg_rst_n` falling while `csr_ack` is high, the job starts at once, and an end that comes while `reg_rst_n` is low is lost, so STATUS reads as if no job ran; with `rst_n` falling late in the handshake, a job that has already issued reads is abandoned and STATUS reads the same. No test covers either case.
- Boundary skew at the far lanes fails the own flat timing check in A0 and B0 (the lanes' credit registers against the port schedulers' credit registers, -38.3 and -34.6 ps against 20 ps; the landing pairs 45.9 and 55.1 ps against 50 ps). Three attempts are on record (engine-28's groups, the budget of review row DR-25 with engine-34, engine-35); boundary hold passes at both revisions.
- The B0 top has no SIGNOFF PASS: its run in signoff-06 passed every design item and failed only on the pending row of the miss that it cleared; the row is removed, and the top B0 run is due again without it. The top's B0 scan shift and `make b0-timing-mrg_engine` have not been run either; the partitions' have (run record b0-part-01, on a rebuild at commit a7ed3fe whose partition DEFs are byte-identical to signoff-06's).
- `make signoff` did not run to its end in signoff-06: A0's part ran under make, and the make process was stopped once only the top's A0 sign-off run was left in it, so that it would not start the top's B0 sign-off run a second time beside the one started by hand (runs/signoff-06.rst). B0's partition stages and sign-off runs, the top's B0 sign-off run and B0's own checks ran by hand in the same checkout, by the make rules' own targets and commands where they serve. A whole `make signoff` takes about six and a half hours, with the top's two sign-off runs one after the other (signoff-06: A0 routed at every level in 98 minutes, the top's A0 run 142 minutes).
- Thin timing margins at the top (+1.2 ps setup, +1.6 ps hold in A0's sign-off); the top's clock tree, about 267 ps deeper at the slow corner than the plan's latency budget (runs/engine-clock-01.rst); the size over the statement of work; the outline at 5.6:1 (review row DR-21).
- A0's flow has the blind spot that B0's first ECO had: the test-mode nets, held by case analysis in every mode, are not repaired for transition; A0 passes sign-off's 160 ps there by 0.4 ps (`load_slew23910/A`, 159.6 ps in signoff-05's B0 run on a net that B0 then left as A0 had it). B0's slew rounds free the test ports since commit 854e6d7; A0 is frozen and keeps its flow.
- The shared ECO procedures leave cells that were LOCKED as PLACED after an ECO placement (found on the lane's B0), which the top's A0 rounds share; the B0 rounds restore the taps' status themselves.
- The B0 round's changed-cell test in eco/b0.tcl repeats the comparison that the shared procedures in flow/common.tcl make; a shared procedure belongs in common.tcl, which every A0 stage reads, so it waits for the next A0 change that has a reason.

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
