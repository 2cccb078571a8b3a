set out $env(SYNTH_OUT)
set libs $env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

set_thread_count $env(THREADS)

# slow corner libraries
# Sequential cells come from the LVT library alone, so every flip-flop and
# clock gate is LVT. The macros go last because the first library sets the units.
read_liberty $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeram_256x64.lib
if {[info exists env(CPC_WEIGHT_MEMORY)] && $env(CPC_WEIGHT_MEMORY) eq "256x256"} {
    read_liberty $libs/fakeram7_256x256.lib
}

# barred cells
# The platform bars the smallest drive strengths. DFFHQx4 has no scan twin,
# and neither have the negative-edge, set-reset and latch cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# design
set parameters {}
if {$env(MAC_COLUMNS) ne ""} {
    lappend parameters -parameter MAC_COLUMNS=$env(MAC_COLUMNS)
}
# Every module is kept for naming only: logic is still optimized across the
# borders, and each cell is then named by the unit that holds it, so that
# layout can place and report the units.
set_keep_hierarchy -all -across
read_rtl -top cpc {*}$parameters {*}$env(RTL_FILES)

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the flow's scripts and the equivalence checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/func.sdc

# clock gates of the wrappers
set_dont_touch [get_cells -hierarchical *u_icg]

# register clock gating
# The enable groups run from 4 to 800 bits, most of them 8 to 72. ICGx4 loads
# the clock like ICGx1 (2.27 fF, about five flip-flop clock pins) with four
# times its drive, so one gate clocks up to 32 flip-flops without a tree of
# its own. Groups under 8 bits do not repay a gate's clock load. The east
# port registers, which split_out_ready steers, and the registers of the
# head unit, multiplier and requantizer paths that run within 40 ps of the
# clock keep their multiplexers.
set_clock_gating -cells ICGx4_ASAP7_75t_L -min_bits 8 -max_bits 32 \
  -except {u_head/split_out_* u_head/weight_operand* */operand_q* */product_q* */scale_q* */scaled_high_q*}

synthesize -effort high -stages $out/stages
write_hints $out/hints

write_netlist -flat -paths $out/synth.v
write_register_record $out/registers.tsv

# reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt

set total 0
set area 0.0
set flops 0
set gates 0
set slvt 0
set macros 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[string match DFF* $master]} {
        incr flops
    }
    if {[string match ICG* $master]} {
        incr gates
    }
    if {[string match *_SL $master]} {
        incr slvt
    }
}

set summary [open $out/summary.txt w]
if {$env(MAC_COLUMNS) ne ""} {
    puts $summary "mac_columns $env(MAC_COLUMNS)"
}
puts $summary "cells $total"
puts $summary "macros $macros"
puts $summary "flops $flops"
puts $summary "clock_gates $gates"
puts $summary "slvt_cells $slvt"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / $total}]]"
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "setup_slack_ps [format %.1f [worst_slack -max]]"
close $summary
