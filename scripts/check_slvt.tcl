# SLVT share of placed cells
# Usage: openroad -exit -no_init check_slvt.tcl, with CHECK_DESIGN set to an .odb, or to a
# .def together with CHECK_LEFS.
set limit_pct 25.0

if {![info exists ::env(CHECK_DESIGN)] || ![file exists $::env(CHECK_DESIGN)]} {
  puts "check_slvt: FAIL, no design to read (CHECK_DESIGN)"
  exit 1
}
set design $::env(CHECK_DESIGN)

# Read the design
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]

# Count cells by threshold voltage
# Taps, fill, decap and macros are left out, as in the placed-cell count.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match "*_ASAP7_75t_SL" $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "check_slvt: FAIL, no standard cells in $design"
  exit 1
}

# Judge the share
set share [expr {100.0 * $slvt / $cells}]
puts [format "check_slvt: %d of %d cells are SLVT (%.2f%%, limit %.0f%%)" $slvt $cells $share $limit_pct]
if {$share > $limit_pct} {
  puts "check_slvt: FAIL"
  exit 1
}
puts "check_slvt: pass"
