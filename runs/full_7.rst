Run full-7: queue depth 8, setup repair margin, threshold-voltage ECO
=====================================================================

RTL d977452, flow at d977452 (ECO stage 3cfbd53), 8 threads (ECO 4), from
synthesis in ``build/flow7``, renamed ``build/flow`` after the final stage.
Figures are read from the stage logs and reports, the project's own checks and
sign-off, as named below.

What changed
------------

* RTL: ``QUEUE_DEPTH`` 6 to 8. At depth 6 the RTL blocked launches for lack
  of credit at seeds 2, 3 and 6 of the workload, the gate-level miss of run
  full-6; at 8 it blocks none at seeds 1 to 8 (the plan, request queue depth).
* Setup repaired with a 15 ps margin after the tree and at global route (run
  full-6 read -0.63 ps at global route and -16.3 ps at sign-off).
* ``make signoff`` runs the threshold-voltage ECO on the routed database and
  signs off its result (flow variant ``eco``).

To global route
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - full-6
     - full-7
   * - synthesis: cells, area
     - 84,461, 34,394 um2
     - 90,676, 35,355 um2
   * - design area after detailed placement
     - 36,583 um2, 53%
     - 37,767 um2, 55%
   * - port registers from the mean clk arrival after the tree, SS
     - 22.9 ps
     - 19.9 ps
   * - hold repair after the tree: buffers, stop
     - 3,192, -40.2 ps at an SI pin (margin 30 ps)
     - 996 + 172, -37.2 ps at an SE pin (margin 30 ps)
   * - after the tree: WNS, TNS, hold
     - -4.14 ps, -0.10 ns
     - -6.94 ps, -0.05 ns, +19.22 ps
   * - global route: overflow, usage
     - 0, 22.0%
     - 0, 23.9%
   * - global route repair: setup, hold buffers
     - 584 setup endpoints to +0.01 ps, 101 hold buffers
     - setup to +9.5 ps (margin 15 ps), 59 hold buffers
   * - after global route: worst setup, worst slew (limit 320 ps)
     - -0.63 ps, 276.6 ps
     - +9.57 ps, 285.8 ps
   * - stage times: clock tree, global route
     - 49 min, 23 min
     - 53 min, 22 min

The hold repair after the tree with the scan enable free again ran into
shift paths that no mode times (the worst at ``u_counters.u_stream`` SI and
SE pins) and stopped at its iteration bound; the functional hold after the
tree was +19.22 ps.

Detailed route
--------------

Read from the route stage's log while the stage ran (its stubborn-tiles
iteration 8 was still running at 17:50 UTC, 3 h 36 min into the stage).

.. list-table::
   :header-rows: 1

   * - Iteration
     - full-6 violations, time
     - full-7 violations, time
   * - 0
     - 37,987, 34.4 min
     - 47,429, 38.5 min
   * - 1
     - 7,147, 50.4 min
     - 9,900, 64.1 min
   * - 2
     - 5,618, 39.1 min
     - 8,770, 55.4 min
   * - 3
     - 193, 26.8 min
     - 551, 32.3 min
   * - 4 to 7
     - 7, 4, 4, 0 (13.2 min)
     - 159, 57, 28, 28 (19.9 min)
   * - peak memory
     - 44.5 GB
     - 46.8 GB

The 3% more cell area of queue depth 8 (35,355 um2 at synthesis against
34,394) came with a quarter more violations in iteration 0, and every
iteration took longer. Peak memory reached 46.8 GB of the machine's 47 GB, so
a larger design would not route here at 8 threads; the aim of 32 GB is
further away than in run full-6.

State when this record was written
----------------------------------

The router's stubborn-tiles iteration 8 took 28 violations to 1, and
iterations 9 and 10 left that one: an M3 spacing violation between
``gen_group[2].u_group.gen_direction[0].gen_slot[7].slot_clk`` (a gated
clock net) and VSS at (293.08, 12.94) um. The route ECO hook
(``flow/route_eco.tcl``) then ripped that net and called the detailed router
again, which started over the whole design from iteration 0 (1 violation at
20% after 7 minutes, 41 to 44 GB), the same behaviour as the route mode of
the timing ECO in run full-6. At 18:30 UTC, 4 h 16 min into the route stage,
it was still running, so the stage's end, the final stage, ``make eco``, the
views, the sign-off run and the own checks (run unattended afterwards by a
script outside the project, the steps of ``make signoff`` after ``final`` with
``make views-update`` before the sign-off run) had not happened. No figure of
this run after the table above has been read; the sign-off verdict of run
full-7 is not known at this commit.

Weakness found: the route ECO hook cannot mend one violation cheaply on this
design, since each detailed-route call in the stage's session reroutes every
net. A single violation left by the router should instead be taken to the
timing ECO's database and sign-off's drc check, or mended by a rerouting that
holds the other nets; neither is done yet.
