# Settings of the derivative with one weight memory (LAYOUT_VARIANT=w256),
# over the compact derivative's, whose outline and pin places it takes
# (specification, Derivative with one weight memory).
source [file join [file dirname [info script]] variant_compact.tcl]
# The compact derivative's leaves of 32 register clock pins and its later clk
# root target came with release 1.9's compact layout, after this level's
# release 1.9 layout was built and signed off with the full-size layout's
# leaves of 24 and target. This level keeps those.
set clock_cluster_size 24
set clock_insertion_late {clk 264.2 cfg_clk 246.5}

# weight memory
# Both weight memories in one 256x256 macro. Scripts that know the two
# 256x128 weight memories read this setting, which the released levels leave
# unset.
set single_weight_macro u_weight_ram
lappend macro_lefs $platform/lef/fakeram7_256x256.lef
foreach corner [dict keys $corner_libs] {
  dict lappend corner_libs $corner $platform/lib/NLDM/fakeram7_256x256.lib
}
set slow_libs [dict get $corner_libs slow]
set macro_grid_cells {fakeram_256x128 fakeram_256x64 fakeram7_256x256}

# The weight memory stands back to back with A2 and A3, pins east, and the
# array channel runs on into the head strip.
set macro_plan {
  u_ctu_ram     ctu           0 R0
  u_act_ram1    side_x        0 MY
  u_act_ram0    side_x   42.096 MY
  u_act_ram3    side_y        0 R0
  u_act_ram2    side_y   42.096 R0
  u_weight_ram  weight_west   0 MY
}

# bands
# The head unit's region is a strip of the whole core height, sized from its
# cell area at the placement density.
set head_region_macro {}
set head_strip_from_area 1
set sequencer_region_macro u_weight_ram

# slices
# Lane L of both words of a row leaves the macro on 16 pins, bit b of the
# first word on pin 16L + b and of the second on pin 16L + 8 + b. A slot takes
# the height of every second pin, the pitch of the 256x128's read data.
set slice_macro u_weight_ram
set slice_lane_pins 16
set slice_pin_stride 2
# R2, the write-data register, which the window merge feeds from R2, and the
# next-weight register stand between the memory's pins and the slices. The
# slice offset is derived from their flip-flops and the cells that drive the
# flip-flops' data, at the placement density over the read-data pins' span,
# beyond the keep-out (flow/slice_plan.py).
set slice_offset_registers {u_window.weight_data_q* u_window.next_weight_q* u_weight_ram.write_data_q*}

# spare cells
# The weight memory covers the grid column that stood beside W0's pins, so
# the columns move 1.35 um east, which puts one beside the memory's keep-out
# next to R2. The pitch and the modules stay the compact derivative's.
set spare_origin_x 7.83

# clock tree
# The tree builder leaves 33 ps between the earliest and the latest register,
# with the latest beside the weight memory's pins and the earliest behind the
# head unit's small gated banks (runs record, run 29). The ECO delays the
# early leaves towards a window of 24 ps below the latest, as for the
# full-size layout.
set clock_balance_window 24
# Each port gate of the CTU memory and of A1 and A3 drives two leaves. Sized
# one by one above, one leaf took a small buffer and its sibling, with less
# load on the weak gate, became the earliest of the tree, 10 to 12 ps ahead of
# it (runs record, run 32). The leaves behind such a gate take one size.
set clock_gate_leaf_window 24
# The port registers' skew counts from the mean arrival. Built from release
# 1.9's RTL, the latest port register, the last of a scan chain, read 13.0 ps
# after it at sign-off, over the target of 12.6 ps. The leaves whose latest
# register lies more than 12 ps after the mean, on the ECO's estimate, take
# the driver size that brings it nearest that bound (runs record, run 35).
# On the netlist of the RTL that mends the STATUS sample, a bound of 12 ps
# resized no driver, and the last register of a scan chain read 13.2 ps
# after the reference register at sign-off. A bound of 10 ps resizes nine
# leaf drivers, and sign-off reads 9.6 ps of port registers' skew (runs
# record, run 39).
set clock_late_window 10
