# After global route

# The macros' pin edges stand on the router's grid
source $::env(CDP_FLOW)/outline.tcl
cdp_check_pin_edges

# Count the edges over after each route below
# The router keeps the congestion markers of the last route that stored any, and a route that ends
# with none leaves them in place, so they are cleared before each route.
proc cdp_clear_route_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}
proc cdp_count_route_markers {label} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  set edges [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  puts "global route: $label, $edges gcell edges over"
}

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
cdp_clear_route_markers
global_route -end_incremental
cdp_count_route_markers "after the repairs"
estimate_parasitics -global_routing

# Buffer the scan ports last, so the repairs above see the same netlist as before
global_route -start_incremental
source $::env(CDP_FLOW)/port_buffers.tcl
global_connect
detailed_placement
cdp_clear_route_markers
global_route -end_incremental
cdp_count_route_markers "after the port buffers"
estimate_parasitics -global_routing

# Summarize the repaired global route
set report_stage grt
source $::env(CDP_FLOW)/route_report.tcl
source $::env(CDP_FLOW)/clock_report.tcl
