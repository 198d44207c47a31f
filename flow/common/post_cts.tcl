# Timing repair on the built tree

# Read the constraints again, because the port budgets count from the tree's
# mean arrival, which only exists once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(LANGUR_SDC)
set_propagated_clock [all_clocks]

# Repair setup and hold, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
