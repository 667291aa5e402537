Run full-10: the route stage to iteration 16, the final database, the ECO, the views and sign-off
=================================================================================================

RTL d977452 (as runs full-7 to full-9), flow at 852e4d8, 8 threads to global
route and 14 in detailed route, from synthesis in ``build/flow``. The machine
of this run has 15 cores of an AMD EPYC at 2.4 GHz. Figures are read from the
stage logs as named below.

What changed
------------

Since run full-8, the last one with a route stage: the route stage stops after
iteration 16 of the router's schedule in place of 10, and the route ECO hook is
gone (d752b57, ebd622d, first tried here). Nothing before detailed route
changed, so every figure to global route is expected to equal full-8's.

To global route
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - full-8
     - full-10
   * - synthesis: area
     - 35,355 um2
     - 35,355 um2 (as full-8)
   * - design area after detailed placement
     - 37,767 um2, 55%
     - 37,767 um2, 55%
   * - after the tree: WNS, hold; shift hold repair stop
     - -6.94 ps, +19.22 ps; -37.2 ps at an SE pin
     - -6.94 ps, +19.22 ps; -37.171 ps at an SE pin (172 buffers; 996 functional hold buffers)
   * - global route: overflow, wire, design area
     - 0, 1,302,096 um, 42,480 um2 62%
     - 0, 1,302,096 um, 42,480 um2 62%
   * - time: synthesis, floorplan, placement
     - 4 min, 3 min, 21 min
     - 3.3 min, 3.5 min, 22 min
   * - time: clock tree, global route
     - 66 min, 26 min
     - 59 min (functional repair 31 min), 27 min
   * - synthesis to the end of global route
     - 2 h 2 min
     - 1 h 54 min

The same inputs gave the same databases a fourth time (runs full-7 to
full-10).

Detailed route, final database and ECO
--------------------------------------

