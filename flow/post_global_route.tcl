# After global route

# The macros' pin edges stand on the router's grid
source $::env(CDP_FLOW)/outline.tcl
cdp_check_pin_edges

# Repair the limits again
# Timing repair adds cells after the flow's own repair_design, and a few of their nets run round
# the coincidence stack into its channel from weak drivers, past the slew limit. The margins keep
# most of them clear of it once the wires are extracted. Wider margins made it worse, because the
# new buffers move out of the blocked channel and lengthen the detour.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -verbose

# Repair hold again behind the new buffers
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hook_repair.rpt
estimate_parasitics -global_routing

# Buffer the scan ports last, so the repairs above see the same netlist as before
global_route -start_incremental
source $::env(CDP_FLOW)/port_buffers.tcl
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hook_ports.rpt
estimate_parasitics -global_routing

# Count the overflow that each route left
# The router writes a congestion report only for a route that ends with overflow, one entry an edge,
# and the stage clears the old ones first.
foreach name {congestion congestion_post_repair_design congestion_post_repair_timing congestion_post_recover_power
    congestion_post_hook_repair congestion_post_hook_ports} {
  set path $::env(REPORTS_DIR)/$name.rpt
  set edges 0
  if {[file exists $path]} {
    set handle [open $path]
    set edges [regexp -all -line {^violation type:} [read $handle]]
    close $handle
  }
  puts "global route: $name, $edges gcell edges over"
}

# Summarize the repaired global route
set report_stage grt
source $::env(CDP_FLOW)/route_report.tcl
source $::env(CDP_FLOW)/clock_report.tcl
