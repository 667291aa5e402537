Run full-3: first pass from a clean checkout at 2dfe1b2
=======================================================

RTL a8cd514, flow at 2dfe1b2 (flops of every ``rpt_pipe`` copy kept apart).
Clean clone, ``make signoff``, 8 threads, started 08:22 UTC. Figures are read
from the stage logs of this run (``4_1_cts.log``, ``5_1_grt.log``,
``5_2_route.log``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis to placement
     - 27 min
   * - clock tree
     - 152 gates cloned into 399 (at most 16 sinks); 167 delay buffers; 551 gates moved to the register tree; free-register mean 652 to 656 ps over five passes, gate placement errors growing from -12.4..+66.2 ps (pass 1) to -37.0..+106.5 ps (pass 5); setup skew report 251 ps (``u_ret_ingress.slot_available`` at 718 ps against its gate ``u_ret_ingress.gen_copy[1]`` at 477 ps); repair: 1,499 violators, WNS -141.6 ps to -24.9 ps after 800 moves; hold: 18,210 endpoints, 1,246 buffers, stopped (RSZ-0064) at -68.9 ps on ``u_ret_ingress.request[58]/SI``; after legalization WNS -223.5 ps, TNS -25,614 ps, hold -3.52 ps; 37 min
   * - global route
     - overflow 0, usage 24.1% (M2 39.1%, M3 40.9%, M4 31.4%, M5 18.6%, M6 17.6%, M7 2.9%); repair: 2,579 setup violators, hold 1,818 endpoints and 1,134 buffers (RSZ-0064); after repair WNS -52.97 ps (``u_ret_ingress.u_buffer.head_data[47]/D``), TNS -9,782 ps, hold -36.26 ps at FF (``u_ret_ingress.u_buffer.gen_entry[3].data[63]/D``), 40,229 um2, 59%; 44 min
   * - detailed route
     - 64 violations after 12 iterations (58 min in all by then), router peak memory 44.1 GB of 48

Reading
-------

Timing is much worse than in run full-1 (WNS -3.48 ps after the tree,
-0.19 ps at global route). The clock gates are the cause that the logs show:
the gate placement passes diverge (their worst error grows every pass, to
106 ps), and the setup skew report is 251 ps, between a register of the return
ingress and its own gate. Run full-1 had errors of -32..+53 ps on the merged
netlist. With the copies kept apart there are more registers near the east
end, and the pass that moves gates to the register tree no longer converges.
A fix to try next: keep the gate placement of the pass with the smallest error,
not the last, and show it at the clock tree before routing. The run went on to
detailed route because this first pass is judged on reaching GDS and a whole
sign-off run with every miss listed.

Detailed routing peaked at 44.1 GB on a 48 GB machine, so nothing else of size
can run beside it.

Sign-off run (make signoff, signoff run --record)
-------------------------------------------------

GDS reached: detailed route 0 violations after 32 iterations (5 h 11 min, peak 45.2 GB); static drop in the final report 1.62% VDD, 1.29% VSS. Verdict and failing items as printed::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no locked copy beside the clean clone, so nothing was compared; line shortened here)
   N/A   frozen       the configuration freezes nothing
   FAIL  antenna      0 of 1 items passed, 36 s
   PASS  size         2 of 2 items passed, 39 s
   FAIL  placement    4 of 5 items passed, 69 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  bench        14 of 14 items passed, 97 s
   FAIL  grid         7 of 8 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 122 s
   FAIL  lvs          7 of 8 items passed, 412 s
   FAIL  corners      11 of 12 items passed, 534 s
   FAIL  macros       11 of 12 items passed, 600 s
   FAIL  exceptions   3 of 4 items passed, 1401 s
   FAIL  constrained  19 of 20 items passed, 1402 s
   FAIL  sdc          21 of 22 items passed, 1402 s
   FAIL  routing      6 of 7 items passed, 1445 s
   FAIL  drc          3 of 4 items passed, 1685 s
   PASS  mutants      2 of 2 items passed, 1738 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   figures: bench_glookups_per_s=2.4001 bench_uncontended_latency_cycles=10 synth_cells=83470 die_area_um2=69976 core_area_um2=68556 cell_area_um2=16924 wire_length_um=1.0523e+06 period_ns=0.8333 setup_slack_ns=-0.16065 hold_slack_ns=-0.060545 timed_endpoints=74596 exceptions=16 excepted_endpoints=552 max_delays_ns=10.833
   SIGNOFF FAIL rpt_tracker (not signed off): 6 passed; failed: placement, macros, grid, routing, antenna, drc, lvs, corners, sdc, constrained, exceptions, record; open: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults
   PASS reset X check: no control output unknown in 740 clk cycles from the first edge after reset
   PASS utilization 52.6% (cells 13008 um2, macros 23033 um2, core 68556 um2) in 2_floorplan.odb
   PASS SLVT share 3.9% (4874 of 124927 cells) in 6_final.odb
   FAIL clock: port registers up to 106.7 ps from the mean clk arrival (slow) in 6_final.odb, wires extracted from 6_final.spef, above the bound of 41.7 ps
   FAIL reset X check: 47773 unknown values or missing events in 5308 clk cycles after reset
   FAIL scan shift: 1 of 16 chains do not shift
   FAIL scan shift: 1 of 16 chains do not shift
   FAIL utilization 60.6% (cells 18492 um2, macros 23033 um2, core 68556 um2) in utilization_bad.odb, not within 49% to 55%
   FAIL SLVT share 41.9% (36170 of 86400 cells) in slvt_bad.odb, above 32%
   FAIL clock: no clock tree in 3_place.odb, the clk port drives 9182 pins; give a database after clock tree synthesis
   FAIL clock: port registers up to 184.9 ps from the mean clk arrival (slow) in clock_skew_bad.odb, wires estimated from placement, above the bound of 41.7 ps
   PASS bus slack: 126 rows in 6_final.odb, wires extracted from 6_final.spef, clocks propagated

