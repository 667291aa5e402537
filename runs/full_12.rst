Run full-12: the route schedule 'large' and the layer adjustments, through sign-off
===================================================================================

RTL d977452 and the flow at 661c243: the flow of run full-10 with two changes
in ``flow/config.mk``, both from run full-11's trials (``runs/full_11.rst``):

* global-route layer adjustments of 0.7 on M2, 0.55 on M3, 0.25 on M4 and
  0.15 on M5 to M7 (run full-10: 0.5, 0.3 and 0.15);
* ``ROUTE_STAGE_SCHEDULE = large``: the route stage runs the schedule
  ``large`` of ``flow/route_schedule.tcl`` in place of the router's built-in
  one. Iterations 0 and 1 rip up every net with workers of 10 gcells (7 in
  the built-in schedule), iteration 1 offset by half a worker; there is no
  third rip-up iteration; then come repair iterations with workers of 7
  gcells, which reroute only the nets in violation, at offsets 0 to -6, once
  at the router's shape cost and once at twice that cost.

The run restarted from run full-11's global-route database. That database was
built from run full-10's clock-tree database with these layer adjustments, and
the committed flow at 661c243 builds the same one. Everything after it ran
from the committed files: the route stage, the final report, the timing ECO,
the views, ``signoff run signoff/rpt_tracker.toml -j 11 --record`` and the
own checks. 8 threads up to global route, 14 in detailed route, with
jemalloc, on 15 cores of an AMD EPYC. Figures are read from the logs under
``build/flow/logs/asap7/rpt_tracker/{base,eco}``, the sign-off report
``build/signoff/report.json`` and the own checks' logs.

.. image:: img/full_12_final.png
   :alt: Final layout of run full-12

Detailed route
--------------

The stage's log prints one line per step of the schedule
(``5_2_route.log``, lines ``ROUTE STEPS``):

.. list-table:: Route stage, run full-12 against run full-10
   :header-rows: 1

   * - Step
     - full-12 (schedule ``large``)
     - full-10 (built-in schedule)
   * - pin access and track assignment
     - 4 min 29 s
     - about 4 min
   * - iteration 0, rip-up, 10 gcells
     - 35,859 violations, 24 min 56 s
     - 47,429, 31 min 5 s (7 gcells)
   * - iteration 1, rip-up, 10 gcells, offset -5
     - 6,723, 36 min 22 s
     - 9,900, 43 min 44 s (7 gcells)
   * - iteration 2, rip-up
     - not in the schedule
     - 8,770, 34 min 39 s
   * - first repair iteration (offset 0)
     - 353, 25 min 1 s
     - 551, 23 min 49 s
   * - repair iterations at offsets -1 to -5
     - 64, 29, 14, 14 and 0 violations, 32 min 46 s in all
     - 159, 57, 28 and 28 after iterations 4 to 7, then 1 to the end
   * - router, from its start
     - 0 violations after 123 min
     - 1 violation after 2 h 54 min
   * - route stage (``5_2_route.log``)
     - 2 h 4 min 19 s, CPU 22 h 28 min
     - 2 h 59 min 33 s, CPU 33 h 35 min
   * - peak memory of the stage (process)
     - 33,359,448 KB (33.4 GB)
     - 43,658,608 KB (43.7 GB)
   * - router's own peak
     - 32,577.59 MB, in iteration 1
     - 42,635.36 MB

Antenna check after the router: 0 net and 0 pin violations, so no repair
round ran. The route trial of run full-11 on the same database printed the same
counts after iterations 0 and 1 (35,859 and 6,723) and after the first repair
iteration (353). Its peak was 31.6 GB: the stage holds the libraries and the
timing graph as well, which the trial's script does not read, and which puts
it about 1 GB higher.

The peak memory is 24% under run full-10's and the stage 55 minutes shorter.
The aim of 32 GB is missed by 1.4 GB (process) or 0.6 GB (router).

Run time of a whole ``make signoff``
------------------------------------

