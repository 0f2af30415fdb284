# Read flops beside the memories

source $::env(CDP_FLOW)/outline.tcl

# Depth into the channel past the halo
# Read data leaves a memory late in the cycle, so each flop that takes it moves
# in front of its data pin, just past the halo, with the buffers that global
# placement put on the way, and legalization keeps them there.
set halo 40.0
set inset 15.0

# Flops behind a data pin, and the buffers and inverters on the way
proc cdp_read_loads {iterm} {
  set flops {}
  set chain {}
  set pending [list [$iterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*dfrbp* $master] && [[$load getMTerm] getName] eq "D"} {
        lappend flops $inst
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend chain $inst
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend chain $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $flops $chain]
}

set moved 0
foreach macro [$::cdp_block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} continue
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set y [expr {[$box yMax] + [cdp_um [expr {$halo + $inset}]]}]
  } else {
    set y [expr {[$box yMin] - [cdp_um [expr {$halo + $inset}]]}]
  }
  set count 0
  foreach iterm [$macro getITerms] {
    if {![string match *_DOUT* [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lassign [cdp_read_loads $iterm] flops chain
    if {![llength $flops]} continue
    foreach inst [concat $chain $flops] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr count [llength $flops]
  }
  if {$count} {
    puts "read flops: $count of [$macro getName] moved in front of its pins"
  }
  incr moved $count
}
if {$moved == 0} {
  error "read flops: no memory read flop found"
}