Own checks on 6_final::

   PASS reset X check: no control output unknown in 740 clk cycles from the first edge after reset
   Scan chains in 6_final.odb: lengths 1126 1127 1127 1127 1127 1127 1127 1127 1127 1127 1127 1127 1127 1127 1127 151, 17055 of 17055 scan flops
   PASS utilization 52.6% (cells 13008 um2, macros 23033 um2, core 68556 um2) in 2_floorplan.odb
   PASS SLVT share 3.9% (4874 of 124927 cells) in 6_final.odb
   FAIL clock: port registers up to 106.7 ps from the mean clk arrival (slow) in 6_final.odb, wires extracted from 6_final.spef, above the bound of 41.7 ps
   FAIL reset X check: 47773 unknown values or missing events in 5308 clk cycles after reset
   grep 'fwd_in_ready is unknown' build/checks/cases/reset/sim.log
   reset X check: fwd_in_ready is unknown at clk cycle 1 after reset
   FAIL utilization 60.6% (cells 18492 um2, macros 23033 um2, core 68556 um2) in utilization_bad.odb, not within 49% to 55%
   FAIL SLVT share 41.9% (36170 of 86400 cells) in slvt_bad.odb, above 32%
   FAIL clock: no clock tree in 3_place.odb, the clk port drives 9182 pins; give a database after clock tree synthesis
   FAIL clock: port registers up to 184.9 ps from the mean clk arrival (slow) in clock_skew_bad.odb, wires estimated from placement, above the bound of 41.7 ps

The failing items' details were not read before the record was written; each failing item is open in the pending list. Correction, read again later: the FAIL line of the reset X check with fwd_in_ready unknown comes from the check's own failing case (build/checks/cases/reset, a reset synchronizer that releases too early), which must fail; it is not the final netlist. The lines above hold no result of the reset X check or the scan shift simulation on the final netlist, and their logs were lost with the machine, so neither was judged on this run. The reset X check passes on the synthesized netlist of the same RTL (run full-4). The bus plan's routed slack column was not filled from this run. Picture: img/full_3.png (final layout of this run).
