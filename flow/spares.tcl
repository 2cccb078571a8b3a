source [file join [file dirname [info script]] stage.tcl]

open_stage 7_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $master
}

proc port_net_of {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $name has no net"
  }
  return [$bterm getNet]
}

# module cells in placement order, the flip-flop first
set module_cells [list [list flop $spare_flop low] [list tie_high $spare_tie_high {}] [list tie_low $spare_tie_low {}]]
foreach {cell count tie} $spare_module {
  regexp {^([A-Z]+[0-9]*)} $cell -> kind
  for {set i 0} {$i < $count} {incr i} {
    lappend module_cells [list [string tolower $kind]_$i $cell $tie]
  }
}
set module_width 0
foreach item $module_cells {
  incr module_width [[master_of [lindex $item 1]] getWidth]
}
set row_width [expr {($module_width + $spare_rows - 1) / $spare_rows + 4 * $site_step}]

# register unit's rows
# The register unit's flip-flops are clocked by cfg_clk, so modules among
# them get a cfg_clk flip-flop. The box leaves out the outer tenth of them.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_regs.* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
if {[llength $xs] < 10} {
  error "register unit's flip-flops not found"
}
proc trimmed {values} {
  set sorted [lsort -integer $values]
  set cut [expr {[llength $sorted] / 20}]
  return [list [lindex $sorted $cut] [lindex $sorted end-$cut]]
}
lassign [trimmed $xs] regs_x0 regs_x1
lassign [trimmed $ys] regs_y0 regs_y1
puts [format "register unit's rows: %.2f to %.2f um across, %.2f to %.2f um up" \
  [expr {double($regs_x0) / $dbu}] [expr {double($regs_x1) / $dbu}] \
  [expr {double($regs_y0) / $dbu}] [expr {double($regs_y1) / $dbu}]]

# free row segments, as the rows run between macros and halos
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}

proc segment_at {x y width} {
  foreach segment $::segments {
    lassign $segment x0 y0 x1 orient
    if {$y0 == $y && $x >= $x0 && $x + $width <= $x1} {
      return $segment
    }
  }
  return {}
}

set clk_net [port_net_of clk]
set cfg_clk_net [port_net_of cfg_clk]
set scan_en_net [port_net_of scan_en]

# grid
set core [$block getCoreArea]
set pitch_x [expr {round($spare_pitch_x * $dbu)}]
set pitch_y [expr {round($spare_pitch_y * $dbu)}]
# The first column stands half a pitch in from the core's edge, unless the
# level's settings place it.
if {[info exists spare_origin_x]} {
  set origin_x [expr {round($spare_origin_x * $dbu)}]
} else {
  set origin_x [expr {$pitch_x / 2}]
}
set modules 0
set cells 0
set area 0.0
set cfg_modules 0
for {set j 0} {[$core yMin] + $pitch_y / 2 + $j * $pitch_y < [$core yMax]} {incr j} {
  set y [expr {[$core yMin] + (($pitch_y / 2 + $j * $pitch_y) / $row_step) * $row_step}]
  for {set i 0} {[$core xMin] + $origin_x + $i * $pitch_x < [$core xMax]} {incr i} {
    set x [expr {[$core xMin] + (($origin_x + $i * $pitch_x) / $site_step) * $site_step}]
    set fits 1
    for {set r 0} {$r < $spare_rows} {incr r} {
      if {[segment_at $x [expr {$y + $r * $row_step}] $row_width] eq ""} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }

    set prefix [format "spare_r%02d_c%02d" $j $i]
    set in_regs [expr {$x >= $regs_x0 && $x <= $regs_x1 && $y >= $regs_y0 && $y <= $regs_y1}]
    set high [odb::dbNet_create $block ${prefix}_high]
    set low [odb::dbNet_create $block ${prefix}_low]

    set row 0
    set cursor $x
    foreach item $module_cells {
      lassign $item kind cell tie
      set master [master_of $cell]
      if {$cursor + [$master getWidth] > $x + $row_width} {
        incr row
        set cursor $x
      }
      set row_y [expr {$y + $row * $row_step}]
      set orient [lindex [segment_at $x $row_y $row_width] 3]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus PLACED
      incr cursor [$master getWidth]
      incr cells
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

      switch -- $kind {
        flop {
          # free, not kept: the tree builder must move its clock pin
          [$inst findITerm CLK] connect [expr {$in_regs ? $cfg_clk_net : $clk_net}]
          [$inst findITerm D] connect $low
          [$inst findITerm SE] connect $scan_en_net
        }
        tie_high {
          [$inst findITerm H] connect $high
          $inst setDoNotTouch 1
        }
        tie_low {
          [$inst findITerm L] connect $low
          $inst setDoNotTouch 1
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect [expr {$tie eq "high" ? $high : $low}]
            }
          }
          $inst setDoNotTouch 1
        }
      }
    }
    incr modules
    incr cfg_modules $in_regs
  }
}
global_connect

puts [format "spare modules: %d (%d with a cfg_clk flip-flop), %d cells, %.1f um2" $modules $cfg_modules $cells $area]
if {$modules == 0 || $cfg_modules == 0} {
  error "the spare grid found no room, or none in the register unit's rows"
}

estimate_parasitics -placement
report_stage 7_spares
save_stage 7_spares
