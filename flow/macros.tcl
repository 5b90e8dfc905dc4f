# Macro placement from the data flow

# Find a unit's macros by master, then by instance name, in name order.
proc unit_macros {master_name unit count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "*${unit}*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "macros: $count $master_name expected in $unit, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place facing pairs from left to right: FN with its pins on the right, the channel, N with its pins on the left.
# Each pair's pin channel gets a soft blockage, so that global placement leaves it to hold buffers and routing.
proc place_pairs {names master left bottom channel} {
  lassign [master_size $master] width height
  set x $left
  foreach {facing_east facing_west} $names {
    place_macro -macro_name $facing_east -location [list $x $bottom] -orientation MY
    set channel_left [expr {$x + $width}]
    set x [expr {$channel_left + $channel}]
    place_macro -macro_name $facing_west -location [list $x $bottom] -orientation R0
    soft_blockage $channel_left $bottom $x [expr {$bottom + $height}]
    set x [expr {$x + $width}]
  }
  return $x
}

proc soft_blockage {left bottom right top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Plan on a 161 x 202 um core; groups keep their edge, and the lookup scales with the core.
set table_span 94.0
set state_span 64.0
set lookup_span 62.0
set context_span 47.0

# Ask for an M4 pitch below the north edge: place_macro moves each macro up to the next position with its
# pins on M4 tracks, which would otherwise lie just above the core.
set north_margin [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / double($dbu)}]

# Message tables: northwest, a row of two facing pairs against the north edge
lassign [master_size fakeram_256x128] width height
set channel [expr {($table_span - 4 * $width) / 2}]
set table_bottom [expr {$core_top - $height - $north_margin}]
set table_right [place_pairs [unit_macros fakeram_256x128 u_irq 4] fakeram_256x128 $core_left $table_bottom $channel]

# Queue state: northeast, two facing pairs against the north edge
lassign [master_size fakeregfile_128x64] width height
set channel [expr {($state_span - 4 * $width) / 2}]
set state_left [expr {$core_right - $state_span}]
set state_bottom [expr {$core_top - $height - $north_margin}]
place_pairs [unit_macros fakeregfile_128x64 u_qstate 4] fakeregfile_128x64 $state_left $state_bottom $channel

# Keep global placement out of the slot between the message tables' and the queue state's backs if it is
# too narrow to route out of. The blockage is soft, since the slot may still hold tap and endcap rows.
if {$state_left - $table_right < $::env(MACRO_CHANNEL)} {
  soft_blockage $table_right $state_bottom $state_left $core_top
}

# PASID lookup: center, two facing pairs
lassign [master_size fakeram7_256x32] width height
set channel [expr {($lookup_span - 4 * $width) / 2}]
set lookup_left [expr {$core_left + 50.0 * $core_width / 161.0}]
set lookup_bottom [expr {$core_bottom + 85.0 * $core_height / 202.0 - $height / 2}]
place_pairs [unit_macros fakeram7_256x32 u_lookup 4] fakeram7_256x32 $lookup_left $lookup_bottom $channel

# DMA context: southeast corner, one facing pair
lassign [master_size fakeram_256x64] width height
set channel [expr {$context_span - 2 * $width}]
place_pairs [unit_macros fakeram_256x64 u_dma 2] fakeram_256x64 [expr {$core_right - $context_span}] $core_bottom $channel

# Report the placement
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  puts [format "macros: %-40s %-20s %-3s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
}
