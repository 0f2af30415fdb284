# Sardoal-CDP production stepping constraints

# Read the base constraints
source [file join [file dirname [file normalize [info script]]] .. constraints sardoal_cdp.sdc]

# Hold margin of the revised clock budget
# The base file sets 40 ps. The revised budget asks for 60 ps at both corners, in every mode.
set_clock_uncertainty -hold 0.06 [all_clocks]

# Transition limit of the revised budget
set_max_transition 0.75 [current_design]
