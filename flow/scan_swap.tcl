# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Swap each DFFHQN for the SDFH of its drive and flavour by hand, keeping its name and nets, since the
# flow's scan_replace crashes on this platform. SDFH has no asynchronous reset, so the reset
# synchronizers' DFFASRHQN flops stay as they are and off the chains. SE and SI stay open until the
# chains are stitched: one scan_en net to every flop stalls the buffering in timing-driven placement.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
  }
}

set swapped [dict create]
foreach flop $flops {
  lassign $flop inst scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no master $scan_master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  dict incr swapped $scan_master_name
}

# Report
set kept 0
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    incr kept
  }
}
puts "scan_swap: [llength $flops] flops swapped ([join [lmap {master count} $swapped {string cat $master " " $count}] {, }]); $kept asynchronous-reset flops kept"
