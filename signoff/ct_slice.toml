include = "signoff/ct_slice.limits.toml"
design = "designs/ct_slice.json"

[files]
synth = "build/flow/ct_slice/results/asap7/ct_slice/base/1_2_yosys.v"
odb = "build/flow/ct_slice/results/asap7/ct_slice/base/6_final.odb"
gds = "build/flow/ct_slice/results/asap7/ct_slice/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/ct_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ct_slice.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"
