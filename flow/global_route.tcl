source [file join [file dirname [info script]] stage.tcl]

set clock_tree_built 1
open_stage 10_clock_tree {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Overflow stops the stage, so a crowded placement is judged here and not in
# detailed routing.
global_route -congestion_report_file $layout_dir/11_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 11_global_route_first

# repair on global routes
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/11_congestion.rpt

check_placement -verbose
check_macros
check_supplies

estimate_parasitics -global_routing
check_constraints
report_stage 11_global_route
check_slvt_share
foreach corner {slow fast} {
  if {[worst_slack -max -corner $corner] < $route_setup_floor} {
    error "setup misses by [expr {-[worst_slack -max -corner $corner]}] ps at the $corner corner, too far to route"
  }
}

save_stage 11_global_route
