source flow/common.tcl
open_checkpoint 4_pins

# WELL TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_stage 5_taps 0
save_checkpoint 5_taps
