# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
