source [file join [file dirname [info script]] settings.tcl]

# options of the installed tool
if {[info exists ::env(LAYOUT_TOOL_OPTIONS)]} {
  source $::env(LAYOUT_TOOL_OPTIONS)
}

set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir
set stage_start [clock seconds]

# One corner is read as the default corner. Several are defined by name, and
# every library is read into each of them.
proc read_libraries {{corners slow}} {
  if {[llength $corners] == 1} {
    foreach lib [dict get $::corner_libs $corners] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# A constraint that matches nothing stops the stage, because whatever it
# meant to name would go untimed.
proc read_constraints {} {
  with_output_to_variable messages {
    read_sdc $::env(LAYOUT_SDC)
  }
  puts -nonewline $messages
  if {[regexp -line {^.*(not found|does nothing).*$} $messages line]} {
    error "constraints match nothing: $line"
  }
}

proc open_stage {name {corners slow}} {
  read_libraries $corners
  read_db $::layout_dir/$name.odb
  read_constraints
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

# unconstrained endpoints, unclocked registers and loops
proc check_constraints {} {
  with_output_to_variable messages {
    check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops
  }
  puts -nonewline $messages
  if {[regexp -line {^Warning: There (is|are) \d+ .*$} $messages line]} {
    error "the constraints leave parts of the design untimed: $line"
  }
}

# Every macro is fixed, inside the core, on the manufacturing grid and clear
# of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set faults {}
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $placed {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend placed $name $box
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {, }]"
  }
}

# every supply pin on a supply net of its own kind
proc check_supplies {} {
  set block [ord::get_db_block]
  set supply_pins {}
  set faults 0
  set first ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $supply_pins $master_name]} {
      set pins {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend pins [$mterm getName] [$mterm getSigType]
        }
      }
      dict set supply_pins $master_name $pins
    }
    foreach {pin type} [dict get $supply_pins $master_name] {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr faults
        if {$first eq ""} {
          set first "[$inst getName]/$pin"
        }
      }
    }
  }
  if {$faults} {
    error "$faults supply pins are not on a supply net of their kind, the first $first"
  }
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

proc check_slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$slvt > $::slvt_share_max * $cells} {
    error [format "SLVT cells are %.1f%% of %d, over %.0f%%" [expr {100.0 * $slvt / $cells}] $cells \
      [expr {100.0 * $::slvt_share_max}]]
  }
}

# Setup and hold slack of each corner, the setup slack of each clock at the
# first corner, cells, area and the SLVT share, and once the tree is built its
# skew and latency, into the log and a report beside the checkpoint.
proc report_stage {name} {
  set lines {}
  set corners [lmap scene [sta::scenes] {$scene name}]
  foreach corner $corners {
    lappend lines [format "%s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  foreach clock {clk cfg_clk} {
    set worst [find_timing_paths -path_group $clock -group_path_count 1 -sort_by_slack \
      -corner [lindex $corners 0]]
    set failing [find_timing_paths -path_group $clock -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0 -corner [lindex $corners 0]]
    set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
    lappend lines [format "%s %s setup wns %s ps, failing endpoints %d" [lindex $corners 0] $clock $wns \
      [llength $failing]]
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set used_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(FILLER|DECAP)} $master_name]} {
      continue
    }
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock] || [regexp {^TAPCELL} $master_name]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $master_name]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  lappend lines [format "cells %d area %.1f um2, utilization %.1f%% of a core of %.1f um2, SLVT %d cells (%.1f%%)" \
    $cells $cell_area [expr {100.0 * $used_area / $core_area}] $core_area $slvt [expr {100.0 * $slvt / $cells}]]

  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach corner $corners {
      with_output_to_variable skew {
        report_clock_skew -setup -corner $corner -digits 1
      }
      with_output_to_variable latency {
        report_clock_latency -corner $corner -digits 1
      }
      lappend lines "$corner clock skew" {*}[split [string trim $skew] \n]
      lappend lines "$corner clock latency" {*}[split [string trim $latency] \n]
    }
  }

  lappend lines "run time [expr {[clock seconds] - $::stage_start}] s"

  set report [open $::layout_dir/$name.rpt w]
  foreach line $lines {
    puts "report $line"
    puts $report $line
  }
  close $report
}

# Buffers at a clock's root, next to its pin, while the late arrival at the
# reference register is more than one buffer short of the target. With
# trim, the tree's root buffer then takes the size that comes nearest. The
# clock's mean arrival picks the reference register, as in the constraints.
# The views carry no port driver, whose delay follows the load of the first
# cell after the clock pin. The arrival is counted from that cell's input, as
# the views see it.
proc reference_gap {clock target} {
  set reference [dict get [at_mean_arrival $clock] -reference_pin]
  set start 0.0
  foreach iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set start [expr {max($start, [get_property $pin arrival_max_rise])}]
  }
  return [expr {$target - ([get_property $reference arrival_max_rise] - $start)}]
}

proc pad_clock_root {clock target {trim 0}} {
  set block [ord::get_db_block]
  set pin_box [[$block findBTerm $clock] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {[$pin_box xCenter] / double($dbu)}] \
    [expr {[$pin_box yCenter] / double($dbu) - 2 * $::row_height}]]
  # On extracted wires a root buffer goes in wherever it brings the
  # reference register closer to its target, and the root's size then trims
  # the rest either way.
  set threshold [expr {$trim ? $::clock_pad_delay / 2.0 : $::clock_pad_delay}]
  set pads 0
  while {[set gap [reference_gap $clock $target]] > $threshold} {
    if {$pads == $::clock_pads_max} {
      error [format "%s: the reference register is still %.1f ps early after %d root buffers" $clock $gap $pads]
    }
    set pad [insert_buffer -buffer_cell $::clock_pad_buffer -net $clock -location $location \
      -buffer_name ${clock}_pad -net_name ${clock}_pad]
    [[[$block findInst [get_full_name $pad]] findITerm Y] getNet] setSigType CLOCK
    incr pads
  }
  set root [$block findInst clkbuf_0_$clock]
  if {$trim && $root ne "NULL"} {
    set best [[$root getMaster] getName]
    set best_gap $gap
    foreach size $::clock_root_trims {
      $root swapMaster [[ord::get_db] findMaster $size]
      set trial [reference_gap $clock $target]
      if {abs($trial) < abs($best_gap)} {
        set best $size
        set best_gap $trial
      }
    }
    $root swapMaster [[ord::get_db] findMaster $best]
    set gap $best_gap
    puts "$clock: root buffer $best"
  }
  puts [format "%s: %d root buffers, reference register %.1f ps from its target" $clock $pads [expr {-$gap}]]
}
