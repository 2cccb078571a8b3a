source [file join [file dirname [info script]] settings.tcl]

set views $::env(VIEW_DIR)
set work $::env(CHECK_DIR)
set corner $::env(VIEW_CORNER)
set view [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "func"}]

# kit, macros and the block's abstract
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_lef $views/cpc.lef

# the corner's libraries and the block's timing view
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_liberty $views/cpc_$corner.lib

# the model and the netlist side by side
read_verilog $work/netlist.v
read_verilog $work/top.v
link_design -hier views_top
read_spef -path u_netlist $views/cpc.spef
read_sdc $work/top_$view.sdc

# The hand-off sheet's grade reads the abstract, the pins and the clocks, and
# each other grade its port slack alone.
set primary [expr {$view eq "func"}]

# abstract as read
if {$primary} {
set master [[ord::get_db] findMaster cpc]
if {$master eq "NULL"} {
  error "cpc.lef holds no cpc"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set table [open $work/lef.tsv w]
puts $table "kind\tname\tdirection\tuse\tlayer\tx_min\ty_min\tx_max\ty_max"
puts $table [join [list size cpc - - - 0 0 [expr {double([$master getWidth]) / $dbu}] \
  [expr {double([$master getHeight]) / $dbu}]] \t]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $table [join [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
        [[$box getTechLayer] getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] \t]
    }
  }
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  puts $table [join [list obstruction - - - [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] \t]
}
close $table

# timing view pins
set table [open $work/liberty_$corner.tsv w]
puts $table "pin\tdirection"
foreach port [get_lib_pins cpc_$corner/cpc/*] {
  puts $table "[get_name $port]\t[get_property $port direction]"
}
close $table
}

# port slack of the model and of the netlist
# A port that no path reaches has an infinite slack in the model. In the
# netlist its slack is read from the paths that start or end there.
set table [open $work/[expr {$primary ? "ports_$corner.tsv" : "ports_${view}_$corner.tsv"}] w]
puts $table "port\tdirection\tmodel_setup\tnetlist_setup\tmodel_hold\tnetlist_hold\tnetlist_paths"
foreach model_port [get_ports m_*] {
  set name [string range [get_name $model_port] 2 end]
  set netlist_port [get_ports n_$name]
  set paths -
  if {[get_property $model_port slack_max] eq "INF"} {
    set paths [llength [find_timing_paths -through $netlist_port -group_path_count 1]]
  }
  puts $table [join [list $name [get_property $model_port direction] \
    [get_property $model_port slack_max] [get_property $netlist_port slack_max] \
    [get_property $model_port slack_min] [get_property $netlist_port slack_min] $paths] \t]
}
close $table

if {$primary} {
  # insertion delay: the arrival at each clock's reference register, which the
  # port budgets count from
  set channel [open $work/top_func.sdc]
  set constraints [read $channel]
  close $channel
  set table [open $work/clocks_$corner.tsv w]
  puts $table "clock\tpin\tearly\tlate"
  foreach clock {clk cfg_clk} {
    set pattern [format {-clock \[get_clocks \{%s\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}} $clock]
    if {![regexp -- $pattern $constraints -> pin]} {
      error "top_func.sdc has no reference register for $clock"
    }
    with_output_to_variable arrival [list report_arrival -digits 2 [get_pins $pin]]
    if {![regexp [format {\(%s \^\) r ([0-9.]+):([0-9.]+)} $clock] $arrival -> early late]} {
      error "no rising arrival of $clock at $pin: $arrival"
    }
    puts $table [join [list $clock $pin $early $late] \t]
  }
  close $table

  # worst paths through the east ports, for the record
  foreach port {split_out_ready split_out_valid} {
    foreach copy {m n} {
      foreach delay {max min} {
        report_checks -path_delay $delay -through [get_ports ${copy}_$port] -digits 1
      }
    }
  }
  report_clock_latency -digits 1
}
