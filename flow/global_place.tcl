source [file join [file dirname [info script]] stage.tcl]

open_stage 6_slices

# placement groups
# Members join their groups here, because the scan swap replaces the
# flip-flops that the floorplan held.
set block [ord::get_db_block]
foreach {name pattern} $placement_groups {
  set group [$block findGroup $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no cell found for the $name region"
  }
  puts "$name region: $members cells"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

global_placement -timing_driven -routability_driven -density $place_density

check_macros
check_supplies

# Scan inputs stay open until the chains are stitched, so endpoints are
# checked from the next stage on.
estimate_parasitics -placement
report_stage 7_global_place

save_stage 7_global_place
