# RPT connection tracker

`rpt_tracker` is the return-path connection tracker of a load-balancing switch: one instance per packet pipeline. It takes one forward descriptor (client to VIP) and one return descriptor (server to client) per 1.2 GHz cycle, looks both up in a 16,384-connection flow table held in 16 SRAM banks, opens connections on a forward SYN and closes them on FIN or RST from either side, and streams active-connection counts for 1,024 backends to the backend selector. It is implemented flat in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks.

![final layout](runs/img/full_4b.png)

The picture is the final layout of run full-4b, fill included: the 16 flow banks (grey) along the north edge in face-to-face pairs with their logic in the channels, the counter macros in the west zone, the group logic in the south band, the forward side west and the return side east. The global-route picture of run full-5 (`runs/img/full_5_grt.png`) shows where the cells sit.

## Status

The design is **not signed off**. The RTL, the bench, the models and the CI checks pass (`make ci` from a fresh clone with an empty HOME). Run full-4b (`runs/full_4b.rst`) routed the global-route database of run full-4 to 0 router violations, reached GDS and ran the whole sign-off in both modes: SIGNOFF FAIL, with placement, macros, grid, routing, antenna, power, IR drop (0.70%), DRC, LVS, corners, parasitics, SDC, constraints, exceptions, equivalence, gate-level simulation and mutants passing, and six checks open: setup -53.4 ps and hold -3.2 ps, port registers 66.0 ps from the mean clk arrival (bound 41.7 ps), slew on 22 pins just over 0.32 ns, 32 registers whose next state the comparison with the RTL does not match (rtl), one scan chain ending on a synchronizer (crossings) and the structure check's unlisted constant outputs and unread inputs, since allowed with their reasons, so five rows remain in `signoff/pending`. Run full-5 (`runs/full_5.rst`) gives the placement regions more room and reached global route with no overflow, WNS -2.48 ps, TNS -9.92 ps and hold +13.11 ps at FF, with port registers within 27.1 ps of the mean clk arrival after the tree (aim 30 ps). It has not been routed yet.

RTL freeze is declared at RTL commit a8cd514 (the plan, section RTL freeze): die 526.77 x 132.84 um (69,976 um2), core 524.61 x 130.68 um (68,556 um2), 52.6% utilization at the floorplan of run full-4. From here on an RTL change needs a reason from a report, a review or a failing test, and CI runs the coverage check on every change.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.2 GHz (833 ps) at SS with OCV | -53.4 ps at sign-off (full-4b); WNS -2.48 ps, TNS -9.92 ps at global route (full-5) | full-4b, full-5 (46ebcbb) |
| Throughput | 2.4 G lookups/s | 2.4001 | bench `+test=workload` (a8cd514) |
| Uncontended latency | at most 10 cycles, every bank and direction | 10 | bench `+test=latency` (a8cd514) |
| Cells | about 50,000 (ceiling 100,000) | 83,470 after synthesis (sign-off's count) | full-4b (a8cd514) |
| Utilization at start | 52% | 52.6% at floorplan (own check) | full-4 (a8cd514) |
| SLVT share | at most 32% of cells | 3.9% in the final database | full-3 (2dfe1b2) |
| Static IR drop | at most 3% per rail | 0.70% (4.9 mV) at sign-off | full-4b |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, detailed route 0 violations, sign-off DRC 0 | full-4b |
| Hold at SS and FF | no violation | -3.2 ps at FF at sign-off, one scan path (full-4b); +13.11 ps at FF at global route (full-5) | full-4b, full-5 (46ebcbb) |
| Port-register skew | within 41.7 ps of the mean clk arrival | 66.0 ps at SS at sign-off (full-4b); 27.1 ps at SS, 16.5 ps at FF after the tree (full-5, own clock check) | full-4b, full-5 (46ebcbb) |

## Tools

The project needs these tools on the machine; `.ci/run` stops if one is missing:

- `signoff`, the sign-off command (`signoff help`). Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD-flow-scripts at `$FLOW_HOME` (default `/opt/orfs/flow`) with `openroad`, `yosys` (with `read_slang`) and `klayout`.
- Verilator 5 for the bench, Icarus Verilog for the four-state reset simulation.
- `rumur` (Debian package) for `make model`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command (about 13 minutes): lock, design, bench, coverage and mutant checks; the flow through global placement with its constraint, macro, supply and floorplan checks; the early sign-off on that database |
| `make bench` | The bench on the RTL through `signoff run --only design,bench` |
| `make debug` | A Verilator build of the bench for one run by hand (`build/debug/Vrpt_tracker_tb +test=NAME +period_ns=0.8333`) |
| `make model` | The Murphi models of ordering and of the bank pipeline |
| `make synth floorplan place cts grt route final` | Flow stages; each database is kept under `build/flow/results` |
| `make signoff` | Every result from the RTL to the GDS, then `signoff run` with `--record` and the project's own checks; about 5.5 hours to the GDS on 8 cores (detailed route 3.5 hours and 45 GB in run full-4b), and half an hour for the sign-off run |
| `make checks` | The project's own checks (reset X check, scan shift, utilization, SLVT share, clock skew); `make bus-slack` gives the bus plan's slack figures, `make checks-test` runs every check on its failing case |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.

## Layout of the repository

- `rtl/`: the RTL, one module per file; `sim/`: simulation models of the SRAM macros and the clock gate.
- `tb/`: the self-checking bench and its reference model; the reset and scan benches of the own checks.
- `model/`: Murphi models.
- `constraints/`: SDC for the `func` and `shift` modes.
- `flow/`: ORFS configuration and hooks; `scripts/`: own checks.
- `signoff/`: sign-off configuration, locked limits and the pending list.
- `doc/`: the plan, the interface, the bus plan and the design review; `runs/`: run records.
