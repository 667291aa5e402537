Run full-11: global-route layer adjustments, and the detailed router's worker size
===================================================================================

RTL d977452 and the flow of run full-10, with one change at global route
(c2a8e0a): layer adjustments of 0.7 on M2, 0.55 on M3, 0.25 on M4 and 0.15 on
M5 to M7, in place of 0.5, 0.3 and 0.15. The run restarted from the clock-tree
database in ``build/flow``, built that day from the committed flow of run
full-10, whose global route and detailed route logs repeat full-10's figures
(1,302,096 um; 47,429, 9,900 and 8,770 violations after iterations 0 to 2).
8 threads to global route and 14 in detailed route, with jemalloc, on 15 cores
of an AMD EPYC. Figures are read from ``5_1_grt.log``, ``5_2_route.tmp.log``
and the trials' logs named below.

The aim is the one of the closure plan's run time: a whole ``make signoff``
within five hours and the router under 32 GB. Run full-10 took about six
hours, 2 h 59 min of it in detailed route at a peak of 43.7 GB; iterations 0
to 2 rip up every net and took 1 h 50 min.

Cause looked at
---------------

The router's iteration 0 left 47,429 violations in run full-10, 24,267 on M2
(12,909 end-of-line keep-out, 6,355 recheck) and 11,943 on M3, while the
global router saw M2 and M3 at 41% use with no overflow. The congestion map of
run full-10 is hottest in the logic band under the SRAM banks. The global
router thus counts more room on M2 and M3 than the detailed router finds
beside the cells' pins; taking more of it away should move wires up and leave
fewer violations to iterations 1 and 2.

``make grt-trial`` (flow/grt_trial.tcl: pin access and the global router on
the clock-tree database, without the resistance-aware pass and the stage's
repairs), 4 threads each, side by side:

.. list-table:: ``build/flow/grt_trial/{base,v1,v2}/grt_trial.log``
   :header-rows: 1

   * - Adjustments M2, M3, M4, M5-M7
     - M2 demand
     - M3 demand
     - M4 / M5 / M6 / M7 use
     - Vias
     - Wire
     - Overflow
   * - 0.5, 0.3, 0.15, 0.15 (full-10)
     - 326,454
     - 556,001
     - 32.6 / 16.9 / 17.8 / 1.2%
     - 1,355,181
     - 1,305,398 um
     - 0
   * - 0.65, 0.5, 0.15, 0.15
     - 233,206
     - 458,854
     - 37.5 / 22.8 / 19.7 / 3.2%
     - 1,466,741
     - 1,318,707 um
     - 0
   * - 0.7, 0.55, 0.25, 0.15 (this run)
     - 197,758
     - 410,385
     - 41.1 / 25.8 / 23.2 / 4.4%
     - 1,531,510
     - 1,327,539 um
     - 0

Global route
------------

.. list-table::
   :header-rows: 1

   * - ``5_1_grt.log``
     - full-10
     - full-11
   * - M2 / M3 / M4 / M5 / M6 / M7 use
     - 41.1 / 40.7 / 30.8 / 14.0 / 19.5 / 4.1%
     - 47.6 / 48.0 / 39.3 / 22.9 / 24.7 / 6.9%
   * - vias, wire, overflow
     - 1,358,359; 1,302,096 um; 0
     - 1,536,783; 1,322,276 um; 0
   * - stage's repair: hold buffers, smallest setup slack in its report
     - 59; +9.57 ps
     - 348; +10.88 ps
   * - stage time
     - 26 min 56 s
     - 32 min 4 s

Detailed route, iterations 0 and 1
----------------------------------

.. list-table:: ``5_2_route.tmp.log`` (14 threads)
   :header-rows: 1

   * - Iteration
     - full-10
     - full-11
   * - 0: violations
     - 47,429 (M2 24,267, M3 11,943)
     - 40,396 (M2 18,428, M3 8,727)
   * - 0: M2 end-of-line keep-out, M3 spacing
     - 12,909; 4,415
     - 10,281; 2,785
   * - 0: M4 to M7 violations
     - 9,071
     - 10,934
   * - 0: time, CPU time, peak
     - 31 min 5 s; 6 h 22 min; 41.9 GB
     - 32 min 55 s; 6 h 41 min; 41.8 GB
   * - 1: violations
     - 9,900
     - 6,842
   * - 1: time, CPU time, peak
     - 43 min 44 s; 8 h 52 min; 42.6 GB
     - 45 min 31 s; 9 h 19 min; 42.5 GB

