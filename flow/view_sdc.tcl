source [file join [file dirname [info script]] stage.tcl]

# The port budgets count from the tree's arrivals, so the parasitics are read
# ahead of the constraints and every budget is written with its reference pin.
if {[info exists ::env(VIEW_GRADE)]} {
  set ::env(CPC_GRADE) $::env(VIEW_GRADE)
}
set clock_tree_built 1
read_libraries
read_db $layout_dir/final.odb
read_spef $layout_dir/final.spef
read_constraints

write_sdc -no_timestamp $::env(VIEW_DIR)/$::env(VIEW_FILE)
