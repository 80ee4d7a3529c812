source [file join [file dirname [info script]] clock_fanout.tcl]

# The split's new nets have no parasitics yet, and repair refuses to start on that (EST-0104)
estimate_parasitics -placement

# Port budgets after the tree
# The budgets count from the mean arrival of the built tree, so the constraints are read
# again before timing repair, and then the cells that repair moved are legalized.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
repair_timing_helper
detailed_placement
