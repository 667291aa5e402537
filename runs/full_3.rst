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
