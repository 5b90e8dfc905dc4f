# Routed-block repair

# Check the settings
foreach name {ECO_INPUT ECO_OUTPUT ECO_SLOW_LIBS ECO_FAST_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco: FAIL $name is not set"
    exit 1
  }
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set output $::env(ECO_OUTPUT)
set spef_file [file rootname $output].rcx.spef
file mkdir [file dirname $output]
set start [clock seconds]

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
read_sdc $project_dir/constraints/siov_engine.sdc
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

# Extract the input in a separate process, because extract_parasitics rewrites every wire of the
# block it runs on and the router then flags the rewritten routes by the hundred thousand.
set extract_script [file rootname $output].rcx.tcl
set stream [open $extract_script w]
puts $stream "foreach lib {$::env(ECO_SLOW_LIBS)} { read_liberty \$lib }"
puts $stream "read_db $::env(ECO_INPUT)"
puts $stream "source $platform_dir/setRC.tcl"
puts $stream "source $project_dir/flow/final_pre.tcl"
puts $stream "define_process_corner -ext_model_index 0 X"
puts $stream "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
puts $stream "write_spef $spef_file"
close $stream
exec openroad -exit -no_init -no_splash $extract_script >@ stdout 2>@ stderr
file delete $extract_script
report_figures before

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

# Buffer trees are built on Steiner trees, because the global routes that the router rebuilds from the
# detailed wires can miss pins (RSZ-0074). Nets left unchanged keep their extracted parasitics.
est::set_parasitics_src placement
repair_design -slew_margin [env_or ECO_SLEW_MARGIN 0] -cap_margin [env_or ECO_CAP_MARGIN 0]
progress "repair_design done"

# Repair timing without rebuffering or cloning, for the same reason, and without pin swapping, which
# reconnects pins of cells that stay in place.
repair_timing -setup -hold -skip_pin_swap -skip_buffering -skip_gate_cloning \
  -setup_margin [env_or ECO_SETUP_MARGIN 0] -hold_margin [env_or ECO_HOLD_MARGIN 4]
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
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![info exists connected($name)] || [net_pins $net] ne $connected($name))} {
    dict set nets $name $net
  }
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

# Reroute the changed nets
global_route -end_incremental
progress "incremental global route done"

# Take the guides off every other net, so that the router routes only the changed nets and keeps the
# rest of the wiring. With the guides of the whole block in place it started a full route.
set cleared 0
foreach net [$block getNets] {
  if {![dict exists $nets [$net getName]] && [llength [$net getGuides]] > 0} {
    $net clearGuides
    incr cleared
  }
}
progress "guides taken off $cleared unchanged nets"

# Rerun the router after removing the wires of nets whose pins lost their access points, because the
# router stops at the first such pin (DRT-1231) and a new neighbour can block a pin of an untouched net.
set route_args [list -output_drc [file rootname $output]_drc.rpt -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5]
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$blocked eq "" || $attempt == 4} {
    puts "eco: FAIL detailed_route: $message"
    exit 1
  }
  foreach {- pin} $blocked {
    set separator [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$separator + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      progress "removing the wire of [[$iterm getNet] getName] for $pin"
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
}
progress "detailed route done"

# Fill and connect supplies
filler_placement [env_or ECO_FILL_CELLS [join [lmap vt {L R SL} {
  lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {string cat $cell _ASAP7_75t_ $vt}
}]]]
global_connect
check_placement -verbose
check_antennas

# Write the database and constraints ahead of the extraction
write_db $output
write_sdc -no_timestamp [file rootname $output].sdc
progress "wrote $output"

# Report the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
report_figures after
file delete $spef_file
