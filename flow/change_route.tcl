source [file join [file dirname [info script]] stage.tcl]

set change_def $::env(CHANGE_DEF)
set change_out $::env(CHANGE_OUT)
set report_dir [file dirname $change_out]
file mkdir $report_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $change_def
set block [ord::get_db_block]

# listed nets
set change_nets {}
set list_file [open $::env(CHANGE_NETS)]
foreach name [split [read $list_file] \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "$name is not a net of $change_def"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    error "$name has no pins"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "$name is a special or supply net"
  }
  if {[$net getWire] ne "NULL"} {
    puts "change: $name had wiring in $change_def, routed again"
    odb::dbWire_destroy [$net getWire]
  }
  dict set change_nets $name $net
}
close $list_file
if {![dict size $change_nets]} {
  error "$::env(CHANGE_NETS) lists no net"
}

# Shapes of a regular wire, as {layer x1 y1 x2 y2 length} and {via object x
# y}, where a patch has no length. A segment reaches past each end by half its
# width unless the point gives an extension of its own, and a rule sets the
# width until the path ends.
set wire_opcodes {}
foreach kind {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set wire_opcodes [set odb::dbWireDecoder_$kind] $kind
}
set wire_decoder [odb::dbWireDecoder]

proc wire_shapes {wire} {
  set shapes {}
  set decoder $::wire_decoder
  $decoder begin $wire
  set has_previous 0
  while {[set kind [dict get $::wire_opcodes [$decoder next]]] ne "END_DECODE"} {
    switch $kind {
      PATH - SHORT - VWIRE {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set has_previous 0
      }
      JUNCTION {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        lassign [$decoder getPoint] x0 y0
        set extension0 $half
        set has_previous 1
      }
      RULE {
        set half [expr {[[$decoder getRule] getWidth] / 2}]
      }
      POINT - POINT_EXT {
        if {$kind eq "POINT_EXT"} {
          lassign [$decoder getPoint_ext] x y extension
        } else {
          lassign [$decoder getPoint] x y
          set extension $half
        }
        if {$has_previous} {
          if {$x == $x0 && $y >= $y0} {
            set rect [list [expr {$x - $half}] [expr {$y0 - $extension0}] [expr {$x + $half}] [expr {$y + $extension}]]
          } elseif {$x == $x0} {
            set rect [list [expr {$x - $half}] [expr {$y - $extension}] [expr {$x + $half}] [expr {$y0 + $extension0}]]
          } elseif {$x > $x0} {
            set rect [list [expr {$x0 - $extension0}] [expr {$y - $half}] [expr {$x + $extension}] [expr {$y + $half}]]
          } else {
            set rect [list [expr {$x - $extension}] [expr {$y - $half}] [expr {$x0 + $extension0}] [expr {$y + $half}]]
          }
          lappend shapes [list [$layer getName] {*}$rect [expr {abs($x - $x0) + abs($y - $y0)}]]
        }
        set x0 $x
        set y0 $y
        set extension0 $extension
        set has_previous 1
      }
      VIA - TECH_VIA {
        set via [expr {$kind eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend shapes [list via $via $x0 $y0]
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set extension0 $half
      }
      RECT {
        lassign [$decoder getRect] left bottom right top
        lappend shapes [list [$layer getName] [expr {$x0 + $left}] [expr {$y0 + $bottom}] \
          [expr {$x0 + $right}] [expr {$y0 + $top}] 0]
      }
    }
  }
  return $shapes
}

# held nets
# Every other routed net becomes special, with its wires, vias and patches as
# special wiring. Neither router moves special wiring, and both route around
# it. Supply nets are special already and stay as they are.
set tech [ord::get_db_tech]
set held 0
set held_shapes 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $change_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      lassign $shape layer x1 y1 x2 y2
      odb::dbSBox_create $special_wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}

# An unlisted net without wiring would be left open by this session.
if {[llength $unrouted]} {
  error "[llength $unrouted] nets outside the list have no wiring, the first [lindex $unrouted 0]"
}
puts "change: $held nets held as special wiring ($held_shapes shapes), [dict size $change_nets] to route"

# routing
set layers $change_bottom_layer-$change_top_layer
puts "change: routing layers $layers"
set_routing_layers -signal $layers
global_route -congestion_report_file $report_dir/change_congestion.rpt -verbose
detailed_route -bottom_routing_layer $change_bottom_layer -top_routing_layer $change_top_layer \
  -output_drc $report_dir/change_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# connectivity
# Each listed net's wires, vias and pins must form one group of touching
# shapes on common layers.
proc root {parent item} {
  while {[dict get $parent $item] != $item} {
    set item [dict get $parent $item]
  }
  return $item
}

set dbu [$block getDbUnitsPerMicron]
set opens {}
set report [open $report_dir/change_route.rpt w]
dict for {name net} $change_nets {
  set boxes {}
  set group 0
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list $group [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    incr group
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes [list $group [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    incr group
  }
  set pins $group

  set wire [$net getWire]
  set length 0
  set wire_layers {}
  set vias {}
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        dict incr vias [$via getName]
        foreach box [$via getBoxes] {
          lappend boxes [list $group [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
            [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lassign $shape layer x1 y1 x2 y2 segment
        lappend boxes [list $group $layer $x1 $y1 $x2 $y2]
        dict set wire_layers $layer 1
        incr length $segment
      }
      incr group
    }
  }

  set parent {}
  for {set item 0} {$item < $group} {incr item} {
    dict set parent $item $item
  }
  foreach box $boxes {
    lassign $box item layer x1 y1 x2 y2
    foreach other $boxes {
      lassign $other other_item other_layer u1 v1 u2 v2
      if {$layer eq $other_layer && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
        set a [root $parent $item]
        set b [root $parent $other_item]
        if {$a != $b} {
          dict set parent $a $b
        }
      }
    }
  }
  set pin_roots {}
  for {set item 0} {$item < $pins} {incr item} {
    dict set pin_roots [root $parent $item] 1
  }
  set pieces [dict size $pin_roots]
  if {$pins > 1 && $pieces > 1} {
    lappend opens "$name ($pieces pieces)"
  }

  set line [format "%s pins %d length %.3f um wires %s vias %s" $name $pins [expr {double($length) / $dbu}] \
    [join [lsort [dict keys $wire_layers]] ,] $vias]
  puts "change: $line"
  puts $report $line
}
close $report

if {$violations} {
  error "$violations routing violations are left, see $report_dir/change_route_drc.rpt"
}
if {[llength $opens]} {
  error "listed nets are open: [join $opens {, }]"
}

write_def $change_out
puts "change: run time [expr {[clock seconds] - $stage_start}] s"
