source [file join [file dirname [info script]] stage.tcl]

set clock_tree_built 1
open_stage 12_route {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
read_spef $layout_dir/12_route.spef

# inputs without a driving cell
# The top may drive an input from a stronger cell than the constraints' port
# driver, so a second mode holds the constraints without driving cells and
# the repair meets hold in both. Naming the first mode drops the constraints
# read so far. They are read again on the extracted wires, so that the port
# budgets count from the register that the views and sign-off take.
set_mode func
read_constraints
write_sdc -no_timestamp $layout_dir/eco_func.sdc
set written [open $layout_dir/eco_func.sdc]
set ideal [open $layout_dir/eco_ideal_drivers.sdc w]
foreach line [split [read $written] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $ideal $line
  }
}
close $written
close $ideal
set_mode ideal_drivers
foreach corner {slow fast} {
  define_scene ideal_$corner -mode ideal_drivers -liberty [dict get $corner_libs $corner]
}
read_sdc $layout_dir/eco_ideal_drivers.sdc
set_mode func

# The second mode's scenes take parasitics only from a read made after them.
read_spef $layout_dir/12_route.spef
report_stage eco_before

set block [ord::get_db_block]

# late clock arrival at SS of every register clocked by the clock, by pin
proc clock_sink_arrivals {clock} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/CLK"]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_full_name [lindex $clocks 0]] eq $clock} {
      dict set arrivals [$inst getName] [get_property $pin arrival_max_rise]
    }
  }
  if {[dict size $arrivals] == 0} {
    error "no register is clocked by $clock"
  }
  return $arrivals
}

proc clock_spread {arrivals} {
  set values [dict values $arrivals]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc balance_clock_leaves {clock window} {
  set block [ord::get_db_block]
  set arrivals [clock_sink_arrivals $clock]
  lassign [clock_spread $arrivals] earliest latest
  puts [format "%s: %d registers reach their clock at %.1f to %.1f ps, %.1f ps apart" \
    $clock [dict size $arrivals] $earliest $latest [expr {$latest - $earliest}]]

  # leaf nets whose every load is a register clock pin, and whose latest
  # register lies more than the window ahead of the latest of all
  set leaves {}
  dict for {name arrival} $arrivals {
    if {$arrival >= $latest - $window} {
      continue
    }
    set net [[[$block findInst $name] findITerm CLK] getNet]
    if {[dict exists $leaves [$net getName]]} {
      continue
    }
    set last 0.0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [[$iterm getInst] getName]
      if {![dict exists $arrivals $load]} {
        set leaf 0
        break
      }
      set last [expr {max($last, [dict get $arrivals $load])}]
    }
    if {$leaf && $last < $latest - $window} {
      dict set leaves [$net getName] $last
    }
  }

  set added 0
  set undone 0
  dict for {name last} $leaves {
    set loads {}
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $::clock_pad_buffer -net [get_nets $name] \
      -buffer_name ${clock}_leaf_delay -net_name ${clock}_leaf_delay]]]
    set feed [[$buffer findITerm A] getNet]
    set delayed [[$buffer findITerm Y] getNet]
    $feed setSigType CLOCK
    $delayed setSigType CLOCK
    set now 0.0
    foreach load $loads {
      set now [expr {max($now, [get_property [get_pins "[$load getName]/CLK"] arrival_max_rise])}]
    }
    if {$now < $latest - 1.0} {
      incr added
      continue
    }
    # too late: the leaf's driver takes the loads back, and the buffer goes
    foreach load $loads {
      set iterm [$load findITerm CLK]
      $iterm disconnect
      $iterm connect $feed
    }
    odb::dbInst_destroy $buffer
    if {[llength [$delayed getITerms]] == 0} {
      odb::dbNet_destroy $delayed
    }
    incr undone
  }
  set arrivals [clock_sink_arrivals $clock]
  lassign [clock_spread $arrivals] earliest
  puts [format "%s: %d leaf nets delayed by one buffer, %d left as they were; registers at %.1f to %.1f ps, %.1f ps apart" \
    $clock $added $undone $earliest $latest [expr {$latest - $earliest}]]

  # A buffer is a step of 25 to 37 ps. A leaf that is still early takes the
  # size of its driver, a buffer or a clock gate, that brings its registers
  # nearest to the latest without passing it, within a slew limit at their
  # clock pins.
  set resized 0
  set seen {}
  dict for {name arrival} $arrivals {
    if {$arrival >= $latest - $window} {
      continue
    }
    set net [[[$block findInst $name] findITerm CLK] getNet]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[dict exists $arrivals [[$iterm getInst] getName]]} {
        lappend loads [$iterm getInst]
      } else {
        set loads {}
        break
      }
    }
    if {$driver eq "" || $loads eq {}} {
      continue
    }
    set original [[$driver getMaster] getName]
    if {[string match ICG* $original]} {
      set sizes $::clock_gate_sizes
    } elseif {[string match BUF* $original]} {
      set sizes $::clock_leaf_sizes
    } else {
      continue
    }
    set best $original
    set best_last 0.0
    foreach size [concat [list $original] $sizes] {
      $driver swapMaster [[ord::get_db] findMaster $size]
      set last 0.0
      set slew 0.0
      foreach load $loads {
        set pin [get_pins "[$load getName]/CLK"]
        set last [expr {max($last, [get_property $pin arrival_max_rise])}]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      if {$last < $latest - 1.0 && $last > $best_last && ($size eq $original || $slew <= $::clock_leaf_slew_max)} {
        set best $size
        set best_last $last
      }
    }
    $driver swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $original} {
      incr resized
    }
  }
  set arrivals [clock_sink_arrivals $clock]
  lassign [clock_spread $arrivals] earliest
  puts [format "%s: %d leaf drivers resized; registers at %.1f to %.1f ps, %.1f ps apart" \
    $clock $resized $earliest $latest [expr {$latest - $earliest}]]
}

