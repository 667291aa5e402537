Run full-8: detailed route on 14 threads with jemalloc
======================================================

RTL d977452 (queue depth 8, as run full-7), flow at 0bd7f42, bench at 9241b8f,
8 threads to global route and 14 in detailed route, from synthesis in
``build/flow``. Figures are read from the stage logs and reports, the
project's own checks and sign-off, as named below.

What changed
------------

* Detailed route runs on 14 threads (``ROUTE_THREADS``, set by
  ``flow/route_setup.tcl`` before the router starts) and with the jemalloc
  allocator in place of the C library's (``flow.mk``, route step only). At 8
  threads the router took about four hours of runs full-6 and full-7, and its
  memory grew from about 18 GB at the start of iteration 0 to 44.5 and 46.8 GB
  and did not fall between iterations, as the C library's per-thread heaps
  behave; the machine has 15 cores and 47 GB.
* The stages up to global route are those of run full-7 (same RTL, flow and
  thread count), so their results are expected to repeat it.
* Bench: the design's assertions start to judge after both resets have been
  held for 12 cycles (random register init tripped them at time 0).

To global route
---------------

Every figure to global route equals run full-7's, as expected of the same
inputs at the same thread count.

.. list-table::
   :header-rows: 1

   * - Stage
     - full-7
     - full-8
   * - synthesis: cells, area
     - 90,676, 35,355 um2
     - 90,676, 35,355 um2
   * - design area after detailed placement
     - 37,767 um2, 55%
     - 37,767 um2, 55%
   * - after the tree: WNS, hold; hold repair stop
     - -6.94 ps, +19.22 ps; -37.2 ps at an SE pin
     - -6.94 ps, +19.22 ps; -37.2 ps at an SE pin
   * - global route: overflow, usage, total wire
     - 0, 23.9%
     - 0, 23.86%, 1,302,096 um
   * - after global route: worst setup, worst slew (limit 320 ps)
     - +9.57 ps, 285.8 ps
     - +9.57 ps, 285.83 ps
   * - stage times: synthesis, floorplan, placement, clock tree, global route
     - not all recorded; clock tree 53 min, global route 22 min
     - 4 min, 3 min, 21 min, 66 min, 26 min

The clock tree and global route stages ran beside the bench's builds and a
``make ci-function`` run, which took some of the cores, so their times are
longer than run full-7's. From synthesis to the end of global route took
2 h 2 min.

Detailed route
--------------

Read from the route stage's log while the stage ran. Every iteration's
violation count equals run full-7's: the router's result did not change with
the thread count or the allocator, only its time and memory did.

.. list-table::
   :header-rows: 1

   * - Iteration
     - full-7 (8 threads) violations, time
     - full-8 (14 threads, jemalloc) violations, time
   * - pin access, track assignment
     - not recorded
     - 3.0 min, 0.8 min
   * - 0
     - 47,429, 38.5 min
     - 47,429, 28.1 min
   * - 1
     - 9,900, 64.1 min
     - 9,900, 43.5 min
   * - 2
     - 8,770, 55.4 min
     - 8,770, 36.5 min
   * - 3
     - 551, 32.3 min
     - 551, 25.3 min
   * - 4 to 7
     - 159, 57, 28, 28 (19.9 min)
     - 159, 57, 28, 28 (19.8 min)
   * - 8 to 10
     - 1, 1, 1 (about 30 min)
     - 1, 1, 1 (16.4 min)
   * - iterations 0 to 10
     - about 4 h
     - 2 h 49 min 40 s
   * - peak memory of the router
     - 46.8 GB
     - 42.6 GB (43.7 GB used on the machine)

With jemalloc the router's memory rose to 26 to 36 GB within each batch of
14 workers and fell back to 6 to 9 GB between batches; with the C library's
allocator at 8 threads it had stayed at 18 GB or more from the first tenth of
iteration 0. The peak is set by 14 workers at once, so it stays above the aim
of 32 GB; at 8 threads this allocator should peak lower, not measured here.
The iterations ran 1.3 to 1.5 times faster on 14 threads, iterations 4 to 7
not at all (few workers each).

The one violation left after iteration 10 is the one of run full-7 (M3
spacing of a gated clock net to VSS). The route ECO hook (51bbaae) ripped that
net and the 73 other signal nets within 1 um and called the router again. Its
iteration 0 routed the whole design anew and left 300 violations (28.9 min,
peak 43.5 GB); its iteration 1 was at 70% with 154 violations at 00:31 UTC,
when this record was written and the session had to end. So the hook's second
sweep does not keep the other nets' wires: each call of the router in the
stage reroutes every net, and a single leftover violation costs a new run of
the router's iterations. The stage had not ended; no final database, ECO,
views or sign-off of this run exist.

Reading
-------

* The route stage repeats run full-7 exactly up to its last violation. That
  violation is deterministic at these inputs, so the next run reaches it again
  unless the inputs or the router's settings change.
* From synthesis to the end of iteration 10 took 4 h 52 min here; with the
  final stage, the ECO, the views and the sign-off run (about 70 minutes) a
  whole ``make signoff`` needs about 6 h, over the aim of 5 h, and the route
  ECO's second sweep adds at least another hour.
* Next: mend the last violation without a second sweep of the router (for
  instance more iterations in the first call, since iterations 9 and 10 took
  under half a minute each, or a change of the net's route guide), and take
  the clock tree stage's 27-minute hold repair of shift-only paths out.
