# RPT connection tracker

`rpt_tracker` is the return-path connection tracker of a load-balancing switch: one instance per packet pipeline. It takes one forward descriptor (client to VIP) and one return descriptor (server to client) per 1.2 GHz cycle, looks both up in a 16,384-connection flow table held in 16 SRAM banks, opens connections on a forward SYN and closes them on FIN or RST from either side, and streams active-connection counts for 1,024 backends to the backend selector. It is implemented flat in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, as a 526.77 x 132.84 um strip with the forward side on the west edge and the return side on the east edge.

![layout](runs/img/full_10_final.png)

The picture is the final layout of run full-10: the 16 flow banks (grey) along the north edge in face-to-face pairs, the two counter macros in the west zone, and the standard cells (blue) in the channels and the south band, with the forward side west and the return side east.

## Status

Release 1.0 is run full-10 after its timing ECO: `signoff run signoff/rpt_tracker.toml --release` gives SIGNOFF PASS with 30 checks passed (`runs/release_1_0.rst`). The design is **signed off**: `signoff run signoff/rpt_tracker.toml --record` gives SIGNOFF PASS (29 checks passed, none pending; frozen, antenna, levels, faults and record not applicable) on the database of run full-10 (RTL d977452, flow 852e4d8, ECO e362208), and every own check passes on it (`runs/full_10.rst`). The RTL, the bench, the models and the CI checks pass (`make ci` from a fresh clone with an empty HOME, about 13 minutes).

Closed since run full-6: the gate-level throughput miss (queue depth 8 in d977452), setup at SS (threshold-voltage ECO on the routed database), the router's last marker (a clock net's non-default spacing to a supply pad, taken off by the ECO with the layer's own spacing met), and the port-register spread (the ECO no longer swaps clock buffers).

Open:

