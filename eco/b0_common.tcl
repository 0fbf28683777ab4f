set clock_tree_built 1
source flow/common.tcl

set eco_dir $::env(ECO_DIR)

# The top's B0 reads the partitions' B0 views from its own copies, taken before its first round.
if {$level ni $partitions} {
  proc partition_view {partition name} {
    return $::eco_dir/build/$partition/$name
  }
}
