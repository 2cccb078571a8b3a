source [file join [file dirname [info script]] settings.tcl]

set views $::env(VIEW_DIR)
set work $::env(CHECK_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_lef $views/cpc.lef
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_liberty $views/cpc_$corner.lib

# The netlist is timed under a top, as at the chip. The parasitics are then
# read with -path, which leaves out those of the nets that end at the block's
# pins, so an input reads its hold without the block's own wire from the pin.
read_verilog $work/netlist.v
read_verilog $work/top.v
link_design -hier views_top
read_spef -path u_netlist $views/cpc.spef
read_sdc $work/top_$mode.sdc

# In shift every clock gate has its test enable held at 1, and OpenSTA passes
# no rising edge through such a gate, which leaves the registers behind the
# gates unclocked, the reference register of clk among them. The flip-flops'
# scan enables are held at 1 instead, and the gates' test enables are left
# free, which passes the clock through the gates as in func.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {m_scan_en n_scan_en}]
  set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SE"]
}

# Hold at each input of the netlist. The end of the path is looked up for
# the inputs that miss and for the eight worst, which include the clocks and
# held ports, and an input without a hold check is looked for on unconstrained
# paths.
set rows {}
foreach port [get_ports -filter "direction == input" n_*] {
  lappend rows [list [string range [get_full_name $port] 2 end] $port [get_property $port slack_min]]
}
set timed [lsort -real -index 2 [lsearch -all -inline -not -index 2 $rows INF]]
set traced [lmap row [lrange $timed 0 7] {lindex $row 1}]
set table [open $work/hold_${mode}_$corner.tsv w]
puts $table "port\tslack\tendpoint\tuntimed_paths"
foreach row $rows {
  lassign $row name port slack
  set endpoint -
  set untimed 0
  if {$slack eq "INF"} {
    set slack -
    set untimed [llength [find_timing_paths -path_delay min -from $port -unconstrained -group_path_count 1]]
  } elseif {$slack < 0 || $port in $traced} {
    foreach path [find_timing_paths -path_delay min -from $port -group_path_count 1 -sort_by_slack] {
      set endpoint [string map {u_netlist/ ""} [get_full_name [get_property $path endpoint]]]
      break
    }
  }
  puts $table [join [list $name $slack $endpoint $untimed] \t]
}
close $table

report_checks -path_delay min -from [lrange $traced 0 3] -group_path_count 4 -digits 1 -fields {slew cap fanout}
