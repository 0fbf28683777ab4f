include = "signoff/mrg_split.limits.toml"
design = "designs/mrg_split.json"

# B0 is proved equal to A0's routed netlist, which already holds the scan chains.
[files]
synth = "build/mrg_split/mrg_split.v"
def = "build/mrg_split/b0/mrg_split.def"
gds = "build/mrg_split/b0/mrg_split.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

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
sdc = ["eco/constraints/mrg_split_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/mrg_split_b0_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["eco/constraints/mrg_split_b0_capture.sdc"]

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

# The split partition reads only the key and sequence of a written record, bits 183:0, and the top drives only those.
[[allow]]
what = "unread_input"
names = ["wr0_data[184]", "wr0_data[185]", "wr0_data[186]", "wr0_data[187]", "wr0_data[188]", "wr0_data[189]", "wr0_data[190]", "wr0_data[191]", "wr0_data[192]", "wr0_data[193]", "wr0_data[194]", "wr0_data[195]", "wr0_data[196]", "wr0_data[197]", "wr0_data[198]", "wr0_data[199]", "wr0_data[200]", "wr0_data[201]", "wr0_data[202]", "wr0_data[203]", "wr0_data[204]", "wr0_data[205]", "wr0_data[206]", "wr0_data[207]", "wr0_data[208]", "wr0_data[209]", "wr0_data[210]", "wr0_data[211]", "wr0_data[212]", "wr0_data[213]", "wr0_data[214]", "wr0_data[215]", "wr0_data[216]", "wr0_data[217]", "wr0_data[218]", "wr0_data[219]", "wr0_data[220]", "wr0_data[221]", "wr0_data[222]", "wr0_data[223]", "wr0_data[224]", "wr0_data[225]", "wr0_data[226]", "wr0_data[227]", "wr0_data[228]", "wr0_data[229]", "wr0_data[230]", "wr0_data[231]", "wr0_data[232]", "wr0_data[233]", "wr0_data[234]", "wr0_data[235]", "wr0_data[236]", "wr0_data[237]", "wr0_data[238]", "wr0_data[239]", "wr0_data[240]", "wr0_data[241]", "wr0_data[242]", "wr0_data[243]", "wr0_data[244]", "wr0_data[245]", "wr0_data[246]", "wr0_data[247]", "wr0_data[248]", "wr0_data[249]", "wr0_data[250]", "wr0_data[251]", "wr0_data[252]", "wr0_data[253]", "wr0_data[254]", "wr0_data[255]", "wr1_data[184]", "wr1_data[185]", "wr1_data[186]", "wr1_data[187]", "wr1_data[188]", "wr1_data[189]", "wr1_data[190]", "wr1_data[191]", "wr1_data[192]", "wr1_data[193]", "wr1_data[194]", "wr1_data[195]", "wr1_data[196]", "wr1_data[197]", "wr1_data[198]", "wr1_data[199]", "wr1_data[200]", "wr1_data[201]", "wr1_data[202]", "wr1_data[203]", "wr1_data[204]", "wr1_data[205]", "wr1_data[206]", "wr1_data[207]", "wr1_data[208]", "wr1_data[209]", "wr1_data[210]", "wr1_data[211]", "wr1_data[212]", "wr1_data[213]", "wr1_data[214]", "wr1_data[215]", "wr1_data[216]", "wr1_data[217]", "wr1_data[218]", "wr1_data[219]", "wr1_data[220]", "wr1_data[221]", "wr1_data[222]", "wr1_data[223]", "wr1_data[224]", "wr1_data[225]", "wr1_data[226]", "wr1_data[227]", "wr1_data[228]", "wr1_data[229]", "wr1_data[230]", "wr1_data[231]", "wr1_data[232]", "wr1_data[233]", "wr1_data[234]", "wr1_data[235]", "wr1_data[236]", "wr1_data[237]", "wr1_data[238]", "wr1_data[239]", "wr1_data[240]", "wr1_data[241]", "wr1_data[242]", "wr1_data[243]", "wr1_data[244]", "wr1_data[245]", "wr1_data[246]", "wr1_data[247]", "wr1_data[248]", "wr1_data[249]", "wr1_data[250]", "wr1_data[251]", "wr1_data[252]", "wr1_data[253]", "wr1_data[254]", "wr1_data[255]"]
reason = "the bracket store keeps key and sequence only, which is all the search compares, so the type and value handle of a written record (bits 255:184) are never read"

# The ECO starts from A0's routed layout. Cells may be added, resized or moved, but the outline, the pins
# and their order, the clock tree and the logic stay A0's.
[frozen]
start = "build/mrg_split/14_final.def"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "logic"]
reason = "stepping B0 is an ECO on A0's routed database"

# At most 4% of A0's 35,347 placed cells (sign-off's placed_cells, which leaves out fill, taps and macros)
# may change.
[[goal]]
figure = "b0_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1413
