include = "signoff/mrg_lane.limits.toml"
design = "designs/mrg_lane.json"

# The testbench carries four copies of the lane's routed netlist in gate-level simulation. At the default
# 20 minutes, the reorder, limits and reset_sequence runs ran out while the top was routed beside it.
patience = 3

[files]
synth = "build/mrg_lane/1_synth.v"
def = "build/mrg_lane/mrg_lane.def"
gds = "build/mrg_lane/mrg_lane.gds"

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

[[mode]]
name = "func"
sdc = ["constraints/mrg_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrg_lane_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mrg_lane_capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the chains stitched after placement"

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
