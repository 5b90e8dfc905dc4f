# Core size from the synthesized area

# The core holds the synthesized cells, with their flops already swapped for scan flops, and the macros
# at START_UTILIZATION less the taps' share, with a height of CORE_ASPECT times the width.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Measure cells, flops and macros
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master $dbu]}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {$scan_area + [master_area $scan_master $dbu] - [master_area $master $dbu]}]
    incr flops
  }
}

# Size the core
set utilization [expr {$::env(START_UTILIZATION) - $::env(TAP_SHARE)}]
set aspect $::env(CORE_ASPECT)
set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set width [expr {round(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set height [expr {round($width * $aspect / $row_height) * $row_height}]
set tap_area [expr {$::env(TAP_SHARE) * $width * $height}]

puts [format "core_size: cells %.1f um2, scan flops %d adding %.1f um2, taps %.1f um2, macros %.1f um2" \
  $cell_area $flops $scan_area $tap_area $macro_area]
puts [format "core_size: core %.3f x %.3f um (%.0f um2) at %.0f%% starting utilization, height %.3f times width" \
  $width $height [expr {$width * $height}] [expr {100 * $::env(START_UTILIZATION)}] [expr {$height / $width}]]

# Set the die with its margin
set margin $::env(DIE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts "core_size: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
