# Outline of the L

# Read the die
set ::cdp_block [ord::get_db_block]
set ::cdp_tech [ord::get_db_tech]
set ::cdp_dbu [$::cdp_block getDbUnitsPerMicron]
set ::cdp_side [expr {[[$::cdp_block getDieArea] xMax] / double($::cdp_dbu)}]
set ::cdp_half [expr {$::cdp_side / 2.0}]

# Path of the core inside the level
# The sixteen-lane level wraps the core in one instance, so its cells carry that prefix.
set ::cdp_core_path [expr {[info exists ::env(CDP_CORE_PATH)] ? $::env(CDP_CORE_PATH) : ""}]

# Core after snapping to rows and sites
set core [$::cdp_block getCoreArea]
set ::cdp_core [list [expr {[$core xMin] / double($::cdp_dbu)}] [expr {[$core yMin] / double($::cdp_dbu)}] \
  [expr {[$core xMax] / double($::cdp_dbu)}] [expr {[$core yMax] / double($::cdp_dbu)}]]

# Notch and its keep-out band
# Rows and cells stay 2 um clear of the notch edges, which leaves the lane pins free to reach.
set ::cdp_band 2.0
set ::cdp_corner_keepout 45.0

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

# Macro pin edges on the global router's grid
# The router joins a pin in the gcell that holds the pin's centre. Where a macro's pin edge lay a
# fraction of a gcell inside one, nearly all of that gcell was macro, and the pins could be reached
# only across the few tracks left at its edge: record buffer 1's clock and two data pins overflowed
# such an edge by one track. Each pin edge now stands just inside its macro's side of a gcell line,
# so the pins' gcell is at most the edge share below macro and the rest open rows. The gcell is 15
# Metal2 tracks of 0.48 um from the die's origin, the router's own grid; the global route checks it.
set ::cdp_gcell 7.2
set ::cdp_gcell_share 1.26

# Pin depth of a macro: the deepest signal pin shape from its edge
proc cdp_pin_depth {master} {
  set depth 0.0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set depth [expr {max($depth, ([$box yMax] - [$box yMin]) / double($::cdp_dbu))}]
      }
    }
  }
  if {$depth <= 0.0} {
    error "outline: [$master getName] has no signal pin shapes"
  }
  return $depth
}

# Share of the pins' gcell that the macro covers, for a macro at y with its pins up or down
proc cdp_pin_share {master y pins {pitch ""}} {
  if {$pitch eq ""} {
    set pitch $::cdp_gcell
  }
  set height [expr {[$master getHeight] / double($::cdp_dbu)}]
  set centre [expr {[cdp_pin_depth $master] / 2.0}]
  if {$pins eq "up"} {
    set edge [expr {$y + $height}]
    set cell [expr {floor(($edge - $centre) / $pitch + 1e-9)}]
    return [expr {$edge - $cell * $pitch}]
  }
  set cell [expr {floor(($y + $centre) / $pitch + 1e-9)}]
  return [expr {($cell + 1) * $pitch - $y}]
}

# Lowest (round up) or highest (round down) row-aligned y from the given one whose pins' gcell
# the macro covers by no more than the edge share
proc cdp_pin_edge_y {master y pins round} {
  set step [expr {$round eq "up" ? 0.42 : -0.42}]
  set y [cdp_snap_$round $y 0.42]
  for {set tries 0} {$tries < 40} {incr tries} {
    if {[cdp_pin_share $master $y $pins] <= $::cdp_gcell_share + 1e-6} {
      return $y
    }
    set y [expr {$y + $step}]
  }
  error "outline: no pin edge on the router's grid for [$master getName] near $y"
}

# Row-aligned x on the site grid from the given one, toward round (up or down), whose edge on side
# (east or west) covers no more than the edge share of the gcell column beyond the nearest line. A
# stack's side toward open rows then leaves whole gcell columns to the nets that run along it.
proc cdp_side_edge_x {master x side round} {
  set width [expr {[$master getWidth] / double($::cdp_dbu)}]
  set step [expr {$round eq "up" ? 0.48 : -0.48}]
  set x [cdp_snap_$round $x 0.48]
  for {set tries 0} {$tries < 40} {incr tries} {
    if {$side eq "east"} {
      set edge [expr {$x + $width}]
      set share [expr {$edge - floor($edge / $::cdp_gcell + 1e-9) * $::cdp_gcell}]
    } else {
      set share [expr {ceil($x / $::cdp_gcell - 1e-9) * $::cdp_gcell - $x}]
    }
    if {$share <= $::cdp_gcell_share + 1e-6} {
      return $x
    }
    set x [expr {$x + $step}]
  }
  error "outline: no $side edge on the router's grid for [$master getName] near $x"
}

proc cdp_pair_stack {} {
  set master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
  set width [expr {[$master getWidth] / double($::cdp_dbu)}]
  set height [expr {[$master getHeight] / double($::cdp_dbu)}]
  lassign $::cdp_core left low right high
  set x [cdp_snap_down [expr {$right - $::cdp_pair_mouth - $width}] 0.48]
  if {[info exists ::env(CDP_PAIR_SIDE_ON_GRID)]} {
    set x [cdp_side_edge_x $master $x west down]
  }
  set upper [cdp_pin_edge_y $master [expr {$high - $height}] down down]
  set lower [cdp_pin_edge_y $master [expr {$upper - $::cdp_facing - $height}] down down]
  if {$x - $::cdp_half < $::cdp_facing} {
    error "outline: the corridor west of the coincidence stack is [expr {$x - $::cdp_half}] um, under $::cdp_facing"
  }
  return [list $x $lower $upper]
}

# After global route: the router's grid is the one assumed above, and every macro's pins lie in a
# gcell that the macro covers by no more than the edge share
proc cdp_check_pin_edges {{pitch ""}} {
  if {$pitch eq ""} {
    set pitch $::cdp_gcell
  }
  set grid [$::cdp_block getGCellGrid]
  if {$grid eq "NULL"} {
    error "pin edges: the block has no gcell grid"
  }
  foreach axis {X Y} {
    set lines [$grid getGrid$axis]
    if {[llength $lines] < 2 || [lindex $lines 0] != 0 || [lindex $lines 1] != [cdp_um $pitch]} {
      error "pin edges: the router's $axis grid starts [lrange $lines 0 1], not 0 and $pitch um"
    }
  }
  set checked 0
  foreach inst [$::cdp_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} continue
    switch -- [$inst getOrient] {
      R0 { set pins down }
      MX { set pins up }
      default { error "pin edges: [$inst getName] stands [$inst getOrient], neither R0 nor MX" }
    }
    set y [expr {[[$inst getBBox] yMin] / double($::cdp_dbu)}]
    set share [cdp_pin_share $master $y $pins $pitch]
    if {$share > $::cdp_gcell_share + 1e-6} {
      error "pin edges: [$inst getName] covers [format %.2f $share] um of its pins' gcell, over $::cdp_gcell_share"
    }
    incr checked
  }
  puts "pin edges: $checked macros, each pin gcell covered by at most $::cdp_gcell_share um"
}

