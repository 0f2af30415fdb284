# Supply check

# Every supply pin on its net
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr open
    }
  }
}
if {$open > 0} {
  error "supply: $open supply pins unconnected"
}

# Every grid shape reaches the pins
check_power_grid -net VDD
check_power_grid -net VSS
