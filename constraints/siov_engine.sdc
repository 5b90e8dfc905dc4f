# siov_engine constraints

# Mode: flow (scan_en and test_mode free), func or shift
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "siov_engine.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
  set clk_period 10000
  set reg_clk_period 10000
} else {
  set clk_period 1111
  set reg_clk_period 5000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk reg_clk}]
}

# Test mode
# The flow leaves scan_en and test_mode free, so that one database is repaired for shift hold and
# functional setup together. Only the sign-off modes hold them.
if {$mode eq "func"} {
  # Hold scan and test mode off, as in mission mode.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Hold scan enable and test mode on while the chains shift.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the macros by 10% since their Liberty is a typical view at every corner.
set macro_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Drivers, loads and transitions
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 100 [current_design]
set_max_transition 50 -clock_path [get_clocks {clk reg_clk}]

# Port budgets
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set reg_clk_reference [at_mean_arrival reg_clk]

# clk: PCIe posted writes and tagged requests, west
set west_inputs [get_ports {pcie_wr_valid pcie_wr_data[*] pcie_wr_hdr[*] pcie_wr_be[*] pcie_rq0_ready pcie_rq1_ready pcie_rq2_ready}]
set west_outputs [get_ports {pcie_wr_ready pcie_rq0_valid pcie_rq0_data[*] pcie_rq1_valid pcie_rq1_data[*] pcie_rq2_valid pcie_rq2_data[*]}]
set_input_delay {*}$clk_reference -max [expr {0.50 * $clk_period}] $west_inputs
set_input_delay {*}$clk_reference -min 0 $west_inputs
set_output_delay {*}$clk_reference -max [expr {0.50 * $clk_period}] $west_outputs
set_output_delay {*}$clk_reference -min 0 $west_outputs

# clk: enqueue, DMA requests, doorbells and completions, east
set east_inputs [get_ports {enq_ready dma0_valid dma0_hdr[*] dma1_valid dma1_hdr[*] db_ready cpl_valid cpl_event[*]}]
set east_outputs [get_ports {enq_valid enq_payload[*] enq_iface[*] dma0_ready dma1_ready db_valid db_data[*] cpl_ready}]
set_input_delay {*}$clk_reference -max [expr {0.40 * $clk_period}] $east_inputs
set_input_delay {*}$clk_reference -min 0 $east_inputs
set_output_delay {*}$clk_reference -max [expr {0.40 * $clk_period}] $east_outputs
set_output_delay {*}$clk_reference -min 0 $east_outputs

# reg_clk: register port, south
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clk_reference -max [expr {0.45 * $reg_clk_period}] $register_inputs
set_input_delay {*}$reg_clk_reference -min 0 $register_inputs
set_output_delay {*}$reg_clk_reference -max [expr {0.45 * $reg_clk_period}] $register_outputs
set_output_delay {*}$reg_clk_reference -min 0 $register_outputs

# Test ports, south
# Chains 0 to 14 shift on clk and chain 15 on reg_clk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_reference -max [expr {0.50 * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_reference -min 0 $clk_scan_in
set_output_delay {*}$clk_reference -max [expr {0.50 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_reference -min 0 $clk_scan_out
set_input_delay {*}$reg_clk_reference -max [expr {0.50 * $reg_clk_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$reg_clk_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_clk_reference -max [expr {0.50 * $reg_clk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$reg_clk_reference -min 0 [get_ports {scan_out[15]}]

# Give scan_en and test_mode no outside budget. They are held in every sign-off mode and change only
# between shift and capture, so only their own distribution is timed here.
set_input_delay {*}$clk_reference 0 [get_ports {scan_en test_mode}]

# Resets
set_input_delay {*}$clk_reference 0 [get_ports rst_n]
set_input_delay {*}$reg_clk_reference 0 [get_ports reg_rst_n]

# Bound rst_n to one clk period. It is asynchronous and reaches only the set and reset pins of the
# reset synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# Leave rst_n no hold check, since it is asynchronous to clk.
set_false_path -hold -from [get_ports rst_n]

# Bound reg_rst_n to one reg_clk period. It reaches only the reg_clk reset synchronizer.
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]

# Leave reg_rst_n no hold check, since it is asynchronous to reg_clk.
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings
# Bound every path from clk to reg_clk to one clk period. Only siov_sync_bit first stages and the held
# data that their outputs qualify cross.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# Leave the clk to reg_clk crossing no hold check, since the clocks have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Bound every path from reg_clk to clk to one clk period, for the same synchronizers and held data.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# Leave the reg_clk to clk crossing no hold check, since the clocks have no phase relation.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
