source [file join [file dirname [info script]] stage.tcl]

# One corner is loaded in each session, because with several the model of
# the fast corner takes the clock-to-output times of the slow one. The
# parasitics are read ahead of the constraints, whose port budgets count from
# the tree's arrivals.
set corner $::env(VIEW_CORNER)
set clock_tree_built 1
set timing_views 1
read_libraries $corner
read_db $layout_dir/final.odb
read_spef $layout_dir/final.spef
read_constraints

write_timing_model -library_name cpc_$corner -cell_name cpc $::env(VIEW_DIR)/cpc_$corner.lib
