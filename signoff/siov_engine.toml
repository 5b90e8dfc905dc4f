include = "signoff/siov_engine.limits.toml"
design = "design.json"

[files]
synth = "build/orfs/results/asap7/siov_engine/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/siov_engine/base/6_final.odb"
gds = "build/orfs/results/asap7/siov_engine/base/6_final.gds"

# macro simulation models
[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

# scan inserted in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
