# Sampler words into the block, one corner

source [file join [file dirname [info script]] .. flow handoff_setup.tcl]
set corner $::env(CDP_CORNER)
set views $::env(CDP_VIEWS)
set sampler $::env(CDP_SAMPLER)
set cell [file tail $sampler]
set work $::env(CDP_WORK)
set period 7.35

proc progress {message} {
  puts "interface check: $::corner $message"
  flush stdout
}
proc stop {message} {
  puts "interface check: FAIL $::corner: $message"
  exit 1
}

# Margins of the stepping
# Only top-level lines count, because the constraint files set mode-specific values inside if blocks.
# A source line is followed when it resolves to a readable constraint file, so the production stepping's
# file and the sixteen-lane file bring in the base file before their own hold uncertainty. The file's
# top-level set lines run in an interpreter of their own first, because a source line may name a variable.
proc read_margins {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set scope [interp create]
  $scope eval [list info script $file]
  foreach line $lines {
    if {[regexp {^set\s} $line]} {
      catch {$scope eval $line}
    } elseif {[regexp {^source\s+(.+)$} $line -> target]} {
      if {[catch {$scope eval [list subst $target]} target]} {
        stop "cannot resolve the source line in $file: $line"
      }
      if {[file extension $target] eq ".sdc" && [file readable $target]} {
        read_margins $target
      } else {
        progress "leaves out $target, sourced by [file tail $file]"
      }
    } elseif {[regexp {^set_clock_uncertainty\s} $line]} {
      if {![regexp {^set_clock_uncertainty\s+(?:-(setup|hold)\s+)?([0-9.]+)\s+\[(?:get_clocks [^\]]*|all_clocks)\]\s*$} \
              $line -> check value]} {
        stop "cannot read the uncertainty in $file: $line"
      }
      foreach side [expr {$check eq "" ? {setup hold} : $check}] {
        set ::margins(uncertainty_$side) $value
      }
    } elseif {[regexp {^set_timing_derate\s} $line]} {
      if {![regexp {^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell_delay|net_delay)\s*$} $line -> side value kind]} {
        stop "cannot read the derate in $file: $line"
      }
      set ::margins(${side}_$kind) $value
    }
  }
  interp delete $scope
}
read_margins $::env(CDP_SDC)
foreach name {uncertainty_setup uncertainty_hold early_cell_delay early_net_delay late_cell_delay late_net_delay} {
  if {![info exists margins($name)]} {
    stop "no $name in $::env(CDP_SDC)"
  }
}
progress [format "margins: uncertainty %s ns setup, %s ns hold, derates early %s, late %s" \
  $margins(uncertainty_setup) $margins(uncertainty_hold) $margins(early_cell_delay) $margins(late_cell_delay)]

# Abstracts of both blocks
read_lef $::cdp_platform/lef/sg13g2_tech.lef
read_lef $views/$::cdp_top.lef
read_lef $sampler/$cell.lef

# Word pins on both sides
foreach {side master} [list block $::cdp_top sampler $cell] {
  set object [[ord::get_db] findMaster $master]
  if {$object eq "NULL"} {
    stop "no macro $master in the abstracts"
  }
  set count($side) 0
  foreach mterm [$object getMTerms] {
    if {[regexp {^smp_word\[\d+\]$} [$mterm getName]]} { incr count($side) }
  }
}
set bits $count(block)
if {$bits == 0 || $bits != $count(sampler)} {
  stop "the block has $count(block) word pins and the sampler $count(sampler)"
}

# Top with the two blocks abutted
set top $work/interface_top_$corner.v
set channel [open $top w]
puts $channel "module chip_top ();"
puts $channel "  wire clk;"
puts $channel "  wire \[[expr {$bits - 1}]:0\] smp_word;"
puts $channel "  $cell u_smp (.clk(clk), .smp_word(smp_word));"
puts $channel "  $::cdp_top u_cdp (.clk(clk), .smp_word(smp_word));"
puts $channel "endmodule"
close $channel

# Timing views of this corner alone, the sampler's early launch for min and late launch for max
progress "reading $cell min and max views and ${::cdp_top}_$corner.lib"
read_liberty -min $sampler/${cell}_${corner}_min.lib
read_liberty -max $sampler/${cell}_${corner}_max.lib
read_liberty $views/${::cdp_top}_$corner.lib
read_verilog $top
link_design chip_top

