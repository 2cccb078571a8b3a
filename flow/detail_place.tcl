source [file join [file dirname [info script]] stage.tcl]

open_stage 8_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# placement groups
# The legalizer keeps every cell outside a group out of its region, which
# would leave the east port buffers and the head unit's clock and repair
# buffers outside the head strip. The groups' cells are placed inside their
# regions by now, so the groups go and the regions' boxes stay as their record.
set block [ord::get_db_block]
foreach {name pattern} $placement_groups {
  odb::dbGroup_destroy [$block findGroup $name]
}

# clock gates
# Global placement pulls a gate between its enable's driver and its bank, and
# a bank can spread over the die. Each bank is cut into clusters no wider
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
puts "clock gates: $gates, $copies copies for banks wider than $gate_bank_span um"

# port buffers
# The functional constraints hold scan_en constant, so buffer_ports passes it
# by and it gets its buffer by name.
buffer_ports -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net scan_en -buffer_name scan_en_port -net_name scan_en_port
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
check_constraints
report_stage 9_detail_place

save_stage 9_detail_place
write_verilog $layout_dir/9_detail_place.v

# congestion
global_route -verbose -allow_congestion -congestion_report_file $layout_dir/9_congestion.rpt
