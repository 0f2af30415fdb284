# Constraints of one mode, resolved on the routed layout

source [file join [file dirname [info script]] handoff_setup.tcl]

# Load every corner with its parasitics
# The reference register is the one nearest the mean arrival at all three corners at once.
set corners [dict keys $::cdp_corners]
define_corners {*}$corners
foreach corner $corners {
  cdp_read_libraries $corner $corner
}
cdp_read_def $::env(CDP_DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(CDP_PARASITICS)/${::cdp_top}_$corner.spef
}

# Read the revision's constraints as sign-off does, from the project's root
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(CDP_MODE)
set here [pwd]
cd $::env(CDP_ROOT)
source $::env(CDP_SDC)
cd $here
set_propagated_clock [all_clocks]

# Write them with every helper call resolved
write_sdc -digits 4 $::env(CDP_OUT)
