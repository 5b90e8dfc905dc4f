include = ["signoff/siov_engine.limits.toml", "signoff/siov_engine_common.toml"]
design = "design.json"

[vars]
results = "build/flow/results/asap7/siov_engine/base"
grade = "build/flow/grade"
stage = "6_final"
handoff = "build/flow/handoff"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

