source [file join [file dirname [info script]] stage.tcl]

open_stage 8_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# placement groups
# The legalizer keeps every cell outside a group out of its region, which
# would leave the east port buffers and the head unit's clock and repair
# buffers outside the head strip. The groups' cells are placed inside their
# regions by now, so the groups go and the regions' boxes stay as their record.
set block [ord::get_db_block]
foreach {name pattern} $placement_groups {
  odb::dbGroup_destroy [$block findGroup $name]
}

# port buffers
# The functional constraints hold scan_en constant, so buffer_ports passes it
# by and it gets its buffer by name.
buffer_ports -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net scan_en -buffer_name scan_en_port -net_name scan_en_port
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
check_constraints
report_stage 9_detail_place

save_stage 9_detail_place
write_verilog $layout_dir/9_detail_place.v

# congestion
global_route -verbose -allow_congestion -congestion_report_file $layout_dir/9_congestion.rpt
