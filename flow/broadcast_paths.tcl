source [file join [file dirname [info script]] stage.tcl]

# The window broadcast of a saved stage: the worst setup paths from the
# window register (R3: footprint store and next-weight register) to the
# columns' operand registers (R4), at the slow corner, with the stage's
# parasitics where it has them.
set stage $::env(PATHS_STAGE)
if {[string match {1[0-9]*} $stage] || $stage in {eco final}} {
  set clock_tree_built 1
}
open_stage $stage slow
if {[file exists $layout_dir/$stage.spef]} {
  read_spef $layout_dir/$stage.spef
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

set targets [get_pins -hierarchical *operand_q*/D]
foreach {name pattern} {footprint u_window.footprint_q* weights u_window.next_weight_q*} {
  set sources [get_pins -hierarchical $pattern/CLK]
  if {[llength $sources] == 0 || [llength $targets] == 0} {
    error "broadcast paths: no $name registers or no operand registers in $stage"
  }
  set paths [find_timing_paths -from $sources -to $targets -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "broadcast paths: no path from the $name registers to the operand registers in $stage"
  }
  set path [lindex $paths 0]
  puts [format "broadcast %-9s worst setup slack %7.1f ps, %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -from $sources -to $targets -path_delay max -fields {cap slew fanout} -format full_clock_expanded
}
