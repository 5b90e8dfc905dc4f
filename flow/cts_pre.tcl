# Clock tree preparation

# Split the wide clock gates
source [file join [file dirname [info script]] clock_gate_clone.tcl]

# Drive the clock from the pin at the southwest corner to the middle of its registers through two large
# buffers, one at the pin and one halfway. The tree builder's root net then starts close to its sinks.
# Left to itself it buffered the 130 um wire from the pin with six small repair buffers (168 ps).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sink_count 0
set sum_x 0
set sum_y 0
foreach iterm [$clock_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
  incr sink_count
}
set centre_x [expr {$sum_x / $sink_count}]
set centre_y [expr {$sum_y / $sink_count}]
set pin_box [lindex [$clock_port getBPins] 0]
set pin_box [lindex [$pin_box getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set sinks [$clock_net getITerms]
set driven $clock_net
set places [list [list $pin_x $pin_y] \
  [list [expr {($pin_x + $centre_x) / 2}] [expr {($pin_y + $centre_y) / 2}]]]
set index 0
foreach place $places {
  set buffer [odb::dbInst_create $block $root_master "clk_root_buffer$index"]
  set net [odb::dbNet_create $block "clk_root$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driven
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  set driven $net
  incr index
}
foreach iterm $sinks {
  $iterm connect $driven
}
puts [format "cts_pre: clk driven through two BUFx24 from (%.1f, %.1f) toward the centre of %d sinks at (%.1f, %.1f)" \
  [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}] $sink_count \
  [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]

# Estimate clock wires as M6, where the trunks are routed.
set_wire_rc -clock -layer M6

# Give each SRAM a clock buffer beside its clock pins. The tree builder then reaches the buffer's input
# as one more sink of the register tree, instead of building a macro tree of its own that would clock
# the SRAMs well before the flops around them.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_count 0
set sram_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $driven} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} continue
  set buffer [odb::dbInst_create $block $buffer_master "[$inst getName]_clock_buffer"]
  set net [odb::dbNet_create $block "[$inst getName]_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driven
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  # Place the buffer in the channel beside the pins, on the macro's west or east edge
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [$inst getBBox]
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    $buffer setLocation [expr {$pin_x - 2 * $dbu}] $pin_y
  } else {
    $buffer setLocation [expr {$pin_x + $dbu}] $pin_y
  }
  $buffer setPlacementStatus PLACED
  incr sram_count
  incr sram_pins [llength $pins]
}
detailed_placement
puts "cts_pre: $sram_count SRAMs with $sram_pins clock pins given a clock buffer each"
if {$sram_count != 14 || $sram_pins != 18} {
  error "cts_pre: expected 14 SRAMs with 18 clock pins (10 SRAMs with one, 4 register files with two)"
}

# Build trees only from the roots and below the gates whose registers are too many or too far apart
# for the gate to drive them directly
set span [expr {round($::env(CLOCK_GATE_SPAN) * $dbu)}]
set tree_nets [list [$driven getName] [[[$block findBTerm reg_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $xs] > $::env(CLOCK_GATE_FANOUT) || max($width, $height) > $span} {
    lappend tree_nets [$net getName]
  }
}
# The tree builder splits the names at spaces and takes them literally, so they go in unquoted.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets { }]}"
puts "cts_pre: trees on [llength $tree_nets] nets, the other gates drive their registers directly"
