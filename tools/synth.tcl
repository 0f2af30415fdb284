# Synthesis script for gatesyn

# Arguments
lassign $argv top out_dir threads file_list
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sdc_file $::env(CDP_SDC)

# Libraries, slow corner first
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
set_thread_count $threads

# Cells the kit's flow bars
# Synthesis adds no clock gate of its own, because the RTL places every sg13g2_slgcp_1 it needs.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers as written
# Register merging is barred so that every register of the RTL keeps its own flop for the sign-off checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set sources {}
set list [open $file_list r]
foreach line [split [read $list] \n] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Margin for the layout
# Synthesis aims 5% beyond the layout's late derate, which leaves room for the wires it cannot see.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# Build
file mkdir $out_dir/stages
synthesize -effort high -stages $out_dir/stages

# Results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
