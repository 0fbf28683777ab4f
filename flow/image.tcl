set level $::env(LEVEL)
set lef_dir $::env(PLATFORM_DIR)/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram_256x128.lef
if {$level eq "mrg_engine"} {
  foreach partition {mrg_lane mrg_split} {
    read_lef build/$partition/$partition.lef
  }
}
read_def $::env(DEF)

# VIEW
# Printing a line first lets the offscreen window come up; without it the first picture is not written.
puts "Drawing $::env(DEF)"
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# A routed picture shows the signal wires over the cells.
if {[info exists ::env(ROUTED)]} {
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}

# At the top a cell is under a pixel, so the picture shows the placement density instead.
if {$level eq "mrg_engine"} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement rebuild
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / $::env(IMAGE_WIDTH)}]
save_image -area $area -resolution $resolution $::env(IMAGE)
