# Parasitics of a routed revision

source [file join [file dirname [info script]] handoff_setup.tcl]
set out $::env(CDP_OUT)
cdp_read_def $::env(CDP_DEF)

# Extract once with the platform's rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::cdp_platform/IHP_rcx_patterns.rules
write_spef $out/${::cdp_top}_typ_1p20V_25C.spef

# Scale capacitance for the outer corners
# The platform's rules are nominal only. The slow corner takes 12% more capacitance and the fast one 12% less,
# as the sign-off timing does. Resistance stays nominal. Each factor applies to the extracted values.
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/${::cdp_top}_slow_1p08V_125C.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $out/${::cdp_top}_fast_1p32V_m40C.spef
