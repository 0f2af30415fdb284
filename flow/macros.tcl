# Macro placement

source $::env(CDP_FLOW)/outline.tcl

set half $::cdp_half
set side $::cdp_side
lassign $::cdp_core left low right high

# Spacing between stacked macros
# A pin edge faces a channel of 60 um of rows between two 40 um halos, whether the macro across
# shows its own pins or its back. Two macros back to back stand one halo apart.
set halo $::cdp_halo
set facing $::cdp_facing
set backing $halo
set lane_band 150.0

proc cdp_macro {path master_name} {
  set inst [$::cdp_block findInst $path]
  if {$inst eq "NULL"} {
    error "macros: no instance $path"
  }
  set master [[$inst getMaster] getName]
  if {$master ne $master_name} {
    error "macros: $path is $master, not $master_name"
  }
  return $inst
}

# Record buffers by their number, from the generate index or the instance suffix
proc cdp_record_buffers {master_name} {
  set found {}
  foreach inst [$::cdp_block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set path [$inst getName]
    set pattern {(?:g_buf\\?\[(\d+)\\?\]\.u_single_buf|u_single_buf_(\d+))\.u_sram\.u_macro$}
    if {![regexp "^[string map {. \\.} $::cdp_core_path]$pattern" $path -> generated suffixed]} {
      error "macros: $master_name instance $path is no record buffer"
    }
    lappend found [list [expr {$generated ne "" ? $generated : $suffixed}] $inst]
  }
  set buffers {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend buffers [lindex $entry 1]
  }
  return $buffers
}

# Place a macro by its lower-left corner, with its pin edge up (MX) or down (R0)
# Stacks that grow upward round up, so no gap shrinks, and corners round inward, to a row whose
# pin edge stands on the router's grid.
proc cdp_put {inst x y pins {round down}} {
  set master [$inst getMaster]
  set height [expr {double([$master getHeight]) / $::cdp_dbu}]
  set x [cdp_snap_down $x 0.48]
  set y [cdp_pin_edge_y $master $y $pins $round]
  if {$pins eq "up"} {
    $inst setOrient MX
  } else {
    $inst setOrient R0
  }
  $inst setLocation [cdp_um $x] [cdp_um $y]
  $inst setPlacementStatus FIRM
  return [expr {$y + $height}]
}

set dual RM_IHPSG13_2P_256x32_c2_bm_bist
set wide RM_IHPSG13_1P_256x64_c2_bm_bist
set narrow RM_IHPSG13_1P_256x16_c2_bm_bist
set dual_width 702.83
set narrow_width 236.8
set single_height 118.78

# Record buffers, the first half on the east side of the south-east arm from the south,
# the second half on the west side of the north-west arm from the lane band up
set buffers [cdp_record_buffers $dual]
set arm [expr {[llength $buffers] / 2}]
if {[llength $buffers] < 2 || [llength $buffers] % 2} {
  error "macros: [llength $buffers] record buffers do not split between the arms"
}
# Each stack's side toward the open rows stands on the router's grid: the west side of the
# south-east stack, which faces the bend, and the east side of the north-west stack, which faces
# the channel to the histogram stack.
set dual_master [[ord::get_db] findMaster $dual]
set pins {up down up down up down up down}
foreach first [list 0 $arm] \
  x [list [cdp_side_edge_x $dual_master [expr {$right - $dual_width}] west down] \
    [cdp_side_edge_x $dual_master [expr {$left + $::cdp_west_channel}] east up]] \
  y [list $low [expr {$half + $lane_band}]] {
  for {set index 0} {$index < $arm} {incr index} {
    set inst [lindex $buffers [expr {$first + $index}]]
    set top [cdp_put $inst $x $y [lindex $pins $index] up]
    set y [expr {$top + ([lindex $pins $index] eq "up" ? $facing : $backing)}]
  }
  if {$top > $high} {
    error "macros: a record buffer stack ends at $top, above the core"
  }
}

# Histogram banks, north-east corner of the north-west arm, facing each other
# Their east side, toward the corridor, stands on the router's grid.
set x [cdp_side_edge_x [[ord::get_db] findMaster $narrow] [expr {$half - $narrow_width}] east down]
set bank_1 [cdp_macro ${::cdp_core_path}u_hist.u_bank_1.u_macro $narrow]
set bank_0 [cdp_macro ${::cdp_core_path}u_hist.u_bank_0.u_macro $narrow]
set y [expr {[cdp_put $bank_0 $x [expr {$high - $single_height}] down] - $single_height}]
cdp_put $bank_1 $x [expr {$y - $facing - $single_height}] up

# Coincidence banks, north-east corner of the bend, both facing south
# The write and read logic lies south of the stack. The lower bank's pins face it directly, and the
# upper bank's channel reaches it through the corridor and the mouth left at the east edge.
lassign [cdp_pair_stack] x lower upper
set bank_1 [cdp_macro ${::cdp_core_path}u_pair_buf.u_bank_1.u_macro $wide]
set bank_0 [cdp_macro ${::cdp_core_path}u_pair_buf.u_bank_0.u_macro $wide]
cdp_put $bank_0 $x $upper down
cdp_put $bank_1 $x $lower down

# Halos and count
set placed 0
foreach inst [$::cdp_block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "macros: [$inst getName] has no place in the plan"
  }
  $inst setHalo [cdp_um $halo] [cdp_um $halo] [cdp_um $halo] [cdp_um $halo]
  incr placed
}
puts "macros: $placed placed"
