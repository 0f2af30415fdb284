# Before global placement, sixteen lanes

source $::env(CDP_FLOW)/pre_global_place.tcl
source $::env(CDP_FLOW)/reset_root.tcl
