source [file join [file dirname [info script]] stage.tcl]

open_stage 3_pdn

tapcell \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -distance $tap_distance \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $row_min_width
global_connect

save_stage 4_taps
