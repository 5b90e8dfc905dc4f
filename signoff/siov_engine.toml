include = "signoff/siov_engine.limits.toml"
design = "design.json"

[vars]
results = "build/flow/results/asap7/siov_engine/base"
grade = "build/flow/grade"
stage = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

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
