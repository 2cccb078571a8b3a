source [file join [file dirname [info script]] stage.tcl]

set clock_tree_built 1
open_stage 11_global_route {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# guides for the router
global_route -congestion_report_file $layout_dir/12_congestion.rpt

detailed_route -output_drc $layout_dir/12_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# The kit's technology LEF has no antenna rules and the library no diode, so
# a violation here would stop the stage rather than be repaired.
set antennas [check_antennas -report_file $layout_dir/12_antennas.rpt]
if {$antennas} {
  error "$antennas nets break the antenna rules"
}

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# The checkpoint is written ahead of extraction, which would drop the
# router's patches from the database.
save_stage 12_route
write_verilog -remove_cells $fill_cells $layout_dir/12_route.v

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/12_route.spef
read_spef $layout_dir/12_route.spef
check_constraints
report_stage 12_route
check_slvt_share

if {$violations} {
  error "$violations routing violations are left, see $layout_dir/12_route_drc.rpt"
}
