# speed grade
# The level cpc is the hand-off sheet's 1.125 GHz grade; cpc_1g25 runs clk at
# 1.25 GHz with the hand-off sheet's shares of the period at the ports: the
# CTU stream 45%, the split output 65%, AXI4-Lite 50% of cfg_clk and the resets
# half of their own clock (specification, Speed grades). Each sign-off
# configuration names its grade; the layout is built at cpc_1g25.
if {[info exists ::env(CPC_GRADE)]} {
    set grade $::env(CPC_GRADE)
} else {
    set grade cpc
}
switch -- $grade {
    cpc {
        set clk_period 889
        set stream_budget 400
        set split_budget 580
        set axi_budget 890
    }
    cpc_1g25 {
        set clk_period 800
        set stream_budget 360
        set split_budget 520
        set axi_budget 800
    }
    default {
        error "func.sdc: unknown speed grade $grade"
    }
}
set cfg_period [expr {2 * $clk_period}]

# core clock
create_clock -name clk -period $clk_period [get_ports clk]

# configuration clock
# The top divides clk by two with rising edges aligned, so cfg_clk is defined
# as a generated clock of clk and every transfer between them is fully timed.
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 2 [get_ports cfg_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# skew of cfg_clk against clk at the ports
# The top delivers cfg_clk within 20 ps of clk's edge, so every path between
# the two clocks carries those 20 ps on top of the common uncertainty.
foreach {from to} {clk cfg_clk cfg_clk clk} {
    set_clock_uncertainty -setup 45 -from $from -to $to
    set_clock_uncertainty -hold 28 -from $from -to $to
}

if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# The derivative with one weight memory sets CPC_WEIGHT_MEMORY. Its 256x256
# macro has a typical view only too, and the released levels lack it, where
# its name would match nothing.
if {[info exists ::env(CPC_WEIGHT_MEMORY)] && $::env(CPC_WEIGHT_MEMORY) eq "256x256"} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]
}

# functional mode
# scan_en is held low outside test, which selects the functional data of every
# scan flip-flop and leaves each clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]

# port loads and drivers
# The block's own timing views are written without the driver, which the
# model would otherwise count into every arc of the ports.
set_load 10 [all_outputs]
if {![info exists timing_views] || !$timing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# resets
set_input_delay {*}$core -max [expr {0.5 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$config -max [expr {0.5 * $cfg_period}] [get_ports cfg_rst_n]
set_input_delay {*}$config -min 0 [get_ports cfg_rst_n]

# CTU stream, west edge
set_input_delay {*}$core -max $stream_budget [get_ports -filter "direction == input" ctu_in_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" ctu_in_*]
set_output_delay {*}$core -max $stream_budget [get_ports -filter "direction == output" ctu_in_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" ctu_in_*]

# split output, east edge
set_input_delay {*}$core -max $split_budget [get_ports -filter "direction == input" split_out_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" split_out_*]
set_output_delay {*}$core -max $split_budget [get_ports -filter "direction == output" split_out_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" split_out_*]

# AXI4-Lite, north edge
set_input_delay {*}$config -max $axi_budget [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$config -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$config -max $axi_budget [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$config -min 0 [get_ports -filter "direction == output" s_axi_*]

# scan, south edge
set_input_delay {*}$core -max $stream_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $stream_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
