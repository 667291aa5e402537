Run full-4b: detailed route, GDS and sign-off of run full-4
===========================================================

The global-route database of run full-4 (RTL a8cd514, flow c5bd332) routed
again from the start, with the router stopped after 10 iterations. The bound
was given on the command line and then committed in dc93989 with the route ECO
hook, which this stage did not have; with no violation left, the hook would
have had nothing to do. 8 threads, as in full-4, so the first seven iterations
repeat full-4's counts exactly. Finish (fill, final report, GDS) and
``make signoff`` followed. Figures are read from the stage logs, the sign-off
report and the project's own checks.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time
   * - 0
     - 45,852
     - 40 min
   * - 1
     - 8,679
     - 54 min
   * - 2
     - 7,104
     - 45 min
   * - 3
     - 391
     - 27 min
   * - 4
     - 64
     - 8 min
   * - 5
     - 44
     - 2 min
   * - 6
     - 47
     - 3 min
   * - 7 (stubborn tiles)
     - 3
     - 31 min
   * - 8
     - 0
     - 11 s

Detailed routing took 3 h 31 min (3 h 39 min with pin access and the antenna
check) and peaked at 44.3 GB. The antenna check after routing found no
violation, so no repair round ran. Run full-4 was stopped 13 minutes into
iteration 7, one that clears most of what the earlier ones leave, but slowly.

Finish and net names
--------------------

Fill, the final report and the GDS took 11 minutes. The final report gave WNS
-49.62 ps and TNS -4.76 ns at SS, hold -20.70 ps, and a static drop of 1.54%
on VDD and 1.26% on VSS.

The first sign-off run stopped every check that reads the netlist (rtl,
structure, crossings, equiv, gatesim, power, ir): the tree hooks named each
clock-gate clone's net and each tap buffer's net after the instance, which a
Verilog module does not allow (``clock_gate_tap_0``). The flow gives those
nets names of their own from d99466b on. For this run the 950 nets (551 taps,
399 clones) were renamed in ``5_route.odb`` by a short OpenROAD script, the
finish stage ran again (nothing else changed, the wires included) and the
sign-off run was started again from the start::

   foreach net [$block getNets] {
     if {[$block findInst [$net getName]] ne "NULL"} {
       $net rename [$net getName]_out
     }
   }

Sign-off (make signoff, signoff run --record)
---------------------------------------------

The verdict and the items that did not pass, as printed but shortened (the
structure lists name five and count the rest, which a run of that check alone
named; pending-row lines are left out: every other failing check failed only
because its pending row from full-3 had nothing left under it, and those rows
are now removed)::

   OPEN  structure    4 of 6 items passed
         fail constant_output: 7 constant outputs not listed under [[allow]]: cnt_data[27..31], ret_sts_data[27..28]
         fail unread_input: 15 unread inputs not listed under [[allow]]: apb_paddr[1:0], apb_penable, ret_in_data[111:102], ret_in_data[99:98]
   OPEN  crossings    6 of 7 items passed
         fail synchroniser/u_init.config_request: u_regs.u_core.armed to u_regs.u_armed_sync.first_stage: stage 1 of 2 must feed one flip-flop of its own clock and nothing else, and feeds scan_out[15], u_regs.u_armed_sync.sync_out
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 22 pins over; worst _122027_/A 0.3275 ns (at most 0.32)
         fail slew/func/TT: 2 pins over; fail slew/func/FF: 3 pins over (shift the same)
   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.053385 ns, fwd_in_data[60] to u_fwd_ingress.u_buffer.head_data[60]$_DFF_P_/D; 603 of 37157 endpoints miss, by 4.325 ns in all
         fail hold/func/FF and hold/shift/FF: -0.003166 ns, u_fwd_ingress.u_buffer.gen_entry[0].data[127]/QN to u_fwd_ingress.u_buffer.gen_entry[5].stamp[8]/SI; 1 endpoint
   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.066034 ns (at most 0.041665), u_ret_egress.out_result[29] at 0.6403, mean 0.5743; 116 of 2093 port registers over
         fail port_skew/func/TT/clk: 0.06023 ns; port_skew/func/FF/clk: 0.05706 ns; 21 over at each
   OPEN  rtl          5 of 6 items passed
         fail registers: 32 of 17475 registers' next states differ from the RTL: gen_group[0].u_group.gen_bank[0].u_bank.due and others
         note: 46 registers of the RTL have no partner: u_ret_ingress.slot_count[3..0], u_fwd_ingress.slot_count[3] and 41 more
         note: 28 registers of the final netlist have no partner: u_counters.gen_pipeline[0].u_pipeline.pop_select[0..4] and 23 more
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL rpt_tracker (not signed off): 7 passed; failed: gatesim, equiv, placement, macros, grid,
     routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, record
     (each only on its stale pending row); open: rtl, structure, crossings, slack, clocks, electrical