This run started at global route, so the whole time is summed from the logs
of the stages (ORFS's ``Elapsed time`` line of each step):

.. list-table:: Stages of ``make signoff``
   :header-rows: 1

   * - Stage
     - Time
     - Source
   * - synthesis
     - 3 min 36 s
     - run full-10 (same RTL and flow)
   * - floorplan
     - 2 min 58 s
     - run full-10
   * - placement
     - 21 min 50 s
     - run full-10
   * - clock tree and its repair
     - 59 min 3 s
     - run full-10
   * - global route
     - 32 min 4 s
     - run full-11 (these adjustments; full-10's took 26 min 56 s)
   * - detailed route
     - 2 h 4 min 19 s
     - this run
   * - fill and final report
     - 11 min 23 s
     - this run
   * - timing ECO (two extractions side by side, the ECO, its report)
     - 15 min 51 s
     - this run
   * - views
     - 5 min 51 s
     - this run
   * - sign-off run
     - 28 min 52 s (at -j 11, the own checks beside it)
     - this run
   * - to the verdict
     - about 5 h 6 min
     -

Against run full-10 (about 6 h) the route stage gained 55 minutes. The aim of
5 h at 8 threads is missed by about 6 minutes at 14 threads in detailed route.
The largest step left before the router is the clock-tree stage, 59 minutes,
of which 31 are the first hold repair (25,184 endpoints under the 30 ps margin
after the tree, 996 buffers) and most of the rest the gate and port-register
passes and the scan-shift hold repair. The make target runs sign-off at
``-j 8`` and the own checks after it, so its verdict comes a few minutes
later than in this run.

Sign-off
--------

``signoff run signoff/rpt_tracker.toml -j 11 --record``: 28 checks passed,
frozen, antenna, levels, faults and record not applicable, and ``rebuilt``
failed, because the committed views were still run full-10's. ``make
views-update`` copied this run's LEF and Liberty models over (8b5c997), and
``signoff run ... --only lock,rebuilt`` then passed. The own checks passed
(checks, checks-test, bus-slack, reset-xcheck-netlist, check-views-test), with
check-views failing on the old views (582 arcs off by up to 19.4 ps) and
passing on this run's (largest difference 2.21 ps, allowed 5).

The release run, ``signoff run signoff/rpt_tracker.toml --release -j 11
--out build/signoff_release``, a run of its own on the same database after
the views update, gave SIGNOFF PASS with 30 checks passed, the record check
comparing all 17 figures with ``runs/signoff.csv`` (``runs/release_1_1.rst``).

.. list-table:: Sign-off figures, run full-12 against run full-10
   :header-rows: 1

   * - Figure
     - full-12
     - full-10
   * - setup, func, SS / TT / FF
     - +15.52 / +146.52 / +212.97 ps
     - +16.14 / +144.0 / +212.6 ps
   * - hold, SS / TT / FF
     - +43.64 / +27.35 / +13.36 ps
     - +47.2 / +31.4 / +15.37 ps
   * - shift setup at SS (pclk)
     - +4.28 ns
     - +4.29 ns
   * - clk insertion, skew at SS
     - 539.9 ps, 52.3 ps
     - 537 ps, 51.7 ps
   * - port registers from the mean clk arrival at SS
     - 21.3 ps (bound 41.7, aim 30)
     - 22.1 ps
   * - clock-pin slew
     - 37.9 ps
     - 34.2 ps
   * - wire length, vias
     - 1,064,741 um, 1,473,814
     - 1,059,110 um
   * - router markers, DRC (sampled windows)
     - 0, 0
     - 0, 0
   * - static IR drop
     - 0.68% (4.76 mV)
     - 0.68% (4.76 mV)
   * - power at the workload
     - 103.57 mW (25.0 clock, 45.6 macros)
     - 103.5 mW
   * - cell area
     - 19,175.3 um2
     - 19,171.7 um2
   * - mutants, control mutants
     - 100%, 90% (18 of 20)
     - 96.7%, 80.0% (release run); 100%, 90% on the bench of fc234bc

The timing ECO (``5_eco.log``) found setup at -0.57 ps at SS on the extracted
wires and swapped 525 cells to SLVT on the 178 endpoints under its 15.11 ps
margin, which gave +15.40 ps; hold at FF was +13.36 ps before and after.

Worst paths
-----------

``build/signoff/timing/{func,shift}/{SS,FF}/{setup,hold}.rpt``:

.. code-block:: text

   func SS setup  +15.52 ps  ret_in_valid (input) -> u_ret_ingress.u_buffer.gen_entry[3].u_clock_gate.u_icg_clone_4/ENA
   func SS hold   +43.64 ps  u_fwd_ingress.u_buffer.read_pointer[4] -> u_fwd_ingress.u_buffer.gen_entry[1].data[127]
   func FF hold   +13.36 ps  gen_group[1].u_group.gen_direction[1].gen_slot[4].signature[10]
                             -> gen_group[1].u_group.gen_direction[1].gen_slot[1].signature[10]
   shift SS hold  +43.64 ps  as func
   shift FF hold  +13.36 ps  as func

The worst setup path is a clock-gating check: the return port's valid, with
its 330 ps input budget counted from the mean register arrival, into the
enable of a gate of the return ingress buffer. The gate's clock comes from
the register tree through ``clock_gate_tap_400`` (1.2611 ns at the gate
against a launch reference of 0.5746 ns at the registers), and the gate's
setup time is 65.7 ps. The worst hold at FF is a shift between two slots of
one group's signature registers, as in run full-10.

Clock tree trials
-----------------

The closure plan asks for a trunk that launch and capture share. Run full-10's
worst path shared only the port's two wire buffers, because the gated
registers hang, through their gates' taps, on what is left of the tree
builder's macro tree, and the free ones on the register tree behind three
delay buffers. Two changes of ``flow/cts_gates.tcl`` were tried on run
full-10's placed database, in a build folder of their own, at 1 thread
beside the route stage (not committed):

* A: the dummy loads (``clkload*``, buffers with no output net) that the
  builder puts on the macro tree's leaf nets no longer count as loads, so
  that the removal takes the whole macro tree: 365 buffers and 110 dummies
  went (full-10: 94 buffers). Every tap then had to hang on the register
  tree, which has too few pins at the right arrival near the gates: after
  the tap passes the gates' registers were -52.5 to +74.3 ps from the free
  registers' mean (full-10: -17.6 to +19.9 ps), and the port registers 70.2
  ps from it, over sign-off's bound of 41.7 ps. The trial was stopped there.
* B: the macro tree's root buffer moved below the register tree's delay
  buffers, so that both trees share them (about 96 ps at SS). Gate errors
  -37.0 to +27.8 ps, port registers 38.1 ps from the mean (bound 41.7, aim
  30). The tree stage then inserted 840 hold buffers against 1,168 and ended
  at -10.87 ps setup (full-10: -6.94 ps) and +16.76 ps hold on estimated
  wires. Global route (4 threads, this run's layer adjustments) against run
  full-11's, which started from run full-10's tree with the same settings:

  .. list-table:: Global route, trial B against run full-11 (``5_1_grt.log``, estimated wires)
     :header-rows: 1

     * - Worst clk slack
       - trial B
       - full-11
     * - setup, SS
       - +12.07 ps (``gen_group[0].u_group.cross_waits[107]``)
       - +10.88 ps (``gen_group[0].u_group.cross_waits[87]``)
     * - hold, SS
       - +56.48 ps
       - +54.79 ps
     * - setup, FF
       - +205.04 ps
       - +211.51 ps
     * - hold, FF
       - +21.76 ps
       - +27.66 ps
     * - hold buffers at global route
       - 359
       - 348

  The shared delay buffers gained 1.2 ps of setup at SS, far less than the
  about 10 ps that 96 ps of shared tree should give under the 5% derates,
  and cost 5.9 ps of hold at FF.

Neither is in the flow: A breaks the port-register bound, and B gives up 8
ps of the port-register aim and 5.9 ps of hold at FF for 1.2 ps of setup.
The taps of the gated registers need pins of the register tree at the right
arrival near each gate; a trunk shared by both trees needs the gates' branches
built from the register tree's upper levels with their own balancing, which
is a larger change to the tree stage.

Not done
--------

* No whole ``make signoff`` from a clean checkout: the stages before detailed
  route are run full-10's and full-11's, so the 5 h 6 min is a sum, not a
  measured run.
* The flow's stages up to global route run at 8 threads and the router at 14;
  no run has measured the whole flow at 8 threads with this schedule.
* Trial A stopped at the tree stage and trial B at global route; neither was
  routed in detail or signed off.
