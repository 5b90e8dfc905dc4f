# Floorplan and scan check

set failures 0

proc result {name value ok} {
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-4s %-46s %s" [expr {$ok ? "ok" : "FAIL"}] $name $value]
}

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc load_database {path} {
  if {![file isfile $path]} {
    error "missing $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Loads of a net, looking through buffers
proc loads {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Driver of a net, looking back through buffers
proc origin {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# Clock port of a register, through buffers, inverters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      set net [[$gate findITerm CLK] getNet]
      continue
    }
    set input [single_input $gate]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# Register behind a net, through single-input cells
proc register_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return $inst
    }
    set input [single_input $inst]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

proc is_register {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

# Read the flow's settings, later files overriding earlier ones
set settings [dict create]
foreach path [required_env CHECK_SETTINGS] {
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $stream
}
puts "check_floorplan: settings from [required_env CHECK_SETTINGS]"

# Settings
foreach {name expected} {START_UTILIZATION 0.52 CORE_ASPECT 1.25 SCAN_CHAINS 16 MAX_ROUTING_LAYER M7} {
  set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
  result "setting $name" $value [expr {$value eq $expected}]
}
set low_layer [expr {[dict exists $settings MIN_ROUTING_LAYER] ? [dict get $settings MIN_ROUTING_LAYER] : "unset"}]
result "setting MIN_ROUTING_LAYER" $low_layer [regexp {^M[1-7]$} $low_layer]

# Starting utilization and aspect ratio at the floorplan
if {[catch {
  set block [load_database [required_env CHECK_FLOORPLAN_ODB]]
  set core [$block getCoreArea]
  set width [microns $block [$core dx]]
  set height [microns $block [$core dy]]
  set area 0.0
  set scan_flops 0
  set plain_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    if {[string match SDFH* [$master getName]]} {
      incr scan_flops
    } elseif {[string match DFFH* [$master getName]]} {
      incr plain_flops
    }
  }
  set utilization [expr {100.0 * $area / ($width * $height)}]
  result "core width x height (um)" [format "%.3f x %.3f" $width $height] 1
  result "core height / width" [format "%.4f (target 1.25 +- 0.01)" [expr {$height / $width}]] \
    [expr {abs($height / $width - 1.25) <= 0.01}]
  result "starting utilization (%)" [format "%.2f (target 52 +- 1)" $utilization] [expr {abs($utilization - 52.0) <= 1.0}]
  result "flops swapped at the floorplan" "$scan_flops scan, $plain_flops plain" [expr {$scan_flops > 0 && $plain_flops == 0}]
} message]} {
  result "floorplan database" $message 0
}

# Placed design
if {[catch {set block [load_database [required_env CHECK_PLACED_ODB]]} message]} {
  result "placed database" $message 0
  puts "check_floorplan: $failures failed"
  exit 1
}
set tech [[$block getDataBase] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set channel_target [dict get $settings MACRO_CHANNEL]

# Macros: count, orientation, grid, tracks and pin-side channels
if {[catch {
  set macros {}
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
      dict incr counts [[$inst getMaster] getName]
    }
  }
  set expected {fakeram_256x128 4 fakeregfile_128x64 4 fakeram7_256x32 4 fakeram_256x64 2}
  set ok 1
  foreach {master count} $expected {
    if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
      set ok 0
    }
  }
  result "macros by master" $counts [expr {$ok && [llength $macros] == 14}]

  set wrong {}
  set off_grid {}
  set off_track {}
  set outside {}
  set grid [$tech getManufacturingGrid]
  set m4 [$tech findLayer M4]
  set m4_tracks [[$block findTrackGrid $m4] getGridY]
  foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend off_grid [$inst getName]
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set shape [$iterm getBBox]
      set center [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {$center ni $m4_tracks} {
        lappend off_track [$inst getName]
      }
      break
    }
  }
  result "macro orientations N or FN" [expr {[llength $wrong] ? $wrong : "all 14"}] [expr {![llength $wrong]}]
  result "macros on the manufacturing grid" [expr {[llength $off_grid] ? $off_grid : "all 14"}] [expr {![llength $off_grid]}]
  result "macro pins on M4 tracks" [expr {[llength $off_track] ? $off_track : "all 14"}] [expr {![llength $off_track]}]
  result "macros inside the core" [expr {[llength $outside] ? $outside : "all 14"}] [expr {![llength $outside]}]

  # Measure each macro's pin-side channel to the nearest macro, hard blockage or core edge.
  set obstacles {}
  foreach inst $macros {
    lappend obstacles [list [$inst getName] [$inst getBBox]]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend obstacles [list blockage [$blockage getBBox]]
    }
  }
  set narrowest ""
  set narrow {}
  set overlaps {}
  foreach inst $macros {
    set box [$inst getBBox]
    set pins_left [expr {[$inst getOrient] eq "R0"}]
    set gap [expr {$pins_left ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    foreach obstacle $obstacles {
      lassign $obstacle name other
      if {$name eq [$inst getName]} continue
      if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} continue
      if {[$other xMax] > [$box xMin] && [$other xMin] < [$box xMax]} {
        lappend overlaps "[$inst getName] $name"
        continue
      }
      if {$pins_left && [$other xMax] <= [$box xMin]} {
        set gap [expr {min($gap, [$box xMin] - [$other xMax])}]
      } elseif {!$pins_left && [$other xMin] >= [$box xMax]} {
        set gap [expr {min($gap, [$other xMin] - [$box xMax])}]
      }
    }
    set gap [microns $block $gap]
    if {$narrowest eq "" || $gap < $narrowest} {
      set narrowest $gap
    }
    if {$gap < $channel_target} {
      lappend narrow [format "%s %.2f" [$inst getName] $gap]
    }
  }
  result "macro overlaps" [expr {[llength $overlaps] ? $overlaps : "none"}] [expr {![llength $overlaps]}]
  result "narrowest pin-side channel (um)" [format "%.2f (target %s)%s" $narrowest $channel_target \
    [expr {[llength $narrow] ? " $narrow" : ""}]] [expr {![llength $narrow]}]
} message]} {
  result "macros" $message 0
}

