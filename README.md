# RPT connection tracker

`rpt_tracker` is the return-path connection tracker of a load-balancing switch: one instance per packet pipeline. It takes one forward descriptor (client to VIP) and one return descriptor (server to client) per 1.2 GHz cycle, looks both up in a 16,384-connection flow table held in 16 SRAM banks, opens connections on a forward SYN and closes them on FIN or RST from either side, and streams active-connection counts for 1,024 backends to the backend selector. It is implemented flat in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, as a 526.77 x 132.84 um strip with the forward side on the west edge and the return side on the east edge.

![layout](runs/img/full_6.png)

The picture is the final layout of run full-6, fill included: the 16 flow banks (grey) along the north edge in face-to-face pairs with their logic in the channels, the counter macros in the 80 um west zone, the group logic in the south band, the forward side west and the return side east. Its global-route picture, `runs/img/full_6_grt.png`, shows where the cells sit.

## Status

The design is **not signed off**. The RTL, the bench, the models and the CI checks pass (`make ci` from a fresh clone with an empty HOME, 9 minutes).

Run full-6 (RTL 9d79aa5, flow 32b9ab4, `runs/full_6.rst`) reached GDS and a whole sign-off in both modes: SIGNOFF FAIL with 23 checks passing and two rows left in `signoff/pending`:

- setup -16.3 ps at SS in func, on 136 reg-to-reg endpoints (-0.81 ns in all), worst from a group's issue register to a bank's write register, where the capture clock is 99 ps early and 386 ps of the two clock paths are unshared;
- gatesim: the workload's new blocked-launch check fails at seeds 2 and 3 (one forward launch in 32,000 waits for a credit, 2.39995 G lookups/s), cause not yet read.

Closed in this run: hold (+12.7 ps at FF), port registers (40.8 ps from the mean clk arrival, bound 41.7 ps), slew, the rtl comparison (synthesis keeps equal registers apart), crossings (no chain ends on a synchronizer), and every bus segment of the bus plan (result hops +2.2 and +3.3 ps). All own checks pass. Detailed route took 2 h 52 min (full-4b 3 h 39 min) with 0 violations; peak memory stayed at 44.5 GB.

Since then: the gate-level miss was read as a design fault, not the bench's: the RTL at queue depth 6 blocks launches at seeds 2, 3 and 6 too, so d977452 sets `QUEUE_DEPTH` to 8 (no blocked launch at seeds 1 to 8). The setup miss is closed by a threshold-voltage ECO on the routed database (`make eco`, part of `make signoff` from 3cfbd53): on full-6's database it moved 3,714 cells to their SLVT twins of the same layout, with no wire changed, and sign-off then read +15.2 ps setup at SS and +14.5 ps hold at FF, with equiv, rtl, LVS, DRC, routing, IR and power passing (run full-6-eco, `runs/full_6_eco.rst`, sign-off in part). Run full-7 (RTL d977452) is the first to carry both (`runs/full_7.rst`): 90,676 cells after synthesis, +9.57 ps setup and no overflow at global route, and a detailed route that left 1 violation after iteration 10 (peak memory 46.8 GB), whose route ECO hook was rerunning the router over the whole design when this was written. Its ECO, views and sign-off had not run, so its verdict is not known here. No release has been cut. Run full-8 (same RTL, `runs/full_8.rst`) repeated full-7 exactly to that last violation with the router on 14 threads and jemalloc (iterations 0 to 10 in 2 h 50 min against about 4 h, peak 42.6 GB); the route ECO hook's second sweep rerouted every net (300 violations after its iteration 0) and had not ended when the session stopped, so no sign-off verdict exists yet. Run full-9 (same RTL, `runs/full_9.rst`) ran on a machine whose stages took 1.5 to 2.4 times as long (3 h 58 min to global route, with every figure equal to full-8's), so no route stage was started; the route stage now stops after the router's iteration 16 without the ECO hook, which is not yet tried, and a trial of the router's schedule from its global-route database (`make route-steps`) is recorded there. Run full-10 (same RTL, `runs/full_10.rst`) ran the route stage to iteration 16: the router left full-8's one violation (M3 spacing of a gated clock net to VSS), so sign-off's routing check cannot pass on that database; its ECO read setup +16.27 ps at SS and hold +12.88 ps at FF on its own extraction, and the own clock check found port registers 43.9 ps from the mean clk arrival (bound 41.7 ps). Its sign-off run had not ended when recorded, so no verdict exists for it.


