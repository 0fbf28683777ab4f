# LEVELS
set partitions {mrg_lane mrg_split}

# CELLS
# Weak xp33 cells and the flops without a scan twin are kept out of every stage.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# FLOORPLAN
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set core_margin 1.08                ;# between die and core, all four sides
set macro_halo 1.08                 ;# rows cut around every macro
set macro_gap 0.216                 ;# between memories that stand back to back, for the spacing of their blockages

# The widths are the plan's, on the site and track grid. The partitions share one height, on the
# 2.16 um grid of the macro origins, chosen so that both come within a point of their utilisation target.
set die_size(mrg_lane)  {203.04 183.6}
set die_size(mrg_split) {302.4 183.6}

# Lane: two rows of run buffers, at most four a row. Each pair of columns faces one logic channel.
set lane_south_band 20.0            ;# drop stage and output registers
set lane_north_band 20.0            ;# descriptors, write pins and credit return

# Split partition: a channel under the south row carries the nets between its pin channels, with rows
# for their repeaters. Without it they crossed the memories and missed the slew limit.
set split_south_band 5.4

# Strip of the top, west to east: region, width or partition, orientation.
# The port channels are 2.592 um wider than the plan's first 24 um, and the west region as much narrower, so
# only lanes 0 and 3 move and every partition's middle M7 pair still clears the grid's straps (run engine-36).
set strip {
  west_region   37.584    -
  lane0         mrg_lane  R0
  port0_channel 26.784    -
  lane1         mrg_lane  MY
  plain_west    10.0      -
  split         mrg_split R0
  plain_east    10.0      -
  lane2         mrg_lane  R0
  port1_channel 26.784    -
  lane3         mrg_lane  MY
}
set top_south_band 12.0             ;# output stages
set top_north_band 20.25            ;# clock trunk, job controller, band registers; 14.04 overflowed (run engine-10)

# Hold buffers for the far lanes' ports go in these strips, inside every lane and in the top's bands
# beside lanes 0 and 3.
set hold_strip_width(partition) 6.0
set hold_strip_width(top) 2.16

# SCAN
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chain_count 4              ;# per partition
set scan_band_height 2.7            ;# ten rows per serpentine band of a chain
set scan_port_buffer BUFx2_ASAP7_75t_R
set synchroniser_first_stages {*/stage1*}

# PINS
set pin_layers_horizontal(partition) {M4}
set pin_layers_vertical(partition)   {M5}
set pin_layers_horizontal(top)       {M4 M6}
set pin_layers_vertical(top)         {M5 M7}
set read_port_span 46.0             ;# north edge over each port channel, inside the plan's 48 um

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.128 pitch 10.8 offset 2.0}
set macro_strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 1.0}
set cut_pitch_m6_m7 {0.34 0.08}

# PLACEMENT
set routing_layers(partition) M2-M6
set routing_layers(top) M2-M7
set clock_routing_layers M4-M6
set place_density(partition) 0.62
# The top's cells stand in bands and channels whose tracks also carry the buses between partitions, so
# they are spread further (run engine-36: 8 gcell edges short at 0.62, 5 at 0.55, 11 at 0.50).
set place_density(top) 0.55
set routing_adjustment 0.25

# REPAIR
set slew_margin 10
set cap_margin 10
set setup_margin 0.0

# CLOCK TREE
set port_buffer BUFx4_ASAP7_75t_R    ;# one on every switching input, ahead of the tree
set clock_wire_layer M5             ;# the platform's clock estimate is 51 ohm/um, M5 has 19
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_skew_limit 50             ;# ps, of the 80 allowed, to leave room for routing
set memory_clock_buffer BUFx12f_ASAP7_75t_L    ;# a partition clock pin at the top
set sram_clock_buffer BUFx8_ASAP7_75t_L        ;# drives the SRAM's 25 fF clock pin
set sram_clock_driver BUFx4_ASAP7_75t_L        ;# beside the leaf, light on the tree's net
set sram_clock_reach 15.0           ;# um from the nearest leaf buffer, beyond which an SRAM's clock is repeated
set hold_margin 10                  ;# ps, for the raised hold uncertainty of B0 and flat timing

# Top clock: a trunk along the north band with a branch to each partition
set trunk_step 120.0                ;# um between trunk buffers
set top_clock_skew_limit 20         ;# ps, among the registers that face one partition
set gate_patch 25.0                 ;# um, registers of one clock gate beyond this get a copy of it
set balance_tolerance 6.0           ;# ps, half a delay cell
set landing_clock_lead 0.04         ;# of the latency, read-data registers ahead of the rest
set hold_cells {HB*xp67_ASAP7_75t_R}
set scan_delay_cell HB4xp67_ASAP7_75t_R

# ROUTING
set routed_slew_margin 30           ;# percent, at global route; long nets past the split's memories came out 28% over
set detail_routing_layers {M2 M6}
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# POWER
set memory_power 0.002              ;# W, every SRAM
set net_activity 0.2                ;# toggles per clock cycle of every net, for the drop
set ir_drop_budget 1.0              ;# percent of the supply, inside a partition
