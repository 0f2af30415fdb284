# Memory clock pins ahead of the registers

# Read data leaves a macro 5.0 to 5.4 ns after its clock, so a memory clock pin must not arrive
# later than the register mean at either corner. A late pin moves to the input net of a buffer
# above it in the tree, where that net stays within the fanout limit of 8. Only plain buffers are
# climbed, never a clock gate or an inverter, and no pin moves onto the clock port's net or the root
# buffer's net.
set ::clock_tree_built 1
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}

proc memory_clock_offset {pin_name} {
  set offset -1.0e9
  foreach scene {slow fast} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin_name]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "memory clocks: no arrival at $pin_name"
    }
    set offset [expr {max($offset, $late - $::memory_clock_mean($scene))}]
  }
  return $offset
}

# Climb the tree for each late pin
# Each level up saves a buffer but may add wire, so every level is tried and the earliest kept. A
# moved pin loads the upper net and delays the registers below it, so the pass repeats.
set block [ord::get_db_block]
for {set pass 0} {$pass < 3} {incr pass} {
  set moved 0
  foreach scene {slow fast} {
    set ::memory_clock_mean($scene) [mean_clock_arrival clk $scene]
  }
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ni {A_CLK B_CLK}} continue
      set pin_name "[$inst getName]/$pin"
      set start_net [$iterm getNet]
      set best_net $start_net
      set best [memory_clock_offset $pin_name]
      set start_offset $best
      if {$best <= -0.010} continue

      # Try the input nets of the buffers above the pin
      set net $start_net
      for {set level 0} {$level < 4} {incr level} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]

        # Stop below the clock port, whose net no cell drives
        # A pin moved there hangs on the port's own wire: two record buffers at 16 lanes then read
        # 0.604 ns of clock slew at sign-off against their 0.595 ns limit.
        if {[llength [$net getBTerms]] > 0} break

        # Stop below the root buffer's net as well
        # That net runs from the root to the first branch buffers across the whole block, so a pin
        # hung there ends the tree's longest wire. At 16 lanes four memory clock pins moved onto it
        # and one read 0.411 ns of slew at sign-off's fast corner against its 0.38 ns limit (run 17).
        # Placement estimates put that slew near 1.9 ns, so the step cannot judge it by slew.
        set root ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set root [$other getInst] }
        }
        if {$root ne "" && [string match sg13g2_buf_* [[$root getMaster] getName]]} {
          set root_input [[$root findITerm A] getNet]
          if {$root_input ne "NULL" && [llength [$root_input getBTerms]] > 0} break
        }
        if {[llength [$net getITerms]] - 1 >= 8} continue
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        set offset [memory_clock_offset $pin_name]
        if {$offset < $best} {
          set best $offset
          set best_net $net
        }
      }

      # Keep the earliest net
      if {[$iterm getNet] ne $best_net} {
        $iterm disconnect
        $iterm connect $best_net
        estimate_parasitics -placement
      }
      if {$best_net ne $start_net} { incr moved }
      puts [format "memory clocks: %s on %s, %+.3f ns, was %+.3f ns on %s" $pin_name [$best_net getName] $best \
        $start_offset [$start_net getName]]
    }
  }
  puts "memory clocks: pass $pass, $moved pins moved"
  if {$moved == 0} break
}
