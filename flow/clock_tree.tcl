source [file join [file dirname [info script]] stage.tcl]

open_stage 9_detail_place {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# clock gates
# Placement pulls a gate between its enable's driver and its bank, and a
# bank can spread over the die. Each bank is cut into clusters no wider
# than gate_bank_span, every further cluster gets a copy of the gate, and each
# gate goes to the middle of its cluster before legalization.
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc split_bank {sinks span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lsort -integer -index 0 [lmap sink $sinks {list [lindex [$sink getLocation] $axis] $sink}]]
  set half [expr {[llength $ordered] / 2}]
  set low [lmap pair [lrange $ordered 0 [expr {$half - 1}]] {lindex $pair 1}]
  set high [lmap pair [lrange $ordered $half end] {lindex $pair 1}]
  return [concat [split_bank $low $span] [split_bank $high $span]]
}

set block [ord::get_db_block]
set span [expr {round($gate_bank_span * [$block getDbUnitsPerMicron])}]
set gates 0
set copies 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  incr gates
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] == 0} {
    error "clock gate [$gate getName] drives nothing"
  }
  # a macro's gate stays where placement put it, by the macro's clock pin
  if {[llength [lsearch -all -inline -exact [lmap sink $sinks {[$sink getMaster] isBlock}] 1]]} {
    continue
  }
  set clusters [split_bank $sinks $span]
  set index 0
  foreach cluster $clusters {
    if {$index == 0} {
      set cluster_gate $gate
    } else {
      set cluster_gate [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
      set cluster_net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$cluster_gate findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$cluster_gate findITerm GCLK] connect $cluster_net
      foreach sink $cluster {
        foreach iterm [$sink getITerms] {
          if {[$iterm getNet] eq $gated_net} {
            $iterm disconnect
            $iterm connect $cluster_net
          }
        }
      }
      incr copies
    }
    set xs {}
    set ys {}
    foreach sink $cluster {
      lassign [$sink getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $cluster_gate setLocation [median $xs] [median $ys]
    $cluster_gate setPlacementStatus PLACED
    incr index
  }
}
global_connect
detailed_placement
puts "clock gates: $gates, $copies copies for banks wider than $gate_bank_span um"


# Every macro clock pin hangs on a clock gate of its own, whose clock input
# is a leaf of the register tree. The tree builder buffers the gate's output
# and balances it with the registers, so the macros get no tree of their own
# and are not taken off the tree while it is built.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels \
  {*}$clock_tree_options

# Port budgets count from the mean arrival of the tree, so the constraints are
# read again now that it stands.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# insertion delay
# The tree builder leaves the cfg_clk tree as short as it goes. Its root is
# padded here on estimated wires to one buffer short of the target, and the
# ECO pads and trims both clocks on extracted wires.
foreach {clock target} $clock_insertion_late {
  pad_clock_root $clock [expr {$target - $clock_pad_delay}]
}
read_constraints
estimate_parasitics -placement
report_stage 10_clock_tree_built

# repair at both corners
# Functional constraints hold scan_en low, which leaves the shift paths
# untimed. The case analysis is lifted for the repair, so that they get hold
# buffers too.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
check_constraints
report_stage 10_clock_tree
check_slvt_share

save_stage 10_clock_tree
