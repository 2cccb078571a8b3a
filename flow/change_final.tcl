source [file join [file dirname [info script]] stage.tcl]

set change_dir $::env(CHANGE_DIR)

# The spliced DEF is the changed layout. It is read into a database of its
# own, which keeps it exactly as written.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_def $change_dir/change.def
set clock_tree_built 1
read_constraints
source $rc_script
foreach {layer resistance} $top_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

check_placement -verbose
check_macros
check_supplies
write_db $change_dir/change.odb
write_verilog -remove_cells $fill_cells $change_dir/change.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $change_dir/change.spef
read_spef $change_dir/change.spef
check_constraints
report_stage change
check_slvt_share
