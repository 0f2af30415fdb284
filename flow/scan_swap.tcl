# Scan flops

source $::env(CDP_FLOW)/outline.tcl

# Scan twin of each flop of the kit
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set db [ord::get_db]
set scan_en [[$::cdp_block findBTerm scan_en] getNet]

# Swap every flop but the synchronizer stages
# Synchronizer flops stay plain, so no scan mux sits between their stages.
set swapped 0
set kept 0
foreach inst [$::cdp_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} continue
  set name [$inst getName]
  if {[regexp {(^|\.)u_(rst_)?sync_} $name]} {
    incr kept
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $::cdp_block [$db findMaster [dict get $twins $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en
  incr swapped
}
if {$swapped == 0} {
  error "scan: no flop to swap"
}
puts "scan: $swapped flops swapped, $kept synchronizer flops kept plain"
