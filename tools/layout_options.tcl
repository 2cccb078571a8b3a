# options that only laypnr knows, read by flow/stage.tcl after the settings

# The tree builder spends skew on data paths unless it is bounded.
set clock_tree_options [list -max_skew $clock_skew_max]
