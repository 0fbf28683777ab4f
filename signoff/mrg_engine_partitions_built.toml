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
