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
