source [file join [file dirname [info script]] stage.tcl]

set clock_tree_built 1
read_libraries
read_db $layout_dir/final.odb
read_spef $layout_dir/final.spef
read_constraints

write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/cpc.lef
write_sdc -no_timestamp $::env(VIEW_DIR)/cpc.sdc
