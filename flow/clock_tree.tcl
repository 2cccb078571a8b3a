source [file join [file dirname [info script]] stage.tcl]

open_stage 9_detail_place {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Every macro clock pin hangs on a clock gate of its own, whose clock input
# is a leaf of the register tree. The tree builder buffers the gate's output
# and balances it with the registers, so the macros get no tree of their own
# and are not taken off the tree while it is built.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels \
  {*}$clock_tree_options

# Port budgets count from the mean arrival of the tree, so the constraints are
# read again now that it stands.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 10_clock_tree_built

# repair at both corners
# Functional constraints hold scan_en low, which leaves the shift paths
# untimed. The case analysis is lifted for the repair, so that they get hold
# buffers too.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
check_constraints
report_stage 10_clock_tree
check_slvt_share

save_stage 10_clock_tree
