# Scan chain 3 with its eleventh flop bypassed

set block [ord::get_db_block]

# Return the scan flop whose SI is on a net
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  error "drop_flop: no SI on [$net getName]"
}

# Walk from the port buffer of scan_in[3] to the eleventh flop
set port_net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set flop [next_flop [[[$iterm getInst] findITerm Y] getNet]]
  }
}
for {set position 0} {$position < 10} {incr position} {
  set flop [next_flop [[$flop findITerm QN] getNet]]
}

# Feed the next flop from the SI net of this one
set successor [next_flop [[$flop findITerm QN] getNet]]
set si_net [[$flop findITerm SI] getNet]
[$successor findITerm SI] disconnect
[$successor findITerm SI] connect $si_net
puts "drop_flop: [$flop getName] bypassed, [$successor getName] now follows its predecessor"
