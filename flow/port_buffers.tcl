# Buffers on ports that meet logic directly

# Find and buffer the ports
# The scan chains are stitched after the flow buffered the ports, so some scan ports reach a flop
# with no buffer between. Each gets a buffer beside its pin, which detailed placement legalizes.
set block [ord::get_db_block]
set db [ord::get_db]
set buffer [$db findMaster sg13g2_buf_2]
set core [$block getCoreArea]
set added 0

proc cdp_is_buffer {iterm} {
  return [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {$name in {clk pclk}} continue
  set cells [$net getITerms]
  if {[llength $cells] == 0} continue
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $cells] == 1 && [cdp_is_buffer [lindex $cells 0]]} continue
  } else {
    set drivers {}
    foreach iterm $cells {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {[llength $drivers] == 1 && [cdp_is_buffer [lindex $drivers 0]]} continue
  }

  # Place the buffer at the pin, inside the core
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer getHeight])}]
  set cell [odb::dbInst_create $block $buffer "port_buffer_$added"]
  set inner [odb::dbNet_create $block "port_buffer_net_$added"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED

  # Split the net at the buffer
  # The port stays on its own net, so no inner net keeps a port's name. An inner net named like
  # an output port read in the DEF as a second driver of that port.
  foreach iterm $cells {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $inner
  } else {
    [$cell findITerm A] connect $inner
    [$cell findITerm X] connect $net
  }
  puts "ports: buffer added at $name"
  incr added
}
puts "ports: $added buffers added"
