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

# Clock gates: every gate's test enable is scan_en, so that shift clocks every
# register. Gates that synthesis infers come with the test enable tied low.
set gates 0
set retied 0
set ties {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && [$net getName] ne "scan_en"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        dict set ties [[$iterm getInst] getName] 1
      }
    }
    $test_enable disconnect
    incr retied
  }
  $test_enable connect $scan_enable
  incr gates
}
# Tie cells left without a load go.
set removed_ties 0
foreach name [dict keys $ties] {
  set tie [$block findInst $name]
  if {![regexp {^TIE} [[$tie getMaster] getName]]} {
    error "$name drove a clock gate's test enable but is [[$tie getMaster] getName], not a tie cell"
  }
  set loads 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $tie
    incr removed_ties
  }
}

global_connect
puts "swapped $swapped flip-flops for scan flip-flops"
puts "clock gates: $gates, of which $retied had their test enable moved to scan_en; $removed_ties tie cells removed"

save_stage 5_scan_swap
