set test_period 5000
set half [expr {0.5 * $test_period}]

# test clock
create_clock -name clk -period $test_period [get_ports clk]

# configuration clock
# In shift the top drives cfg_clk from the same 200 MHz test clock as clk, with
# no division, so cfg_clk is a generated clock of clk at the same frequency and
# the chains of both domains shift on aligned edges.
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 1 [get_ports cfg_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# shift mode
# scan_en is held high while the chains shift, which selects the scan input of
# every flip-flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# port loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# scan, south edge
set_input_delay {*}$core -max $half [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $half [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# resets
set_input_delay {*}$core -max $half [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$config -max $half [get_ports cfg_rst_n]
set_input_delay {*}$config -min 0 [get_ports cfg_rst_n]

# functional ports
# The functional ports carry no test data, and get the scan ports' budget so
# that every path of the block stays constrained in this mode too.
set_input_delay {*}$core -max $half [get_ports -filter "direction == input" {ctu_in_* split_out_*}]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" {ctu_in_* split_out_*}]
set_output_delay {*}$core -max $half [get_ports -filter "direction == output" {ctu_in_* split_out_*}]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" {ctu_in_* split_out_*}]
set_input_delay {*}$config -max $half [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$config -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$config -max $half [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$config -min 0 [get_ports -filter "direction == output" s_axi_*]
