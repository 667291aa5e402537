include = "signoff/rpt_tracker.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/rpt_tracker/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rpt_tracker/base/6_final.odb"
gds = "build/flow/results/asap7/rpt_tracker/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched after global placement"

[power]
workload = "test=workload"
