# Clock gate cloning

# Split each clock gate that drives more than CLOCK_GATE_SPLIT registers into clones, one for each
# cluster of at most CLOCK_GATE_FANOUT registers within CLOCK_GATE_SPAN, placed at the cluster's centre.
# The gates then sit one level above their registers, as the leaf buffers of the free tree do, and the
# gated and free branches come out equally deep. Each clone takes the same clock, enable and test enable
# as its original.

proc cluster_split {members limit span} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $limit && max($width, $height) <= $span} {
    return [list $members]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster_split [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [cluster_split [lrange $sorted $half end] $limit $span]]
}

proc cluster_centre {members} {
  set x 0
  set y 0
  foreach member $members {
    incr x [lindex $member 1]
    incr y [lindex $member 2]
  }
  return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

set block [ord::get_db_block]
set limit $::env(CLOCK_GATE_FANOUT)
set span [expr {round($::env(CLOCK_GATE_SPAN) * [$block getDbUnitsPerMicron])}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
set split 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set members {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend members [list $iterm $x $y]
    }
  }
  if {[llength $members] <= $::env(CLOCK_GATE_SPLIT)} continue
  set clusters [cluster_split $members $limit $span]
  incr split

  # Keep the first cluster on the original gate and give each other cluster a clone
  set index 0
  foreach cluster $clusters {
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach member $cluster {
        [lindex $member 0] connect $net
      }
      incr clones
    }
    $clone setLocation {*}[cluster_centre $cluster]
    $clone setPlacementStatus PLACED
    incr index
  }
}
puts "clock_gate_clone: $split of [llength $gates] clock gates split into clusters of at most $limit registers\
  and $::env(CLOCK_GATE_SPAN) um, $clones clones added"

# Give every gate the drive of a clock buffer, since a gate that is not split drives a long wire to
# the root of its subtree
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Legalize the clones and buffer the enables, which now reach several gates
# The flow applies its list of barred cells only after this hook, and without it the repair strung
# chains of weak hold cells along the enable nets.
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
estimate_parasitics -placement
repair_design_helper
detailed_placement
