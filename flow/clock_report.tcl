# Clock arrivals at registers and memories

# Load the mean-arrival helper
# A stage that reads the SDC written by an earlier stage does not source it.
set ::clock_tree_built 1
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Measure the register mean at each corner
set report [open $::env(REPORTS_DIR)/clock_arrivals.txt w]
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set late_pins 0
foreach scene {slow fast} {
  set mean [mean_clock_arrival clk $scene]
  puts $report [format "%s register mean %.3f ns" $scene $mean]

  # Compare memory clock pins with the register mean
  foreach pin [get_pins -of_objects $memories] {
    set name [get_full_name $pin]
    if {![regexp {/[AB]_CLK$} $name]} continue
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "clock report: no arrival at $name"
    }
    set offset [expr {$late - $mean}]
    if {$offset > 0.0} { incr late_pins }
    puts $report [format "%s %-55s %.3f %+.3f" $scene $name $late $offset]
  }
}
puts $report "memory clock pins later than the register mean: $late_pins"
close $report
puts "clock report: $late_pins memory clock pins later than the register mean"

# Report skew by clock
report_clock_skew -digits 3
