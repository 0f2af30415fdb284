# Trigger outputs left without a budget

source [file join [file dirname [info script]] .. .. constraints sardoal_cdp.sdc]
unset_output_delay -clock clk [get_ports trig_vec*]