# The leaves behind one clock gate take one size. A clock gate's output is
# weak, so the input of each leaf buffer that it drives delays every leaf
# behind it: sizing one leaf alone moves its siblings the other way. Where a
# gate's earliest register lies more than the window ahead of the latest
# register, its leaf buffers all take the size that brings that register
# nearest the latest without any of them passing it, within the slew limit at
# their clock pins.
proc leaf_registers {net arrivals} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![dict exists $arrivals [[$iterm getInst] getName]]} {
      return {}
    }
    lappend loads [$iterm getInst]
  }
  return $loads
}

# earliest and latest arrival and largest slew at the registers' clock pins
proc register_clock_pins {loads} {
  set first 1e9
  set last 0.0
  set slew 0.0
  foreach load $loads {
    set pin [get_pins "[$load getName]/CLK"]
    set arrival [get_property $pin arrival_max_rise]
    set first [expr {min($first, $arrival)}]
    set last [expr {max($last, $arrival)}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return [list $first $last $slew]
}

proc match_gate_leaves {clock window} {
  set block [ord::get_db_block]
  set arrivals [clock_sink_arrivals $clock]
  lassign [clock_spread $arrivals] earliest latest
  set matched 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set leaves {}
    set loads {}
    foreach iterm [$output getITerms] {
      set leaf [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$leaf getMaster] getName]]} {
        continue
      }
      set registers [leaf_registers [[$leaf findITerm Y] getNet] $arrivals]
      if {$registers ne {}} {
        lappend leaves $leaf
        set loads [concat $loads $registers]
      }
    }
    if {[llength $leaves] < 2} {
      continue
    }
    lassign [register_clock_pins $loads] first
    if {$first >= $latest - $window} {
      continue
    }
    set originals {}
    foreach leaf $leaves {
      lappend originals [[$leaf getMaster] getName]
    }
    set best {}
    set best_first $first
    foreach size $::clock_leaf_sizes {
      foreach leaf $leaves {
        $leaf swapMaster [[ord::get_db] findMaster $size]
      }
      lassign [register_clock_pins $loads] trial_first trial_last trial_slew
      if {$trial_last < $latest - 1.0 && $trial_slew <= $::clock_leaf_slew_max && $trial_first > $best_first} {
        set best $size
        set best_first $trial_first
      }
    }
    foreach leaf $leaves original $originals {
      $leaf swapMaster [[ord::get_db] findMaster [expr {$best eq {} ? $original : $best}]]
    }
    if {$best ne {}} {
      puts [format "%s: the %d leaves of %s, %s, take %s; its registers from %.1f to %.1f ps" \
        $clock [llength $leaves] [$gate getName] [join [lsort -unique $originals] /] $best $first $best_first]
      incr matched
    }
  }
  set arrivals [clock_sink_arrivals $clock]
  lassign [clock_spread $arrivals] earliest latest
  puts [format "%s: leaves of %d clock gates matched; registers at %.1f to %.1f ps, %.1f ps apart" \
    $clock $matched $earliest $latest [expr {$latest - $earliest}]]
}

