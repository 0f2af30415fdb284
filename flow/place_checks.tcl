# Placement checks

source $::env(CDP_FLOW)/outline.tcl

# Release the memory read flops that a level seated firm before detailed placement
foreach inst [$::cdp_block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] ne "BLOCK"} {
    $inst setPlacementStatus PLACED
  }
}

# Legal rows and sites
check_placement -verbose

# Macros inside the die, fixed and apart
set die [$::cdp_block getDieArea]
set boxes {}
foreach inst [$::cdp_block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "macros: $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macros: $name lies outside the die"
  }
  if {[$box xMin] < [cdp_um $::cdp_half] && [$box yMin] < [cdp_um $::cdp_half]} {
    error "macros: $name lies in the notch"
  }
  foreach {other x1 y1 x2 y2} $boxes {
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      error "macros: $name overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "macros: [expr {[llength $boxes] / 5}] legal"
