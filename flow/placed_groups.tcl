# Placed timing by path group

source $::env(CDP_FLOW)/load_placed.tcl
read_sdc $::env(CDP_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set core [expr {[info exists ::env(CDP_CORE_PATH)] ? $::env(CDP_CORE_PATH) : ""}]

# Worst setup path of a group at the slow corner
proc cdp_group {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "placed groups: no path for $label"
  }
  # One path comes from each path group, recovery checks among them, so take the worst
  set path [lindex $paths 0]
  foreach other $paths {
    if {[get_property $other slack] < [get_property $path slack]} {
      set path $other
    }
  }
  puts [format "placed group: %-34s %7.3f ns  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Groups of the plan
set lanes [expr {[llength [get_ports smp_word*]] / 16}]
set registers [all_registers -cells]
foreach lane [list 0 [expr {$lanes / 2 - 1}] [expr {$lanes / 2}] [expr {$lanes - 1}]] {
  cdp_group "compare, from lane $lane" -from [get_cells "${core}g_lane\\\[$lane\\\].*"] \
    -to [get_cells "${core}u_matrix.* ${core}u_validate.*"]
}
cdp_group "compare stage, any lane" -to [get_cells "${core}u_validate.*"]
cdp_group "merger" -to [get_cells "${core}u_merge.*"]
cdp_group "pair queue" -to [get_cells "${core}u_pair_queue.*"]
cdp_group "histogram" -to [get_cells "${core}u_hist.*"]
cdp_group "memory reads" -from [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
cdp_group "core reset release" -from [get_cells "${core}u_rst_sync_core.stage2_q*"]
cdp_group "whole block" -from $registers
