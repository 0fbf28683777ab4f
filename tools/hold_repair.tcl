# HOLD REPAIR
# laypnr's repair_timing -hold also pads ends that meet the margin narrowly (RSZ-9495), and at the top of
# engine-33 with B0's 10 ps it kept slack in hand at many more ends than missed: 6,433 buffers for 342 ends
# under 2 ps, and -142 ps of setup at the slow corner. -hold_missed_only pads the ends under the margin alone.
proc repair_hold_only {hold_margin setup_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
}