# Late leaves. The port registers' skew counts from the mean arrival of the
# clock's registers, and the latest leaves, the balanced early leaves among
# them, lie up to 15 ps after it. A leaf whose latest register lies more than
# the window after the mean takes the size of its driver, a buffer or a clock
# gate, that brings that register nearest the mean plus the window, without
# any register of the leaf passing the earliest of all, within the slew limit.
proc pull_late_leaves {clock window} {
  set block [ord::get_db_block]
  set arrivals [clock_sink_arrivals $clock]
  lassign [clock_spread $arrivals] earliest latest
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set target [expr {$mean + $window}]
  set resized 0
  set seen {}
  dict for {name arrival} $arrivals {
    if {$arrival <= $target} {
      continue
    }
    set net [[[$block findInst $name] findITerm CLK] getNet]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set loads [leaf_registers $net $arrivals]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || $loads eq {}} {
      continue
    }
    set original [[$driver getMaster] getName]
    if {[string match ICG* $original]} {
      set sizes $::clock_gate_sizes
    } elseif {[string match BUF* $original]} {
      set sizes $::clock_leaf_sizes
    } else {
      continue
    }
    set best $original
    lassign [register_clock_pins $loads] first best_last
    foreach size $sizes {
      $driver swapMaster [[ord::get_db] findMaster $size]
      lassign [register_clock_pins $loads] first last slew
      if {$first > $earliest + 1.0 && $slew <= $::clock_leaf_slew_max
          && abs($last - $target) < abs($best_last - $target)} {
        set best $size
        set best_last $last
      }
    }
    $driver swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $original} {
      incr resized
    }
  }
  set arrivals [clock_sink_arrivals $clock]
  lassign [clock_spread $arrivals] earliest latest
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%s: %d late leaf drivers resized; registers at %.1f to %.1f ps, mean %.1f ps, latest %.1f ps after it" \
    $clock $resized $earliest $latest $mean [expr {$latest - $mean}]]
}

# connections and places before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus]]
}

# repair
# Buffers are neither removed nor their pins swapped, so every change shows
# as a new cell, a new size or a new net.
remove_fillers
global_route -start_incremental

# early leaves
# A level whose settings give clock_balance_window delays the leaf nets of
# the tree whose registers all reach their clock more than that window ahead
# of the latest register, by one buffer after the leaf's driver, and takes the
# buffer out again where it would make its leaf the latest. Early leaves that
# are left then get the size of driver that brings them nearest the latest.
if {[info exists clock_balance_window]} {
  balance_clock_leaves clk $clock_balance_window
}

# leaves behind one clock gate
# A level whose settings give clock_gate_leaf_window gives the leaf buffers
# behind each clock gate one size, where the gate's earliest register is
# still more than that window ahead of the latest.
if {[info exists clock_gate_leaf_window]} {
  match_gate_leaves clk $clock_gate_leaf_window
}

# late leaves
# A level whose settings give clock_late_window sizes the drivers of the
# leaves whose latest register lies more than that window after the mean.
if {[info exists clock_late_window]} {
  pull_late_leaves clk $clock_late_window
}

# insertion delay on extracted wires
foreach {clock target} $clock_insertion_late {
  pad_clock_root $clock $target 1
}

foreach mode {func ideal_drivers} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set_mode func
repair_design
repair_timing -setup -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
foreach mode {func ideal_drivers} {
  set_mode $mode
  set_case_analysis 0 [get_ports scan_en]
}
set_mode func

# Cells that kept their size are locked, so that only new and resized cells
# move.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]
      && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed_cells $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $before_cells $name] 2]
  }
}
puts "eco: [llength $changed_cells] new or resized cells"

# wires of touched nets
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set was [expr {[dict exists $before_cells [$inst getName]] ? [dict get $before_cells [$inst getName]] : ""}]
    if {$was eq "" || [lindex $was 0] ne [[$inst getMaster] getName] || [lindex $was 1] ne [$inst getLocation]} {
      set moved 1
      break
    }
  }
  if {$moved || ![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file $layout_dir/eco_congestion.rpt

detailed_route -output_drc $layout_dir/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $layout_dir/eco_antennas.rpt]
if {$antennas} {
  error "$antennas nets break the antenna rules"
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage eco
write_verilog -remove_cells $fill_cells $layout_dir/eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/eco.spef
read_spef $layout_dir/eco.spef
check_constraints
report_stage eco
check_slvt_share

if {$violations} {
  error "$violations routing violations are left, see $layout_dir/eco_drc.rpt"
}
