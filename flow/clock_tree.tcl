# Clock distribution of clk

# The tree has one leaf level and a fixed number of stages above it, so that every register and SRAM
# clock pin is reached through the same cells:
#   pin buffer, trunk repeater, centre, two half-die nodes, four quadrant nodes, taps at the sixteen
#   H-tree end points, mid buffers, and the leaf drivers (clock gate clones and leaf buffers).
# Every net from the pin down to the leaf drivers' inputs is a trunk, typed as clock.

global block dbu core macro_boxes gate_master leaf_master leaf_fanout leaf_span
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc clock_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock_tree: no cell $name"
  }
  return $master
}

# Split members {object x y} in halves along their longer side until each part has at most limit
# members within span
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

# Move a point out of the macros and their channels' first micron, then into the core
proc clock_spot {x y} {
  global macro_boxes core dbu
  set halo [expr {2 * $dbu}]
  for {set pass 0} {$pass < 8} {incr pass} {
    set moved 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      set x0 [expr {$x0 - $halo}]
      set y0 [expr {$y0 - $halo}]
      set x1 [expr {$x1 + $halo}]
      set y1 [expr {$y1 + $halo}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set steps [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        set steps [lsort -integer -index 0 $steps]
        foreach step $steps {
          lassign $step distance new_x new_y
          if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]} {
            break
          }
        }
        set x $new_x
        set y $new_y
        set moved 1
      }
    }
    if {!$moved} break
  }
  set x [expr {max([$core xMin] + $dbu, min([$core xMax] - 2 * $dbu, $x))}]
  set y [expr {max([$core yMin] + $dbu, min([$core yMax] - $dbu, $y))}]
  return [list $x $y]
}

# Create a buffer at a point, driven by a net, and return its output net
proc clock_buffer {master name x y input} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[clock_spot $x $y]
  $buffer setPlacementStatus PLACED
  return $output
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set gate_master [clock_master $::env(CLOCK_GATE_CELL)]
set leaf_master [clock_master $::env(CLOCK_LEAF_BUFFER)]
set sram_master [clock_master $::env(CLOCK_SRAM_BUFFER)]
set mid_master [clock_master $::env(CLOCK_MID_BUFFER)]
set tree_master [clock_master $::env(CLOCK_TREE_BUFFER)]
set leaf_fanout $::env(CLOCK_LEAF_FANOUT)
set leaf_span [expr {round($::env(CLOCK_LEAF_SPAN) * $dbu)}]
set mid_fanout $::env(CLOCK_MID_FANOUT)
set mid_span [expr {round($::env(CLOCK_MID_SPAN) * $dbu)}]
set tap_fanout $::env(CLOCK_TAP_FANOUT)

