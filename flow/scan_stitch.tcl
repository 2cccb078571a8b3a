source [file join [file dirname [info script]] stage.tcl]

open_stage 7_spares

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock port that a clock pin hangs from, through gates and buffers
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[info exists clock_roots($name)]} {
    return $clock_roots($name)
  }
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set root [[lindex $bterms 0] getName]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net $name has no driver"
    }
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" || $pin eq "A"} {
          set input $iterm
        }
      }
    }
    if {$input eq ""} {
      error "clock net $name: cannot trace through [$inst getName]"
    }
    set root [clock_root [$input getNet]]
  }
  set clock_roots($name) $root
  return $root
}

# flip-flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  dict lappend domains [clock_root $clock_net] $inst
}

set chain_count [llength [get_ports scan_in*]]
set flop_count 0
dict for {domain flops} $domains {
  incr flop_count [llength $flops]
}
if {[dict size $domains] > $chain_count} {
  error "[dict size $domains] clock domains but $chain_count chains"
}

# chains for each domain, in proportion to its flip-flops
set shares {}
set given 0
dict for {domain flops} $domains {
  set share [expr {max(1, round(double($chain_count) * [llength $flops] / $flop_count))}]
  dict set shares $domain $share
  incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict incr shares $largest [expr {$chain_count - $given}]

# order by location
# Flip-flops are taken in horizontal stripes, east along one stripe and west
# along the next, and each domain's sequence is cut into chains of equal
# length. Stripes run across the macro stacks, so a chain never steps over a
# stack's full height.
set stripe [expr {round($scan_stripe_height * $dbu)}]
set chains {}
dict for {domain flops} $domains {
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {$y / $stripe}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $x $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set count [dict get $shares $domain]
  set length [llength $ordered]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $length / $count}]
    set last [expr {($i + 1) * $length / $count - 1}]
    set members {}
    set x_sum 0.0
    foreach item [lrange $ordered $first $last] {
      lappend members [lindex $item 3]
      set x_sum [expr {$x_sum + [lindex $item 2]}]
    }
    lappend chains [list [expr {$x_sum / [llength $members]}] $domain $members]
  }
}

# port pairs west to east
set ports {}
for {set i 0} {$i < $chain_count} {incr i} {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  set box [$bterm getBBox]
  lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $i]
}
set ports [lsort -integer -index 0 $ports]
set chains [lsort -real -index 0 $chains]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# stitch
# SDFH has only an inverted output, so every step of a chain inverts, and the
# chain map records each flip-flop's polarity.
set map [open $layout_dir/scan_chains.tsv w]
puts $map "chain\tdomain\tposition\tinverted\tinstance"
foreach chain $chains port $ports {
  set index [lindex $port 1]
  set domain [lindex $chain 1]
  set members [lindex $chain 2]

  set previous [port_net $block "scan_in\[$index\]"]
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
    puts $map "$index\t$domain\t$position\t[expr {$position % 2}]\t[$inst getName]"
    incr position
  }

  # The RTL ties the output low, through a buffer that now takes the chain's
  # end and moves next to it, so that the long wire to the port hangs on the
  # buffer and not on a functional net.
  set output [port_net $block "scan_out\[$index\]"]
  set driver [$output getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by a buffer"
  }
  set buffer [$driver getInst]
  $buffer setLocation {*}[[lindex $members end] getLocation]
  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  $input connect $previous
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {![regexp {^TIE} [[$tie getMaster] getName]]} {
      error "scan_out\[$index\] was not tied"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts [format "chain %2d %-8s %4d flip-flops" $index $domain [llength $members]]
}
close $map
global_connect

# scan enable tree
# Functional constraints hold scan_en constant, which hides its load from
# repair, so the case analysis is lifted for this step.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

check_constraints
report_stage 8_scan_stitch
save_stage 8_scan_stitch
