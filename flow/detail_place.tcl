source [file join [file dirname [info script]] stage.tcl]

open_stage 8_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_placed_timing 9_detail_place

save_stage 9_detail_place
write_verilog $layout_dir/9_detail_place.v

# congestion
global_route -verbose -allow_congestion -congestion_report_file $layout_dir/9_congestion.rpt