# Word clock from the sampler's pin
create_clock -name clk -period $period [get_pins u_smp/clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup $margins(uncertainty_setup) [get_clocks clk]
set_clock_uncertainty -hold $margins(uncertainty_hold) [get_clocks clk]
foreach side {early late} {
  foreach kind {cell_delay net_delay} {
    set_timing_derate -$side $margins(${side}_$kind) -$kind
  }
}

# Worst path to each word pin
set number {(-?[0-9]+\.[0-9]+)}
foreach {check delay} {hold min setup max} {
  set report $work/interface_${corner}_$check.rpt
  progress "reporting $check on $bits word pins"
  report_checks -path_delay $delay -to [get_pins {u_cdp/smp_word[*]}] -group_path_count [expr {2 * $bits}] \
    -endpoint_path_count 1 -digits 3 > $report
  set channel [open $report]
  set text [read $channel]
  close $channel

  # Read every path of the report
  set index 0
  foreach block [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
    incr index
    if {![regexp {^ (\S+) } $block -> start] || $start ne "u_smp"
        || ![regexp -line "^Path Type: $delay\$" $block]
        || ![regexp -line "^\\s*$number\\s+$number \[\\^v\] u_smp/smp_word\\\[(\\d+)\\\] \\($cell\\)\$" $block -> launch - from]
        || ![regexp -line "^\\s*$number\\s+$number \[\\^v\] u_cdp/smp_word\\\[(\\d+)\\\] \\($::cdp_top\\)\$" $block - - - to]
        || ![regexp -line "^\\s*$number\\s+$number\\s+library $check time\$" $block -> library]
        || ![regexp -line "^\\s*$number\\s+slack \\((MET|VIOLATED)\\)\$" $block -> slack]} {
      stop "cannot read path $index of $report"
    }
    if {$from != $to} {
      stop "path $index of $report runs from smp_word\[$from\] to smp_word\[$to\]"
    }
    if {[info exists result($check,$to)]} {
      stop "two $check paths to smp_word\[$to\] in $report"
    }
    # The report gives a setup time with the sign that it takes off the required time.
    if {$check eq "setup"} {
      set library [format %.3f [expr {-$library}]]
    }
    set result($check,$to) [list $launch $library $slack]
    if {$index == 1} {
      progress "$check path of the worst bit"
      puts [string trimright "Startpoint:$block"]
    }
  }
  if {$index == 0} {
    stop "no $check path in $report"
  }
}

# Table and verdict
set failures {}
set table [open $work/interface_$corner.txt w]
foreach check {hold setup} {
  set missing {}
  set negative 0
  set worst ""
  for {set bit 0} {$bit < $bits} {incr bit} {
    if {![info exists result($check,$bit)]} {
      lappend missing $bit
      continue
    }
    lassign $result($check,$bit) launch library slack
    if {$slack < 0} { incr negative }
    if {$worst eq "" || $slack < [lindex $result($check,$worst) 2]} { set worst $bit }
  }
  if {[llength $missing]} {
    lappend failures "no $check path to [llength $missing] of $bits word pins, smp_word\[[join [lrange $missing 0 7] {], smp_word[}]\]"
  }
  if {$worst eq ""} continue
  lassign $result($check,$worst) launch library slack
  puts [format "interface check: %s worst %-5s slack %7.3f ns at smp_word\[%d\], launch %.3f ns, library %s time %.3f ns" \
    $corner $check $slack $worst $launch $check $library]
  if {$negative} {
    lappend failures [format "%s slack below zero on %d of %d word pins, worst %.3f ns at smp_word\[%d\]" \
      $check $negative $bits $slack $worst]
  }
}
for {set bit 0} {$bit < $bits} {incr bit} {
  set row [list $corner $bit]
  foreach check {hold setup} {
    if {[info exists result($check,$bit)]} {
      lappend row {*}$result($check,$bit)
    } else {
      lappend row - - -
    }
  }
  puts $table [format "%-16s %4s %8s %8s %8s %8s %8s %8s" {*}$row]
}
close $table

if {[llength $failures]} {
  foreach failure $failures {
    puts "interface check: FAIL $corner: $failure"
  }
  exit 1
}
puts "interface check: $corner PASS"
