include = ["signoff/siov_engine.limits.toml", "signoff/siov_engine_common.toml"]
design = "build/flow/eco1/source/design.json"

# ECO 1: the RTL's assertions judge nothing before the domain's first reset.
# The patched sources are built by make eco1-source, and the block is the repaired one carried over.
[vars]
results = "build/flow/results/asap7/siov_engine/eco1"
start = "build/flow/results/asap7/siov_engine/eco"
grade = "build/flow/grade"
stage = "6_final"
handoff = "build/flow/handoff"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

# Nothing of the signed-off block may change. The start is the repaired block as its final report wrote
# it in DEF: the ECO's database is byte for byte the repaired block's, which the command refuses as a start.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

# The ECO adds, removes, moves and resizes no cell and reroutes no net
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