# Pins: edge by interface, clock at the southwest corner, layers
if {[catch {
  set edges {
    west {pcie_*}
    east {enq_* dma0_* dma1_* db_* cpl_*}
    south {reg_* scan_in* scan_out* scan_en test_mode}
    corner {clk rst_n}
  }
  set placed [dict create]
  set misplaced {}
  set high {}
  set corner_reach 5.0
  set supply_pins 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      incr supply_pins
      continue
    }
    set interface ""
    foreach {edge patterns} $edges {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set interface $edge
          break
        }
      }
      if {$interface ne ""} break
    }
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
    } else {
      set side none
    }
    if {$interface eq "corner"} {
      set reach [microns $block [expr {max([$box xMin] - [$die xMin], [$box yMin] - [$die yMin])}]]
      set ok [expr {$side in {west south} && $reach <= $corner_reach}]
    } else {
      set ok [expr {$interface ne "" && $side eq $interface}]
    }
    if {!$ok} {
      lappend misplaced "$name $side"
    }
    dict incr placed $side
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] > 7} {
          lappend high $name
        }
      }
    }
  }
  result "pins by edge" $placed 1
  result "pins on their interface's edge" [expr {[llength $misplaced] ? [lrange $misplaced 0 9] : "all [expr {[llength [$block getBTerms]] - $supply_pins}]"}] \
    [expr {![llength $misplaced]}]
  result "signal pins on M1 to M7" [expr {[llength $high] ? [lrange $high 0 9] : "all"}] [expr {![llength $high]}]

  # Keep M8 and M9 for the supplies.
  set signal_high {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[[$shape getTechLayer] getRoutingLevel] > 7} {
          lappend signal_high [$net getName]
        }
      }
    }
  }
  result "signal shapes above M7" [expr {[llength $signal_high] ? $signal_high : "none"}] [expr {![llength $signal_high]}]
} message]} {
  result "pins" $message 0
}

# Supplies: every supply pin of every instance on a supply net
# CHECK_EDIT, when set, is a script that damages the database first, for the bad-input test.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set open_supplies {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result "supply pins on their supply nets" \
  [expr {[llength $open_supplies] ? "[llength $open_supplies] open: [lrange $open_supplies 0 4]" : "all $supply_pins"}] \
  [expr {$supply_pins > 0 && ![llength $open_supplies]}]