The RTL froze at a8cd514 (the plan, section RTL freeze). One change followed, with the review finding A8 as its reason (9d79aa5: the bank's unused forwarding input for a scanner compare is removed). Outline: die 526.77 x 132.84 um (69,976 um2), core 524.61 x 130.68 um.

## Targets

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Core clock | 1.2 GHz (833 ps) at SS with OCV | -16.3 ps at sign-off, 136 endpoints | full-6 (32b9ab4) |
| Hold at SS and FF | no violation | +12.7 ps at FF, +46.2 ps at SS | full-6 |
| Port-register skew | within 41.7 ps of the mean clk arrival | 40.8 ps at SS (aim 30 ps) | full-6 |
| Slew | 0.32 ns | no pin over | full-6 |
| Throughput | 2.4 G lookups/s | 2.4001 on the RTL; 2.39995 at seeds 2 and 3 on the netlists | bench (a860c04), full-6 gatesim |
| Uncontended latency | at most 10 cycles, every bank and direction | 10 | bench `+test=latency` (a860c04) |
| Cells | about 50,000 (ceiling 100,000) | 84,443 after synthesis, 136,581 placed with fill and taps | full-6 |
| Utilization at start | 52% | 52.7% at the floorplan (own check), 59.8% final | full-6 |
| Die area (goal) | at most 69,977 um2 | 69,976 um2 | full-6 |
| SLVT share | at most 32% of cells | 2.1% | full-6 |
| Static IR drop | at most 3% per rail; the plan gives the block 1.5% | 0.70% (4.9 mV) | full-6 |
| Power at the workload | none | 100.6 mW | full-6 |
| Routing | signals M1 to M7, power M8 and M9 | signals M2 to M7, 0 router violations, sign-off DRC 0, LVS pass | full-6 |

## Hand-off

| Item | Where | Built by |
|---|---|---|
| GDS with fill, final netlist | `build/views/rpt_tracker.gds`, `rpt_tracker.v` (not committed) | `make views` (also run by `make signoff`) |
| SPEF at SS, TT and FF | `build/views/rpt_tracker_{ss,tt,ff}.spef` (not committed) | `make views` |
| SDC for `func` and `shift` after the tree | `build/views/rpt_tracker_{func,shift}.sdc` | `make views` |
| Abstract LEF | `views/rpt_tracker.lef` (committed, compared by sign-off) | `make views`, then `make views-update` |
| Liberty timing models at SS and FF | `views/rpt_tracker_{ss,ff}.lib` (committed, compared by sign-off) | `make views`, then `make views-update` |
| Integration notes | `doc/integration.rst` | figures by `scripts/integration_figures.tcl`, one corner a session |
| Bus plan | `doc/bus_plan.rst` | slack and layers by `make bus-slack` |
| Run records | `runs/runs.rst` (one row per run), `runs/*.rst`, `runs/signoff.csv` | `make signoff` records the sign-off figures |

`make check-views` checks the LEF's pins, layers and edges against the RTL's ports and the models' arcs against flat timing of the extracted database; `make check-views-test` shows both checks failing on bad copies.

## Tools

The project needs these tools on the machine; `.ci/run` stops if one is missing:

- `signoff`, the sign-off command (`signoff help`). Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD-flow-scripts at `$FLOW_HOME` (default `/opt/orfs/flow`) with `openroad`, `sta`, `yosys` (with `read_slang`) and `klayout`.
- Verilator 5 for the bench, Icarus Verilog for the four-state reset simulation.
- `rumur` (Debian package) for `make model`.
- jemalloc (Debian package `libjemalloc2`) for the detailed route step, which stops without it.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command (about 10 minutes): lock, design, bench, coverage and mutant checks; the flow through global placement with its constraint, macro, supply and floorplan checks; the early sign-off on that database |
| `make bench` | The bench on the RTL through `signoff run --only design,bench` |
| `make debug` | A Verilator build of the bench for one run by hand (`build/debug/Vrpt_tracker_tb +test=NAME +period_ns=0.8333`) |
| `make model` | The Murphi models of ordering and of the bank pipeline (about 8 minutes) |
| `make synth floorplan place cts grt route final` | Flow stages; each database is kept under `build/flow/results` |
| `make signoff` | Every result from the RTL to the routed GDS, the timing ECO (`make eco`), the views, then `signoff run` with `--record` and the project's own checks on the ECO's database; about 5 to 6 hours to the routed GDS on 8 cores (detailed route 2 h 52 min and 44.5 GB in run full-6, over 3 h 36 min and 46.8 GB in run full-7), about half an hour for the ECO and its GDS, 5 minutes for the views and half an hour for the sign-off run |
| `make route-steps` | A trial of the detailed router's schedule from the global-route database (`flow/route_steps.tcl`, `ROUTE_SCHEDULE=repair` or `skip2`), into `build/flow/route_steps`; the route stage does not use it |
| `make eco` | The timing ECO on the routed database (also run by `make signoff`): cells of setup paths under the margin move to their SLVT twins of the same layout, no wire changes; a router marker that misses only the clock tree's non-default spacing to a supply shape, with the layer's own spacing met, has that net's rule taken off (`flow/eco_route_rules.tcl`); written as the flow variant `eco`, which sign-off and the views read. `ECO_MODE=route` (buffers, sizing, rerouting) is a manual option whose detailed route reruns the whole design |
| `make checks` | The project's own checks (reset X check, scan shift, utilization, SLVT share, clock skew); `make checks-test` runs every check on its failing case |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.

## Layout of the repository

- `rtl/`: the RTL, one module per file; `sim/`: simulation models of the SRAM macros and the clock gate.
- `tb/`: the self-checking bench and its reference model; the reset and scan benches of the own checks.
- `model/`: Murphi models.
- `constraints/`: SDC for the `func` and `shift` modes.
- `flow/`: ORFS configuration, hooks, the ECO stage and the view scripts; `scripts/`: own checks.
- `signoff/`: sign-off configuration, locked limits and the pending list.
- `views/`: the committed abstract LEF and timing models.
- `doc/`: the plan, the interface, the integration notes, the bus plan and the design review; `runs/`: run records.
