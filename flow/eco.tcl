# Routed-block repair

set start [clock seconds]
set eco_script [file normalize [info script]]

# Helpers
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc progress {text} {
  puts [format "eco: %4d s  %s" [expr {[clock seconds] - $::start}] $text]
}

source [file join [file dirname $eco_script] held_nets.tcl]

# Route one window in this process
# The repair below starts this script once for every window, so that each detailed route gets a fresh
# router, and memory that grows with the worked area is given back between windows.
if {[info exists ::env(ECO_WINDOW)]} {
  read_db $::env(ECO_WINDOW_INPUT)
  set block [ord::get_db_block]
  set stream [open $::env(ECO_WINDOW)]
  set window [read $stream]
  close $stream

  # Take the wires off the nets of the window
  set routed {}
  foreach name $window {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set routed $name 1
  }

  # Hold every other net, wired or not
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $routed [$net getName]]} {
      lappend held [hold_net $net]
    }
  }
  progress "routing [dict size $routed] nets, [llength $held] held"

  clear_pin_access $block

  # Route the window
  set_routing_layers -signal M2-M7
  detailed_route -output_drc $::env(ECO_WINDOW_DRC) -droute_end_iter $::env(ECO_WINDOW_ITERATIONS) -verbose 1
  progress "detailed route done"

  # List the nets of the window that the router left without a wire
  set stream [open $::env(ECO_WINDOW_UNROUTED) w]
  foreach name [dict keys $routed] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts $stream $name
    }
  }
  close $stream
  foreach entry $held {
    release_net $entry
  }
  progress "released [llength $held] nets"
  write_db $::env(ECO_WINDOW_OUTPUT)
  progress "wrote $::env(ECO_WINDOW_OUTPUT)"
  exit
}

# Finish the rerouted block in this process
if {[info exists ::env(ECO_FINISH)]} {
  read_db $::env(ECO_FINISH)
  set block [ord::get_db_block]

  # Fill and connect supplies
  filler_placement [env_or ECO_FILL_CELLS [join [lmap vt {L R SL} {
    lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {string cat $cell _ASAP7_75t_ $vt}
  }]]]
  global_connect

  # Check the block
  check_placement -verbose
  check_antennas
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts "eco: unrouted net [$net getName]"
      incr unrouted
    }
  }
  progress "$unrouted nets with two or more pins have no wire"
  if {$unrouted > 0} {
    puts "eco: FAIL $unrouted nets left unrouted"
    exit 1
  }
  write_db $::env(ECO_OUTPUT)
  progress "wrote $::env(ECO_OUTPUT)"
  exit
}

# Check the settings
foreach name {ECO_INPUT ECO_OUTPUT ECO_SLOW_LIBS ECO_FAST_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco: FAIL $name is not set"
    exit 1
  }
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set project_dir [file dirname [file dirname $eco_script]]
set output $::env(ECO_OUTPUT)
set base [file rootname $output]
set spef_file $base.rcx.spef
set openroad [list openroad -exit -no_init -no_splash -threads [ord::thread_count]]
file mkdir [file dirname $output]

# Read libraries, design and constraints
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc [env_or ECO_SDC $project_dir/constraints/siov_engine.sdc]
source $platform_dir/setRC.tcl
source $project_dir/flow/final_pre.tcl
progress "read [llength [$block getInsts]] instances from $::env(ECO_INPUT)"

# Report both corners
# Read the SPEF once for each corner. A single read for both left fast-corner hold about 6 ps away
# from the sign-off figure.
proc report_figures {label} {
  read_spef -corner slow $::spef_file
  read_spef -corner fast $::spef_file
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner
    set slew [regexp -all {VIOLATED} [sta::redirect_string_end]]
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators -scenes $corner
    set cap [regexp -all {VIOLATED} [sta::redirect_string_end]]
    progress [format "%-6s %-4s setup %7.1f ps, hold %7.1f ps, max slew violations %d, max cap violations %d" \
      $label $corner $setup $hold $slew $cap]
  }
}

# Extract a database in a separate process
# Run extract_parasitics outside the repair session, because it rewrites every wire of the block it runs
# on and the router then flags the rewritten routes by the hundred thousand.
proc extract {database} {
  set script $::base.rcx.tcl
  set stream [open $script w]
  puts $stream "foreach lib {$::env(ECO_SLOW_LIBS)} { read_liberty \$lib }"
  puts $stream "read_db $database"
  puts $stream "source $::platform_dir/setRC.tcl"
  puts $stream "source $::project_dir/flow/final_pre.tcl"
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream "extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules"
  puts $stream "write_spef $::spef_file"
  close $stream
  exec {*}$::openroad $script >@ stdout 2>@ stderr
  file delete $script
}

