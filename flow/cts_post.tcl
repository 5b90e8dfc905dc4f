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

# Find the nets of the ungated tree, with the places of their pins
set tree_nets {}
foreach net [$block getNets] {
  if {$net eq $clock_port_net} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {![ungated $net $clock_port_net]} continue
  set places {}
  foreach iterm [$net getITerms] {
    lappend places [[$iterm getInst] getLocation]
  }
  lappend tree_nets [list $net $places]
}
if {[llength $tree_nets] == 0} {
  error "cts_post: no net of the ungated clk tree found"
}
puts "cts_post: [llength $tree_nets] nets on the ungated clk tree"

# Give each SRAM a clock buffer beside its pins, fed from the nearest net of the ungated tree
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set sram_pins [dict create]
foreach pin $::sram_clock_pins {
  lassign $pin name pin_name
  dict lappend sram_pins $name $pin_name
}
dict for {name pin_names} $sram_pins {
  set inst [$block findInst $name]
  set box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance -1
  foreach tree_net $tree_nets {
    lassign $tree_net net places
    foreach place $places {
      lassign $place x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
  set clock_net [odb::dbNet_create $block "${name}_clock"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $clock_net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $clock_net
  }

  # Put the buffer in the channel beside the pins, the macro's west or east edge
  set macro_box [$inst getBBox]
  if {abs($px - [$macro_box xMin]) < abs($px - [$macro_box xMax])} {
    set bx [expr {$px - 2 * $dbu}]
  } else {
    set bx [expr {$px + $dbu}]
  }
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  puts [format "cts_post: %s clocked through %s from %s, %.1f um away" $name [$buffer getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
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
# Free the kit's hold delay cells, which the platform bars with the other weak cells: one of them does
# the work of several BUFx2.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
