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
