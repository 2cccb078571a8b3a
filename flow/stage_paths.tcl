source [file join [file dirname [info script]] stage.tcl]

# Worst setup or hold slack of every endpoint of a saved stage, at one corner,
# as rows that flow/path_kinds.py sorts by kind of path:
#   slack  max|min  setup|hold  0  SLACK_NS  ENDPOINT  STARTPOINT
#   cell   MASTER   0  INSTANCE ...            (clock gates only)
# Before the tree, clocks are ideal; parasitics are the stage's SPEF where it
# has one, else estimated from placement or global routing.
set stage $::env(PATHS_STAGE)
set corner [expr {[info exists ::env(PATHS_CORNER)] ? $::env(PATHS_CORNER) : "slow"}]
set delay [expr {[info exists ::env(PATHS_DELAY)] ? $::env(PATHS_DELAY) : "max"}]
set out $::env(PATHS_TABLE)
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 100000}]
if {[string match {1[0-9]*} $stage] || $stage in {eco final}} {
  set clock_tree_built 1
}
open_stage $stage $corner
if {[file exists $layout_dir/$stage.spef]} {
  read_spef $layout_dir/$stage.spef
} elseif {[string match {1[1-9]*} $stage]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -global_routing
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

set check [expr {$delay eq "max" ? "setup" : "hold"}]
set channel [open $out w]
set rows 0
foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  set slack [expr {[get_property $path slack] / 1000.0}]
  puts $channel [join [list slack $delay $check 0 $slack $endpoint $startpoint] "\t"]
  incr rows
}
set gates {}
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {[string match ICG* $master]} {
    dict lappend gates $master [get_full_name $inst]
  }
}
dict for {master names} $gates {
  puts $channel [join [concat [list cell $master 0] $names] "\t"]
}
close $channel
puts "stage paths: $rows endpoints of $stage at $corner ($check) in $out"
if {$rows == 0} {
  error "stage paths: no $check paths in $stage"
}
