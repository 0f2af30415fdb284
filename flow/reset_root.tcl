# Core reset synchronizer at the centre of the L

source $::env(CDP_FLOW)/outline.tcl

# Find the synchronizer's flops and the test-mode mux behind them
set sync_path "$::cdp_core_path\u_rst_sync_core."
set root_cells {}
foreach stage {stage1_q stage2_q} {
  set found {}
  foreach inst [$::cdp_block getInsts] {
    if {[string match "$sync_path$stage*" [$inst getName]] && [string match sg13g2_*dfrbp* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "reset root: [llength $found] flops named $sync_path$stage, not one"
  }
  lappend root_cells [lindex $found 0]
}
set muxes {}
foreach iterm [[[[lindex $root_cells 1] findITerm Q] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} { lappend muxes $inst }
}
if {[llength $muxes] != 1} {
  error "reset root: $sync_path\stage2_q feeds [llength $muxes] muxes, not the one test-mode mux"
}
lappend root_cells [lindex $muxes 0]

# Centre of the L core
# The reset pins spread over the whole L in proportion to its area, so the tree that the
# fanout repair grows from here reaches the far SRAM counters across half the block's span.
lassign $::cdp_core left low right high
set notch [expr {$::cdp_half + $::cdp_band}]
set full [expr {($right - $left) * ($high - $low)}]
set cut [expr {($notch - $left) * ($notch - $low)}]
set x [expr {(($right + $left) / 2.0 * $full - ($notch + $left) / 2.0 * $cut) / ($full - $cut)}]
set y [expr {(($high + $low) / 2.0 * $full - ($notch + $low) / 2.0 * $cut) / ($full - $cut)}]

# Fix them there through global placement, on the row grid
set x [cdp_snap $x 0.48]
set y [cdp_snap $y 3.78]
set ::cdp_reset_root $root_cells
foreach inst $root_cells {
  $inst setLocation [cdp_um $x] [cdp_um $y]
  $inst setPlacementStatus FIRM
  set x [expr {$x + 4.8}]
}
puts [format "reset root: %s held at (%.1f, %.1f) um" [join [lmap inst $root_cells {$inst getName}] ", "] \
  [expr {$x - 4.8 * [llength $root_cells]}] $y]
