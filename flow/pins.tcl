source [file join [file dirname [info script]] stage.tcl]

open_stage 1_floorplan

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_property $port name]
  }
  return $names
}

# edges
foreach {side patterns} $pin_sides {
  set names {}
  foreach pattern $patterns {
    foreach name [port_names $pattern] {
      if {![regexp {^scan_(in|out)\[} $name]} {
        lappend names $name
      }
    }
  }
  set_io_pin_constraint -region $side:* -pin_names $names
}

# Each chain's input and output share one stretch of the south edge, and the
# stretches are spread evenly, so that stitching can give each chain the pair
# nearest its flip-flops.
set die_width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set chains [llength [get_ports scan_in*]]
for {set i 0} {$i < $chains} {incr i} {
  set begin [expr {$die_width * $i / $chains}]
  set end [expr {$die_width * ($i + 1) / $chains}]
  set pair [list "scan_in\[$i\]" "scan_out\[$i\]"]
  set_io_pin_constraint -region bottom:$begin-$end -pin_names $pair
  set_io_pin_constraint -group -order -pin_names $pair
}

place_pins \
  -hor_layers $pin_layers_horizontal \
  -ver_layers $pin_layers_vertical \
  -corner_avoidance $pin_corner_avoidance

save_stage 2_pins
