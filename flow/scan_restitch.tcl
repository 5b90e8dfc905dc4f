# Scan chains by clock leaf

source [file join [file dirname [info script]] scan_trace.tcl]

proc restitch_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Scan inputs and scan_out ports behind a net, through buffers. The buffers passed are added to the
# array named by visited, so that those left without loads can be removed later.
proc restitch_next_stage {net visited} {
  upvar 1 $visited seen
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[restitch_is_buffer $inst] && ![info exists seen([$inst getName])]} {
        set seen([$inst getName]) $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

proc restitch_pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Length, different-leaf neighbours and Manhattan shift wire of each chain
proc restitch_report {label chains leaf_of dbu} {
  set total_length 0
  set total_breaks 0
  set lengths {}
  foreach chain $chains {
    lassign $chain index clock members head tail
    set breaks 0
    set wire 0
    lassign [restitch_pin_xy [net_driver $head]] x y
    foreach inst $members {
      lassign [restitch_pin_xy [$inst findITerm SI]] next_x next_y
      incr wire [expr {abs($next_x - $x) + abs($next_y - $y)}]
      lassign [restitch_pin_xy [$inst findITerm QN]] x y
    }
    lassign [restitch_pin_xy $tail] next_x next_y
    incr wire [expr {abs($next_x - $x) + abs($next_y - $y)}]
    for {set i 1} {$i < [llength $members]} {incr i} {
      if {[dict get $leaf_of [lindex $members $i-1]] ne [dict get $leaf_of [lindex $members $i]]} {
        incr breaks
      }
    }
    puts [format "scan_restitch: %-6s chain %2d %-7s %4d flops, %4d neighbour pairs on different leaves, %7.1f um" \
      $label $index $clock [llength $members] $breaks [expr {$wire / double($dbu)}]]
    lappend lengths [llength $members]
    incr total_breaks $breaks
    incr total_length $wire
  }
  puts [format "scan_restitch: %-6s %d chains, lengths %d to %d, %d neighbour pairs on different leaves, shift wire %.1f um" \
    $label [llength $chains] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $total_breaks \
    [expr {$total_length / double($dbu)}]]
}

proc restitch_cost {from to penalty} {
  lassign $from from_x from_y from_leaf
  lassign $to to_x to_y to_leaf
  return [expr {abs($from_x - $to_x) + abs($from_y - $to_y) + ($from_leaf eq $to_leaf ? 0 : $penalty)}]
}

# Order flops from one point to another for the least wire, where each change of leaf driver counts
# as penalty more wire. A nearest-neighbour walk is improved by 2-opt over each flop's ten cheapest
# neighbours.
proc restitch_order {flops start end penalty} {
  set nodes [lmap flop $flops {
    lassign $flop inst x y leaf
    list $x $y $leaf $inst
  }]

  # Walk to the cheapest flop left
  set path [list [list {*}$start "" ""]]
  lassign $start x y
  set leaf ""
  set left $nodes
  while {[llength $left]} {
    set best 0
    set best_cost -1
    set index 0
    foreach node $left {
      lassign $node node_x node_y node_leaf
      set cost [expr {abs($node_x - $x) + abs($node_y - $y) + ($node_leaf eq $leaf ? 0 : $penalty)}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    lassign [lindex $left $best] x y leaf
    lappend path [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  lappend path [list {*}$end "" ""]

  # List the ten cheapest neighbours of every flop among the 300 nearest in y
  set by_y [lsort -integer -index 1 $nodes]
  set index 0
  foreach node $by_y {
    lassign $node x y leaf inst
    set costs {}
    foreach other [lrange $by_y [expr {max($index - 150, 0)}] [expr {$index + 150}]] {
      lassign $other other_x other_y other_leaf other_inst
      if {$other_inst ne $inst} {
        lappend costs [list [expr {abs($other_x - $x) + abs($other_y - $y) + ($other_leaf eq $leaf ? 0 : $penalty)}] $other_inst]
      }
    }
    set near($inst) [lmap entry [lrange [lsort -integer -index 0 $costs] 0 9] {lindex $entry 1}]
    incr index
  }

  # Reverse a stretch whenever that joins a flop to a near neighbour at a lower cost
  set count [llength $path]
  set index 0
  foreach node $path {
    set position([lindex $node 3]) $index
    incr index
  }
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count - 1} {incr i} {
      foreach other $near([lindex $path $i 3]) {
        set j $position($other)
        set low [expr {min($i, $j)}]
        set high [expr {max($i, $j)}]
        set moved 0
        foreach {u v} [list $low $high [expr {$low - 1}] [expr {$high - 1}]] {
          if {$u < 0 || $v > $count - 2 || $v <= $u} continue
          set before_u [lindex $path $u]
          set after_u [lindex $path $u+1]
          set before_v [lindex $path $v]
          set after_v [lindex $path $v+1]
          set gain [expr {[restitch_cost $before_u $after_u $penalty] + [restitch_cost $before_v $after_v $penalty] \
            - [restitch_cost $before_u $before_v $penalty] - [restitch_cost $after_u $after_v $penalty]}]
          if {$gain > 0} {
            set path [lreplace $path $u+1 $v {*}[lreverse [lrange $path $u+1 $v]]]
            for {set k [expr {$u + 1}]} {$k <= $v} {incr k} {
              set position([lindex $path $k 3]) $k
            }
            set improved 1
            set moved 1
            break
          }
        }
        if {$moved} break
      }
    }
  }
  return [lmap node [lrange $path 1 end-1] {
    lassign $node x y leaf inst
    list $inst $x $y $leaf
  }]
}

# Read a database when run on its own: SCAN_RESTITCH_ODB in, SCAN_RESTITCH_OUT out, and the chain
# order in RESULTS_DIR as in the flow.
set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
  read_db $::env(SCAN_RESTITCH_ODB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find every register's clock and every scan flop's leaf driver
# Spare flops are left out: they stay off the chains, with SE, SI and D tied low.
set domain_of [dict create]
set leaf_of [dict create]
set port_of [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set clock_net [$clock_pin getNet]
  if {![dict exists $port_of $clock_net]} {
    dict set port_of $clock_net [clock_port $clock_pin]
  }
  dict set domain_of $inst [dict get $port_of $clock_net]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set driver [net_driver [$clock_pin getNet]]
  if {$driver ne "NULL"} {
    dict set leaf_of $inst [[$driver getInst] getName]
  } else {
    dict set leaf_of $inst [dict get $domain_of $inst]
  }
}

# Find the first stages of synchronizers
set first_stages [dict create]
dict for {inst leaf} $leaf_of {
  set source [register_source [[$inst findITerm D] getNet]]
  if {$source ne "NULL" && [dict get $domain_of $source] ne [dict get $domain_of $inst]} {
    dict set first_stages $inst 1
  }
}

# Trace the chains from scan_in to scan_out
array set shift_cells {}
set chains {}
for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set targets [restitch_next_stage [$port getNet] port_cells]
  set members {}
  while {[llength $targets] == 1 && [string match *dbITerm* [lindex $targets 0]]} {
    set inst [[lindex $targets 0] getInst]
    if {![llength $members]} {
      set head [[lindex $targets 0] getNet]
    }
    if {[llength $members] > [dict size $leaf_of]} {
      error "scan_restitch: chain $index loops"
    }
    lappend members $inst
    set targets [restitch_next_stage [[$inst findITerm QN] getNet] shift_cells]
  }
  if {![llength $members] || [llength $targets] != 1 || [[lindex $targets 0] getName] ne "scan_out\[$index\]"} {
    error "scan_restitch: chain $index does not end at scan_out\[$index\] after [llength $members] flops"
  }
  set clocks [lsort -unique [lmap inst $members {dict get $domain_of $inst}]]
  if {[llength $clocks] != 1} {
    error "scan_restitch: chain $index has flops of $clocks"
  }

  # Keep the buffers that serve scan_out alone, and move only the first of them later.
  set out_net [[lindex $targets 0] getNet]
  set driver [net_driver $out_net]
  if {$driver eq "NULL" || ![restitch_is_buffer [$driver getInst]]} {
    error "scan_restitch: scan_out\[$index\] is not driven by a buffer"
  }
  set tail [[$driver getInst] findITerm A]
  while {[llength [[$tail getNet] getITerms]] == 2} {
    set previous [net_driver [$tail getNet]]
    if {$previous eq "NULL" || ![restitch_is_buffer [$previous getInst]]} break
    set tail [[$previous getInst] findITerm A]
  }
  lappend chains [list $index $clocks $members $head $tail]
}
set chained [tcl::mathop::+ {*}[lmap chain $chains {llength [lindex $chain 2]}]]
if {$chained != [dict size $leaf_of]} {
  error "scan_restitch: $chained of [dict size $leaf_of] scan flops on the chains"
}
restitch_report before $chains $leaf_of $dbu

# Gather each clock's flops and chains
set pools [dict create]
set slots [dict create]
foreach chain $chains {
  lassign $chain index clock members
  dict lappend slots $clock $chain
  foreach inst $members {
    set box [$inst getBBox]
    dict lappend pools $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] [dict get $leaf_of $inst]]
  }
}

# Order each clock's leaf groups by the x of their centre and cut the sequence into stripes of
# equal length, one a chain. Only a group at a cut is shared between two chains.
set ordered {}
dict for {clock flops} $pools {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set keyed {}
  dict for {leaf members} $groups {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 1]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] [lsort -integer -index 1 $members]]
  }
  set sequence [concat {*}[lmap group [lsort -integer -index 0 $keyed] {lindex $group 1}]]
  set clock_chains [dict get $slots $clock]
  set stripes [llength $clock_chains]
  set total [llength $sequence]

  # Order each stripe from its scan_in to its scan_out, counting a change of leaf driver as 5 um of
  # wire. On a tree with leaf buffers this left 2,544 of 14,410 neighbour pairs on different leaves for
  # 28% more shift wire than the placement order. 3 um left 3,691 for 14% more, and 8 um left 1,929
  # for 40% more.
  puts "scan_restitch: ordering the $total flops on $clock"
  set penalty [expr {5 * $dbu}]
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    lassign [lindex $clock_chains $stripe] index clock old_members head tail
    set stripe_flops [lrange $sequence [expr {$stripe * $total / $stripes}] [expr {($stripe + 1) * $total / $stripes - 1}]]
    set start [restitch_pin_xy [net_driver $head]]
    set walk [restitch_order $stripe_flops $start [restitch_pin_xy $tail] $penalty]
    set members [lmap flop $walk {lindex $flop 0}]

    # End no chain on a synchronizer's first stage: bring the last other flop of the final leaf to the
    # end, or failing that the last other flop of the chain.
    if {[dict exists $first_stages [lindex $members end]]} {
      set final_leaf [dict get $leaf_of [lindex $members end]]
      set last -1
      for {set i [expr {[llength $members] - 1}]} {$i >= 0} {incr i -1} {
        set inst [lindex $members $i]
        if {![dict exists $first_stages $inst]} {
          if {$last < 0} {
            set last $i
          }
          if {[dict get $leaf_of $inst] eq $final_leaf} {
            set last $i
            break
          }
        }
      }
      if {$last < 0} {
        error "scan_restitch: chain $index holds only synchronizer first stages"
      }
      set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    }
    lappend ordered [list $index $clock $members $head $tail]
  }
}
set ordered [lsort -integer -index 0 $ordered]

