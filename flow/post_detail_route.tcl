# After detailed route

# Repair on the routed layout, where the tool set provides it
if {[info exists ::env(CDP_ROUTED_REPAIR)] && $::env(CDP_ROUTED_REPAIR) ne ""} {
  source $::env(CDP_ROUTED_REPAIR)
}

# Count the router's markers left at the end
set markers 0
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_file]} {
  set channel [open $drc_file r]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

# Check antennas on the routed wires
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_post.log]

# Write the summary
set summary [open $::env(CDP_BUILD)/drt_summary.txt w]
puts $summary "stage drt"
puts $summary "router markers: $markers"
puts $summary "antenna violations: $antennas"
with_output_to_variable text {report_design_area}
puts $summary [string trim $text]
close $summary
