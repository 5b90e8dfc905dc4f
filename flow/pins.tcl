# Pins by interface and edge

proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_full_name $port]
    }
    if {![llength $bits]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "pins: no master $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc layer_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coordinates [$grid getGridY]
  } else {
    set coordinates [$grid getGridX]
  }
  return [lmap value $coordinates {expr {$value / double($dbu)}}]
}

# Snap each position to a free track of its layer, in order along the edge.
proc snap_to_tracks {positions layers} {
  set snapped {}
  set next [dict create]
  foreach layer [lsort -unique $layers] {
    dict set next $layer 0
    set tracks($layer) [layer_tracks $layer]
  }
  foreach position $positions layer $layers {
    set index [dict get $next $layer]
    set count [llength $tracks($layer)]
    while {$index < $count - 1 && [lindex $tracks($layer) [expr {$index + 1}]] <= $position} {
      incr index
    }
    set above [lindex $tracks($layer) [expr {$index + 1}]]
    if {$index < $count - 1 && abs($above - $position) < abs([lindex $tracks($layer) $index] - $position)} {
      incr index
    }
    if {$index >= $count} {
      error "pins: no track left on $layer at $position um"
    }
    lappend snapped [lindex $tracks($layer) $index]
    dict set next $layer [expr {$index + 2}]
  }
  return $snapped
}

# Spread names evenly over a span, alternating between the layers given.
proc spread {names low high layers} {
  set count [llength $names]
  set step [expr {($high - $low) / double($count)}]
  set positions {}
  set pin_layers {}
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {$low + ($i + 0.5) * $step}]
    lappend pin_layers [lindex $layers [expr {$i % [llength $layers]}]]
  }
  return [list $positions $pin_layers]
}

# Keep desired positions in order and at least a pitch apart within the span.
proc legalize {positions pitch low high} {
  set placed {}
  set last [expr {$low - $pitch}]
  foreach position $positions {
    set last [expr {max($position, $last + $pitch)}]
    lappend placed $last
  }
  set last [expr {$high + $pitch}]
  for {set i [expr {[llength $placed] - 1}]} {$i >= 0} {incr i -1} {
    set last [expr {min([lindex $placed $i], $last - $pitch)}]
    lset placed $i $last
  }
  if {[lindex $placed 0] < $low} {
    error "pins: [llength $placed] pins do not fit between $low and $high um"
  }
  return $placed
}

proc place_edge {edge names positions layers} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set records {}
  foreach name $names position $positions layer $layers {
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $position]; set size [list 0.24 $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $position]; set size [list 0.24 $width] }
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]]; set size [list $width 0.24] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    lappend records [list $edge $name $layer [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return $records
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set channel $::env(MACRO_CHANNEL)
lassign [master_size fakeram_256x128] table_width table_height
lassign [master_size fakeram_256x64] context_width context_height
lassign [master_size fakeregfile_128x64] state_width state_height

# West: tagged requests and MSI from the southwest corner, posted writes below the message tables
set west [port_bits {
  pcie_rq2_valid pcie_rq2_ready pcie_rq2_data[*]
  pcie_rq1_valid pcie_rq1_ready pcie_rq1_data[*]
  pcie_rq0_valid pcie_rq0_ready pcie_rq0_data[*]
  pcie_wr_valid pcie_wr_ready pcie_wr_hdr[*] pcie_wr_be[*] pcie_wr_data[*]
}]
lassign [spread $west [expr {$core_bottom + 2.0}] [expr {$core_top - $table_height - 2.0}] {M4 M6}] positions layers
set records [place_edge west $west [snap_to_tracks $positions $layers] $layers]

# East: DMA requests above the DMA context SRAMs, enqueue, doorbells and completions below the queue state
set east [port_bits {
  dma0_valid dma0_ready dma0_hdr[*]
  dma1_valid dma1_ready dma1_hdr[*]
  enq_valid enq_ready enq_iface[*] enq_payload[*]
  db_valid db_ready db_data[*]
  cpl_valid cpl_ready cpl_event[*]
}]
lassign [spread $east [expr {$core_bottom + $context_height + 2.0}] [expr {$core_top - $state_height - 2.0}] {M4 M6}] positions layers
lappend records {*}[place_edge east $east [snap_to_tracks $positions $layers] $layers]

# South: clock and reset at the corner, register port at the center, each scan pair below its chain's stripe
set south_low [expr {$core_left + 0.5}]
set south_high [expr {$core_right - 2 * $context_width - $channel - 4.0}]
set register [port_bits {reg_clk reg_rst_n reg_req reg_write reg_ack reg_addr[*] reg_wdata[*] reg_rdata[*]}]
set register_center [expr {$core_left + 0.35 * $core_width}]
set register_pitch 0.384
set desired {}
lappend desired [list clk $south_low] [list rst_n [expr {$south_low + 0.2}]]
set index 0
foreach name $register {
  lappend desired [list $name [expr {$register_center + ($index - [llength $register] / 2.0) * $register_pitch}]]
  incr index
}
set register_end [expr {$register_center + [llength $register] / 2.0 * $register_pitch}]
lappend desired [list scan_en [expr {$register_end + 0.5}]] [list test_mode [expr {$register_end + 0.7}]]
lappend desired [list {scan_in[15]} [expr {$register_end + 0.9}]] [list {scan_out[15]} [expr {$register_end + 1.1}]]
for {set chain 0} {$chain < 15} {incr chain} {
  set center [expr {$core_left + ($chain + 0.5) * $core_width / 15.0}]
  set center [expr {min(max($center, $south_low + 2.0), $south_high)}]
  lappend desired [list "scan_in\[$chain\]" $center] [list "scan_out\[$chain\]" [expr {$center + 0.2}]]
}
set desired [lsort -real -index 1 $desired]
set south [lmap item $desired {lindex $item 0}]
set positions [legalize [lmap item $desired {lindex $item 1}] 0.192 $south_low $south_high]
set layers [lrepeat [llength $south] M5]
lappend records {*}[place_edge south $south [snap_to_tracks $positions $layers] $layers]

# Check that every port has a pin
set placed [llength $records]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "pins: placed $placed pins for $ports ports"
}

# Write the pin order
set order [open $::env(RESULTS_DIR)/siov_engine_pins.csv w]
puts $order "edge,port,layer,x_um,y_um"
foreach record $records {
  puts $order [join $record ,]
}
close $order
puts "pins: placed $placed pins, west [llength $west], east [llength $east], south [llength $south]; order in $::env(RESULTS_DIR)/siov_engine_pins.csv"
