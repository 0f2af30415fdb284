# Hand-off constraints in a plain timing session

source [file join [file dirname [info script]] .. flow handoff_setup.tcl]

# Refuse anything from the sign-off installation
# The hand-off constraints must read where the sign-off command is not installed.
rename source cdp_source
proc source {file args} {
  if {[string match /opt/signoff* [file normalize $file]]} {
    error "plain constraints: $file belongs to the sign-off installation"
  }
  uplevel 1 [list cdp_source $file {*}$args]
}

# Read the netlist at the typical corner
cdp_read_libraries typ_1p20V_25C
read_verilog $::env(CDP_NETLIST)
link_design $::cdp_top

# Read the constraints
read_sdc $::env(CDP_SDC)
puts "plain constraints: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs and [llength [all_outputs]] outputs read"
