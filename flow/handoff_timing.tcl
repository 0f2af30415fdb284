# Timing view of one corner

source [file join [file dirname [info script]] handoff_setup.tcl]
set corner $::env(CDP_CORNER)

# Only this corner is loaded
# With several corners in one session, the fast view would take the slow corner's clock-to-output.
cdp_read_libraries $corner
read_db $::env(CDP_ODB)
cdp_check_macros
read_spef $::env(CDP_SPEF)

# Constraints without driving cells
# A driving cell on the clock port would go into every arc of the model.
read_sdc $::env(CDP_SDC)
set_propagated_clock [all_clocks]

# Leave source latency to the chip's tree
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${::cdp_top}_$corner -cell_name $::cdp_top $::env(CDP_OUT)
