Run full-4: clock-gate taps placed from pin arrivals
====================================================

RTL a8cd514. Clean build folder, 8 threads. Synthesis to placement ran with
the flow files of e25be28 (``make place``); the clock tree and later stages
with those of the commits named below. Figures are read from the stage logs
of this run and from the project's own checks.

Synthesis to placement
----------------------

83,488 cells after synthesis (34,329 um2 with the macros); utilization at
the floorplan 52.6% (own check on ``2_floorplan.odb``: cells 13,008 um2,
macros 23,033 um2, core 68,556 um2); after timing repair at placement WNS
0.00 ps. Stage times: floorplan 107 s, global placement 591 s, repair 307 s,
detailed placement 288 s.

Clock tree, first attempt (stopped)
-----------------------------------

Flow at 4f8c22a: each tap pass took half of the measured gate error, and the
placement with the smallest worst error was kept. The passes still did not
converge (worst errors 66, 57, 62, 78 and 89 ps; the placement measured in
pass 2 was kept, -9.1 to +57.0 ps). Hold repair after the tree then found
17,936 endpoints (TNS -158.8 ns) and was still adding buffers at 7,974
(+2.4% area) with the worst endpoint stuck at -57.5 ps
(``u_ret_egress.backlog[1]/SI``), so the run was stopped.

Reading: the tree with the gates taken off was saved and the tap passes were
replayed on it with every move logged. Two faults in the tap model showed:

* The model used the arrival at a tree net's driver, but the arrival at the
  pin where a tap lands was 11 ps later on average (up to 17 ps), so every
  pass undershot, and the first pass aimed with a tap delay of 30 ps where
  the fit over 354 taps gives 41 ps plus 0.4 ps/um of stub.
* With points taken from pin arrivals, the taps crowded onto the earliest
  nets: 120 taps on ``clknet_4_14__leaf_clk`` and 94 on another, which then
  arrived up to 69 ps later than before, so the errors swung from pass to
  pass.

Replays on the saved tree (worst gate error range, mean):

.. list-table::
   :header-rows: 1

   * - Tap model
     - Errors (ps)
   * - driver arrival, half gain (4f8c22a)
     - -9.1 to +57.0, mean +26
   * - pin arrival, no load cost
     - -27.6 to +41.3, mean +11
   * - pin arrival, at most 6 taps a net
     - -98.3 to +119.4
   * - pin arrival, at most 3 taps a net
     - -118.3 to +165.3
   * - pin arrival, 3 ps a tap already on the net
     - -41.0 to +41.0, mean -0.4
   * - pin arrival, 1 ps a tap already on the net (kept)
     - -30.8 to +29.7, mean +2.4

Clock tree (flow at c5bd332)
----------------------------

The last model was committed and the stage run again from ``3_place.odb``:
551 gates on the register tree (152 gates, 399 clones, at most 16 sinks
each), 99 buffers of the macro tree removed, gate errors -30.8 to +29.7 ps
after five passes. Setup skew report 246 ps
(``u_ret_ingress.u_buffer.write_pointer[5]`` at 726 ps against the gate of
``gen_entry[5]`` at 489 ps). Repair: 1,726 setup endpoints, WNS -106.5 to
-9.4 ps; hold: 18,363 endpoints (TNS -144.5 ns, nearly all scan shift
hops), 4,158 hold buffers, stopped (RSZ-0064) at -74.3 ps on
``u_ret_egress.head[7]/SI``. After legalization WNS -133.25 ps, TNS
-5.86 ns, hold -6.41 ps (full-3: -223.5 ps, -25.6 ns, -3.52 ps). 33 min.

Own clock check on ``4_cts.odb`` (wires estimated from placement): SS
insertion 587.1 to 685.6 ps, mean 619.9 ps, skew 98.5 ps over 16,904
registers, 2,087 port registers up to 65.7 ps from the mean; FF 359.4 to
440.6 ps, port registers up to 55.7 ps. FAIL against 41.7 ps.

