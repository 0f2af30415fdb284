# Pin placement

source $::env(CDP_FLOW)/outline.tcl

proc cdp_pin {name layer x1 y1 x2 y2} {
  set bterm [$::cdp_block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: no port $name"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$::cdp_tech findLayer $layer] \
    [cdp_um $x1] [cdp_um $y1] [cdp_um $x2] [cdp_um $y2]
  $bpin setPlacementStatus FIRM
}

# Pin on an upright edge, a Metal3 stub reaching into the block
proc cdp_pin_east_facing {name x y} {
  set y [cdp_snap $y 0.42]
  cdp_pin $name Metal3 $x [expr {$y - 0.1}] [expr {$x + 1.0}] [expr {$y + 0.1}]
}

proc cdp_pin_west_facing {name x y} {
  set y [cdp_snap $y 0.42]
  cdp_pin $name Metal3 [expr {$x - 1.0}] [expr {$y - 0.1}] $x [expr {$y + 0.1}]
}

# Pin on a level edge, a Metal4 stub
proc cdp_pin_north_facing {name x y} {
  set x [cdp_snap $x 0.48]
  cdp_pin $name Metal4 [expr {$x - 0.1}] $y [expr {$x + 0.1}] [expr {$y + 1.0}]
}

proc cdp_pin_south_facing {name x y} {
  set x [cdp_snap $x 0.48]
  cdp_pin $name Metal4 [expr {$x - 0.1}] [expr {$y - 1.0}] [expr {$x + 0.1}] $y
}

proc cdp_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

proc cdp_width {name} {
  set width 0
  while {[$::cdp_block findBTerm "$name\[$width\]"] ne "NULL"} { incr width }
  return $width
}

# Lane count from the word bus
set lanes [expr {[cdp_width smp_word] / 16}]
set arm_lanes [expr {$lanes / 2}]
if {$lanes < 2 || $lanes % 2} {
  error "pins: smp_word holds [cdp_width smp_word] bits, not an even number of 16-bit lanes"
}
set half $::cdp_half
set side $::cdp_side
set margin [lindex $::cdp_core 1]
set lane_span [expr {($half - $margin - 20.0) / $arm_lanes}]
set lane_pitch [expr {$lane_span / 16.0}]

# Word clock at the inner corner
cdp_pin_north_facing clk [expr {$half - 0.5}] $half

# First half of the lanes on the notch east edge, south to north
for {set lane 0} {$lane < $arm_lanes} {incr lane} {
  set base [expr {$margin + 10.0 + $lane * $lane_span + $lane_pitch / 2.0}]
  for {set bit 0} {$bit < 16} {incr bit} {
    cdp_pin_east_facing "smp_word\[[expr {16 * $lane + $bit}]\]" $half [expr {$base + $bit * $lane_pitch}]
  }
}

# Second half on the notch north edge, east to west
for {set lane $arm_lanes} {$lane < $lanes} {incr lane} {
  set base [expr {$half - 10.0 - ($lane - $arm_lanes) * $lane_span - $lane_pitch / 2.0}]
  for {set bit 0} {$bit < 16} {incr bit} {
    cdp_pin_north_facing "smp_word\[[expr {16 * $lane + $bit}]\]" [expr {$base - $bit * $lane_pitch}] $half
  }
}

# Records and trigger on the east edge of the bend, south to north
# They stop below the coincidence stack's halo, which leaves the mouth beside the stack to its channel.
lassign [cdp_pair_stack] pair_x pair_low
set east_pins [concat single_valid [cdp_bits single_data 32] single_ready \
  coinc_valid [cdp_bits coinc_data 64] coinc_ready [cdp_bits trig_vec $lanes]]
set east_low [expr {$half + 20.0}]
set east_high [expr {$pair_low - $::cdp_halo - 5.0}]
set east_pitch [expr {($east_high - $east_low) / [llength $east_pins]}]
set index 0
foreach name $east_pins {
  cdp_pin_west_facing $name $side [expr {$east_low + ($index + 0.5) * $east_pitch}]
  incr index
}

# APB, resets and test pins on the north edge, west to east
# They sit in the corridor between the histogram stack, which ends at the middle, and the coincidence stack.
set north_pins [concat pclk presetn [cdp_bits paddr 12] psel penable pwrite [cdp_bits pwdata 32] \
  [cdp_bits prdata 32] pready pslverr rst_n scan_en test_mode [cdp_bits scan_in 8] [cdp_bits scan_out 8]]
set north_low [expr {$half + 5.0}]
set north_high [expr {$pair_x - 5.0}]
set north_pitch [expr {($north_high - $north_low) / [llength $north_pins]}]
set index 0
foreach name $north_pins {
  cdp_pin_south_facing $name [expr {$north_low + ($index + 0.5) * $north_pitch}] $side
  incr index
}

# Every port placed
foreach bterm [$::cdp_block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: port [$bterm getName] has no place"
  }
}
