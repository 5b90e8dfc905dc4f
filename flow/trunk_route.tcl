# Trunk routing ahead of the signal nets, the last step of global routing (flow/global_route_post.tcl)
# Routed with the rest, the detailed router joins nearby leaf drivers of one mid buffer on M3 and M4 and
# runs along M5 in place of M7, since a via stack to M6 costs more than a short low wire. The trunk nets
# are therefore routed alone first, with M2 to M5 blocked except in a window around each pin. The
# detailed routing stage then holds them as special wires while it routes the other nets
# (flow/trunk_hold.tcl) and gives them back after (flow/trunk_release.tcl). The two routes run in
# separate sessions, since the detailed router keeps its first call's view of the nets: a second call
# in one session took the nets held in the first as special and stopped on their guides (DRT-0218).
source [file join [file dirname [info script]] clock_trunks.tcl]
source [file join [file dirname [info script]] held_nets.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set trunk_nets [clock_trunk_nets $block]
set trunk_low [lmap name {M2 M3 M4 M5} {$tech findLayer $name}]
set window_x [expr {round(0.6 * $dbu)}]
set window_y [expr {round(0.8 * $dbu)}]

# Hold every other signal net
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $trunk_nets $net] >= 0} continue
  lappend held [hold_net $net]
}
puts "trunk_route: [llength $trunk_nets] trunk nets, [llength $held] other nets held"

# Pin windows
set windows {}
foreach net $trunk_nets {
  set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  foreach box $boxes {
    lappend windows [list [expr {[$box xMin] - $window_x}] [expr {[$box yMin] - $window_y}] \
      [expr {[$box xMax] + $window_x}] [expr {[$box yMax] + $window_y}]]
  }
}

# Block M2 to M5 outside the windows, band by band
set die [$block getDieArea]
set edges [list [$die yMin] [$die yMax]]
foreach window $windows {
  lappend edges [lindex $window 1] [lindex $window 3]
}
set edges [lsort -integer -unique $edges]
set obstructions {}
set open {}
for {set band 0} {$band < [llength $edges] - 1} {incr band} {
  set y0 [lindex $edges $band]
  set y1 [lindex $edges [expr {$band + 1}]]
  if {$y0 < [$die yMin] || $y1 > [$die yMax]} continue
  set spans {}
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$wy0 <= $y0 && $wy1 >= $y1} {
      lappend spans [list [expr {max($wx0, [$die xMin])}] [expr {min($wx1, [$die xMax])}]]
    }
  }
  set gaps {}
  set x [$die xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span sx0 sx1
    if {$sx0 > $x} {
      lappend gaps "$x $sx0"
    }
    set x [expr {max($x, $sx1)}]
  }
  if {$x < [$die xMax]} {
    lappend gaps "$x [$die xMax]"
  }
  set next {}
  foreach gap $gaps {
    if {[dict exists $open $gap]} {
      dict set next $gap [dict get $open $gap]
      dict unset open $gap
    } else {
      dict set next $gap $y0
    }
  }
  dict for {gap start} $open {
    lappend obstructions [list {*}[split $gap] $start $y0]
  }
  set open $next
  set open_top $y1
}
dict for {gap start} $open {
  lappend obstructions [list {*}[split $gap] $start $open_top]
}
set blockages {}
foreach rect $obstructions {
  lassign $rect x0 x1 y0 y1
  foreach layer $trunk_low {
    lappend blockages [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  }
}
puts "trunk_route: [llength $windows] pin windows, [llength $blockages] blockages on M2 to M5"

# Route the trunks, with a cap on the repair iterations, since trunks alone converged in four
clear_pin_access $block
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_trunk_drc.rpt -droute_end_iter 12 -verbose 1
foreach obstruction $blockages {
  odb::dbObstruction_destroy $obstruction
}

# Fall back to routing the trunks with the rest on an open or a violation among them
set unrouted 0
foreach net $trunk_nets {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set report [open $::env(REPORTS_DIR)/5_2_trunk_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$unrouted || $violations} {
  puts "trunk_route: FALLBACK $unrouted trunk nets open and $violations violations, so the trunks are routed with the other nets"
  foreach net $trunk_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach entry $held {
    release_net $entry
  }
  clear_pin_access $block
  return
}

# Give the other nets back with their guides
foreach entry $held {
  release_net $entry
}
clear_pin_access $block
puts "trunk_route: [llength $trunk_nets] trunk nets routed"
