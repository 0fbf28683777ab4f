include = "signoff/mrg_lane.limits.toml"
design = "designs/mrg_lane.json"

# The testbench carries four copies of the lane's routed netlist in gate-level simulation. At the default
# 20 minutes, the reorder, limits and reset_sequence runs ran out while the top was routed beside it.
patience = 3

# B0 is proved equal to A0's routed netlist, which already holds the scan chains.
[files]
synth = "build/mrg_lane/mrg_lane.v"
def = "build/mrg_lane/b0/mrg_lane.def"
gds = "build/mrg_lane/b0/mrg_lane.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# The testbench builds the whole engine, so the split partition's fence memories need their model here too.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# The partition budget: the outside takes 70% of the core period on each side.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.778]
output_ns = [0.0, 0.778]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.clock]]
name = "clk"
uncertainty_ns = [0.010, 0.033]

[[mode]]
name = "func"
sdc = ["eco/constraints/mrg_lane_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/mrg_lane_b0_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["eco/constraints/mrg_lane_b0_capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the scan flip-flops and chains are part of A0's routed netlist, which B0 is compared with"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the raw core reset is asserted asynchronously and released through the partition's own synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the raw reset bypasses the synchroniser, so that the tester drives it in step with the clock"

# The ECO starts from A0's routed layout. Cells may be added, resized or moved, but the outline, the pins
# and their order, the clock tree and the logic stay A0's.
[frozen]
start = "build/mrg_lane/14_final.def"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "logic"]
reason = "stepping B0 is an ECO on A0's routed database"

# At most 4% of A0's 36,235 placed cells (sign-off's placed_cells, which leaves out fill, taps and macros)
# may change.
[[goal]]
figure = "b0_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1449
