# Outline of the L

# Read the die
set ::cdp_block [ord::get_db_block]
set ::cdp_tech [ord::get_db_tech]
set ::cdp_dbu [$::cdp_block getDbUnitsPerMicron]
set ::cdp_side [expr {[[$::cdp_block getDieArea] xMax] / double($::cdp_dbu)}]
set ::cdp_half [expr {$::cdp_side / 2.0}]

# Core after snapping to rows and sites
set core [$::cdp_block getCoreArea]
set ::cdp_core [list [expr {[$core xMin] / double($::cdp_dbu)}] [expr {[$core yMin] / double($::cdp_dbu)}] \
  [expr {[$core xMax] / double($::cdp_dbu)}] [expr {[$core yMax] / double($::cdp_dbu)}]]

# Notch and its keep-out band
# Rows and cells stay 2 um clear of the notch edges, which leaves the lane pins free to reach.
set ::cdp_band 2.0
set ::cdp_corner_keepout 30.0

# Routing channel west of the north-west stack
# Nets between the lane band and the channels of the north-west record buffers run round the
# stack's west end. With the stack flush with the core, only the die margin carried them.
set ::cdp_west_channel 20.0

proc cdp_um {value} {
  return [expr {round($value * $::cdp_dbu)}]
}

proc cdp_snap {value pitch {offset 0.0}} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc cdp_snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

proc cdp_snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# Coincidence stack in the north-east corner
# Both banks face south, and the stack stands clear of the east edge, so the channel in front of the
# upper bank opens east as well as into the corridor. The pins and the macros take its box from here.
set ::cdp_halo 40.0
set ::cdp_facing [expr {2 * $::cdp_halo + 60.0}]
set ::cdp_pair_mouth 60.0

proc cdp_pair_stack {} {
  set master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
  set width [expr {[$master getWidth] / double($::cdp_dbu)}]
  set height [expr {[$master getHeight] / double($::cdp_dbu)}]
  lassign $::cdp_core left low right high
  set x [cdp_snap_down [expr {$right - $::cdp_pair_mouth - $width}] 0.48]
  set upper [cdp_snap_down [expr {$high - $height}] 0.42]
  set lower [cdp_snap_down [expr {$upper - $::cdp_facing - $height}] 0.42]
  if {$x - $::cdp_half < $::cdp_facing} {
    error "outline: the corridor west of the coincidence stack is [expr {$x - $::cdp_half}] um, under $::cdp_facing"
  }
  return [list $x $lower $upper]
}