Worst setup paths after the tree, all into the clock gates of the return
ingress buffer entries: ``ret_in_valid`` (input delay 330 ps after the mean
clock arrival of 658 ps) through five hold buffers (about 180 ps) that the
hold repair put on the shared input net, to
``u_ret_ingress.u_buffer.gen_entry[2].u_clock_gate.u_icg/ENA`` at -134.3 ps;
the gate's clock pin arrives at 520 ps, 138 ps before the mean. Hold repair
on port paths is what costs the setup here, and port-register skew is what
calls for it.

Global route
------------

Overflow 0, usage 24.0% (M2 38.9%, M3 40.6%, M4 31.6%, M5 18.4%, M6 17.7%,
M7 2.4%). Repair: 1,525 setup endpoints, WNS to -8.97 ps before hold repair;
hold: 1,477 endpoints. Antenna repair with the 30% ratio margin found 0 net
and 0 pin violations. After repair WNS -28.74 ps at SS
(``u_fwd_ingress.u_buffer.gen_entry[6].data[60]/D``), TNS -0.84 ns, hold
+10.92 ps at FF (``gen_group[0].u_event_pipe.out_data[2]/SI``), design area
40,048 um2, 58% (full-3: -52.97 ps, -9.78 ns, hold -36.26 ps). 28 min.

Detailed route (not finished)
-----------------------------

8 threads, started 19:52 UTC. Pin access 4.6 min; violations after each
iteration: 45,852 (38 min, peak 40.9 GB), 8,679 (56 min, peak 44.8 GB), 7,104
(46 min), 391 (30 min), 64 (9 min), 44 (2 min), 47 (3 min); the router then
entered its stubborn-tiles iterations at 47 violations, the first of which was
30% done after 8 minutes. A 16 GB swap file was added by hand on the machine
while it ran, since free memory had fallen to 3 GB of 48 (the swap stayed
unused). The run was stopped there, at 23:15 UTC, because the tail of detailed
routing, the final stage and a sign-off run would not end within the session;
full-4 did not reach GDS or a sign-off run, and the bus plan's routed column
stays empty.

The router's report after iteration 5 (``5_route_drc.rpt-5.rpt``) lists 44
violations: 21 metal spacing, 6 shorts, 4 cut spacing, 4 end-of-line keep-out
and 9 rechecks; 27 on M3, 6 on M2, 4 on M4, 4 on V3 and 3 on M6. 24 of them
involve VDD or VSS, mostly signal wires on M3 beside the supply's via stacks
(for example at x 3.98 um, y 9.16 um and at x 133.63 um, y 33.50 um). The
long tail of full-3, which also ended at 0 violations only after 32
iterations, is likely the same signal-to-supply spacing; the next run looks at
the via stacks of the grid on M3 before routing.

Reading: full-3's record put its first 12 iterations at 58 minutes, which the
pace here does not bear out; that figure was taken from a log that is lost and
is not relied on. Where the violations lie was not read (the router writes its
first report at iteration 5). Local cell density on ``5_1_grt.odb``, in 10 um
bins of the area free of macros, is below 50% in most of the strip but reaches
85 to 95% in 18 bins, all at the south edge and at the two ends (x 0 to 80 um
and 460 to 520 um, y 0 to 50 um), where the ingress and egress logic and the
port registers sit. Dense ASAP7 rows there are the first suspect for the
router's time; the next run spreads them before routing is tried again.

Next
----

* Detailed routing: clear the signal-to-supply spacing faults on M3 beside
  the grid's via stacks, which make most of the stubborn violations, and
  spread the dense end and south edge zones; judge the change at global
  route, and read the router's report after a short run.
* Port registers: 65.7 ps from the mean at SS after the tree, against the
  41.7 ps bound. Their clock needs its own balancing (a branch of their own,
  or leaf nets moved by ``insert_buffer -load_pins``) before repair runs.
* Hold repair puts its buffers on shared input nets (five on
  ``ret_in_valid``), which costs the clock-gate enables behind them up to
  180 ps of setup. The hold misses come from the port registers' skew, so the
  skew fix comes first.
* The clock gates' clock pins arrive 120 to 140 ps before their registers,
  which is the cost of every enable path into them.

Picture: ``img/full_4_grt.png``, cell density of ``5_1_grt.odb`` of this run
(``make flow-image IMAGE_STAGE=5_1_grt``): the 16 flow banks and the two
counter macros in grey, the dense south band and east end in dark blue.
