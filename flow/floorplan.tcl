# Notch of the L

source $::env(CDP_FLOW)/outline.tcl

set clear [expr {$::cdp_half + $::cdp_band}]

# Cut the rows back to the L
foreach row [$::cdp_block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [cdp_um $clear]} continue
  set site [$row getSite]
  set width [$site getWidth]
  set x_start [expr {int(ceil(double([cdp_um $clear] - [$box xMin]) / $width)) * $width + [$box xMin]}]
  set sites [expr {([$box xMax] - $x_start) / $width}]
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $::cdp_block $name $site $x_start $y $orient HORIZONTAL $sites $width
}

# Keep cells out of the notch
odb::dbBlockage_create $::cdp_block 0 0 [cdp_um $clear] [cdp_um $clear]

# Keep cells off the notch's inner corner
# The notch's obstruction takes half the tracks of the gcells at its inner corner, where the clock
# port enters and nets between the two arms turn. Logic placed there ran one track over in them.
# At 30 um, registers of the merger still stood on both sides of the corner within 40 um of it, and
# their nets and a leaf clock net crossed the corner's gcell three tracks over; 45 um clears it.
set corner [expr {$::cdp_half + $::cdp_corner_keepout}]
odb::dbBlockage_create $::cdp_block [cdp_um [expr {$::cdp_half - $::cdp_corner_keepout}]] \
  [cdp_um [expr {$::cdp_half - $::cdp_corner_keepout}]] [cdp_um $corner] [cdp_um $corner]

# Keep wires out of the notch
foreach layer [$::cdp_tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $::cdp_block $layer 0 0 [cdp_um $::cdp_half] [cdp_um $::cdp_half]
}
