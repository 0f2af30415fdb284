# After global placement

source $::env(CDP_FLOW)/read_flops.tcl
source $::env(CDP_FLOW)/scan_stitch.tcl
