source [file join [file dirname [info script]] stage.tcl]

# Paths through the changed nets, on extracted wires, at one corner a run, so
# that cfg_clk's latency is that corner's alone.
set corner $::env(CHANGE_CORNER)
set clock_tree_built 1
open_stage change $corner
read_spef $layout_dir/change.spef

set names {}
set list [open $layout_dir/nets.txt]
foreach name [split [read $list] \n] {
  if {$name ne ""} {
    lappend names $name
  }
}
close $list

# Tie nets carry no timing, and the rest are looked up by name.
set nets {}
foreach name $names {
  if {[regexp {^spare_.*_(high|low)$} $name]} {
    continue
  }
  set found [get_nets -quiet $name]
  if {[llength $found] == 0} {
    error "changed net $name is not in the timing graph"
  }
  lappend nets $found
}

set report [open $layout_dir/change_timing_$corner.rpt w]
set worst {}
set by_net {}
foreach check {max min} {
  set slack ""
  foreach net $nets {
    set paths [find_timing_paths -path_delay $check -through $net -group_path_count 1]
    foreach path $paths {
      set value [get_property $path slack]
      lappend by_net [format "  %s %-5s %8.1f ps  %s" $corner $check $value [get_full_name $net]]
      if {$slack eq "" || $value < $slack} {
        set slack $value
        dict set worst $check [list $value [get_full_name $net] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  if {$slack eq ""} {
    error "no $check path runs through the changed nets"
  }
  lassign [dict get $worst $check] value net from to
  set line [format "change %s %s: worst slack %.1f ps through %s, from %s to %s" $corner \
    [expr {$check eq "max" ? "setup" : "hold"}] $value $net $from $to]
  puts $line
  puts $report $line
}
puts $report "\nworst slack through each changed net"
puts $report [join $by_net \n]
foreach check {max min} {
  lassign [dict get $worst $check] value net
  puts $report ""
  with_output_to_variable text {
    report_checks -path_delay $check -through [get_nets $net] -format full_clock_expanded -fields {slew cap fanout}
  }
  puts $report $text
}
close $report

lassign [dict get $worst min] hold
lassign [dict get $worst max] setup
if {$hold < $eco_hold_margin || $setup < 0} {
  error [format "the changed nets miss: setup %.1f ps, hold %.1f ps against a margin of %.1f ps" $setup $hold $eco_hold_margin]
}
