source [file join [file dirname [info script]] stage.tcl]

open_stage 4_taps

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF} $name]} {
    continue
  }
  set twin [scan_twin_of $name]
  if {$twin eq ""} {
    error "[$inst getName]: $name has no scan twin"
  }
  # The twin has more pins, so the flip-flop is rebuilt under its own name.
  set instance_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $instance_name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "swapped $swapped flip-flops for scan flip-flops"

save_stage 5_scan_swap
