# ECO timing figures

# Read the sign-off parasitics of each corner
# These are the sign-off's own extraction of the base at its slow and fast RC, so the figures and
# repairs of the ECO start from the slews and delays that sign-off judges.
proc cdp_eco_parasitics {folder} {
  foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    set spef $folder/$name.spef
    if {![file exists $spef]} {
      error "eco: no sign-off parasitics $spef"
    }
    read_spef -corner $corner $spef
  }
}

# Extract the routed wires with the flow's rules and time with them
proc cdp_eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Read constraints on the extracted tree
# The port budgets count from the registers' mean clock arrival, which the constraints
# compute as they are read, so they are read after extraction.
proc cdp_eco_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Print the figures of one state of the layout
# Hold counts the endpoints under +20 ps at each corner, and transition counts the nets
# whose pins break the SDC's limit.
proc cdp_eco_figures {label out_file} {
  set lines {}

  # Setup and hold at each corner
  foreach scene {slow fast} {
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        error "eco figures: no $check path at the $scene corner"
      }
      lappend lines [format "%s %s %s worst slack: %.3f" $label $scene $check $worst]
    }
    set ends [find_timing_paths -path_delay min -scenes $scene -slack_max 0.02 \
      -group_path_count 100000 -endpoint_path_count 1]
    lappend lines "$label $scene hold endpoints under 0.020: [llength $ends]"

    # Hold of the sampler words at their pin registers
    set worst ""
    foreach end [find_timing_paths -path_delay min -from [get_ports smp_word*] -scenes $scene \
      -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      error "eco figures: no smp_word hold path at the $scene corner"
    }
    lappend lines [format "%s %s smp_word hold worst slack: %.3f" $label $scene $worst]
  }

  # Transition against the SDC's limit
  with_output_to_variable text {report_check_types -violators -max_slew -digits 3}
  set nets {}
  set worst 0.0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      continue
    }
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports -quiet $pin]
    }
    if {$object eq ""} {
      error "eco figures: no pin or port $pin in the slew report"
    }
    set net [get_full_name [get_nets -of_objects $object]]
    dict set nets $net 1
    set worst [expr {max($worst, $slew)}]
  }
  lappend lines "$label nets over the transition limit: [dict size $nets]"
  lappend lines [format "%s worst transition over the limit: %.3f" $label $worst]
  with_output_to_variable text {report_check_types -max_slew -digits 3}
  lappend lines "$label transition check\n[string trim $text]"

  # Write them
  set channel [open $out_file a]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
}
