# Scan chains

source $::env(CDP_FLOW)/outline.tcl

set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set core_chains 7
set stripe [cdp_um 40.0]

proc cdp_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc cdp_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc cdp_clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [cdp_driver $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Remove a constant driver that no longer has loads
proc cdp_drop_unused {net} {
  if {[cdp_loads $net] > 0} return
  set driver [cdp_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input ne "NULL"} { cdp_drop_unused $input }
    } elseif {[string match sg13g2_tie* $master]} {
      odb::dbInst_destroy $inst
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
}

# Drive a scan output port from the last flop of its chain
proc cdp_drive_port {name q_net} {
  set bterm [$::cdp_block findBTerm $name]
  set net [$bterm getNet]
  set driver [cdp_driver $net]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $q_net
    if {$old ne "NULL"} { cdp_drop_unused $old }
    return
  }
  $bterm disconnect
  $bterm connect $q_net
  cdp_drop_unused $net
}

proc cdp_q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::cdp_block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Sort the scan flops by domain
set domains {clk {} pclk {}}
foreach inst [$::cdp_block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  if {[regexp {(^|\.)u_(rst_)?sync_} [$inst getName]]} {
    error "scan: synchronizer flop [$inst getName] has a scan twin"
  }
  set root [cdp_clock_root [$inst findITerm CLK]]
  if {$root ni {clk pclk}} {
    error "scan: clock of [$inst getName] does not trace back to clk or pclk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list [expr {$y / $stripe}] $x $inst]
}

# Order by location
# Flops go in stripes of 40 um from south to north, alternating west and east, so neighbours in a chain are close.
proc cdp_serpentine {entries} {
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
    dict lappend rows [lindex $entry 0] $entry
  }
  foreach row [lsort -integer [dict keys $rows]] {
    set members [dict get $rows $row]
    if {$row % 2} { set members [lreverse $members] }
    foreach entry $members { lappend ordered [lindex $entry 2] }
  }
  return $ordered
}

set core [cdp_serpentine [dict get $domains clk]]
set apb [cdp_serpentine [dict get $domains pclk]]
if {[llength $core] < $core_chains || [llength $apb] == 0} {
  error "scan: [llength $core] clk flops and [llength $apb] pclk flops are too few for the chains"
}

# Cut the clk flops into chains 0 to 6 and keep the pclk flops as chain 7
set chains {}
set size [expr {int(ceil(double([llength $core]) / $core_chains))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [lrange $core [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
}
lappend chains $apb

# Stitch
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach members $chains {
  set previous [[$::cdp_block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [cdp_q_net $inst]
    puts $report "$chain [$inst getName]"
  }
  cdp_drive_port "scan_out\[$chain\]" $previous
  puts "scan: chain $chain holds [llength $members] flops"
  incr chain
}
close $report
