source [file join [file dirname [info script]] stage.tcl]

open_stage 5_scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slotted registers are FIRM, so that neither placer moves them.
set plan [open $layout_dir/slices.tsv]
gets $plan
set placed 0
while {[gets $plan line] >= 0} {
  lassign [split $line \t] name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "slice plan names $name, which the design lacks"
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr placed
}
close $plan
puts "placed $placed registers in their slices"

save_stage 6_slices