The adjustments took 15% of the violations away after iteration 0 and 31%
after iteration 1, but each iteration took 5% more CPU time: iterations 0 to
2 rip up every net of every worker that holds a violation, and with about ten
violations to a worker almost none is skipped either way. The stage was
stopped in iteration 2, at 23:20 UTC, since it could not end much sooner than
full-10's (the later iterations, which reroute only the nets in violation,
took 60 minutes there) and the machine was needed for the trials below. This
run has no routed database, sign-off or views; the flow keeps run full-10's
adjustments (config.mk, global route), with this run's figures beside them.

Router memory
-------------

Run full-8's record put the router's peak down to 14 workers at once. The
peaks say otherwise: 44.5 and 46.8 GB at 8 threads (runs full-6 and full-7,
the C library's allocator) and 41.8 to 42.6 GB at 14 (full-8 to full-11,
jemalloc). With jemalloc the memory rises to 36 to 42 GB within each rip-up
iteration and falls to 5 to 7 GB at fixed points of it. The router routes the workers of one quarter of its
checkerboard in batches of up to 1024 and frees them only when the batch
ends. At 7 gcells of 0.57 um (the grid is 924 by 233 gcells) the block has
4,488 workers, about 1,120 to a quarter: a batch of 1024 and one of about 100,
so the peak is set by 1024 workers held at once, about 36 MB each. Threads do
not change it; the worker size does. ``make route-steps`` runs iteration 0
with another worker size on this run's global-route database (the router's
iteration-0 arguments otherwise, 14 threads, jemalloc):

.. list-table:: ``build/flow/route_steps/{small0,large0}/route_steps.log``
   :header-rows: 1

   * - Iteration 0
     - Workers
     - Violations
     - Time, CPU time
     - Peak
   * - 7 gcells (the route stage above)
     - 4,488
     - 40,396
     - 32 min 55 s; 6 h 41 min
     - 41.8 GB
   * - 5 gcells (``small0``)
     - 8,695
     - 50,648
     - 33 min 46 s; 7 h 6 min
     - 36.8 GB (37.7 GB for the process)
   * - 10 gcells (``large0``)
     - 2,232
     - 35,859
     - 25 min 33 s; 5 h 24 min
     - 31.0 GB (31.8 GB for the process)

Smaller workers cut the peak by only 12% for half the area a worker, so a
worker's memory is mostly what does not shrink with its box, and they left a
quarter more violations on their more numerous edges.

Larger workers did better on all three counts: at 10 gcells a quarter of the
checkerboard is one batch of about 560 workers, each of about 48 MB against
36 MB at 7 gcells, so the peak fell by 26% to just under the aim; the
iteration took 22% less time and 19% less CPU time; and it left 11% fewer
violations, fewest where the workers' edges fall (recheck 4,054 on M2 against
5,621, end-of-line keep-out 9,639 against 10,281). The trial's script
stopped on its last line after the iteration had ended, writing the
database, because the script had been edited while it ran; the figures above
are the router's own lines, printed before that.

Where the violations lie (``scripts/marker_map.py`` on the trials' reports,
which the router writes at its end and which hold fewer markers than its
count: 30,800 for ``large0``, 37,159 for ``small0``):

