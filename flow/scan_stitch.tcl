# Scan chains by placement

source [file join [file dirname [info script]] scan_trace.tcl]

proc place_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pin_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Find a port buffer that the flow has put on an input port.
proc port_buffer {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return NULL
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Order a stripe up its west half and down its east half, so that it starts and ends at the south edge.
proc stripe_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap flop [concat $west $east] {lindex $flop 0}]
}

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Sort the scan flops by clock
set domain_of [dict create]
set flops [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set clock [clock_port [$inst findITerm CLK]]
  dict set domain_of [$inst getName] $clock
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![dict exists $flops $clock]} {
      error "scan_stitch: [$inst getName] is clocked by '$clock'"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y]
  }
}

# Find the first stages of synchronizers: flops whose D comes from a register of the other clock through
# buffers and inverters only.
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [register_source [[$inst findITerm D] getNet]]
  if {$source ne "NULL" && [dict get $domain_of [$source getName]] ne [dict get $domain_of [$inst getName]]} {
    dict set first_stages [$inst getName] 1
  }
}

# Cut each clock's flops into stripes by x, chains 0 to 14 on clk and chain 15 on reg_clk.
set chain_count $::env(SCAN_CHAINS)
set chains {}
set clk_flops [dict get $flops clk]
set stripes [expr {$chain_count - 1}]
set sorted [lsort -integer -index 1 $clk_flops]
set total [llength $sorted]
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  set first [expr {$stripe * $total / $stripes}]
  set last [expr {($stripe + 1) * $total / $stripes - 1}]
  lappend chains [list clk [stripe_order [lrange $sorted $first $last]]]
}
lappend chains [list reg_clk [stripe_order [dict get $flops reg_clk]]]

# End no chain on a synchronizer's first stage.
set ordered {}
foreach chain $chains {
  lassign $chain clock members
  set last [expr {[llength $members] - 1}]
  while {$last >= 0 && [dict exists $first_stages [[lindex $members $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan_stitch: a $clock chain holds only synchronizer first stages"
  }
  set tail [lindex $members $last]
  set members [concat [lreplace $members $last $last] [list $tail]]
  lappend ordered [list $clock $members]
}

# Distribute scan_en: a buffer for each tile of flops, at the flops' centroid
set enable_port [$block findBTerm scan_en]
set enable_net [port_net $enable_port]
set port_side [port_buffer $enable_net]
if {$port_side ne "NULL"} {
  set enable_net [output_net [$port_side findITerm Y]]
}
set tile [expr {round($::env(SCAN_ENABLE_TILE) * [$block getDbUnitsPerMicron])}]
set tiles [dict create]
dict for {clock members} $flops {
  foreach flop $members {
    lassign $flop inst x y
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $flop
  }
}
set enable_master [$db findMaster BUFx4_ASAP7_75t_L]
set index 0
dict for {key members} $tiles {
  set buffer [odb::dbInst_create $block $enable_master "scan_en_tile${index}_buffer"]
  set net [odb::dbNet_create $block "scan_en_tile$index"]
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm Y] connect $net
  set x_sum 0
  set y_sum 0
  foreach flop $members {
    lassign $flop inst x y
    [$inst findITerm SE] connect $net
    incr x_sum $x
    incr y_sum $y
  }
  place_near $buffer [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
  incr index
}
puts "scan_stitch: scan_en to [dict size $tiles] tile buffers"

# Stitch, with a buffer at each scan port
set index 0
foreach chain $ordered {
  lassign $chain clock members

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set in_net [port_net $scan_in]
  set buffer [port_buffer $in_net]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in${index}_buffer"]
    [$buffer findITerm A] connect $in_net
    place_near $buffer {*}[pin_location $scan_in]
  }
  [[lindex $members 0] findITerm SI] connect [output_net [$buffer findITerm Y]]

  for {set i 1} {$i < [llength $members]} {incr i} {
    set previous [output_net [[lindex $members [expr {$i - 1}]] findITerm QN]]
    [[lindex $members $i] findITerm SI] connect $previous
  }

  # Take scan_out off its tie cell, keeping a port buffer if the flow has put one there.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set out_net [port_net $scan_out]
  set driver [net_driver $out_net]
  set tie_net NULL
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
  } else {
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        error "scan_stitch: scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
      }
      odb::dbInst_destroy $tie
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out${index}_buffer"]
    [$buffer findITerm Y] connect $out_net
    place_near $buffer {*}[pin_location $scan_out]
  }
  [$buffer findITerm A] connect [output_net [[lindex $members end] findITerm QN]]
  if {$tie_net ne "NULL"} {
    set tie [net_driver $tie_net]
    if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [$tie getInst]
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }

  puts "scan_stitch: chain $index on $clock, [llength $members] flops"
  incr index
}

# Write the chain order
set order [open $::env(RESULTS_DIR)/siov_engine_scan_chains.tsv w]
puts $order "# SDFH has only QN: each stage's SI takes the previous stage's QN, so every stage inverts."
puts $order "chain\tposition\tclock\tinstance"
set index 0
foreach chain $ordered {
  lassign $chain clock members
  set position 0
  foreach inst $members {
    puts $order "$index\t$position\t$clock\t[$inst getName]"
    incr position
  }
  incr index
}
close $order
puts "scan_stitch: [dict size $first_stages] synchronizer first stages kept off chain ends; order in $::env(RESULTS_DIR)/siov_engine_scan_chains.tsv"
