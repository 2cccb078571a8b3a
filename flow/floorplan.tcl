source [file join [file dirname [info script]] stage.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $::env(LAYOUT_NETLIST)
link_design cpc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# revision tie cells
# Repair would merge them into one, and a change of metal needs one a bit.
set revision_ties 0
foreach inst [$block getInsts] {
  if {[string match *u_revision*u_tie [$inst getName]]} {
    $inst setDoNotTouch 1
    incr revision_ties
  }
}
if {$revision_ties == 0} {
  error "no revision tie cells in the netlist"
}
puts "revision tie cells kept: $revision_ties"

# area after scan insertion
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend macros $inst
    continue
  }
  set twin [scan_twin_of [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "scan-inserted cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# outline
set core_x $core_margin
set core_y $core_margin
set core_width [expr {$die_width - 2.0 * $core_margin}]
set core_height [expr {$die_height - 2.0 * $core_margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site $site
source $tracks_script

puts [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macro bands
# The array channel takes the width that the other bands leave. Macro edges go
# to site boundaries, and back-to-back macros stand the macro gap apart, inside
# their keep-outs.
proc site_ceil {x} {
  return [expr {$::core_x + ceil(($x - $::core_x) / $::site_width - 1e-6) * $::site_width}]
}

proc site_floor {x} {
  return [expr {$::core_x + floor(($x - $::core_x) / $::site_width + 1e-6) * $::site_width}]
}

set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set x(ctu) [site_ceil [expr {$core_x + $ingest_strip}]]
set x(side_x) [site_ceil [expr {$x(ctu) + $macro_width + $macro_gap}]]
set x(side_y) [site_ceil [expr {$x(side_x) + $macro_width + $window_channel}]]
set x(weight_west) [site_ceil [expr {$x(side_y) + $macro_width + $macro_gap}]]
set window [expr {$x(side_y) - $x(side_x) - $macro_width}]
if {[info exists single_weight_macro]} {
  # One weight memory, and no macro east of the array. The head strip is
  # sized from the head unit's scan-inserted cell area at the placement
  # density over the core's height, on the site grid.
  set head_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match u_head.* [$inst getName]]} {
      continue
    }
    set twin [scan_twin_of [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set head_area [expr {$head_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {$head_area == 0.0} {
    error "no head unit cells in the netlist"
  }
  set head_strip [expr {ceil($head_area / $place_density / $core_height / $site_width) * $site_width}]
  set head_x [site_floor [expr {$core_x + $core_width - $head_strip}]]
  set weight_width {}
  foreach inst $macros {
    if {[regexp "^${single_weight_macro}\[./\]" [$inst getName]]} {
      set weight_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    }
  }
  set array [expr {$head_x - $x(weight_west) - $weight_width}]
  puts [format "head unit %.1f um2 scan-inserted, head strip %.2f um at density %.2f" $head_area $head_strip $place_density]
} else {
  set x(weight_east) [site_floor [expr {$core_x + $core_width - $head_strip - $macro_width}]]
  set array [expr {$x(weight_east) - $x(weight_west) - $macro_width}]
  set head_x [expr {$x(weight_east) + $macro_width}]
}
if {$window < $window_channel_min || $array < $array_channel_min} {
  error [format "core width %.2f um cannot hold the bands" $core_width]
}
puts [format "window channel %.2f um, array channel %.2f um, head strip %.2f um" \
  $window $array [expr {$core_x + $core_width - $head_x}]]

# Stacks start on a multiple of 4.32 um from the core edge, which keeps them
# on the row grid and the macro pins on M4 tracks.
set y_stack [expr {$core_y + round(($core_height - $stack_height_max) / 2.0 / 4.32) * 4.32}]

foreach {name band y_offset orient} $macro_plan {
  set found {}
  foreach inst $macros {
    if {[regexp "^${name}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro under $name, found [llength $found]"
  }
  set inst [lindex $found 0]
  $inst setOrient $orient
  $inst setLocation [expr {round($x($band) * $dbu)}] [expr {round(($y_stack + $y_offset) * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "%-14s %-24s %8.3f %8.3f %s" $name [$inst getName] $x($band) [expr {$y_stack + $y_offset}] $orient]
}

# head unit region
# The head unit holds over a third of the cell area, more than its strip
# takes at the placement density, so its region adds the rows north and south
# of W1, which lie next to the strip and the array channel. With one weight
# memory the region is the strip alone, the core's whole height.
set halo [expr {round($macro_halo * $dbu)}]
set core_box [$block getCoreArea]
set region [odb::dbRegion_create $block head]
if {$head_region_macro eq ""} {
  odb::dbBox_create $region [expr {round($head_x * $dbu)}] [$core_box yMin] [$core_box xMax] [$core_box yMax]
} else {
  set head_macro {}
  foreach inst $macros {
    if {[regexp "^${head_region_macro}\[./\]" [$inst getName]]} {
      set head_macro $inst
    }
  }
  set macro_box [$head_macro getBBox]
  odb::dbBox_create $region [expr {[$macro_box xMax] + $halo}] [$core_box yMin] [$core_box xMax] [$core_box yMax]
  set arm [expr {round($head_north_arm * $dbu)}]
  odb::dbBox_create $region [expr {[$macro_box xMin] - $halo - $arm}] [expr {[$macro_box yMax] + $halo}] \
    [expr {[$macro_box xMax] + $halo}] [$core_box yMax]
  odb::dbBox_create $region [expr {[$macro_box xMin] - $halo}] [$core_box yMin] \
    [expr {[$macro_box xMax] + $halo}] [expr {[$macro_box yMin] - $halo}]
}
odb::dbGroup_create $region head
set region_area 0.0
foreach box [$region getBoundaries] {
  set region_area [expr {$region_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts [format "head region: %.1f um2" $region_area]

# sequencer region
# Without it the sequencer drifts south into the array channel, out of its
# band, once the column registers lose their feedback multiplexers.
set sequencer_macro {}
foreach inst $macros {
  if {[regexp "^${sequencer_region_macro}\[./\]" [$inst getName]]} {
    set sequencer_macro $inst
  }
}
set macro_box [$sequencer_macro getBBox]
set region [odb::dbRegion_create $block sequencer]
odb::dbBox_create $region [expr {[$macro_box xMin] - $halo}] [expr {[$macro_box yMax] + $halo}] \
  [expr {[$macro_box xMax] + $halo}] [$core_box yMax]
odb::dbGroup_create $region sequencer

# keep-outs and rows
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

save_stage 1_floorplan
