# Port budgets after the clock tree

# Read the constraints again
# Port delays count from the registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CDP_SDC)
estimate_parasitics -placement

# Repair against the new budgets
repair_timing_helper
detailed_placement
check_placement -verbose