The route stage (``5_2_route.log``, 14 threads, jemalloc) took 2 h 59 min 33 s
at a peak of 43.7 GB. Its counts repeat full-8's through iteration 10 (47,429,
9,900, 8,770, 551, 159, 57, 28, 28, 1, 1, 1), and iterations 11 to 16, the
router's repair iterations at doubled shape cost, left the same one violation
(``5_route_drc.rpt``): M3 spacing between
``gen_group[2].u_group.gen_direction[0].gen_slot[7].slot_clk`` (a gated clock
net) and VSS at (293.08, 12.94) to (293.11, 12.98) um. Raising the limit did
not clear it; the cause lies in the inputs the router sees there (the gated
clock net's route and the supply shapes beside it) and is not yet read from
the layout. Sign-off's routing check allows no router marker, so this database
cannot pass as it stands.

The final stage took 12 min and the timing ECO (``make eco``, ``5_eco.log``)
15 min: 2,792 cells to SLVT in two rounds, nothing placed or routed anew;
on its own extraction setup WNS +16.27 ps and TNS 0 at SS, hold +12.88 ps at
FF and +42.16 ps at SS, no slew miss at SS or FF. The views built in 7 min.

Own checks on the ECO's database
--------------------------------

* ``checks``: fails on the clock check: port registers up to 43.9 ps from the
  mean ``clk`` arrival at SS on the extracted final database, over the bound
  of 41.7 ps (full-6: 40.8 ps). The other checks of the target were not read.
* ``check-views``: fails on the model check, 686 faults, comparing the
  committed Liberty models (of an earlier database) with flat timing of this
  one; the views were not copied over (``make views-update``), so whether the
  new models pass is not known.
* ``checks-test``, ``bus-slack``, ``reset-xcheck-netlist`` and
  ``check-views-test`` passed (make's exit status; their figures not read
  here).

Sign-off
--------

The sign-off run of the chain stopped at once with SIGNOFF ERROR: ``--record``
and ``--release`` may not be given together ("CI and releases compare figures
with the record; write it in a run of your own"). A run with ``--record``
alone was started late in the session; its verdict is not in this record.

Reading
-------

* Synthesis to the end of the route stage took 4 h 54 min; with final, ECO
  and views 5 h 34 min. A whole ``make signoff`` with its sign-off run is
  about 6 h here, over the 5 h aim.
* Open for the next run: the one router violation (read the layout at that
  place and change its cause before detailed route), and the port-register
  spread of 43.9 ps.

The final-stage picture of the base variant (``runs/img/full_10_final.png``,
``make flow-image IMAGE_STAGE=6_final``) shows the 16 flow banks and two
counter macros along the north edge and the cells spread over the rest of the
strip, as in run full-9's global-route picture. The ECO changes no placement.

The late sign-off run (``--record`` alone) had begun before the views were
copied over, so its ``rebuilt`` check compared the old committed views with
the new ones and failed on all three; ``make views-update`` followed at once.

Where the last violation stands (read from ``5_route.odb`` with an odb query,
not from a picture): its box, x 293.079 to 293.112 um and y 12.943 to 12.977
um on M3, touches the east edge of the M3 pad (x 292.881 to 293.079 um) of
the VSS via stack that joins the M2 rail at y 12.96 um to the M5 strap at x
292.872 to 293.088 um. The gated clock net's M3 wire passes at less than M3
spacing from that pad. This is the class that held out in run full-4 (signal
wires beside the M3 pads of the supply stacks under the M5 straps); the stack
on every rail under each M5 strap is the cause that the next run should
change (fewer or thinner stacks where the drop budget allows, or a keep-out
for signal M3 beside the pads), rather than more router iterations.

Sign-off run (``--record``, partial reading)
--------------------------------------------

Read from the run's console output while it went on (not its report.json):
lock, size, placement, structure, design, bench, grid, macros, coverage,
crossings, equiv, lvs, electrical, parasitics, corners, power, mutants and rtl
passed; antenna and frozen were N/A. ``rebuilt`` failed on the views before
their update (above). ``slack`` and ``gatesim`` failed only on their pending
rows: nothing failed under either row ("remove the row"), so setup and hold
at every corner and the gate-level runs of this database pass, and both rows
are removed from ``signoff/pending``. The remaining checks (routing, drc, ir
and the rest) had not reported when this was written; ``routing`` is
expected to fail on the one router violation.

By 1,186 s the run had also passed ir and drc (the kit's deck on 149 of 742
windows, as the run's note says). ``routing`` had not reported when the
session ended; no verdict of this run is recorded, and ``runs/signoff.csv``
was not rewritten by it.

Route-rule ECO and a whole sign-off run (9a28eac)
-------------------------------------------------

Read from the layout database (the net's DEF entry and its non-default rule),
the last router marker is not a miss of the technology's rules: the gated
clock net runs on M3 at x 293.121 um from its clock gate down to the input pin
of its root buffer, which the tree builder placed at x 293.112 um, against the
M5 strap's VSS stack. The tree builder gives that net the rule ``CTS_NDR_563``
(the layers' own widths, twice their spacing: 36 nm on M3). The wire's edge
stands 33 nm from the stack's M3 pad, where the technology LEF asks 18 nm on
M3 and has no wide-metal rule. The earlier readings of this record ("at less
than M3 spacing") are wrong on that point.

The ECO now reads the router's report of its last markers
(``flow/eco_route_rules.tcl``): a spacing marker between a net under a
non-default rule whose widths are the layers' own and one supply net, with a
gap at or over the layer's own spacing, has that net's rule taken off, which
changes no shape. Run full-10's one marker was taken so (``5_eco.log``:
"gap 33 nm, layer spacing 18 nm, rule spacing 36 nm"). The timing ECO's
figures are as before: 2,792 cells to SLVT, setup +16.27 ps at SS, hold
+12.88 ps at FF.

``signoff run signoff/rpt_tracker.toml -j 11 --record`` on that database
(28 min; ``runs/signoff.csv`` rewritten by it):

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 1618 s
           fail port_skew/func/SS/clk: 0.043912 ns (at most 0.041665),
           u_ret_ingress.u_buffer.gen_entry[2].data[38]$_DFF_P_/CLK at 0.534,
           mean 0.4901; 16 of 2103 port registers over
   PASS  routing      6 of 6 items passed, 1694 s
           note: nets with a non-default rule were held to the LEF's spacing,
           not to that rule's
   SIGNOFF FAIL rpt_tracker (not signed off): 28 passed; failed: clocks;
   not applicable: frozen, antenna, levels, faults, record

Every other check passed: lock, rebuilt (the views of 4d4bbe3), size,
placement, structure, design, bench, grid, coverage, crossings, equiv,
gatesim, macros, lvs, electrical, parasitics, corners, slack, power, rtl, ir,
drc (149 of 742 windows), mutants, constrained, sdc, routing and goals.
Figures (``build/signoff/report.json``): setup +16.27 ps at SS, +164.1 at TT,
+224.0 at FF in func; hold +12.88 ps at FF, +23.76 at TT, +42.16 at SS; clk
insertion 490.1 ps at SS with 81.8 ps skew, clock-pin slew 34.2 ps; port
skew 43.9 ps at SS; IR drop 0.69% (4.84 mV); power 103.8 mW at the
workload; 146,418 placed cells, 90,658 after synthesis; wire 1,059,111 um.

As the routing note says, sign-off holds nets with a non-default rule to the
LEF's spacing, so its routing check would also have passed without the
route-rule step; the step stays, since the router's own report is what the
flow reads.

The one miss is the port-register spread, which the own clock check had found
(43.9 ps). The late registers are the return ingress buffer's entries 1 to 5,
the latest of all clk registers, each behind two BUFx8 (LVT) leaf buffers of
its entry's clock gate, which the tree builder reached through a delay buffer
(``delaybuf_4_clk``). A trial in a scratch session on the ECO's database
(SS only, not committed) moved the 14 leaf buffers above the port registers
later than 37 ps to their SLVT twins and read the latest port register at
36.3 ps from the mean (mean 490.1 ps, unchanged to 0.03 ps).

Data-path ECO and SIGNOFF PASS (e362208)
----------------------------------------

Cause of the port-register miss: the timing ECO's setup rounds took every
cell on a failing path, and a path's pins include its launch clock's path from
the port. They had moved 197 buffers of the clk tree to SLVT, the root buffer
``clkbuf_0_clk`` among them, which took the mean clk arrival earlier, left the
return ingress buffer's port registers (never on a launch path that needed
repair) 43.9 ps after it, and widened the skew from 51.7 to 81.8 ps at SS.
The routed tree itself holds every port register within 22.1 ps. The ECO now
swaps data-path cells only (a cell that drives a clock net is left out), and a
port-register step measures the spread before and after; it found no port
register over its aim of 37 ps and swapped nothing.

.. list-table:: ECO on the routed database of run full-10 (``5_eco.log``, SS and FF from the ECO's own extraction)
   :header-rows: 1

   * - Figure
     - 9a28eac (clock cells swapped)
     - e362208 (data path only)
   * - cells to SLVT
     - 2,792 (197 of them clock buffers)
     - 1,765
   * - setup WNS at SS
     - +16.27 ps
     - +16.14 ps
   * - hold WNS at FF
     - +12.88 ps
     - +15.37 ps
   * - port registers from the mean clk arrival at SS
     - -11.5 to +43.9 ps
     - -18.5 to +22.1 ps

``make views-update`` then rebuilt the views: the Liberty models at SS and FF
change with the new SLVT set, the LEF does not. ``signoff run
signoff/rpt_tracker.toml -j 11 --record`` on this database (31 min):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1822 s
   PASS  clocks       16 of 16 items passed, 1833 s
   PASS  sdc          21 of 21 items passed, 1834 s
   SIGNOFF PASS rpt_tracker: 29 passed; not applicable: frozen, antenna,
   levels, faults, record

.. list-table:: Sign-off figures (``build/signoff/report.json``)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup WNS, func
     - +16.14 ps
     - +144.0 ps
     - +212.6 ps
   * - hold WNS, func and shift
     - +47.17 ps
     - +31.42 ps
     - +15.37 ps
   * - mean clk arrival
     - 537.1 ps
     - 401.6 ps
     - 325.7 ps

Shift mode setup is +4.29 ns at SS. Clock skew 51.7 ps, port skew 22.1 ps,
clock-pin slew 34.2 ps; IR drop 0.68% (4.76 mV); power 103.5 mW at the
workload (24.9 mW clock, 45.6 mW macros, 2.5 mW leakage); 146,418 placed
cells, 90,658 after synthesis, 61.96% utilization; wire 1,059,111 um with
1,521,210 vias and no router marker. DRC ran on 149 of the die's 742 windows
(the check's own sample); mutants 96.7% killed (80.0% of control mutants),
with the five survivors of control logic named in the run's notes.

Own checks on this database (``make checks`` and the rest of the sign-off
target's own checks): all pass. Reset X check, scan shift (16 chains, 151 to
1,237 flops), utilization 54.2% at the floorplan, SLVT share 4.8% (7,005 of
146,418 cells), port registers up to 22.1 ps from the mean clk arrival at SS
(aim 30 ps); the views' model check passes against flat timing.

Worst paths of the release run
------------------------------

Worst path of each check, mode and corner (``build/signoff_release/timing``,
``setup.rpt`` and ``hold.rpt``):

.. code-block:: text

   func SS setup  +16.10 ps  gen_group[0].u_ret_station.out_request[60] -> gen_group[0].u_group.cross_waits[98]
   func FF setup +212.60 ps  scan_in[7] -> u_fwd_egress.slot[312]
   func SS hold   +47.20 ps  u_regs.u_core.statistic[202] -> gen_group[1].u_group.gen_bank[3].u_bank.evict_backends[29]
   func FF hold   +15.40 ps  gen_group[0].u_group.gen_bank[1].u_bank.issue_bucket[3] -> gen_group[0].u_group.gen_bank[1].u_bank.u_sram.u_macro
   shift SS setup +4.29 ns   apb_paddr[10] -> u_regs.u_apb.scratch[9] (pclk)
   shift FF setup +4.63 ns   apb_paddr[10] -> u_regs.u_apb.scratch[7] (pclk)
   shift SS hold  +47.20 ps  as func
   shift FF hold  +15.40 ps  as func

The worst setup path at SS, clock paths shortened to their branch points:

.. code-block:: text

   launch   clk (in) 0.0404, wire28641, wire28640 0.0981 (shared)
            clkbuf_0_clk 0.1550 ... clkbuf_4_2__f_clk 0.4026, clock_gate_tap_223 0.4567,
            u_ret_station.u_clock_gate.u_icg 0.5055, payload_clk leaves 0.5629, CLK 0.5642
   data     QN 0.6445 ... 11 cells ... D 1.2776
   capture  clk (in) 0.8688, wire28641, wire28640 0.9204 (shared)
            delaybuf_160_clk to delaybuf_162_clk 1.0164, clkbuf_regs_0_clk 1.0390,
            clk_regs tree to clkbuf_leaf_962_clk_regs 1.3266, CLK 1.3271
            clock uncertainty -0.0250, clock reconvergence pessimism +0.0111,
            library setup -0.0194, required 1.2937, slack +0.0161

Launch and capture share only the port and its two wire buffers (98 ps at SS).
From there the launch runs 466 ps through the main tree, a clock-gate tap and
the station's gate, and the capture 396 ps through the separate ``clk_regs``
tree behind three delay buffers. Under the 5% derates the 862 ps of unshared
tree costs the path about 43 ps, of which the reconvergence credit gives back
11 ps. The trees split at the root by design (the register tree and the gated
branches are built apart), so shortening the unshared part means building
both from one trunk and dropping the delay buffers that balance them. That is
a change to the tree stage for a later run and is not made here.

Sign-off on the bench of fc234bc
--------------------------------

After release 1.0 the bench gained ``+test=register_timing``. ``signoff run
signoff/rpt_tracker.toml -j 12 --record`` on the same database at 58925fc
(30 min) gives SIGNOFF PASS with 29 checks (bench 15 of 15 items), and its
recorded figures equal the release run's, so ``runs/signoff.csv`` is
unchanged. Mutants: survivors 106 and 109 remain, 18, 90 and 97 are caught.