proc slew_violators {} {
  set pins {}
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner
    set text [sta::redirect_string_end]
    foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}

# Find a violating pin's net by the timer
# A bus pin of a macro is found as printed (wd_in[88]), a pin of an instance whose name holds brackets
# only with them escaped.
proc violator_net {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] == 1} {
    return [sta::sta_to_db_net [get_nets -of_objects $pin]]
  }
  return [[sta::sta_to_db_port [get_ports $name]] getNet]
}

proc end_location {object} {
  if {[string match *ITerm* $object]} {
    lassign [$object getAvgXY] - x y
    return [list $x $y]
  }
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

extract $::env(ECO_INPUT)
report_figures before

# List the nets over the slew limit with the extracted wires
# The Steiner estimates that the repair works with can read these nets under the limit.
set extracted_violators {}
foreach name [slew_violators] {
  set net [violator_net $name]
  dict set extracted_violators [$net getName] $net
}
progress "[dict size $extracted_violators] nets over the slew limit as extracted"

# Record masters, places and connections
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

remove_fillers
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set connected([$net getName]) [net_pins $net]
  }
}

# Repair slew, capacitance and timing
# Release the kit's hold delay cells (HB*), which the weak-cell patterns of the platform also bar.
set_dont_use [env_or ECO_DONT_USE {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}]
unset_dont_use [get_lib_cells */HB*]
set_routing_layers -signal M2-M7
global_route -start_incremental

# Buffer nets over the slew limit
# A two-pin net gets a buffer halfway, which halves the wire. A net with more loads gets a stronger
# driver.
set split 0
set driven 0
set sized 0
proc buffer_nets {nets} {
  global block split driven sized
  set dbu [$block getDbUnitsPerMicron]
  foreach net $nets {
    set name [$net getName]
    if {[$net getSigType] eq "CLOCK"} {
      progress "slew over the limit on clock net $name, left to the tree"
      continue
    }
    set sta_net [get_nets -quiet $name]
    if {[llength $sta_net] != 1} {
      progress "slew over the limit on net $name, not found by the timer"
      continue
    }
    set ends [concat [$net getITerms] [$net getBTerms]]

    # Name the buffer and its net, since insert_buffer crashes while naming them itself
    if {[llength $ends] == 2} {
      lassign [end_location [lindex $ends 0]] x0 y0
      lassign [end_location [lindex $ends 1]] x1 y1
      incr split
      insert_buffer -buffer_cell [lindex [get_lib_cells [env_or ECO_SPLIT_BUFFER BUFx4_ASAP7_75t_R]] 0] \
        -net $sta_net -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
        -buffer_name eco_split$split -net_name eco_split_net$split
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      progress "slew over the limit on net $name of [llength $ends] pins, driven by a port"
      continue
    }

    # Size a weak buffer or inverter up, since a buffer after it would drive no harder. In the first round
    # on route36, a BUFx6f after the buffers of two nets of 25 and 27 pins raised the slew pins from 23 to 31.
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x(\d+)[a-z]*_(ASAP7_75t_\w+)$} $master -> family size vt] && $size < 12} {
      set stronger [expr {$family eq "BUF" ? "BUFx16f_$vt" : "INVx13_$vt"}]
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$stronger] 0]
      incr sized
      progress "slew over the limit on net $name of [llength $ends] pins, driver $master sized to $stronger"
      continue
    }

    # Split the loads of a strong buffer or inverter in two along the longer side of their box, each half
    # behind a buffer at its centre. The second round on route36 left 16 scan-enable pins of the ingress
    # port gate's clones at up to 108 ps behind a BUFx24, from the wire alone.
    if {[regexp {^(BUF|INV)x} $master]} {
      set timer_pins {}
      foreach pin [get_pins -of_objects $sta_net] {
        dict set timer_pins [get_full_name $pin] $pin
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [end_location $iterm] x y
          set pin_name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
          if {[dict exists $timer_pins $pin_name]} {
            lappend loads [list [dict get $timer_pins $pin_name] $x $y]
          }
        }
      }
      if {[llength $loads] != [llength $ends] - 1} {
        progress "slew over the limit on net $name of [llength $ends] pins, loads not found by the timer"
        continue
      }
      set xs [lmap load $loads {lindex $load 1}]
      set ys [lmap load $loads {lindex $load 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set loads [lsort -integer -index $axis $loads]
      set half [expr {[llength $loads] / 2}]
      set parts [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
      set pins [lmap part $parts {lmap load $part {lindex $load 0}}]
      foreach part $parts part_pins $pins {
        set x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / double([llength $part]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / double([llength $part]) / $dbu}]
        incr driven
        insert_buffer -buffer_cell [lindex [get_lib_cells [env_or ECO_DRIVE_BUFFER BUFx12f_ASAP7_75t_L]] 0] \
          -load_pins $part_pins -location [list $x $y] -buffer_name eco_drive$driven -net_name eco_drive_net$driven
      }
      progress "slew over the limit on net $name of [llength $ends] pins, loads split in two behind buffers"
      continue
    }

    # Buffer a logic cell's net beside the cell, which then drives only the buffer's input
    lassign [end_location $driver] x y
    incr driven
    insert_buffer -buffer_cell [lindex [get_lib_cells [env_or ECO_DRIVE_BUFFER BUFx12f_ASAP7_75t_L]] 0] \
      -net $sta_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_drive$driven -net_name eco_drive_net$driven
    progress "slew over the limit on net $name of [llength $ends] pins, buffered beside its $master driver"
  }
}

