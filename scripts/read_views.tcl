# Hand-off LEF and Liberty read as a chip would

source [file join [file dirname [info script]] .. flow handoff_setup.tcl]
set views $::env(CDP_VIEWS)
set lef $::env(CDP_LEF)
set failures 0
proc fail {message} {
  puts "read views: FAIL $message"
  incr ::failures
}

# Abstract
read_lef $::cdp_platform/lef/sg13g2_tech.lef
read_lef $lef
set master [[ord::get_db] findMaster $::cdp_top]
if {$master eq "NULL"} {
  error "read views: no macro $::cdp_top in $lef"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "read views: LEF macro %s, class %s, %.3f by %.3f um" $::cdp_top [$master getType] \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]

# Pins and supplies
set signal_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $layers} { lappend layers $layer }
      incr shapes
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    puts "read views: supply pin $name ([$mterm getSigType]) on [join $layers {, }], $shapes shapes"
    if {$layers ne {TopMetal1}} { fail "$name lies on $layers" }
  } else {
    lappend signal_pins $name
  }
}
foreach supply {VDD VSS} {
  if {[$master findMTerm $supply] eq "NULL"} { fail "no supply pin $supply" }
}

# Obstructions by layer
set blocked {}
foreach shape [$master getObstructions] {
  dict incr blocked [[$shape getTechLayer] getName]
}
puts "read views: obstructions [join [lmap {layer count} $blocked {string cat "$layer $count"}] {, }]"
if {![dict exists $blocked OVERLAP]} { fail "no OVERLAP outline" }

# Small top with the sampler in the notch
# The sampler drives the word clock and the lane words, and every other port of the block is a port of the top.
set sampler [file normalize [file join [file dirname [info script]] .. views sige_sampler]]
if {[info exists ::env(CDP_SAMPLER)] && $::env(CDP_SAMPLER) ne ""} {
  set sampler [file normalize $::env(CDP_SAMPLER)]
}
set sampler_cell [file tail $sampler]
read_lef $sampler/$sampler_cell.lef
set buses {}
foreach name $signal_pins {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    if {![dict exists $buses $base] || [dict get $buses $base] < $bit} {
      dict set buses $base $bit
    }
  } else {
    dict set buses $name -1
  }
}
set outside [dict remove $buses clk smp_word]
set top $::env(CDP_WORK)/chip_top.v
set channel [open $top w]
puts $channel "module chip_top ([join [dict keys $outside] {, }]);"
foreach {name high} $outside {
  set mterm [$master findMTerm [expr {$high < 0 ? $name : "$name\[0\]"}]]
  set direction [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
  puts $channel [expr {$high < 0 ? "  $direction $name;" : "  $direction \[$high:0\] $name;"}]
}
puts $channel "  wire clk;"
puts $channel "  wire \[[dict get $buses smp_word]:0\] smp_word;"
puts $channel "  $sampler_cell u_smp (.clk(clk), .smp_word(smp_word));"
puts $channel "  $::cdp_top u_cdp ([join [lmap name [dict keys $buses] {string cat ".$name\($name\)"}] {, }]);"
puts $channel "endmodule"
close $channel

# Timing views, each corner in a scene of its own
# The sampler's min view holds its early launch and the max view its late one.
set corners [dict keys $::cdp_corners]
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/${::cdp_top}_$corner.lib
  read_liberty -corner $corner -min $sampler/${sampler_cell}_${corner}_min.lib
  read_liberty -corner $corner -max $sampler/${sampler_cell}_${corner}_max.lib
}
read_verilog $top
link_design chip_top
set liberty_pins {}
set ports [[lindex [get_lib_cells */$::cdp_top] 0] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} continue
  if {![$port is_bus]} {
    lappend liberty_pins [get_name $port]
    continue
  }
  set bits [$port member_iterator]
  while {[$bits has_next]} { lappend liberty_pins [get_name [$bits next]] }
  $bits finish
}
$ports finish
puts "read views: Liberty cell $::cdp_top, [llength $liberty_pins] pins at each of [join $corners {, }]"
foreach name $signal_pins {
  if {$name ni $liberty_pins} { fail "LEF pin $name has no Liberty pin" }
}
foreach name $liberty_pins {
  if {$name ni $signal_pins} { fail "Liberty pin $name has no LEF pin" }
}

# Clocks at the sampler's pin and the top's pin, and zero delay outside two ports
create_clock -name clk -period 7.35 [get_pins u_smp/clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_propagated_clock [all_clocks]
set_output_delay 0.0 -clock clk [get_ports single_valid]
set_input_delay 0.0 -clock pclk [get_ports psel]

# Arcs at each corner
# The timer prints a setup time with the sign that it takes off the required time.
set words [get_pins {u_cdp/smp_word[*]}]
foreach corner $corners {
  foreach {name label side through to pattern sign} {
    word_setup "smp_word setup, worst bit" max words "" "library setup time" -1
    word_hold "smp_word hold, worst bit" min words "" "library hold time" 1
    late_output "clk to single_valid, late" max "" single_valid "data arrival time" 1
    early_output "clk to single_valid, early" min "" single_valid "data arrival time" 1
    psel_setup "psel setup" max psel "" "library setup time" -1
  } {
    set command [list report_checks -corner $corner -path_delay $side -digits 3]
    if {$through eq "words"} {
      lappend command -through $words
    } elseif {$through eq "psel"} {
      lappend command -from [get_ports psel]
    }
    if {$to ne ""} { lappend command -to [get_ports $to] }
    with_output_to_variable text $command
    if {![regexp -line "^\[ \]*(-?\[0-9\]+\\.\[0-9\]+)\[ \]+(?:-?\[0-9.\]+\[ \]+)?$pattern" $text -> value]} {
      fail "$corner: no $pattern for $label"
      continue
    }
    puts [format "read views: %-16s %-27s %7.3f ns" $corner $label [expr {$sign * $value}]]
  }
}

if {$failures} {
  error "read views: $failures failures"
}
puts "read views: LEF and Liberty agree on [llength $signal_pins] signal pins"
