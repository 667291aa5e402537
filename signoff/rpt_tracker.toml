include = "signoff/rpt_tracker.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/rpt_tracker/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/rpt_tracker/eco/6_final.odb"
gds = "build/flow/results/asap7/rpt_tracker/eco/6_final.gds"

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
modes = ["func", "shift"]
reason = "asynchronous core reset, asserted at once and released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first_stage"]
modes = ["func", "shift"]
reason = "asynchronous APB reset, asserted at once and released through the pclk reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb.request_index", "u_regs.u_apb.request_config", "u_regs.u_apb.request_write", "u_regs.u_apb.request_data"]
reason = "request fields are held by the APB side from the request edge until the acknowledge returns; the core side loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.response_data", "u_regs.u_core.response_error"]
reason = "response fields are held by the core side while its acknowledge is up; the APB side loads them only on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits [1:0] are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "a transfer starts on PSEL in the setup phase and completes on PREADY, so PENABLE, which the protocol raises in between, is not needed"

[[allow]]
what = "unread_input"
names = ["ret_in_data[102]", "ret_in_data[103]", "ret_in_data[104]", "ret_in_data[105]", "ret_in_data[106]", "ret_in_data[107]", "ret_in_data[108]", "ret_in_data[109]", "ret_in_data[110]", "ret_in_data[111]"]
reason = "the proposed backend field of a descriptor is read on the forward port only and ignored on the return port"

[[allow]]
what = "constant_output"
names = ["cnt_data[27]", "cnt_data[28]", "cnt_data[29]", "cnt_data[30]", "cnt_data[31]"]
reason = "bits [31:27] of the counter stream word are reserved and always 0"

[[allow]]
what = "unread_input"
names = ["ret_in_data[98]", "ret_in_data[99]"]
reason = "on the return port only FIN and RST choose the kind of a TCP descriptor, so SYN and ACK are not read there"

[[allow]]
what = "constant_output"
names = ["ret_sts_data[27]", "ret_sts_data[28]"]
reason = "the new and full flags of a result are always 0 on the return port, since only a forward open inserts an entry"

[[rebuilt]]
committed = "views/rpt_tracker.lef"
built = "build/views/rpt_tracker.lef"

[[rebuilt]]
committed = "views/rpt_tracker_*.lib"
built = "build/views/rpt_tracker_*.lib"
