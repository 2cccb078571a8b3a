# Settings of the compact derivative (LAYOUT_VARIANT=compact), which override
# the full-size layout's in settings.tcl (specification, Compact derivative).

# outline
# A 3:2 die at 54% starting utilization of the derivative's own
# scan-inserted netlist, with the spare modules and the macros counted, on
# the site and row grid: 3720 sites by 496 rows. make utilization-check
# prints the outline that its areas size.
set die_width 200.880
set die_height 133.920

# bands
# The macro columns keep their widths and order, and the bands narrow where
# release 1.3's placement had room: the ingest strip to the narrowest rows
# that keep their taps, the window channel to 20 um of rows, and the array
# channel to what the head strip leaves, at least 40 um of rows. Band widths
# run from the core edge or a macro's edge, each macro's 1.08 um keep-out
# included.
set ingest_strip 17.2
set window_channel 22.2
set head_strip 31.0

# clock tree
# The tree builder meets its skew bound on its own estimate of the wires. In
# the derivative's narrower array channel the column gates' copies carry
# deeper sub-trees, and with the full-size layout's 30 ps bound the extracted
# skew came out at 37.2 ps. A 20 ps bound leaves room for the difference
# (runs record, run 22).
set clock_skew_max 20
# The ECO balances the early leaves as in the full-size layout
# (clock_balance_window in settings.tcl). Built from the RTL that mends the
# STATUS sample, the tree left 33.4 ps between the head unit's skid
# registers, the earliest, and a column's accumulators, the latest, at
# sign-off, over the clock target of 30.2 ps (runs record, run 39). Until
# then the 20 ps bound alone had met the targets.
# Leaves drive up to 32 register clock pins. Built from release 1.9's RTL
# with the full-size layout's 24, the tree had 774 buffers on clk, and the
# derivative drew 40.05 mW at TT against its goal of 40.0 mW, 5.78 mW of it
# in the clock network. In a trial with 32, the tree had 719, the largest
# slew at a register stayed at 38 ps on the tree builder's estimate, and the
# layout held 1,252 fewer hold buffers: 39.77 mW (runs record, run 37).
set clock_cluster_size 32
# In that trial, at the full-size layout's clk target, the ECO trimmed the
# root to BUFx12f, and the views read the register at the mean arrival 8 to
# 9 ps earlier than release 1.4's published figures. The later target below
# gave a BUFx10 root and views within 4 ps of those figures (run 37). Built
# from the RTL that mends the STATUS sample and with the early leaves
# balanced, the tree's nearest root, BUFx12f, leaves the register 9.8 ps
# after this target on the ECO's estimate, and the derivative publishes its
# own figures from its record run (runs record, run 39).
set clock_insertion_late {clk 283.0 cfg_clk 246.5}
