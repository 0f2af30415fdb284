# Power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Block grid
# The TopMetal1 straps are the block's supply pins and collect the Metal1 rails through via stacks. TopMetal2 belongs to the chip.
# Each stack blocks Metal3 and Metal5 tracks around every rail it meets, so a strap column held 21 or
# 22 horizontal tracks per gcell where a column clear of straps held 24; at a pitch of 75.6 um the
# last global-route overflows lay on such columns in the merger's rows. One strap of each supply
# every 151.2 um halves those columns, and the static drop stays a small part of its share.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set strap_pitch 151.2
set strap_offset 13.6

# Keep the straps clear of the notch's east edge
# At 16 lanes that offset puts a strap 9.3 um east of the edge, where the nets between the two arms run
# north and south, and its via stacks leave that gcell column 15 upright tracks where its neighbour has
# 21. The column ran one track over there in two layouts. The level then sets the straps so that the
# edge lies midway between two of them.
if {[info exists ::env(CDP_STRAPS_ASTRIDE_NOTCH)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
  set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set step [expr {$strap_pitch / 2}]
  set strap_offset [expr {round(fmod($half + $step / 2 - $core_left, $step) * 100) / 100.0}]
  puts "power grid: TopMetal1 straps from $strap_offset um, the notch's east edge midway between two"
}
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grid
# The memories' supply pins run upright on Metal4, VDD! and VSS! over the whole height and VDDARRAY! over the array.
# Metal5 strap pairs every 30 um cross them all and leave most of Metal5 over the memories to signals.
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} \
  -voltage_domains CORE
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -spacing 2.0 -pitch 30.0 -offset 5.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
