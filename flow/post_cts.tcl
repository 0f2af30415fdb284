# Port budgets after the clock tree

# Read the constraints again
# Port delays count from the registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CDP_SDC)
estimate_parasitics -placement

# Bring late memory clock pins forward, then measure the tree
source $::env(CDP_FLOW)/memory_clocks.tcl
source $::env(CDP_FLOW)/clock_report.tcl

# Repair setup against the new budgets
repair_timing_helper -setup

# Delay cells on the sampler words, beside their pin registers
source $::env(CDP_FLOW)/word_delays.tcl

# Repair hold behind the delay cells
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Report timing after repair
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
