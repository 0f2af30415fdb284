# Constraint that names no port

source [file join [file dirname [info script]] .. .. constraints sardoal_cdp.sdc]
set_false_path -from [get_ports smp_lane_word*]
