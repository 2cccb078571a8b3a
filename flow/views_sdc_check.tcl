source [file join [file dirname [info script]] settings.tcl]

set views $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_verilog $views/cpc.v
link_design cpc
read_spef $views/cpc.spef

# Every line must apply as written, to ports and pins of the netlist alone.
set sdc $views/cpc_$mode.sdc
with_output_to_variable messages [list read_sdc $sdc]
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[string trim $line] ne ""} {
    error "cpc_$mode.sdc does not read cleanly: $line"
  }
}

# In shift every clock gate has its test enable held at 1, and OpenSTA then
# passes no edge through the gate, so the gated registers read as
# unconstrained there. Only func is held to a clean check.
with_output_to_variable messages {
  check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops
}
puts -nonewline $messages
if {[regexp -line {^Warning: There (is|are) \d+ .*$} $messages line]} {
  if {[string match *func $mode]} {
    error "cpc_$mode.sdc leaves parts of the block untimed: $line"
  }
  puts "view sdc $mode: $line"
}
report_checks -path_delay max -digits 1 -format end
puts "view sdc $mode: setup wns [format %.1f [worst_slack -max]] ps, hold wns [format %.1f [worst_slack -min]] ps at the slow corner"
