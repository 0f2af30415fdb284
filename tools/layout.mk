# Layout tool options for the stages after placement

# Clock tree
# These replace the flow's own clock tree arguments, so the cluster size is given again. The tree
# builder needs no buffer distance on this kit: with 100 um its paths were 23 to 28 cells deep and
# 2.2 ns long, against 7 to 9 cells and 1.5 ns without. It trades skew for slack unless -max_skew
# bounds it, and the port budgets count from the registers' mean arrival.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.2

# Repair after detailed route, sourced by the flow's hook
export CDP_ROUTED_REPAIR = $(CDP_ROOT)/tools/routed_repair.tcl
