# Level the tree on the global route
if {[info exists ::env(TREE_LEVEL)] && $::env(TREE_LEVEL)} {
  source $::env(TREE_LEVEL_TCL)
}

# Timing repair on the built tree
# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(STREAM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree as built
report_clock_skew -setup
report_clock_skew -hold

# Free the kit's delay cells for hold repair, which the platform's list of
# unused cells bars together with the small gates. One of them replaces two
# or three plain buffers on a short scan hop.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
