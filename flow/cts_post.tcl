# Clock tree repair

# Reorder the scan chains by clock leaf, so that shift paths seldom cross between leaf drivers
source [file join [file dirname [info script]] scan_restitch.tcl]

# Drive the reg_clk tree from a buffer at its pin
# The tree builder puts its root buffer at the centre of the tree, 37 um from the pin, and the port's
# driving cell gave that wire 54 ps of slew at SS, over the 50 ps allowed on clock nets.
set block [ord::get_db_block]
set register_port [$block findBTerm reg_clk]
set port_net [$register_port getNet]
set root_loads [$port_net getITerms]
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TREE_BUFFER)] reg_clk_pin_buffer]
set root_net [odb::dbNet_create $block reg_clk_root]
$root_net setSigType CLOCK
foreach iterm $root_loads {
  $iterm connect $root_net
}
[$pin_buffer findITerm A] connect $port_net
[$pin_buffer findITerm Y] connect $root_net
set pin_box [lindex [[lindex [$register_port getBPins] 0] getBoxes] 0]
$pin_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [[$block getCoreArea] yMin]
$pin_buffer setPlacementStatus PLACED
puts "cts_post: reg_clk_pin_buffer drives [llength $root_loads] pins of the reg_clk tree"

# Read the constraints again against the built tree, so that the port budgets count from the mean
# clock arrival
set ::clock_tree_built 1
source $::env(SIOV_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold, then legalize
# Free the kit's hold delay cells, which the platform bars with the other weak cells: one of them does
# the work of several BUFx2.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
