source [file join [file dirname [info script]] settings.tcl]

set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc open_stage {name} {
  read_libraries
  read_db $::layout_dir/$name.odb
  read_sdc $::env(LAYOUT_SDC)
  source $::rc_script
  foreach {layer resistance} $::top_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_dont_use $::dont_use
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

# scan twin of a flip-flop master, or an empty string
proc scan_twin_of {master_name} {
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master_name -> function vt]} {
    return ""
  }
  if {![dict exists $::scan_twin $function]} {
    return ""
  }
  return "[dict get $::scan_twin $function]_ASAP7_75t_$vt"
}

# setup slack of each clock at the slow corner, and the area, into the log and
# a report beside the checkpoint
proc report_placed_timing {name} {
  set lines {}
  foreach clock {clk cfg_clk} {
    set worst [find_timing_paths -path_group $clock -group_path_count 1 -sort_by_slack]
    set failing [find_timing_paths -path_group $clock -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
    lappend lines [format "%s wns %s ps tns %.1f ps failing endpoints %d" $clock $wns $total [llength $failing]]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr count
    }
  }
  set core [$block getCoreArea]
  lappend lines [format "cells %d area %.1f um2 of a core of %.1f um2" $count $cells \
    [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
  set report [open $::layout_dir/$name.rpt w]
  foreach line $lines {
    puts "report $line"
    puts $report $line
  }
  close $report
  report_design_area
}
