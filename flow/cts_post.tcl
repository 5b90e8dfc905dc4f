# Clock tree completion and repair

set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Whether a clock net reaches the clk port through buffers and inverters only
proc ungated {net port_net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $port_net} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
  }
  return 0
}

# Find the leaf nets of the ungated tree: nets that drive register clock pins
set leaves {}
foreach net [$block getNets] {
  if {$net eq $clock_port_net} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {![ungated $net $clock_port_net]} continue
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net $x $y]
}
if {[llength $leaves] == 0} {
  error "cts_post: no leaf net of the clk tree found"
}
puts "cts_post: [llength $leaves] leaf nets on the ungated clk tree"

# Hang each SRAM clock pin on the nearest leaf net
foreach pin $::sram_clock_pins {
  lassign $pin name pin_name
  set iterm [[$block findInst $name] findITerm $pin_name]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance -1
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts_post: %s/%s on %s, %.1f um from its driver" $name $pin_name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Read the constraints again against the built tree, so that the port budgets count from the mean
# clock arrival
set ::clock_tree_built 1
source $::env(SIOV_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
