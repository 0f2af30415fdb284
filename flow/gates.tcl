# Flow gates on the placed design

source $::env(CDP_FLOW)/load_placed.tcl
set failures 0

# Bad input for a test of these gates
if {[info exists ::env(CDP_CASE)] && $::env(CDP_CASE) ne ""} {
  puts "gates: applying $::env(CDP_CASE)"
  source $::env(CDP_CASE)
}

# Constraints that match nothing
with_output_to_variable messages [list read_sdc $::env(CDP_SDC)]
puts $messages
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing|matches nothing|no such).*$} $messages]
if {$unmatched > 0} {
  puts "gates: FAIL $unmatched constraints match nothing"
  incr failures
} else {
  puts "gates: every constraint matches"
}

# Unconstrained endpoints
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set report $::env(CDP_OUT)/gates_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set channel [open $report r]
set text [read $channel]
close $channel
if {[regexp -nocase {warning|unconstrained|unclocked} $text]} {
  puts "gates: FAIL check_setup reports gaps, see $report"
  puts $text
  incr failures
} else {
  puts "gates: every endpoint constrained and clocked"
}

# Macros legal
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIXED FIRM PLACED}} {
    puts "gates: FAIL [$inst getName] is not placed"
    incr failures
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "gates: FAIL [$inst getName] lies outside the die"
    incr failures
  }
  foreach {other x1 y1 x2 y2} $macros {
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      puts "gates: FAIL [$inst getName] overlaps $other"
      incr failures
    }
  }
  lappend macros [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "gates: [expr {[llength $macros] / 5}] macros checked"

# Supplies connected
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { incr open }
  }
}
if {$open > 0} {
  puts "gates: FAIL $open supply pins unconnected"
  incr failures
} else {
  puts "gates: every supply pin connected"
}

set result [open $::env(CDP_OUT)/gates.result w]
if {$failures > 0} {
  puts $result "FAIL $failures"
  puts "gates: $failures failed"
} else {
  puts $result "PASS"
  puts "gates: all passed"
}
close $result
