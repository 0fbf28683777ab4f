set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)

# LIBRARIES
# The slow corner's libraries come first, so that their units hold for the estimate.
set lib_dir $platform_dir/lib/NLDM
foreach flavour {R L SL} {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}${flavour}VT_SS_nldm_2*.lib.gz] {
      read_liberty $file
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x128.lib

# LAYOUT
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram_256x128.lef
foreach partition_lef $::env(PARTITION_LEFS) {
  read_lef $partition_lef
}
read_def $::env(DEF)

# ESTIMATE
# Wires are estimated from the placement by the kit's layer values, as the flow's own stages estimate them.
# The extraction rules are left out, because with them every wire of the top was estimated as NaN.
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
write_verilog $::env(NETLIST)
