# Delay cells on the sampler words

set word_hold_target 0.15
set word_max_rounds 12
# Delay cells with their delay at the fast corner at a light load, from the kit's tables
set word_delay_cells {
  sg13g2_dlygate4sd3_1 0.25
  sg13g2_dlygate4sd2_1 0.12
  sg13g2_dlygate4sd1_1 0.08
}

proc word_hold_slack {pin scene} {
  with_output_to_variable text [list report_checks -path_delay min -to $pin -scene $scene -format end -digits 4]
  foreach line [split $text "\n"] {
    if {[regexp {^\S+/D\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> required actual slack]} {
      return $slack
    }
  }
  error "word delays: no hold path to [get_full_name $pin] at $scene"
}

# Find each word bit's pin register
# Port, then the port buffer, then one load: the D pin of a pin register.
set block [ord::get_db_block]
set word_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^smp_word\[(\d+)\]$} $name -> bit]} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    error "word delays: $name reaches [llength $loads] pins, not one port buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "word delays: $name enters [[$buffer getMaster] getName] [$buffer getName], not a buffer"
  }
  # Follow any buffers or inverter pairs that the setup repair put between the port buffer and the register
  set inner [[$buffer findITerm X] getNet]
  set inversions 0
  for {set hops 0} {$hops < 6} {incr hops} {
    set registers {}
    foreach iterm [$inner getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend registers $iterm
    }
    if {[llength $registers] != 1} {
      error "word delays: $name drives [llength $registers] pins behind its buffer, not one pin register"
    }
    set iterm [lindex $registers 0]
    set register [$iterm getInst]
    set master [[$register getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set inner [[$register findITerm X] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inner [[$register findITerm Y] getNet]
      incr inversions
    } else {
      break
    }
  }
  if {[[$iterm getMTerm] getName] ne "D" || ![string match *pin_q* [$register getName]] || $inversions % 2} {
    error "word delays: $name reaches [$register getName]/[[$iterm getMTerm] getName], not a pin register's D"
  }
  dict set word_pins $bit [list [$register getName] [$register getLocation] [$register getOrient]]
}
if {[dict size $word_pins] == 0 || [dict size $word_pins] % 16 != 0} {
  error "word delays: [dict size $word_pins] word bits with a pin register, not whole lanes"
}

# Add cells until every bit meets the target at both corners
# The words change at the clock edge on the clk pin, and the pin registers capture them behind
# the block's own insertion delay, through each lane's clock gate. Each round adds one cell
# beside the register of every bit still short. Delay cells gain least on the tree at the fast
# corner, so the fast need picks the cell, and the cells are named hold_word* so that they count
# in the hold share.
set word_added 0
set word_cells {}
for {set round 0} {$round < $word_max_rounds} {incr round} {
  set short 0
  dict for {bit entry} $word_pins {
    lassign $entry register location
    set pin [get_pins "$register/D"]
    set fast_need [expr {$word_hold_target - [word_hold_slack $pin fast]}]
    set slow_need [expr {$word_hold_target - [word_hold_slack $pin slow]}]
    if {$fast_need <= 0 && $slow_need <= 0} continue
    incr short
    # The largest cell whose fast delay stays within the need plus half its own delay
    set need [expr {max($fast_need, $slow_need / 2.2)}]
    set master [lindex $word_delay_cells end-1]
    foreach {cell delay} $word_delay_cells {
      if {$delay <= $need + $delay / 2} { set master $cell; break }
    }
    lassign $location x y
    set dbu [$block getDbUnitsPerMicron]
    set cell [insert_buffer -buffer_cell $master -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name "hold_word${bit}_" -net_name "hold_word${bit}_net"]
    lappend word_cells $cell
    incr word_added
  }
  puts "word delays: round $round, $short bits short of $word_hold_target ns"
  if {$short == 0} break
  estimate_parasitics -placement
}
if {$short != 0} {
  error "word delays: $short bits still short after $word_max_rounds rounds"
}

# Legalize next to the registers and report
detailed_placement
estimate_parasitics -placement
set worst_fast 1.0e9
set worst_slow 1.0e9
dict for {bit entry} $word_pins {
  set pin [get_pins "[lindex $entry 0]/D"]
  set worst_fast [expr {min($worst_fast, [word_hold_slack $pin fast])}]
  set worst_slow [expr {min($worst_slow, [word_hold_slack $pin slow])}]
}
puts [format "word delays: %d cells on %d bits, worst hold %.3f ns fast, %.3f ns slow" \
  $word_added [dict size $word_pins] $worst_fast $worst_slow]
