Run full-9: the inputs of run full-8 on a slower machine, and a trial of the router's schedule
==============================================================================================

RTL d977452 (as runs full-7 and full-8), flow at ebd622d, 8 threads to global
route, from synthesis in ``build/flow``. The machine of this run has 15 cores
of an AMD EPYC at 2.0 GHz. Figures are read from the stage logs and from the
log of ``make route-steps``, as named below. No route stage, final database,
ECO, views or sign-off of this run exist.

What changed
------------

* The route stage stops after iteration 16 of the router's schedule (it
  stopped after 10), and the route ECO hook is gone (d752b57, ebd622d). In
  runs full-7 and full-8 one violation stood from iteration 8 to 10, while
  iterations 9 and 10 took under half a minute each; the hook's second call
  of the router swept the whole design again (300 violations after its
  iteration 0). Iteration 17 of the schedule rips up every net again and is
  left out.
* ``make route-steps`` (de4f572) runs the detailed router from the
  global-route database one iteration at a time with a schedule of its own
  (``flow/route_steps.tcl``), into ``build/flow/route_steps``, and leaves the
  flow's results alone. On the kit's gcd its iterations 0 and 1 gave the
  router's own counts (63, 9).

To global route
---------------

Every figure to global route equals runs full-7 and full-8: the same inputs
give the same databases on this machine too. Only the times differ.

.. list-table::
   :header-rows: 1

   * - Stage
     - full-8
     - full-9
   * - synthesis: area
     - 35,355 um2
     - 35,355.4 um2
   * - design area after detailed placement
     - 37,767 um2, 55%
     - 37,767 um2, 55%
   * - after the tree: WNS, hold; shift hold repair stop
     - -6.94 ps, +19.22 ps; -37.2 ps at an SE pin
     - -6.94 ps, +19.22 ps; -37.171 ps at an SE pin (172 buffers)
   * - global route: overflow, usage, wire
     - 0, 23.86%, 1,302,096 um
     - 0, 23.86%, 1,302,096 um
   * - after global route: worst slew (limit 320 ps)
     - 285.83 ps
     - 285.83 ps
   * - time: synthesis, floorplan, placement
     - 4 min, 3 min, 21 min
     - 6.1 min, 5.8 min, 42.5 min
   * - time: clock tree, global route
     - 66 min, 26 min
     - 121 min (functional repair 66 min), 62 min
   * - synthesis to the end of global route
     - 2 h 2 min
     - 3 h 58 min

On this machine the stages to global route took 1.5 to 2.4 times as long as
in run full-8 (stage logs, ``Elapsed time``). The clock tree stage alone took
two hours: the functional repair after the tree (``repair_timing`` with the
30 ps hold margin, 25,184 endpoints under it, 996 hold buffers) took 3,980 s,
and the shift-mode hold repair (9,435 endpoints, 172 buffers) about 40
minutes. At these times a whole ``make signoff`` (about 6 h in run full-8)
would take over 10 h, so the session's stage of the route could not reach a
verdict, and the route window went to the schedule trial below.

The global-route picture (``runs/img/full_9_grt.png``, ``make flow-image
IMAGE_STAGE=5_1_grt``) shows the cells dense in the south band and at the east
end, as in run full-6.

Detailed route schedule trial
-----------------------------

In run full-8 the router's built-in schedule spent most of its time in
iterations 1 and 2, which rip up every net again as iteration 0 does:

.. list-table:: Router iterations of run full-8 (route stage log, 14 threads)
   :header-rows: 1

   * - Iteration
     - Rip-up
     - Violations after
     - Time
   * - 0
     - every net, guides bind
     - 47,429
     - 28.1 min
   * - 1
     - every net, guides bind
     - 9,900
     - 43.5 min
   * - 2
     - every net, guides bind
     - 8,770
     - 36.5 min
   * - 3
     - nets in violation only
     - 551
     - 25.3 min

Iteration 2 took 36.5 minutes for 11% fewer violations; iteration 3, which
reroutes only the nets in violation, took 94% of them away in 25 minutes. The
trial ``make route-steps ROUTE_SCHEDULE=repair`` runs iteration 0 as the
router's own, and then only repair iterations (offsets 0 to -6 at the
router's shape cost, then at twice that cost), on 14 threads with jemalloc, as
the route stage:

.. list-table:: Trial ``repair`` (``build/flow/route_steps/repair/route_steps.log``, 14 threads)
   :header-rows: 1

   * - Step
     - Arguments
     - Violations after
     - Time
   * - pin access, track assignment
     - ``detailed_route -single_step_dr``
     - not counted
     - 8.5 min (full-8: 3.8 min)
   * - 0 (the router's iteration 0)
     - ``7 0 3 8 0 8 0.95 1 true``
     - 47,429, as in runs full-7 and full-8
     - 58.2 min (full-8: 28.1 min); peak 40.8 GB
   * - 1 (repair, offset 0)
     - ``7 0 8 8 32 8 0.95 0 false``
     - not ended when recorded: the router's count stood at 47,429 with 20%
       of its workers done (17.5 min) and at 34,748 with 40% done (36.8 min),
       at a memory of up to 38.2 GB
     - over 36.8 min

Step 0's violations by type equal those of run full-8's iteration 0: on M2
12,909 end-of-line keep-out, 6,355 recheck, 2,088 end-of-line and 2,036
shorts; on M3 4,415 spacing and 4,651 recheck.

Reading
-------

* The router's iteration 0 repeats runs full-7 and full-8 exactly, and took
  2.07 times as long on this machine (58.2 against 28.1 minutes); the stages
  before it took 1.5 to 2.4 times as long. The trial's steps are therefore
  to be compared with run full-8 in units of its own iteration 0: there,
  iterations 1 and 2 together cost 2.8 iteration-0 times (80 minutes) and left
  8,770 violations, and iteration 3 cost 0.9 for 8,770 to 551.
* Step 1 of the trial had done 40% of its workers in 0.63 iteration-0 times
  when this record was written, so the whole step would take about 1.6; how
  many violations it leaves was not yet known (the count printed during a
  step changes only as batches of workers end). A repair-only schedule
  gains only if its first steps leave about as few violations as iterations
  1 to 3 (551) in well under their 3.7 iteration-0 times.
* The route stage keeps the router's own schedule until a trial has run to
  its end: the trial's result decides it. The trial ``skip2`` (iteration 1
  kept, iteration 2 left out) is the smaller change, since iteration 2 took
  36.5 minutes in run full-8 for 11% fewer violations.
* On a machine of this speed no whole ``make signoff`` fits a working day,
  whatever the router does: the stages to global route took 3 h 58 min, half
  of it in the clock tree stage's two hold repairs.

Not done
--------

* The route stage with the committed settings (iterations 11 to 16 for the
  last violation of runs full-7 and full-8) has not run, so whether those
  iterations clear it is not known.
* No final database, ECO, views or sign-off; the pending rows slack and
  gatesim stay.
* The aim of a whole ``make signoff`` within five hours is unmet on either
  machine: about 6 h in run full-8, and the stages to global route alone took
  3 h 58 min here.
