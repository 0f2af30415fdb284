# Global route segments for the congestion map

read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(FASTROUTE_TCL)
source $::env(CDP_FLOW)/pre_global_route.tcl
global_route -congestion_iterations 30 -congestion_report_file $::env(CDP_OUT).congestion.rpt
write_global_route_segments $::env(CDP_OUT)
