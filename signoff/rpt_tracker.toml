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

[[crossing]]
scheme = "synchroniser"
from = ["u_init.config_request", "u_init.enable", "u_regs.u_apb.request", "u_regs.u_core.acknowledge", "u_regs.u_core.armed"]
reason = "handshake levels: configuration request, core ready and armed into pclk, request into clk, acknowledge back into pclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage"]
modes = ["func"]
reason = "asynchronous core reset, asserted at once and released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first_stage"]
modes = ["func"]
reason = "asynchronous APB reset, asserted at once and released through the pclk reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb.request_index", "u_regs.u_apb.request_config", "u_regs.u_apb.request_write", "u_regs.u_apb.request_data"]
reason = "request fields are held by the APB side from the request edge until the acknowledge returns; the core side loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.response_data", "u_regs.u_core.response_error"]
reason = "response fields are held by the core side while its acknowledge is up; the APB side loads them only on the synchronized acknowledge"
