# options that only laypnr knows, read by flow/stage.tcl after the settings

# The tree builder spends skew on data paths unless it is bounded. It would
# also delay the cfg_clk tree to the core clock's, by about 20 ps too much
# once the registers are gated; the flow pads that tree's root instead.
set clock_tree_options [list -max_skew $clock_skew_max -no_tree_balance]