.. list-table::
   :header-rows: 1

   * - Zone (read off run full-10's layout picture)
     - ``large0``
     - ``small0``
   * - logic band under the banks (x 79 to 492 um, y under 47 um)
     - 16,245 (52.7%), 83.7 per 100 um2
     - 19,329 (52.0%), 99.6 per 100 um2
   * - west zone (x under 79 um)
     - 7,164 (23.3%), 68.3 per 100 um2
     - 9,099 (24.5%), 86.7 per 100 um2
   * - east zone (x over 492 um)
     - 2,542 (8.3%), 55.0 per 100 um2
     - 2,912 (7.8%), 63.0 per 100 um2
   * - bank channels (y from 47 um, between the SRAMs)
     - 4,849 (15.7%), 13.7 per 100 um2 of the band
     - 5,819 (15.7%), 16.4 per 100 um2 of the band

.. image:: img/full_11_large0_markers.png
   :alt: Iteration-0 markers of the trial large0 per 2 um square over the die

The markers follow the densest logic, the band under the banks and the west
zone, and within it they line up along the workers' edges, every 5.7 um in
``large0``: 40.3% of its markers lie within 0.3 um of a worker's x edge and
28.0% of a y edge, where an even spread would put 10.5% (``small0``: 53.9%
and 36.0% against 21.1%). A large share of iteration 0's violations are thus
seams between workers, which the next, offset iteration reroutes, and larger
workers have fewer seams. Neither the SRAM edges nor
the channel mouths stand out.

The trial ``large`` (iterations 0 and 1 with 10-gcell workers, iteration 1
offset by half a worker, then the repair iterations of ``repair``, without
iteration 2) started at 00:33 UTC on the same database:

.. list-table:: ``build/flow/route_steps/large/route_steps.log`` against this run's route stage
   :header-rows: 1

   * - Step
     - ``large``
     - route stage (7 gcells)
   * - iteration 0
     - 35,859; 24 min 16 s (``large0``: the same count in 25 min 33 s)
     - 40,396; 32 min 55 s
   * - iteration 1
     - 6,723; 36 min 38 s; CPU 7 h 36 min; peak 31.6 GB
     - 6,842; 45 min 31 s; CPU 9 h 19 min; peak 42.5 GB
   * - iterations 0 and 1
     - 61 min
     - 78 min (full-10: 75 min)
   * - first repair iteration (7 gcells, offset 0, nets in violation only)
     - 353; 27 min 0 s; CPU 5 h 26 min; peak of the trial 31.6 GB
     - not run (full-10's iteration 3, after iteration 2: 551 in 23 min 49 s)
   * - from the start of the router, pin access included
     - 353 after 92 min
     - full-10: 551 after 2 h 17 min

The trial was stopped at 02:07 UTC, after its first repair iteration, to
land this record; its second step had not begun.

Reading
-------

* The global-route adjustments are a real gain in violations (a third fewer
  after iteration 1) but none in time or memory, since the rip-up iterations
  cost the same per worker with fewer violations in it.
* The router's peak memory is set by its batch of up to 1024 workers, not by
  the thread count and not by the allocator (jemalloc only gives the memory
  back between batches). Run full-8's record is wrong on this point.
* Workers of 10 gcells in the two rip-up iterations kept the router at 31.6
  GB, under the aim of 32 GB, and took 61 minutes for iterations 0 and 1
  against 78, for as many violations after iteration 1. Iteration 0's
  violations are in good part seams between workers; fewer, larger workers
  have fewer.
* Three attempts on the run-time and memory aims went through the route
  stage and missed both: the thinner grid of run full-6 (47 minutes off the
  stage, no change in memory), 14 threads with jemalloc in run full-8 (1.3 to
  1.5 times faster iterations, 42.6 GB), and the layer adjustments here (a
  third fewer violations after iteration 1, no time gained). The aims stay
  missed at about six hours and 43.7 GB (run full-10). The 10-gcell schedule
  is the fourth, and the first whose trial meets the memory aim; the route
  stage can run it (``ROUTE_STAGE_SCHEDULE = large``, 07cee2d), which has
  not yet been through a whole stage.

Not done
--------

* No route stage to its end, final database, ECO, views or sign-off with the
  new adjustments or the 10-gcell schedule; the flow is back at run full-10's
  adjustments and the router's built-in schedule.
* The trial ``large`` was stopped after its first repair iteration (353
  violations), so whether the later ones clear the last violations, and how
  long they take, is not known. Its iteration 0 ran on this run's
  global-route database, with the new adjustments.
* ``flow/route_steps.tcl`` now takes its schedules from
  ``flow/route_schedule.tcl``; the trials above ran the script before that
  change, with the same calls.
