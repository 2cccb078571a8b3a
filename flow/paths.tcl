source [file join [file dirname [info script]] stage.tcl]

# worst paths of a saved stage, or the paths between given pairs of pins
set stage $::env(PATHS_STAGE)
set corner [expr {[info exists ::env(PATHS_CORNER)] ? $::env(PATHS_CORNER) : "slow"}]
set delay [expr {[info exists ::env(PATHS_DELAY)] ? $::env(PATHS_DELAY) : "max"}]
if {[string match {1[0-9]*} $stage] || $stage in {eco final}} {
  set clock_tree_built 1
}
open_stage $stage $corner
if {[file exists $layout_dir/$stage.spef]} {
  read_spef $layout_dir/$stage.spef
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

proc pins_or_ports {name} {
  set found [get_pins -quiet $name]
  if {[llength $found] == 0} {
    set found [get_ports $name]
  }
  return $found
}

if {[info exists ::env(PATHS_PAIRS)]} {
  foreach {from to} $::env(PATHS_PAIRS) {
    puts "path $from -> $to"
    report_checks -from [pins_or_ports $from] -to [pins_or_ports $to] -path_delay $delay -fields {cap slew} -digits 1
  }
  return
}
report_worst_slack -$delay
report_tns
report_checks -path_delay $delay -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 -format end
report_checks -path_delay $delay -fields {fanout cap slew} -digits 1
