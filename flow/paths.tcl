source [file join [file dirname [info script]] stage.tcl]

# worst paths of a saved stage, one line each
set stage $::env(PATHS_STAGE)
if {[string match {1[0-9]*} $stage] || $stage in {eco final}} {
  set clock_tree_built 1
}
open_stage $stage
if {[file exists $layout_dir/$stage.spef]} {
  read_spef $layout_dir/$stage.spef
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
