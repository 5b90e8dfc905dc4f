# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Contents of one group: kind, cell and count
# The kit has no 2:1 mux, so an AO22 with one of the group's inverters on its select serves as one.
set contents {
  inv    INVx2_ASAP7_75t_R    2
  nand2  NAND2x1_ASAP7_75t_R  2
  nor2   NOR2x1_ASAP7_75t_R   2
  aoi22  AOI22x1_ASAP7_75t_R  2
  oai22  OAI22x1_ASAP7_75t_R  1
  mux    AO22x2_ASAP7_75t_R   2
  buf    BUFx8_ASAP7_75t_R    1
  flop   SDFHx1_ASAP7_75t_R   3
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
foreach {kind name count} $contents {
  if {[$db findMaster $name] eq "NULL"} {
    error "spare_cells: no cell $name"
  }
}

# Collect the macros and their channels, grown by the keepout
set keepout [expr {round($::env(SPARE_KEEPOUT) * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Lay the grid over the core, centred, and keep the points clear of every obstacle
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set columns [expr {[$core dx] / $pitch}]
set rows [expr {[$core dy] / $pitch}]
set x_first [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_first [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
set points {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$x_first + $column * $pitch}]
    set y [expr {$y_first + $row * $pitch}]
    set clear 1
    foreach box $obstacles {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 - $keepout && $x < $x1 + $keepout && $y > $y0 - $keepout && $y < $y1 + $keepout} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend points [list [format c%dr%d $column $row] $x $y]
    }
  }
}
puts "spare_cells: [llength $points] of [expr {$columns * $rows}] grid points on a $::env(SPARE_PITCH) um pitch clear of the macros"

# Spare flops take clk, so that the tree gives them a leaf driver like any other register.
set clock_net [[$block findBTerm clk] getNet]
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
if {"NULL" in [dict values $supplies]} {
  error "spare_cells: no VDD or VSS net"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_width [expr {3 * $dbu}]

foreach point $points {
  lassign $point group x y

  # Create the group's tie cell and its low net
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tielo]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]

  # Create the spares on the low net, outputs left open
  foreach {kind name count} $contents {
    set master [$db findMaster $name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
      lappend members $inst
    }
  }

  # Stack the group in short rows centred on its point
  set left [expr {$x - $row_width / 2}]
  set bottom [expr {$y - $row_height}]
  set cursor $left
  foreach inst $members {
    if {$cursor > $left && $cursor + [[$inst getMaster] getWidth] > $left + $row_width} {
      set cursor $left
      incr bottom $row_height
    }
    $inst setLocation $cursor $bottom
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
  }

  # Connect the supplies first, since global_connect skips a dont_touch cell
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        $iterm connect [dict get $supplies $type]
      }
    }
  }

  # Keep the gates, tie cells and low nets from the resizer
  # A spare flop stays free, since the clock tree moves its clock pin.
  foreach inst $members {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
}

set per_group [tcl::mathop::+ {*}[lmap {kind name count} $contents {set count}]]
puts "spare_cells: [llength $points] groups of $per_group spares and a tie cell, [expr {[llength $points] * $per_group}] spares"
