# Trunk nets held while the other nets are routed
# The last step of global routing routed the trunk nets alone (flow/trunk_route.tcl). They are held as
# special wires, which the detailed router takes as fixed metal, and flow/trunk_release.tcl gives them
# back after it. If that step fell back, no trunk net is routed yet and the trunks are routed with the rest.
source [file join [file dirname [info script]] clock_trunks.tcl]
source [file join [file dirname [info script]] held_nets.tcl]

set block [ord::get_db_block]
set trunk_nets [clock_trunk_nets $block]
set routed [lsearch -all -inline -not [lmap net $trunk_nets {expr {[$net getWire] eq "NULL" ? "" : $net}}] ""]
if {[llength $routed] && [llength $routed] != [llength $trunk_nets]} {
  error "trunk_hold: [llength $routed] of [llength $trunk_nets] trunk nets are routed, expected all or none"
}
set ::trunk_held [lmap net $routed {hold_net $net}]
clear_pin_access $block
puts "trunk_hold: [llength $::trunk_held] of [llength $trunk_nets] trunk nets held"
