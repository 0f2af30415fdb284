# Clock insertion delay at one corner

source [file join [file dirname [info script]] handoff_setup.tcl]
set corner $::env(CDP_CORNER)
cdp_read_libraries $corner
cdp_read_def $::env(CDP_DEF)
if {$::env(CDP_SPEF) ne ""} {
  read_spef $::env(CDP_SPEF)
}
read_sdc $::env(CDP_SDC)
set_propagated_clock [all_clocks]

# Time the tree without the constraints' derates
unset_timing_derate

# Stop unless every driver with a load has parasitics
# Unread inputs, unused memory outputs and tree leaves whose memory pin moved up the tree drive nothing,
# so they have no wire to extract.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "insertion delay: no annotation report\n$text"
}
set missing 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    puts "insertion delay: unannotated driver $name not found"
    incr missing
    continue
  }
  if {[$pin net] eq "NULL"} continue
  set others 0
  set pins [[$pin net] pin_iterator]
  while {[$pins has_next]} {
    if {[$pins next] ne $pin} { incr others }
  }
  $pins finish
  if {$others} { incr missing }
}
if {$missing + $partial > 0} {
  error "insertion delay: $missing loaded drivers without parasitics and $partial with some nets missing"
}
puts "insertion delay: $corner, parasitics on every loaded driver, $unannotated drivers without a load left out"

# Early and late arrival of the rising clock at a pin
proc rising_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "insertion delay: no rising $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Whether the rising clock reaches a pin
proc reaches {clock pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  return [regexp "\\($clock \\^\\) r" $text]
}

# Registers are edge-triggered cells that drive no clock, macros aside
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set macro_names [lmap macro $macros {get_full_name $macro}]
set out [open $::env(CDP_OUT) w]
puts $out "corner $corner"
foreach clock {clk pclk} {
  set registers {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name [$pin instance]] in $macro_names} continue
    set drives_clock 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $output]} { set drives_clock 1 }
    }
    if {!$drives_clock} { lappend registers $pin }
  }
  if {![llength $registers]} {
    error "insertion delay: no register on $clock"
  }
  set memories {}
  foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {[sta::is_clock $pin] && [reaches $clock $pin]} {
      lappend memories $pin
    }
  }

  # Least early and greatest late arrival, and the mean midpoint
  foreach kind {registers memories} {
    set pins [set $kind]
    if {![llength $pins]} continue
    set least 1e9
    set most -1e9
    set sum 0.0
    foreach pin $pins {
      lassign [rising_arrival $clock $pin] early late
      set least [expr {min($least, $early)}]
      set most [expr {max($most, $late)}]
      set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    set mean [expr {$sum / [llength $pins]}]
    puts $out [format "sinks %s %s %d %.4f %.4f %.4f" $clock $kind [llength $pins] $least $most $mean]
    puts [format "insertion delay: %s %s %s, %d pins, %.3f to %.3f ns, mean %.3f ns" $corner $clock $kind \
      [llength $pins] $least $most $mean]
  }
}

# Registers that the port delays count from
set channel [open $::env(CDP_SDC)]
set constraints [read $channel]
close $channel
foreach clock {clk pclk} {
  set pattern [format {-clock \[get_clocks \{%s\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
  if {![regexp -- $pattern $constraints -> name]} {
    error "insertion delay: no reference register for $clock in $::env(CDP_SDC)"
  }
  lassign [rising_arrival $clock [get_pins $name]] early late
  puts $out [format "reference %s %s %.4f %.4f" $clock $name $early $late]
}
close $out