# Split every clock gate of a clock into clones at the centres of its register clusters, and give the
# free registers leaf buffers at the centres of theirs. Each clone takes the clock, enable and test enable
# of its original, so the enable travels as data. Return the leaf drivers' inputs and the SRAM clock pins.
proc leaf_level {root_net prefix} {
  global block gate_master leaf_master leaf_fanout leaf_span
  set leaf_inputs {}
  set gate_count 0
  set clone_count 0
  set free_members {}
  set sram_pins [dict create]
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend sram_pins [$inst getName] $iterm
      continue
    }
    if {![string match ICG* [$master getName]]} {
      lassign [$inst getLocation] x y
      lappend free_members [list $iterm $x $y]
      continue
    }
    incr gate_count
    set gated_net [[$inst findITerm GCLK] getNet]
    $gated_net setSigType CLOCK
    set members {}
    foreach sink [$gated_net getITerms] {
      if {[$sink isInputSignal]} {
        lassign [[$sink getInst] getLocation] x y
        lappend members [list $sink $x $y]
      }
    }
    set index 0
    foreach cluster [cluster_split $members $leaf_fanout $leaf_span] {
      if {$index == 0} {
        set clone $inst
      } else {
        set clone [odb::dbInst_create $block $gate_master "[$inst getName]_clone$index"]
        foreach pin {ENA SE} {
          [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach member $cluster {
          [lindex $member 0] connect $net
        }
        incr clone_count
      }
      $clone swapMaster $gate_master
      lassign [clock_spot {*}[cluster_centre $cluster]] x y
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      lappend leaf_inputs [list [$clone findITerm CLK] $x $y]
      incr index
    }
  }
  puts "clock_tree: $prefix has $gate_count clock gates, split into [expr {$gate_count + $clone_count}] of at most\
    $leaf_fanout registers within [expr {$leaf_span / [$block getDbUnitsPerMicron]}] um"

  set leaf_count 0
  if {[llength $free_members]} {
    foreach cluster [cluster_split $free_members $leaf_fanout $leaf_span] {
      lassign [clock_spot {*}[cluster_centre $cluster]] x y
      set buffer [odb::dbInst_create $block $leaf_master "${prefix}_leaf_buffer$leaf_count"]
      set net [odb::dbNet_create $block "${prefix}_leaf$leaf_count"]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      foreach member $cluster {
        [lindex $member 0] connect $net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend leaf_inputs [list [$buffer findITerm A] $x $y]
      incr leaf_count
    }
  }
  puts "clock_tree: $prefix has [llength $free_members] free registers, given $leaf_count leaf buffers"
  return [list $leaf_inputs $sram_pins]
}

# Build the leaf level of reg_clk, whose small tree in the south the tree builder makes
set register_net [[$block findBTerm reg_clk] getNet]
lassign [leaf_level $register_net reg_clk] register_inputs register_srams
foreach member $register_inputs {
  [lindex $member 0] connect $register_net
}
$register_net setSigType CLOCK

# Build the leaf level of clk
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
$root_net setSigType CLOCK
lassign [leaf_level $root_net clk] leaf_inputs sram_pins

# Give each SRAM a clock buffer beside its clock pins, on the macro's west or east edge
set sram_count 0
dict for {name pins} $sram_pins {
  set inst [$block findInst $name]
  set buffer [odb::dbInst_create $block $sram_master "${name}_clock_buffer"]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [$inst getBBox]
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    set x [expr {$pin_x - 2 * $dbu}]
  } else {
    set x [expr {$pin_x + $dbu}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  lappend leaf_inputs [list [$buffer findITerm A] $x $pin_y]
  incr sram_count
}
puts "clock_tree: $sram_count SRAMs given a clock buffer each"
if {$sram_count != 14} {
  error "clock_tree: expected 14 SRAMs on clk, found $sram_count"
}

# Drive the leaf drivers from mid buffers at the centres of their clusters
set mid_count 0
set mids {}
foreach cluster [cluster_split $leaf_inputs $mid_fanout $mid_span] {
  lassign [cluster_centre $cluster] x y
  set name "clk_mid_buffer$mid_count"
  set buffer [odb::dbInst_create $block $mid_master $name]
  set net [odb::dbNet_create $block "clk_mid$mid_count"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach member $cluster {
    [lindex $member 0] connect $net
  }
  lassign [clock_spot $x $y] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend mids [list [$buffer findITerm A] $x $y]
  incr mid_count
}
puts "clock_tree: [llength $leaf_inputs] leaf drivers under $mid_count mid buffers of at most $mid_fanout within\
  $::env(CLOCK_MID_SPAN) um"

# Lay out the H-tree over the core: centre, half-die nodes, quadrant nodes and sixteen end points
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
set quarter_w [expr {[$core dx] / 4}]
set quarter_h [expr {[$core dy] / 4}]
set eighth_w [expr {[$core dx] / 8}]
set eighth_h [expr {[$core dy] / 8}]

# Group the mid buffers by the end point whose sixteenth of the core holds them
set end_mids [dict create]
foreach mid $mids {
  lassign $mid iterm x y
  set column [expr {min(3, max(0, int(($x - [$core xMin]) / (2 * $eighth_w))))}]
  set row [expr {min(3, max(0, int(($y - [$core yMin]) / (2 * $eighth_h))))}]
  dict lappend end_mids "$column $row" $mid
}

# Build the tree from the pin down: pin buffer, trunk repeater, centre
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set trunk_net [clock_buffer $tree_master clk_pin_buffer $pin_x $pin_y $root_net]
set trunk_net [clock_buffer $tree_master clk_trunk_buffer [expr {($pin_x + $core_x) / 2}] \
  [expr {($pin_y + $core_y) / 2}] $trunk_net]
set centre_net [clock_buffer $tree_master clk_centre_buffer $core_x $core_y $trunk_net]

# Branch to the half-die and quadrant nodes, then to the taps at the end points
# Every buffer above the taps drives one branch: a half-die node has a buffer for each of its quadrants,
# and a quadrant node one for each of its end points. With one buffer for each node, a quadrant net
# reached up to nine taps over 140 um of wire, and the taps' inputs read up to 69 ps of slew at SS.
set tap_count 0
foreach half {0 1} {
  set half_x [expr {$core_x + ($half ? 1 : -1) * $quarter_w}]
  foreach quadrant {0 1} {
    set quadrant_y [expr {$core_y + ($quadrant ? 1 : -1) * $quarter_h}]
    set half_net ""
    foreach end_x {0 1} {
      foreach end_y {0 1} {
        set column [expr {2 * $half + $end_x}]
        set row [expr {2 * $quadrant + $end_y}]
        if {![dict exists $end_mids "$column $row"]} continue
        if {$half_net eq ""} {
          if {$::env(CLOCK_HALF_NODES)} {
            set half_net [clock_buffer $tree_master clk_half_buffer$half$quadrant $half_x $core_y $centre_net]
          } else {
            set half_net $centre_net
          }
        }
        set quadrant_net [clock_buffer $tree_master clk_quadrant_buffer$column$row $half_x $quadrant_y $half_net]
        set tap_x [expr {$half_x + ($end_x ? 1 : -1) * $eighth_w}]
        set tap_y [expr {$quadrant_y + ($end_y ? 1 : -1) * $eighth_h}]
        set index 0
        foreach group [cluster_split [dict get $end_mids "$column $row"] $tap_fanout [$core dx]] {
          set tap_net [clock_buffer $tree_master clk_tap_buffer${column}${row}_$index $tap_x $tap_y $quadrant_net]
          foreach member $group {
            [lindex $member 0] connect $tap_net
          }
          incr index
          incr tap_count
        }
      }
    }
  }
}
puts "clock_tree: [dict size $end_mids] of 16 end points used by $tap_count taps of at most $tap_fanout mid buffers"

# Legalize the new cells
detailed_placement
