include = "signoff/ct_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/ct_top/results/asap7/ct_top/base/1_2_yosys.v"
odb = "build/flow/ct_top/results/asap7/ct_top/base/6_final.odb"
gds = "build/flow/ct_top/results/asap7/ct_top/base/6_final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/ct_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ct_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"
