# After extraction of the final layout

# Summarize the extracted layout
set report_stage final
source $::env(CDP_FLOW)/route_report.tcl
source $::env(CDP_FLOW)/clock_report.tcl
