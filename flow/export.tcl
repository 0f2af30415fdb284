# Placed design exports

source $::env(CDP_FLOW)/load_placed.tcl
set out $::env(CDP_OUT)
read_sdc $::env(CDP_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Layout and netlist
write_def $out/placed.def
write_verilog $out/placed.v

# Timing at the slow corner
report_worst_slack -max -digits 3 > $out/placed_wns.txt
report_tns -max -digits 3 >> $out/placed_wns.txt
report_worst_slack -min -digits 3 >> $out/placed_wns.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout} -format full -digits 3 > $out/placed_paths.txt
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 3 > $out/placed_ends.txt
report_checks -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -format end -digits 3 > $out/placed_hold.txt

# Memory read paths
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
report_checks -scenes slow -path_delay max -from $memories -group_path_count 12 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 3 > $out/placed_memory_reads.txt