- A whole `make signoff` takes about 6 h on 8 cores (5 h 34 min to the views in run full-10, then about 30 minutes of sign-off), against an aim of 5 h. Detailed route alone took 3 h 0 min at a peak of 43.7 GB, against an aim of 32 GB. Its iterations 0 to 2 rip up every net and take 1 h 50 min, mostly for end-of-line keep-out and recheck markers on M2. Three measured attempts have missed both aims: the thinner grid (run full-6, 47 minutes off the route stage), 14 threads with jemalloc (run full-8) and global-route layer adjustments (run full-11: a third fewer violations after iteration 1, no time gained, so the flow keeps full-10's). The router's peak is set by its batch of up to 1024 workers, not by the thread count; in run full-11's trial of iteration 0 with workers of 10 gcells in place of 7, it peaked at 31.0 GB, took 22% less time and left 11% fewer violations. A trial route by steps with such workers in iterations 0 and 1 (`make route-steps ROUTE_SCHEDULE=large`) stayed at 31.6 GB and took 61 minutes for them against 78, with as many violations left (6,723); it was stopped after its first repair iteration, at 353 violations 92 minutes in (run full-10: 551 after 2 h 17 min). The route stage can run that schedule (`ROUTE_STAGE_SCHEDULE = large`), not yet tried. The route stage still runs the router's built-in schedule (`runs/full_11.rst`).
- Two mutants of control logic survive the bench. Since release 1.0 the bench has a start-up and register-timing run (fc234bc), and sign-off's mutants check on it (`--only design,bench,coverage,mutants`) catches 30 of 30 drawn mutants and 18 of 20 in control logic (release 1.0: 96.7% and 80.0%). Neither changes a port output: one removes the reset of a bank's issue register, whose stale value writes a bucket that the init sweep clears, and one lets a counter pipeline pop with no valid slot, which reads word 0 and writes nothing (the plan, section Verification).
- The figures of the SRAM macros rest on the kit's typical-only abstract models, so every timing and power figure that involves them is an estimate.

The RTL froze at a8cd514 (the plan, section RTL freeze). Two changes followed, each with its reason: 9d79aa5 removes the bank's unused forwarding input for a scanner compare (review finding A8), and d977452 sets the ingress queue depth to 8 after the gate-level runs showed blocked launches at depth 6. Outline: die 526.77 x 132.84 um (69,976 um2), core 524.61 x 130.68 um.

## Targets

All figures are from run full-10 (RTL d977452, ECO e362208) at sign-off (`runs/full_10.rst`, sign-off commit 2802728), unless the row names another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 1.2 GHz (833 ps) at SS with 5% OCV | setup +16.1 ps at SS, +144.0 at TT, +212.6 at FF | sign-off slack |
| APB and shift clocks | 10 ns | shift setup +4.29 ns at SS | sign-off slack |
| Hold at SS, TT and FF | no violation | +15.4 ps at FF, +31.4 at TT, +47.2 at SS | sign-off slack |
| Port-register skew | within 41.7 ps of the mean clk arrival | 22.1 ps at SS (aim 30 ps) | sign-off clocks, own clock check |
| Clock tree | a built tree, clock-pin slew at most 60 ps | insertion 537 ps, skew 51.7 ps at SS; slew 34.2 ps | sign-off clocks |
| Slew, capacitance | Liberty's and the SDC's limits | no pin over | sign-off electrical |
| Throughput | 2.4 G lookups/s | 2.4001 on the RTL; gate-level runs pass | bench, sign-off gatesim |
| Uncontended latency | at most 10 cycles, every bank and direction | 10 | bench `+test=latency` |
| Cells | about 50,000 (ceiling 100,000) | 90,658 after synthesis, 146,418 placed with fill and taps | sign-off size |
| Utilization at start | 52% | 54.2% at the floorplan (own check, bounds 49 to 55%), 62.0% final | own check, sign-off |
| Die area (goal) | at most 69,977 um2 | 69,976 um2 | sign-off goals |
| SLVT share | at most 32% of cells | 4.8% (7,005 cells) | own check |
| Static IR drop | at most 3% per rail; the plan gives the block 1.5% | 0.68% (4.76 mV) | sign-off ir |
| Power at the workload | none | 103.5 mW (24.9 mW clock, 45.6 mW macros, estimate) | sign-off power |
| Routing | signals M1 to M7, power M8 and M9 | signals M2 to M7, 0 router markers, DRC and LVS pass | sign-off routing, drc, lvs |
| Run time of `make signoff` (aim) | 5 h at 8 threads, 32 GB | about 6 h, 43.7 GB in detailed route | run full-10 |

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
| `make ci` | The test command (about 13 minutes): lock, design, bench, coverage and mutant checks; the flow through global placement with its constraint, macro, supply and floorplan checks; the early sign-off on that database |
| `make bench` | The bench on the RTL through `signoff run --only design,bench` |
| `make debug` | A Verilator build of the bench for one run by hand (`build/debug/Vrpt_tracker_tb +test=NAME +period_ns=0.8333`) |
| `make model` | The Murphi models of ordering and of the bank pipeline (about 8 minutes) |
| `make synth floorplan place cts grt route final` | Flow stages; each database is kept under `build/flow/results` |
| `make signoff` | Every result from the RTL to the routed GDS, the timing ECO (`make eco`), the views, then `signoff run` with `--record` and the project's own checks on the ECO's database; in run full-10 1 h 54 min to global route on 8 threads, 3 h 0 min of detailed route on 14 threads (peak 43.7 GB), 12 minutes for the final stage, 17 minutes for the ECO and its GDS, 6 minutes for the views and 31 minutes for the sign-off run |
| `make route-steps` | A trial of the detailed router's schedule from the global-route database (`flow/route_steps.tcl`, `ROUTE_SCHEDULE=repair`, `skip2`, `small0`, `large0` or `large`), into `build/flow/route_steps`; the route stage does not use it |
| `make grt-trial` | A trial of the global router's layer adjustments on the clock-tree database (`flow/grt_trial.tcl`, `GRT_TRIAL_ADJUSTMENTS`), into `build/flow/grt_trial` |
| `make eco` | The timing ECO on the routed database (also run by `make signoff`): data-path cells of setup paths under the margin move to their SLVT twins of the same layout, no wire changes, and the clock network is left as routed; port registers later than 37 ps after the mean clk arrival would get their leaf clock buffers in SLVT (`flow/eco_port_clock.tcl`, none in run full-10); a router marker that misses only the clock tree's non-default spacing to a supply shape, with the layer's own spacing met, has that net's rule taken off (`flow/eco_route_rules.tcl`); written as the flow variant `eco`, which sign-off and the views read. `ECO_MODE=route` (buffers, sizing, rerouting) is a manual option whose detailed route reruns the whole design |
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