# Spare cells: mix, ties, open outputs, dont_touch and spread
if {[catch {
  set plan {
    inv    INVx2_ASAP7_75t_R    2
    nand2  NAND2x1_ASAP7_75t_R  2
    nor2   NOR2x1_ASAP7_75t_R   2
    aoi22  AOI22x1_ASAP7_75t_R  2
    oai22  OAI22x1_ASAP7_75t_R  1
    mux    AO22x2_ASAP7_75t_R   2
    buf    BUFx8_ASAP7_75t_R    1
    flop   SDFHx1_ASAP7_75t_R   3
    tielo  TIELOx1_ASAP7_75t_R  1
  }
  set planned_groups 60
  set planned_cell [dict create]
  foreach {kind cell count} $plan {
    dict set planned_cell $kind $cell
  }
  set dbu [$block getDbUnitsPerMicron]

  # Sort the spares by group and kind
  set groups [dict create]
  set counts [dict create]
  set wrong_cells {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {![regexp {^spare_c(\d+)r(\d+)_([a-z0-9]+)(?:_\d+)?$} [$inst getName] -> column row kind] || ![dict exists $planned_cell $kind]} {
      lappend wrong_cells "[$inst getName] unnamed"
      continue
    }
    dict lappend groups "$column $row" $inst
    dict incr counts $kind
    if {[[$inst getMaster] getName] ne [dict get $planned_cell $kind]} {
      lappend wrong_cells "[$inst getName] [[$inst getMaster] getName]"
    }
  }
  set short {}
  foreach {kind cell count} $plan {
    set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$found != $count * $planned_groups} {
      lappend short "$kind $found of [expr {$count * $planned_groups}]"
    }
  }
  result "spare groups" "[dict size $groups] of $planned_groups" [expr {[dict size $groups] == $planned_groups}]
  result "spare cells by type" [expr {[llength $short] ? $short : $counts}] [expr {![llength $short]}]
  result "spare cell masters as planned" [expr {[llength $wrong_cells] ? [lrange $wrong_cells 0 4] : "all"}] \
    [expr {![llength $wrong_cells]}]

  # Every input on its own group's tie cell, every output open, and the flops' clocks on clk
  set floating {}
  set driven {}
  set clocks {}
  set touch {}
  set tied 0
  dict for {key members} $groups {
    foreach inst $members {
      set is_flop [string match SDFH* [[$inst getMaster] getName]]
      if {[$inst isDoNotTouch] == $is_flop} {
        lappend touch [$inst getName]
      }
      foreach iterm [$inst getITerms] {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            if {![string match TIE* [[$inst getMaster] getName]]} {
              lappend driven $pin
            }
          }
          continue
        }
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          if {[clock_port $inst] ne "clk"} {
            lappend clocks $pin
          }
          continue
        }
        set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
        if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]
            || ![string match "spare_c[lindex $key 0]r[lindex $key 1]_*" [[$driver getInst] getName]]} {
          lappend floating $pin
        } else {
          incr tied
        }
      }
    }
  }
  result "spare inputs tied low" [expr {[llength $floating] ? "[llength $floating] not tied: [lrange $floating 0 4]" : "all $tied"}] \
    [expr {$tied > 0 && ![llength $floating]}]
  result "spare outputs open" [expr {[llength $driven] ? "[llength $driven] loaded: [lrange $driven 0 4]" : "all"}] \
    [expr {![llength $driven]}]
  result "spare flop clocks on clk" [expr {[llength $clocks] ? "[llength $clocks] elsewhere: [lrange $clocks 0 4]" : "all"}] \
    [expr {![llength $clocks]}]
  result "spare dont_touch (gates set, flops free)" [expr {[llength $touch] ? "[llength $touch] wrong: [lrange $touch 0 4]" : "all"}] \
    [expr {![llength $touch]}]

  # Grid points of the planned pitch, centred on the core
  set pitch [expr {round([dict get $settings SPARE_PITCH] * $dbu)}]
  set reach [expr {6 * $dbu}]
  set x_first [expr {[$core xMin] + ([$core dx] - ([$core dx] / $pitch - 1) * $pitch) / 2}]
  set y_first [expr {[$core yMin] + ([$core dy] - ([$core dy] / $pitch - 1) * $pitch) / 2}]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [$inst getName] [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
        [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list channel [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set far {}
  set inside {}
  set farthest 0
  dict for {key members} $groups {
    lassign $key column row
    set x [expr {$x_first + $column * $pitch}]
    set y [expr {$y_first + $row * $pitch}]
    foreach inst $members {
      set box [$inst getBBox]
      set distance [expr {max(abs(([$box xMin] + [$box xMax]) / 2 - $x), abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $reach} {
        lappend far [$inst getName]
      }
      foreach obstacle $obstacles {
        lassign $obstacle name x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          lappend inside "[$inst getName] $name"
        }
      }
    }
  }
  result "spares near their grid point" [format "%s (pitch %.0f um, farthest %.2f um, at most %.0f)" \
    [expr {[llength $far] ? "[llength $far] far: [lrange $far 0 4]" : "all"}] [microns $block $pitch] \
    [microns $block $farthest] [microns $block $reach]] [expr {![llength $far]}]
  result "spares clear of macro halos and channels" [expr {[llength $inside] ? [lrange $inside 0 4] : "all"}] \
    [expr {![llength $inside]}]
} message]} {
  result "spare cells" $message 0
}

# Threshold voltage mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
result "SLVT cells (%)" [format "%.1f of %d cells (at most 25)" [expr {100.0 * $slvt / max($cells, 1)}] $cells] \
  [expr {$cells > 0 && $slvt <= 0.25 * $cells}]

# Scan chains: trace from each scan_in to its scan_out
if {[catch {
  set domain [dict create]
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    dict set domain [$inst getName] [clock_port $inst]
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend scan_flops $inst
    }
  }

  set first_stages [dict create]
  foreach inst $scan_flops {
    set other [register_source [[$inst findITerm D] getNet]]
    if {$other ne "NULL" && [dict get $domain [$other getName]] ne [dict get $domain [$inst getName]]} {
      dict set first_stages [$inst getName] 1
    }
  }

  set enable_misses 0
  foreach inst $scan_flops {
    set driver [origin [[$inst findITerm SE] getNet]]
    if {$driver eq "NULL" || ![string match *dbBTerm* $driver] || [$driver getName] ne "scan_en"} {
      incr enable_misses
    }
  }
  result "scan flops with SE on scan_en" "[expr {[llength $scan_flops] - $enable_misses}] of [llength $scan_flops]" \
    [expr {$enable_misses == 0}]

  set chain_count [dict get $settings SCAN_CHAINS]
  set traced {}
  set in_chain [dict create]
  set problems {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set members {}
    set targets {}
    foreach term [loads [$port getNet]] {
      if {[string match *dbITerm* $term] && [[$term getMTerm] getName] eq "SI"} {
        lappend targets $term
      }
    }
    set end ""
    while {[llength $targets] == 1} {
      set inst [[lindex $targets 0] getInst]
      if {[dict exists $in_chain [$inst getName]]} {
        lappend problems "chain $index loops at [$inst getName]"
        break
      }
      dict set in_chain [$inst getName] $index
      lappend members $inst
      set targets {}
      foreach term [loads [[$inst findITerm QN] getNet]] {
        if {[string match *dbBTerm* $term] && [string match scan_out* [$term getName]]} {
          lappend targets $term
        } elseif {[string match *dbITerm* $term] && [[$term getMTerm] getName] eq "SI"} {
          lappend targets $term
        }
      }
      if {[llength $targets] == 1 && [string match *dbBTerm* [lindex $targets 0]]} {
        set end [[lindex $targets 0] getName]
        break
      }
    }
    if {$end ne "scan_out\[$index\]"} {
      lappend problems "chain $index ends at '$end' after [llength $members] flops"
    }
    set clocks [lsort -unique [lmap inst $members {dict get $domain [$inst getName]}]]
    if {[llength $members] && [dict exists $first_stages [[lindex $members end] getName]]} {
      lappend problems "chain $index ends on synchronizer first stage [[lindex $members end] getName]"
    }
    lappend traced [list $index $clocks [lmap inst $members {$inst getName}]]
  }

  set lengths [lmap chain $traced {llength [lindex $chain 2]}]
  result "chains traced" "[llength $traced] of $chain_count, lengths $lengths" \
    [expr {[llength $traced] == 16 && [lsearch -exact $lengths 0] < 0}]

  set domain_misses {}
  foreach chain $traced {
    lassign $chain index clocks
    set expected [expr {$index < 15 ? "clk" : "reg_clk"}]
    if {$clocks ne $expected} {
      lappend domain_misses "chain $index on $clocks"
    }
  }
  result "chain domains (0-14 clk, 15 reg_clk)" [expr {[llength $domain_misses] ? $domain_misses : "all single-domain"}] \
    [expr {![llength $domain_misses]}]
  set unchained [expr {[llength $scan_flops] - [dict size $in_chain]}]
  result "scan flops on a chain" "[dict size $in_chain] of [llength $scan_flops]" [expr {$unchained == 0}]
  set chained_spares [lsearch -all -inline [dict keys $in_chain] spare_*]
  result "spare flops off the chains" [expr {[llength $chained_spares] ? [lrange $chained_spares 0 4] : "none chained"}] \
    [expr {![llength $chained_spares]}]
  result "chain ends and loops" [expr {[llength $problems] ? $problems : "clean, [dict size $first_stages] first stages inside chains"}] \
    [expr {![llength $problems]}]

  # Compare with the written chain order
  set written [dict create]
  set stream [open [required_env CHECK_CHAINS]]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\d+)\t(\d+)\t(\S+)\t(.+)$} $line -> chain position clock name]} {
      dict lappend written $chain $name
    }
  }
  close $stream
  set differ {}
  foreach chain $traced {
    lassign $chain index clocks names
    if {![dict exists $written $index] || [dict get $written $index] ne $names} {
      lappend differ $index
    }
  }
  result "chain order file matches the netlist" [expr {[llength $differ] ? "chains $differ differ" : "all 16"}] \
    [expr {![llength $differ]}]
} message]} {
  result "scan chains" $message 0
}

puts "check_floorplan: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
