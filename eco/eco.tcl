# Production stepping ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(CDP_ROOT)/eco/eco_figures.tcl
set out $::env(CDP_ECO_OUT)
set figures $out/eco_figures.txt
file delete -force $figures

# Read the routed base
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CDP_ECO_BASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Time the base against its own constraints, then against the revised ones
cdp_eco_parasitics $::env(CDP_ECO_PARASITICS)
cdp_eco_constraints $::env(CDP_SDC)
cdp_eco_figures "base, 40 ps" $figures
cdp_eco_constraints $::env(CDP_ECO_SDC)
cdp_eco_figures "base, 60 ps" $figures

# Note every instance of the base
set base_master [dict create]
set base_place [dict create]
foreach inst [$block getInsts] {
  dict set base_master [$inst getName] [[$inst getMaster] getName]
  dict set base_place [$inst getName] [$inst getLocation]
}

# Hold the clock tree
# Clock nets and the cells that drive them stay as the base has them.
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
  incr held
}
puts "eco: $held clock nets held"

# Take the fill out and open the global route
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Repair transition, then hold
# Only what misses the revised limits on the sign-off parasitics is repaired. The small margins
# cover the nets that the ECO routes again, whose wires are estimated until then.
repair_design -slew_margin 5 -cap_margin 5 -verbose
repair_timing -hold -hold_margin 0.01 -setup_margin 0.0 -verbose

# Sort the instances
# The repair may also move a cell that it resizes. Each resized cell starts its legalization from
# its place in the base, and the unchanged cells stay where they are.
set touched {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_master $name]} {
    lappend touched $inst
  } elseif {[dict get $base_master $name] ne [[$inst getMaster] getName]} {
    lappend touched $inst
    lappend resized $inst
    $inst setLocation {*}[dict get $base_place $name]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $touched] instances added or resized, [llength $resized] of them resized"

# Legalize the new and resized cells around the unchanged ones
detailed_placement -max_displacement {7 7}

# Take back resizes that found no room
# The legalizer exceeds its limit where a larger cell has no room near its place. Such a cell goes
# back to its base size and place, which were legal, so that no instance moves 10 um or more.
set limit [expr {7 * [$block getDbUnitsPerMicron]}]
set reverted {}
foreach inst $resized {
  lassign [dict get $base_place [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  if {abs($new_x - $x) > $limit || abs($new_y - $y) > $limit} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $base_master [$inst getName]]]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend reverted [$inst getName]
  }
}
puts "eco: [llength $reverted] resizes taken back: [join $reverted {, }]"
if {[llength $reverted]} {
  detailed_placement -max_displacement {7 7}
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Find the nets whose pins were added, resized or moved
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_place $name] && [dict get $base_master $name] eq [[$inst getMaster] getName] \
    && [dict get $base_place $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
puts "eco: [dict size $nets] nets to route again"

# Take their wires off and route them again
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# Repair antennas on the new wires
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the ECO on the flow's own extraction, a first look before sign-off extracts it again
cdp_eco_extract $out/eco.spef
cdp_eco_constraints $::env(CDP_ECO_SDC)
cdp_eco_figures "eco, 60 ps, flow extraction" $figures

# Write the database for the final stage
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
