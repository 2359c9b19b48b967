# CONSTRAINTS ON THE BUILT TREE
# The constraints are read again once the tree exists, so that port budgets count from the registers'
# mean clock arrival before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(NARWHAL_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
