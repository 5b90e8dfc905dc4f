# Clock tree preparation

# Split the wide clock gates
source [file join [file dirname [info script]] clock_gate_clone.tcl]

# Estimate clock wires as M6, where the trunks are routed.
set_wire_rc -clock -layer M6

# Take the SRAM clock pins off the clock net, so that the tree builder does not give them a macro tree
# of their own, which would clock them well before the flops around them. They are hung on the register
# tree once it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
}
foreach pin $::sram_clock_pins {
  lassign $pin name pin_name
  [[$block findInst $name] findITerm $pin_name] disconnect
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
if {[llength $::sram_clock_pins] != 18} {
  error "cts_pre: expected 18 SRAM clock pins (10 SRAMs with one, 4 register files with two)"
}
