# PORT BUDGETS AFTER THE TREE
# The budgets count from the mean clock arrival, which exists only once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint
detailed_placement
