source [file join [file dirname [info script]] stage.tcl]

set clock_tree_built 1
read_libraries
read_db $layout_dir/final.odb

set lef_file $::env(VIEW_DIR)/cpc.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# grid layers
# The writer blocks M8 and M9 over the whole die. The top's own grid may pass
# over the block on those layers, so M8 keeps only the block's own straps as
# obstructions and M9 only its supply pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
if {![llength $straps]} {
  error "the block has no M8 straps"
}

set channel [open $lef_file]
set text [read $channel]
close $channel
foreach layer {M8 M9} {
  if {![regsub "\n    LAYER $layer ;\n(\[^\n\]*RECT\[^\n\]*\n)+" $text "\n" text]} {
    error "$lef_file has no $layer obstruction to replace"
  }
}
set obstruction_end "\n  END\nEND cpc"
set at [string last $obstruction_end $text]
if {$at < 0} {
  error "$lef_file has no obstruction section"
}
set text [string replace $text $at $at "\n    LAYER M8 ;\n[join $straps \n]\n"]
set channel [open $lef_file w]
puts -nonewline $channel $text
close $channel
puts "abstract: [llength $straps] M8 straps kept as obstructions, M9 left to the supply pins"