# Buffer the nets over the limit as extracted
# The Steiner estimates that repair_design works with can read them under the limit (pending word 22's
# enable, 108.4 ps behind an OAI21x1 in eco35e, after its detours in the reroute).
buffer_nets [dict values $extracted_violators]

# Buffer trees are built on Steiner trees, because the global routes that the router rebuilds from the
# detailed wires can miss pins (RSZ-0074). Nets left unchanged keep their extracted parasitics.
est::set_parasitics_src placement
repair_design -slew_margin [env_or ECO_SLEW_MARGIN 0] -cap_margin [env_or ECO_CAP_MARGIN 0]
progress "repair_design done"

# Buffer the nets that repair_design leaves over the limit
# It leaves the long nets into output ports alone (pcie_rq2_valid: 110 um and 179 ps at global route).
set over {}
foreach name [slew_violators] {
  set net [violator_net $name]
  dict set over [$net getName] $net
}
buffer_nets [dict values $over]
progress "$split two-pin nets split halfway, $driven nets buffered beside their drivers, $sized drivers sized up"

# Repair timing without rebuffering or cloning, for the same reason, and without pin swapping, which
# reconnects pins of cells that stay in place. The setup margin lets the sizing cover the detours that
# detailed routing adds to the new nets: in eco35b a BUFx2 that repair_design put on a pending word's
# enable read 7.2 ps short after routing.
est::set_parasitics_src placement
repair_timing -setup -hold -skip_pin_swap -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  -setup_margin [env_or ECO_SETUP_MARGIN 10] -hold_margin [env_or ECO_HOLD_MARGIN 4]
progress "repair_timing done"

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists placed($name)]
      && [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] eq $placed($name)} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Collect the nets to reroute
set new 0
set resized 0
set moved 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![info exists placed($name)]} {
    incr new
  } elseif {[lindex $now 0] ne [lindex $placed($name) 0]} {
    incr resized
  } elseif {$now ne $placed($name)} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
# Take every net that the repair left without a wire too. The resizer drops the wire of each net that
# it edits, and in eco35c a buffer inserted and then removed gave a net its old pins and no wire.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![info exists connected($name)] || [net_pins $net] ne $connected($name)
      || ([$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
    dict set nets $name $net
  }
}
# Reroute the nets of the violations that the block's detailed route left, trunks among them
# The trunks are held as special wires while the other nets are routed, so the router cannot move a
# trunk out of a short with a signal net's pin access. In dev1 clk_mid49 ran on M2 over the access
# point of a flop's D pin, and the signal net alone found no other way in.
set route_drc [env_or ECO_ROUTE_DRC ""]
if {$route_drc ne ""} {
  if {![file isfile $route_drc]} {
    puts "eco: FAIL no detailed route report $route_drc"
    exit 1
  }
  set stream [open $route_drc]
  set report [read $stream]
  close $stream
  set listed 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "eco: FAIL net $name of $route_drc not found"
      exit 1
    }
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $name $net
      incr listed
    }
  }
  progress "[regexp -all {violation type:} $report] violations left by the detailed route, $listed nets in them"
}

set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
progress "$new new, $resized resized, $moved moved instances; [dict size $nets] nets to reroute, $destroyed wires removed"

# Route the changed nets globally
# Take the nets that are without a wire by now as well. In eco35e the enable net of a pending word kept
# its wire through the repair and lost it here.
global_route -end_incremental
set late 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $nets [$net getName]]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set nets [$net getName] $net
    incr late
  }
}
progress "$late more nets without a wire after the incremental global route"
set unrouted $base.window0.odb
write_db $unrouted
write_sdc -no_timestamp $base.sdc
progress "incremental global route done"

