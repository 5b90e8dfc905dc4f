# siov_engine sign-off settings shared by the frozen design and its ECOs

# Modes
[[mode]]
name = "func"
sdc = ["constraints/siov_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/siov_engine.sdc"]

# Corners: the slow one carries the long-life grade
[[corner]]
name = "SS"
role = "slow"
lib = ["$grade/asap7sc7p5t_*_SS_*.lib"]

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Macros, with graded views at the slow corner
[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]
lib = { slow = "$grade/fakeram7_256x32.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]
lib = { slow = "$grade/fakeram_256x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]
lib = { slow = "$grade/fakeram_256x128.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]
lib = { slow = "$grade/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }

# Port budgets in shift mode, as in the functional mode
[[timing.port]]
name = "pcie_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["enq_*", "dma0_*", "dma1_*", "db_*", "cpl_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["reg_req", "reg_ack", "reg_write", "reg_addr*", "reg_wdata*", "reg_rdata*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

# Scan ports, south, half the period of their chain's clock in every mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 50]
output_pct = [0, 50]

# Scan inserted in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Crossings between clk and reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.request_level", "u_reg_engine.ack_level"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.hold_write", "u_reg_front.hold_addr", "u_reg_front.hold_wdata", "u_reg_engine.read_hold"]
reason = "access fields and read data, held stable by the handshake and taken only once its synchronized level is seen"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, caught by the kit's asynchronous-clear flops of each domain"

# Fixed fields of the MSI write header on lane 2
[[allow]]
what = "constant_output"
names = [
    "pcie_rq2_data[64]", "pcie_rq2_data[65]", "pcie_rq2_data[66]", "pcie_rq2_data[67]",
    "pcie_rq2_data[68]", "pcie_rq2_data[69]", "pcie_rq2_data[70]", "pcie_rq2_data[71]",
    "pcie_rq2_data[72]", "pcie_rq2_data[73]", "pcie_rq2_data[74]", "pcie_rq2_data[75]",
    "pcie_rq2_data[76]", "pcie_rq2_data[77]", "pcie_rq2_data[78]", "pcie_rq2_data[79]",
    "pcie_rq2_data[80]", "pcie_rq2_data[81]", "pcie_rq2_data[82]", "pcie_rq2_data[83]",
    "pcie_rq2_data[84]", "pcie_rq2_data[85]", "pcie_rq2_data[86]", "pcie_rq2_data[87]",
    "pcie_rq2_data[88]", "pcie_rq2_data[89]", "pcie_rq2_data[90]", "pcie_rq2_data[91]",
    "pcie_rq2_data[92]", "pcie_rq2_data[93]", "pcie_rq2_data[94]", "pcie_rq2_data[95]",
    "pcie_rq2_data[96]", "pcie_rq2_data[97]", "pcie_rq2_data[98]", "pcie_rq2_data[99]",
    "pcie_rq2_data[100]", "pcie_rq2_data[101]", "pcie_rq2_data[102]", "pcie_rq2_data[103]",
    "pcie_rq2_data[104]", "pcie_rq2_data[105]", "pcie_rq2_data[106]", "pcie_rq2_data[107]",
    "pcie_rq2_data[108]", "pcie_rq2_data[109]", "pcie_rq2_data[110]", "pcie_rq2_data[111]",
    "pcie_rq2_data[112]", "pcie_rq2_data[113]", "pcie_rq2_data[114]", "pcie_rq2_data[115]",
    "pcie_rq2_data[116]", "pcie_rq2_data[117]", "pcie_rq2_data[118]", "pcie_rq2_data[119]",
    "pcie_rq2_data[120]", "pcie_rq2_data[121]", "pcie_rq2_data[122]", "pcie_rq2_data[123]",
    "pcie_rq2_data[124]", "pcie_rq2_data[125]", "pcie_rq2_data[126]", "pcie_rq2_data[127]"
]
reason = "an MSI write is a one-dword memory write, so its length, format and upper header fields are the same in every write"

# Registers that synthesis merged
[[retimed]]
registers = [
    "u_egress_path.lane_push", "u_egress_path.u_dma.access_index_q", "u_egress_path.u_irq.msg_index_q",
    "u_egress_path.u_irq.msg_wdata_q", "u_egress_path.u_irq.msg_write_q", "u_egress_path.u_irq.pend_index_q",
    "u_egress_path.u_irq.pend_write_q", "u_egress_path.u_irq.retry_word_q", "u_egress_path.u_irq.token_q",
    "u_egress_path.u_irq.u_order.accepted_count_q", "u_egress_path.u_irq.u_order.accepted_recent_q",
    "u_egress_path.u_irq.u_order.check_index_q", "u_egress_path.u_irq.u_order.sent_count_q",
    "u_egress_path.u_lane1.write_index_q", "u_egress_path.u_qstate_cpl.access_index_q",
    "u_egress_path.u_qstate_cpl.access_wdata_q", "u_egress_path.u_qstate_cpl.access_write_q"
]
reason = "synthesis merged these registers with equal ones or re-encoded them, among them the copies of the register write data, index and write flag in the DMA context, queue-state and message-table stages, so they have no partner of their own in the netlist"

# Macro power for the static drop, as the specification assumes
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# Hand-off views committed under handoff/, equal to the ones that make handoff builds from the signed-off block
[[rebuilt]]
committed = "handoff/siov_engine.lef"
built = "$handoff/siov_engine.lef"

[[rebuilt]]
committed = "handoff/siov_engine_*.lib"
built = "$handoff/siov_engine_*.lib"

[[rebuilt]]
committed = "handoff/siov_engine_*.sdc"
built = "$handoff/siov_engine_*.sdc"