# Stitch the new order between the old port nets
foreach chain $ordered {
  lassign $chain index clock members head tail
  [[lindex $members 0] findITerm SI] connect $head
  for {set i 1} {$i < [llength $members]} {incr i} {
    [[lindex $members $i] findITerm SI] connect [restitch_output_net [[lindex $members $i-1] findITerm QN]]
  }
  $tail connect [restitch_output_net [[lindex $members end] findITerm QN]]
}

# Remove the buffers and hold cells of the old shift paths that drive nothing now
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [array names shift_cells] {
    set inst $shift_cells($name)
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    unset shift_cells($name)
    foreach net [list $output $input] {
      if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    incr removed
    set changed 1
  }
}
puts "scan_restitch: $removed buffers of the old shift paths removed, [dict size $first_stages] synchronizer first stages kept off chain ends"

# Repair the slew of the long hops in the flow, as placement does after the first stitch. Left alone,
# the hops across the SRAMs put up to 110 um of wire on a QN net, and on an earlier tree 111 more
# pins broke the 100 ps slew limit. A database read on its own has no timing views, so a standalone
# run leaves this to the next stage.
if {!$standalone} {
  estimate_parasitics -placement
  repair_design_helper
  detailed_placement
}
restitch_report after $ordered $leaf_of $dbu

# Write the chain order
set order [open $::env(RESULTS_DIR)/siov_engine_scan_chains_cts.tsv w]
puts $order "# SDFH has only QN: each stage's SI takes the previous stage's QN, so every stage inverts."
puts $order "chain\tposition\tclock\tinstance"
foreach chain $ordered {
  lassign $chain index clock members
  set position 0
  foreach inst $members {
    puts $order "$index\t$position\t$clock\t[$inst getName]"
    incr position
  }
}
close $order
puts "scan_restitch: order in $::env(RESULTS_DIR)/siov_engine_scan_chains_cts.tsv"

# Write the database after the order, so that it is the newer file
if {$standalone} {
  write_db $::env(SCAN_RESTITCH_OUT)
}
