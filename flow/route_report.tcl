# Stage summary

# Open the summary
set summary_file $::env(CDP_BUILD)/${report_stage}_summary.txt
set summary [open $summary_file w]
puts $summary "stage $report_stage"

# Report timing over all corners
foreach {label command} {
  "setup worst slack" {report_worst_slack -max -digits 3}
  "setup total negative slack" {report_tns -max -digits 3}
  "hold worst slack" {report_worst_slack -min -digits 3}
  "hold total negative slack" {report_tns -min -digits 3}
} {
  with_output_to_variable text $command
  puts $summary "$label: [string trim $text]"
}

# Report the worst checks of each corner
foreach scene {slow fast} {
  with_output_to_variable text [list report_check_types -scenes $scene -max_delay -min_delay -digits 3]
  puts $summary "\n$scene corner\n$text"
}

# List the slew, load and fanout violations
with_output_to_variable text {report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 3}
puts $summary "limit violations\n[string trim $text]"

# Report area and utilization
with_output_to_variable text {report_design_area}
puts $summary [string trim $text]

# Count hold cells against the cell area
# Hold repair adds delay cells and buffers named hold*, and cell area counts standard cells only.
set block [ord::get_db_block]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
# Write the hold share
puts $summary [format "hold cells %d, %.0f um2 of %.0f um2 cell area (%.2f %%)" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
close $summary