# Divide the changed nets into windows
# The router works in squares of seven global-routing cells, and its memory grows with the number of
# squares it works in, by 30 to 40 MB each on this block. Every window is a strip of nets, ordered by the
# centre of their guides, that touches at most ECO_WINDOW_SQUARES squares.
set grid [$block getGCellGrid]
set square [expr {7 * ([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0])}]
set strips {}
dict for {name net} $nets {
  set boxes [lmap guide [$net getGuides] {$guide getBox}]
  if {[llength $boxes] == 0} {
    set boxes [concat [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}] \
      [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  }
  set squares {}
  set xs {}
  foreach box $boxes {
    lappend xs [$box xMin] [$box xMax]
    for {set x [expr {[$box xMin] / $square}]} {$x <= [$box xMax] / $square} {incr x} {
      for {set y [expr {[$box yMin] / $square}]} {$y <= [$box yMax] / $square} {incr y} {
        lappend squares $x,$y
      }
    }
  }
  set xs [lsort -integer $xs]
  lappend strips [list $name [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] $squares]
}
set budget [env_or ECO_WINDOW_SQUARES 150]
set windows {}
set window {}
set covered {}
foreach strip [lsort -integer -index 1 $strips] {
  lassign $strip name - squares
  set grown $covered
  foreach key $squares {
    dict set grown $key 1
  }
  if {[dict size $grown] > $budget && [llength $window] > 0} {
    lappend windows $window
    set window {}
    set grown {}
    foreach key $squares {
      dict set grown $key 1
    }
  }
  lappend window $name
  set covered $grown
}
if {[llength $window] > 0} {
  lappend windows $window
}
progress "[dict size $nets] nets in [llength $windows] windows of at most $budget router squares"

# Route the windows one after another
# Each window runs in its own process and stops after the router's first four iterations. Later ones only
# grow where a violation needs a held net to move, and they then took more than 16 GB. Nets named in a
# violation that is left are released into the next window, held nets among them too, and further rounds
# route them alone. Clock and supply nets stay held.
proc route_window {names input output iterations} {
  set list [file rootname $output].nets
  set stream [open $list w]
  puts $stream $names
  close $stream
  set ::env(ECO_WINDOW) $list
  set ::env(ECO_WINDOW_INPUT) $input
  set ::env(ECO_WINDOW_OUTPUT) $output
  set ::env(ECO_WINDOW_DRC) ${::base}_drc.rpt
  set ::env(ECO_WINDOW_ITERATIONS) $iterations
  set ::env(ECO_WINDOW_UNROUTED) ${::base}.unrouted
  exec {*}$::openroad $::eco_script >@ stdout 2>@ stderr
  unset ::env(ECO_WINDOW)
  file delete $list $input

  set stream [open ${::base}_drc.rpt]
  set report [read $stream]
  close $stream
  set violations [regexp -all {violation type:} $report]
  set released {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {CLOCK POWER GROUND}} {
      dict set released $name 1
    }
  }

  # Count a net left without a wire as a violation, and route it again in the next round
  set stream [open ${::base}.unrouted]
  set unrouted [lsearch -all -inline -not -exact [split [read $stream] \n] {}]
  close $stream
  foreach name $unrouted {
    progress "unrouted net $name goes to the next round"
    dict set released $name 1
  }
  incr violations [llength $unrouted]
  return [list $violations [dict keys $released]]
}

set iterations [env_or ECO_ROUTE_ITERATIONS 3]
set input $unrouted
set step 0
set released {}
set violations 0
foreach window $windows {
  incr step
  set names [lsort -unique [concat $window $released]]
  progress "window $step of [llength $windows]: [llength $window] nets and [llength $released] released"
  lassign [route_window $names $input $base.window$step.odb $iterations] violations released
  set input $base.window$step.odb
  progress "window $step: $violations violations left, [llength $released] nets to release"
}

# Let a round with at most three violations go on to the stubborn-tile passes. They cleared the last
# spacing violations against supply vias, and their memory grows by about 2 GB for each violation.
for {set round 1} {$violations > 0 && [llength $released] > 0 && $round <= [env_or ECO_ROUTE_ROUNDS 4]} \
    {incr round} {
  incr step
  set limit [expr {$violations <= [env_or ECO_STUBBORN_VIOLATIONS 3] ? 8 : $iterations}]
  progress "round $round: [llength $released] released nets, up to iteration $limit"
  lassign [route_window $released $input $base.window$step.odb $limit] violations released
  set input $base.window$step.odb
  progress "round $round: $violations violations left, [llength $released] nets to release"
}

# Fill, connect supplies and check in a process of its own
set ::env(ECO_FINISH) $input
exec {*}$openroad $eco_script >@ stdout 2>@ stderr
file delete $input
progress "detailed route done, $violations router violations"

# Report the result
extract $output
report_figures after
file delete $spef_file
