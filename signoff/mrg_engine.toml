include = "signoff/mrg_engine.limits.toml"
design = "designs/mrg_engine.json"

[files]
synth = "build/mrg_engine/1_synth.v"
def = "build/mrg_engine/mrg_engine.def"
gds = "build/mrg_engine/mrg_engine.gds"

[[macro]]
name = "mrg_lane"
lef = "build/mrg_lane/mrg_lane.lef"
gds = "build/mrg_lane/mrg_lane.gds"
lib = { slow = "build/mrg_lane/mrg_lane_slow.lib", typical = "build/mrg_lane/mrg_lane_typical.lib", fast = "build/mrg_lane/mrg_lane_fast.lib" }

[[macro]]
name = "mrg_split"
lef = "build/mrg_split/mrg_split.lef"
gds = "build/mrg_split/mrg_split.gds"
lib = { slow = "build/mrg_split/mrg_split_slow.lib", typical = "build/mrg_split/mrg_split_typical.lib", fast = "build/mrg_split/mrg_split_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mrg_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrg_engine_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mrg_engine_capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the chains stitched after placement"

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
