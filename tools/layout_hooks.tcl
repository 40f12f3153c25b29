# Commands of the place-and-route tool that OpenROAD lacks, for the layout flow

# Clock tree whose skew stays within a bound; without one the tree builder
# spends skew on timing.
proc build_clock_tree {root_buffer buffers skew_limit} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $skew_limit
}

# Evens out a tree after edits to its leaves.
proc even_clock_tree {skew_limit} {
  repair_clock_tree -max_skew $skew_limit
}

# Opens, dead ends, rings and joints of the wiring by metal alone
proc count_wiring_faults {} {
  check_wiring
}