Figures from ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - full-3
     - full-4b
   * - setup slack (func, SS)
     - -160.65 ps
     - -53.39 ps
   * - hold slack (FF)
     - -60.5 ps
     - -3.17 ps
   * - port registers from the mean clk arrival (SS)
     - not read
     - 66.0 ps
   * - clk skew, latency (SS)
     - not read
     - 100.7 ps, 574 ps
   * - static IR drop
     - not read
     - 0.70% (4.9 mV)
   * - power at the workload
     - not read
     - 101.9 mW (macros 45.7 mW, clock 23.9 mW)
   * - DRC violations (stock-block markers not judged)
     - failed, detail lost
     - 0 (158,408)
   * - cell area, utilization
     - 16,924 um2
     - 16,742 um2, 58.4%
   * - wire length
     - 1.052 m
     - 1.047 m

After the run, the structure items were settled by [[allow]] entries with
their reasons from the interface specification (reserved bits, bits that the
return port never uses, APB address bits [1:0] and PENABLE); a run of the
structure check alone then passed. The scan stitching was corrected for the
crossings item (the chain's last two flops were both synchronizer first
stages). Both take effect at the next run. The open rows of the pending list
carry the figures above.

Mutants: the check passes (93.3% of all mutants and 80% of control mutants
killed), but six survivors are named in its notes and still need tests that
kill them: ``rpt_bank.sv`` line 289 (``compare_request`` stuck at 1 in the
scan-cancel term), ``rpt_init.sv`` lines 24 and 31 (``sweeping``),
``rpt_regs_apb.sv`` line 66 (``config_previous`` inverted),
``rpt_bank.sv`` line 48 (a bank's ``rst_n`` stuck at 1) and
``rpt_counters_pipeline.sv`` line 122 (``slot_valid != '0`` stuck at 1).

Own checks on the final database
--------------------------------

Run by ``make signoff`` after the sign-off run, on the databases of this run::

   PASS scan shift: 16 chains, 151 to 1127 flops, 300 pattern bits each arrived
   PASS utilization 52.6% (cells 13008 um2, macros 23033 um2, core 68556 um2) in 2_floorplan.odb
   PASS SLVT share 3.9% (4766 of 122429 cells) in 6_final.odb
   FAIL clock: port registers up to 66.0 ps from the mean clk arrival (slow) in 6_final.odb, wires extracted from 6_final.spef, above the bound of 41.7 ps
   PASS bus slack: 126 rows in 6_final.odb, wires extracted from 6_final.spef, clocks propagated
   PASS reset X check: no control output unknown in 740 clk cycles from the first edge after reset

The reset X check is the four-state run on ``6_final.v``, started by hand
beside ``make signoff`` with its own work folder (``make reset-xcheck-netlist
CHECKS_WORK=build/checks4b``), since the sign-off target reaches it last.

The own clock check gives the same port-register figures as sign-off's clocks
check (66.0 ps at SS, 57.1 ps at FF; clk skew 100.7 ps at SS). The bus plan
takes its routed slack column from the bus slack run.

Picture: ``img/full_4b.png`` (final layout, fill included).
