source [file join [file dirname [info script]] stage.tcl]

open_stage 1_floorplan

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_property $port name]
  }
  return $names
}

# With pin_table set, each edge keeps the table's pin order, with each pin's
# place along the edge scaled to the edge's length, moved to the nearest
# track of its layer and kept at least the table's closest spacing after the
# pin before it. Without it, the pins are placed as below, which is how
# release 1.3's table was made.
proc place_pins_from_table {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set source [open $path]
  set header {}
  set rows {}
  while {[gets $source line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {$header eq ""} {
      set header $fields
      continue
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $source
  set placed 0
  foreach edge {west east north south} {
    set pins [lsort -command {apply {{a b} {expr {[dict get $a order] - [dict get $b order]}}}} \
      [lmap row $rows {expr {[dict get $row edge] eq $edge ? $row : [continue]}}]]
    if {$pins eq ""} {
      continue
    }
    set vertical [expr {$edge in {west east}}]
    set length [expr {$vertical ? $height : $width}]
    set old_length [dict get [lindex $pins 0] edge_um]
    # the table's closest pair on this edge
    set gap 1e9
    set previous {}
    foreach row $pins {
      if {$previous ne ""} {
        set gap [expr {min($gap, [dict get $row along_um] - $previous)}]
      }
      set previous [dict get $row along_um]
    }
    set last -1e9
    foreach row $pins {
      set layer [$tech findLayer [dict get $row layer]]
      set grid [$block findTrackGrid $layer]
      set tracks [lmap t [expr {$vertical ? [$grid getGridY] : [$grid getGridX]}] {expr {$t / double($dbu)}}]
      set target [expr {[dict get $row along_um] * $length / $old_length}]
      set target [expr {max($::pin_corner_avoidance, min($length - $::pin_corner_avoidance, $target))}]
      set target [expr {max($target, $last + $gap - 1e-6)}]
      set index [lsearch -sorted -real -bisect $tracks $target]
      set best {}
      foreach candidate [lrange $tracks [expr {max(0, $index)}] [expr {$index + 3}]] {
        if {$candidate < $last + $gap - 1e-6} {
          continue
        }
        if {$best eq "" || abs($candidate - $target) < abs($best - $target)} {
          set best $candidate
        }
      }
      if {$best eq "" || $best > $length - 1.0} {
        error "pin table: no track left for [dict get $row pin] on the $edge edge"
      }
      set w [dict get $row width_um]
      set h [dict get $row height_um]
      switch $edge {
        west  { set location [list [expr {$w / 2.0}] $best] }
        east  { set location [list [expr {$width - $w / 2.0}] $best] }
        north { set location [list $best [expr {$height - $h / 2.0}]] }
        south { set location [list $best [expr {$h / 2.0}]] }
      }
      place_pin -pin_name [dict get $row pin] -layer [dict get $row layer] -location $location \
        -pin_size [list $w $h] -placed_status
      set last $best
      incr placed
    }
  }
  set ports [llength [get_ports *]]
  if {$placed != $ports} {
    error "pin table: $placed of $ports ports placed from $path"
  }
  puts "pin table: $placed pins placed from $path"
  return $placed
}

if {[info exists pin_table]} {
  place_pins_from_table $pin_table
} else {
  # edges
  foreach {side patterns} $pin_sides {
    set names {}
    foreach pattern $patterns {
      foreach name [port_names $pattern] {
        if {![regexp {^scan_(in|out)\[} $name]} {
          lappend names $name
        }
      }
    }
    set_io_pin_constraint -region $side:* -pin_names $names
  }

  # Each chain's input and output share one stretch of the south edge, and the
  # stretches are spread evenly, so that stitching can give each chain the pair
  # nearest its flip-flops.
  set die_width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set chains [llength [get_ports scan_in*]]
  for {set i 0} {$i < $chains} {incr i} {
    set begin [expr {$die_width * $i / $chains}]
    set end [expr {$die_width * ($i + 1) / $chains}]
    set pair [list "scan_in\[$i\]" "scan_out\[$i\]"]
    set_io_pin_constraint -region bottom:$begin-$end -pin_names $pair
    set_io_pin_constraint -group -order -pin_names $pair
  }

  place_pins \
    -hor_layers $pin_layers_horizontal \
    -ver_layers $pin_layers_vertical \
    -corner_avoidance $pin_corner_avoidance
}

save_stage 2_pins
