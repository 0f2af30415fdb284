# Sardoal-CDP sixteen-lane constraints

# Read the twelve-lane constraints
# Ports and clocks carry the same names at both lane counts, and no constraint names an instance.
# The layout flow reads a copy of this file in its results folder, so the twelve-lane file is
# found under the project root there.
set cdp_base [file join [file dirname [file normalize [info script]]] sardoal_cdp.sdc]
if {![file exists $cdp_base] && [info exists ::env(CDP_ROOT)]} {
  set cdp_base [file join $::env(CDP_ROOT) constraints sardoal_cdp.sdc]
}
source $cdp_base

# Hold margin of the revised clock budget
# The twelve-lane file sets 40 ps. The derivative is held to 60 ps at both corners, in every mode.
set_clock_uncertainty -hold 0.06 [all_clocks]

# Transition limit of the revised budget
set_max_transition 0.75 [current_design]
