include = ["signoff/mrg_engine.limits.toml", "signoff/mrg_engine_feed.toml"]
design = "designs/mrg_engine.json"

# The timing audit of the top runs one mode at a time at the slow corner. With the A0 run beside it, its
# func session ran out at the default 60 minutes in B0's run of signoff-11; A0's took 56 minutes.
patience = 3

# B0 is proved equal to A0's routed netlist, which already holds the scan chains.
[files]
synth = "build/mrg_engine/mrg_engine.v"
def = "build/mrg_engine/b0/mrg_engine.def"
gds = "build/mrg_engine/b0/mrg_engine.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# The partitions as the top's B0 takes them, from its copies of their B0 views, with their B0 sign-off runs.
[[macro]]
name = "mrg_lane"
lef = "build/mrg_engine/b0/build/mrg_lane/mrg_lane.lef"
gds = "build/mrg_engine/b0/build/mrg_lane/mrg_lane.gds"
lib = { slow = "build/mrg_engine/b0/build/mrg_lane/mrg_lane_slow.lib", typical = "build/mrg_engine/b0/build/mrg_lane/mrg_lane_typical.lib", fast = "build/mrg_engine/b0/build/mrg_lane/mrg_lane_fast.lib" }
report = "build/signoff/mrg_lane_b0/report.json"

[[macro]]
name = "mrg_split"
lef = "build/mrg_engine/b0/build/mrg_split/mrg_split.lef"
gds = "build/mrg_engine/b0/build/mrg_split/mrg_split.gds"
lib = { slow = "build/mrg_engine/b0/build/mrg_split/mrg_split_slow.lib", typical = "build/mrg_engine/b0/build/mrg_split/mrg_split_typical.lib", fast = "build/mrg_engine/b0/build/mrg_split/mrg_split_fast.lib" }
report = "build/signoff/mrg_split_b0/report.json"

# Ports that the specification gives no budget, and every port in the test modes, take the tightest budget.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.033]

[[mode]]
name = "func"
sdc = ["eco/constraints/mrg_engine_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/mrg_engine_b0_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["eco/constraints/mrg_engine_b0_capture.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0, "u_split/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the scan flip-flops and chains are part of A0's routed netlist, which B0 is compared with; the RTL ties the partitions' scan inputs low, and the stitched chains drive them, each through its partition's segment"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane0.rst_n", "u_lane1.rst_n", "u_lane2.rst_n", "u_lane3.rst_n", "u_split.rst_n"]
modes = ["func"]
reason = "each partition takes the raw core reset at its own pin and synchronises it inside, and the partition's own sign-off holds that pin to its synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both raw resets are asserted asynchronously and released through each region's own synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the raw resets bypass the synchronisers, so that the tester drives them in step with the clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.done_toggle", "u_register_port.job_active", "u_register_port.start_request", "u_register_port.start_seen"]
reason = "single-bit levels and toggles of the START and DONE handshake between the register port and the core"

[[crossing]]
scheme = "reset"
from = ["u_register_port.core_ready"]
reason = "the core tells the register side that it has left reset, so that no START is taken while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_job_control.search_error", "u_job_control.read_error", "u_job_control.error_address"]
reason = "the job's error status is held from the end of the job and taken when the synchronised done toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.run_count", "u_register_port.run_length", "u_register_port.base_low", "u_register_port.base_high", "u_register_port.fence_low", "u_register_port.fence_high"]
reason = "the job registers are copied into the core at START while the register port holds them, on the synchronised start request"

[[allow]]
what = "constant_output"
names = ["axi0_araddr[0]", "axi0_araddr[1]", "axi0_araddr[2]", "axi0_araddr[3]", "axi0_araddr[4]", "axi0_araddr[5]", "axi0_arlen", "axi0_arsize", "axi0_arburst", "axi1_araddr[0]", "axi1_araddr[1]", "axi1_araddr[2]", "axi1_araddr[3]", "axi1_araddr[4]", "axi1_araddr[5]", "axi1_arlen", "axi1_arsize", "axi1_arburst"]
reason = "every read is one aligned 64-byte beat (the plan, section Throughput and buffer depths), so the address bits below the beat, the burst length, size and type are constants"

[[allow]]
what = "unread_input"
names = ["axi0_rlast", "axi1_rlast"]
reason = "every read is a single beat, so rlast carries nothing that rvalid does not, and the plan ignores it"

# The ECO starts from A0's routed top. Cells may be added, resized or moved, but the outline, the pins and
# their order, the clock tree and the logic stay A0's.
[frozen]
start = "build/mrg_engine/14_final.def"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "logic"]
reason = "stepping B0 is an ECO on A0's routed database"

# At most 4% of A0's 58,861 placed cells (sign-off's placed_cells, which leaves out fill, taps and the
# partitions) may change.
[[goal]]
figure = "b0_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 2354
