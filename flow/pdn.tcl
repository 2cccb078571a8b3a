source [file join [file dirname [info script]] stage.tcl]

open_stage 2_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

proc strap {grid layer settings} {
  add_pdn_stripe -grid $grid -layer $layer \
    -width [dict get $settings width] \
    -spacing [dict get $settings spacing] \
    -pitch [dict get $settings pitch] \
    -offset [dict get $settings offset]
}

# core grid
# M6 and M8 both run east to west, so M7 straps join them.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M7 $m7_strap
strap core M8 $m8_strap
strap core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# The core's M5 straps run over the macros, which obstruct only M1 to M4, and
# drop onto the macros' M4 supply pins. A level with other macros names them
# in its settings.
if {![info exists macro_grid_cells]} {
  set macro_grid_cells {fakeram_256x128 fakeram_256x64}
}
define_pdn_grid -name macros -macro -cells $macro_grid_cells \
  -voltage_domains Core -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $layout_dir/pdn_failed_vias.rpt
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn
