source [file join [file dirname [info script]] .. flow stage.tcl]

# CTRL.HALT_ON_ERROR and revision 0x02, on the base layout, with spare cells
# alone. Cells are found by their register names, which synthesis keeps, and
# by the structure around them, which this script checks as it goes.
set change_dir $::env(CHANGE_DIR)
set base_dir $::env(CHANGE_BASE_DIR)
file mkdir $change_dir

read_libraries
read_db $base_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed_nets {}
set used {}

# Names are matched with the database's escapes taken out.
proc cell {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] cells match $pattern, not one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc master {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [master $inst]]} {
    error "[$inst getName] is [master $inst], not $pattern"
  }
}

proc driver {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    error "[$net getName] has no driving cell"
  }
  return [$iterm getInst]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# spare cell of a kind, the nearest unused one to a point
# A flip-flop must be on a chain of the given clock domain.
set flop_domain {}
set map [open $base_dir/scan_chains.tsv]
gets $map
while {[gets $map line] >= 0} {
  lassign [split $line \t] chain domain position inverted instance
  dict set flop_domain $instance $domain
}
close $map

proc spare {kind point {domain ""}} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_r\\d+_c\\d+_${kind}(_\\d+)?\$" $name] || [dict exists $::used $name]} {
      continue
    }
    if {$domain ne "" && (![dict exists $::flop_domain $name] || [dict get $::flop_domain $name] ne $domain)} {
      continue
    }
    lassign [center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no spare $kind left"
  }
  dict set ::used [$best getName] $kind
  $best setDoNotTouch 0
  puts [format "change: %-28s %-22s %.1f um from the point" [$best getName] [master $best] \
    [expr {double($best_distance) / $::dbu}]]
  return $best
}

proc note_net {net} {
  if {$net ne "NULL"} {
    dict set ::changed_nets [$net getName] 1
  }
}

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  note_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  note_net $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  note_net $net
  return $net
}

# Spare outputs are open in the base, so each gate drives a net of its own.
proc output_of {inst name} {
  set net [new_net $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

proc midpoint {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [list [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]]
}

# registers of the base
set enable_flop [cell {u_regs.enable$*}]
set reset_flop [cell {u_regs.cfg_rst$*}]
set data_flop [cell {u_regs.write_data\[1\]$*}]
set read_data_flop [cell {u_regs.s_axi_rdata\[1\]$*}]
set frame_error_flop [cell {u_ingest.frame_error$*}]
set ready_flop [cell {u_ingest.ctu_in_ready$*}]
set address_flops {}
foreach bit {0 1 2} {
  lappend address_flops [cell "u_regs.read_address\\\[$bit\\\]\$*"]
}

# CTRL write
# ENABLE's next state is AO32(write, data 0, not reset, ENABLE, not write),
# where 'write' is high for a CTRL write with strobe 0 and for the
# configuration reset. HALT_ON_ERROR takes the same terms with data bit 1:
# next = OAI22(not write, not (data 1 and not reset), write, not HALT).
set enable_next [driver [pin_net $enable_flop D]]
expect_master $enable_next AO32x*
set write [pin_net $enable_next A1]
set write_inverted [pin_net $enable_next B2]
set not_reset [pin_net $enable_next A3]
if {[pin_net $reset_flop QN] ne $not_reset} {
  error "ENABLE's next state does not take the registered reset's output on A3"
}
expect_master [driver $write_inverted] INVx*
if {[pin_net [driver $write_inverted] A] ne $write} {
  error "ENABLE's next state does not take the inverted write on B2"
}
# the registered reset, high while it lasts: the inverter on its output
set reset ""
foreach iterm [$not_reset getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INVx* [master $inst]]} {
    set reset [pin_net $inst Y]
  }
}
if {$reset eq ""} {
  error "the registered reset has no inverter on its output"
}
set data_inverted [pin_net $data_flop QN]

set halt_flop [spare flop [center $enable_flop] cfg_clk]
set halt_inverted [pin_net $halt_flop QN]

set load_term [spare or5 [center $halt_flop]]
set load_term_net [output_of $load_term eco_halt_load_n]
rewire $load_term A $data_inverted
rewire $load_term B $reset
set halt_mux [spare oai22 [center $halt_flop]]
set halt_next [output_of $halt_mux eco_halt_next]
rewire $halt_mux A1 $write_inverted
rewire $halt_mux A2 $load_term_net
rewire $halt_mux B1 $write
rewire $halt_mux B2 $halt_inverted
rewire $halt_flop D $halt_next

# CTRL read
# The read data register of bit 1 takes OR(old value, CTRL read and HALT),
# as NAND2(not old value, OR5(no valid register read, not address 0,
# address 1, address 2, not HALT)).
set read_value [pin_net $read_data_flop D]
set read_mux [driver $read_value]
expect_master $read_mux OAI22x*
set no_register_read [pin_net $read_mux A1]
set register_read [pin_net [driver $no_register_read] A]
expect_master [driver $no_register_read] INVx*
set address_inverted {}
set address_true {}
foreach flop $address_flops {
  set inverted [pin_net $flop QN]
  lappend address_inverted $inverted
  set true ""
  foreach iterm [$inverted getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INVx* [master $inst]]} {
      set true [pin_net $inst Y]
    }
  }
  if {$true eq ""} {
    error "[$flop getName] has no inverter on its output"
  }
  lappend address_true $true
}

set value_inverter [spare inv [center $read_data_flop]]
set value_inverted [output_of $value_inverter eco_read_value_n]
rewire $value_inverter A $read_value
set ctrl_term [spare or5 [center $read_data_flop]]
set ctrl_term_net [output_of $ctrl_term eco_ctrl_read_n]
rewire $ctrl_term A $no_register_read
rewire $ctrl_term B [lindex $address_inverted 0]
rewire $ctrl_term C [lindex $address_true 1]
rewire $ctrl_term D [lindex $address_true 2]
rewire $ctrl_term E $halt_inverted
set read_merge [spare nand2 [center $read_data_flop]]
set read_merged [output_of $read_merge eco_read_value]
rewire $read_merge A $value_inverted
rewire $read_merge B $ctrl_term_net
rewire $read_data_flop D $read_merged

# stream enable
# ENABLE reaches the ready logic of ingest through buffers and inverters, on
# pin B2 of AO32(A1, A2, A3, B1, ENABLE), whose output is the ready
# register's next state. That net also runs to the sequencer on upper layers,
# and the A inputs carry the ready register's critical paths, so the change
# takes B1, whose term ENABLE ends: B1 becomes
# NOR2(not B1, NOR2(not HALT, not frame error)).
proc enable_loads {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [master $inst]
    if {[regexp {^(BUF|INV)x} $cell]} {
      set out [pin_net $inst Y]
      lappend found {*}[enable_loads $out [expr {$inverted ^ [string match INV* $cell]}]]
    } elseif {[string match u_ingest.* [$inst getName]]} {
      lappend found [list $iterm $inverted]
    }
  }
  return $found
}
set loads [enable_loads [pin_net $enable_flop QN] 1]
if {[llength $loads] != 1} {
  error "ENABLE reaches [llength $loads] ingest pins, not one"
}
lassign [lindex $loads 0] enable_pin inverted
set ready_gate [$enable_pin getInst]
if {$inverted || [[$enable_pin getMTerm] getName] ne "B2"} {
  error "ENABLE reaches ingest at [[$enable_pin getMTerm] getName] of [$ready_gate getName], inverted $inverted"
}
expect_master $ready_gate AO32x*
if {[pin_net $ready_gate Y] ne [pin_net $ready_flop D]} {
  error "[$ready_gate getName] does not drive the ready register"
}
puts "change: ENABLE reaches ingest at [$ready_gate getName]/B2"
set enable_term [pin_net $ready_gate B1]

set term_inverter [spare inv [center $ready_gate]]
set term_inverted [output_of $term_inverter eco_enable_term_n]
rewire $term_inverter A $enable_term
set halt_active [spare nor2 [center $ready_gate]]
set halt_active_net [output_of $halt_active eco_halt_active]
rewire $halt_active A $halt_inverted
rewire $halt_active B [pin_net $frame_error_flop QN]
set term_gate [spare nor2 [center $ready_gate]]
set term_gated [output_of $term_gate eco_enable_term]
rewire $term_gate A $term_inverted
rewire $term_gate B $halt_active_net
rewire $ready_gate B1 $term_gated

# The HALT path from cfg_clk into clk logic gets no buffer: its wire from
# the register unit's rows to ingest gives it the delay that hold at FF
# needs, as the change's timing check on extracted wires shows.

# revision 0x01 to 0x02
# Bits 0 and 1 trade tie cells: bit 0 takes bit 1's tie-low cell and bit 1
# bit 0's tie-high cell.
set tie_high [cell {u_regs.u_revision.bits\[0\].*u_tie}]
set tie_low [cell {u_regs.u_revision.bits\[1\].*u_tie}]
expect_master $tie_high TIEHI*
expect_master $tie_low TIELO*
set bit0 [pin_net $tie_high H]
set bit1 [pin_net $tie_low L]
$tie_high setDoNotTouch 0
$tie_low setDoNotTouch 0
[$tie_high findITerm H] disconnect
[$tie_low findITerm L] disconnect
[$tie_high findITerm H] connect $bit1
[$tie_low findITerm L] connect $bit0
note_net $bit0
note_net $bit1
$tie_high setDoNotTouch 1
$tie_low setDoNotTouch 1

# Used spares stay kept from resizing, as they were.
dict for {name kind} $used {
  if {$kind ne "flop"} {
    [$block findInst $name] setDoNotTouch 1
  }
}

# wires of the changed nets go, for the scratch session to route again
set list [open $change_dir/nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    error "net $name is left without pins"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $list $name
}
close $list
puts "change: [dict size $used] spare cells used, [dict size $changed_nets] nets to route"

write_def $change_dir/patched.def
