Run full-13: one whole ``make signoff`` from a clean checkout, timed
=====================================================================

RTL d977452 and the flow at b4016b3. The run is ``make signoff`` in a fresh
clone of b4016b3 with an empty build folder, started once and left alone:
every result from synthesis to the verdict of ``signoff run --record`` and the
own checks came from the committed files in that one call. It ran under
``/usr/bin/time -v`` at the committed thread counts (8 threads up to global
route, 14 in detailed route with jemalloc, 4 in the ECO, sign-off at ``-j
8``) on the 15 cores and 48 GiB of the machine. For the first 8 minutes a
test of the ECO change below ran beside it at 4 threads, in another folder;
nothing else ran beside it. Figures are read from the stage logs under
``build/flow/logs/asap7/rpt_tracker/{base,eco}``, the sign-off report and the
make log.

.. image:: img/full_13_final.png
   :alt: Final layout of run full-13

Changes against run full-12's flow
----------------------------------

b4016b3 left out two reports that nothing downstream read. Both were found
by reading run full-12's stage logs, where they took 22 of the 5 h 6 min:

* The base variant's final report (10 min 51 s in run full-12): extraction,
  drop analysis, stage metrics and pictures of the routed database, which the
  ECO then read only as a database. The ECO now reads the database after the
  fill step (``6_1_fill.odb``), and ``make signoff`` stops the base variant
  there (``make fill``). ``make final`` still gives the base final report by
  hand.
* The stage metrics (``SKIP_REPORT_METRICS = 1``): ORFS's ``report_metrics``
  at the end of every stage. No check or record reads them; the hooks at
  placement, clock tree and global route print the slack that the records
  quote. The ECO's final report also leaves out the drop analysis (empty
  supply lists), which sign-off makes on its own extraction; it keeps the
  extraction (``6_final.spef``), which the own checks read.

Before the run, ``make eco ECO_WORK=build/eco_test`` on run full-12's fill
database showed the change: the same figures before and after the ECO (-0.57
to +15.40 ps at SS, hold +13.36 ps at FF), the same final netlist, SDC and
DEF (apart from the DEF's date line), the same SPEF body, and 8 min 6 s for
the two extractions, the ECO and its final report with the GDS, against 15
min 51 s in run full-12 (final report 2 min 49 s against 11 min 5 s).

Stages
------

Each stage printed the same results as the run it is compared with: the
placement logs the same lines as run full-10's, the tree stage the same
slack (-6.94 ps setup, +19.22 ps hold on estimated wires), global route the
same repair as run full-11's (348 hold buffers, no overflow), and the router
the same violations after each step as run full-12 (35,859, 6,723, 353, 64,
29, 14, 14, 0). Runs repeat exactly at a fixed thread count.

.. list-table:: ``make signoff`` of run full-13, against the sum for run full-12
   :header-rows: 1

   * - Stage
     - full-13
     - full-12 (summed)
     - peak memory, full-13
   * - synthesis
     - 3 min 48 s
     - 3 min 36 s
     - 915,196 KiB
   * - floorplan
     - 1 min 19 s
     - 2 min 58 s
     - 1,282,652 KiB
   * - placement
     - 13 min 10 s
     - 21 min 50 s
     - 3,346,840 KiB
   * - clock tree and its repair
     - 54 min 31 s
     - 59 min 3 s
     - 3,266,056 KiB
   * - global route and its repair
     - 22 min 30 s
     - 32 min 4 s
     - 5,350,404 KiB
   * - detailed route (14 threads)
     - 2 h 6 min 14 s
     - 2 h 4 min 19 s
     - 33,358,616 KiB
   * - fill cells and fill
     - 31 s
     - 11 min 23 s (with the base final report)
     - 1,295,640 KiB
   * - timing ECO, its final report and GDS
     - 8 min 9 s
     - 15 min 51 s
     - 4,204,588 KiB (final report)
   * - views
     - 6 min 35 s
     - 5 min 51 s
     -
   * - sign-off run (``-j 8``)
     - 37 min 6 s
     - 28 min 52 s (``-j 11``)
     -
   * - to the verdict, measured
     - 4 h 34 min 26 s (start 07:04:58, verdict 11:39:24)
     - about 5 h 6 min (sum)
     -
   * - own checks after the verdict
     - 29 min 7 s
     - not timed
     -
   * - whole ``make signoff`` (``/usr/bin/time -v``), exit status 0
     - 5 h 3 min 32 s
     - not run in one go
     - 33,358,616 KiB

The stage times are ORFS's ``Elapsed time`` lines; the rows from the ECO on
are file times of the make target's outputs. Without the metrics the floorplan was 1 min 39 s shorter than in run
full-10, placement 8 min 40 s, the tree stage 4 min 32 s and global route 9 min
34 s (against run full-11); synthesis, which has none, took 12 s longer, with
the ECO test beside it.

Memory
------

The peak of the whole run is the route stage's, 33,358,616 KiB (run
full-12: 33,359,448). That is 31.8 GiB, or 34.2 GB of 10^9 bytes. Earlier
records (runs full-4b to full-12) and the README wrote such figures as the
KiB count divided by 10^6 (here 33.4 "GB"), which is neither unit. The
closure plan's aim of "32 GB" on a machine it calls 48 GB (48 GiB) is met if
read in GiB and missed by 2.2 GB if read in 10^9 bytes. The item stays open
on this reading.

A measurement on run full-12's global-route database (``openroad`` with one
thread): the database takes 0.27 GiB, and the libraries of the two corners
0.56 GiB, which the route stage loads and does not use. Leaving them out
would bring the peak to about 31.2 GiB (33.6 GB).

Sign-off
--------

``signoff run signoff/rpt_tracker.toml -j 8 --record --out build/signoff``,
run by the make target: SIGNOFF PASS, 28 passed, with frozen, antenna,
levels, faults and record not applicable, and ``lock`` not applicable as
well, because the clone lies in a folder with no locked limits beside it
(the committed copy of the limits is compared wherever they are present, as
in the release runs). ``rebuilt`` passed on the committed views, so this
run's LEF and timing models equal run full-12's. The figures it wrote to
``runs/signoff.csv`` are the committed ones, unchanged (git shows no
difference): setup +15.52 ps at SS, hold +13.36 ps at FF, power 103.57 mW,
wire 1,064,740 um, cell area 19,175.3 um2, 90,658 cells after synthesis.
The timing ECO found -0.57 ps at SS and swapped 525 cells to SLVT (+15.40
ps), as in run full-12, and the layout picture is byte for byte run
full-12's.

The views are written one corner to a session (``flow/views.mk``), as ``signoff help closing``
asks: a session with several corners loaded gives the
fast model the slow clock-to-output.

Own checks
----------

The make target ran the own checks after the verdict, each on the ECO's final
database, and ended with exit status 0 at 12:08:31. The lines in the make log
(the second reset line is the final netlist's run, the two model lines SS and
FF):

.. code-block:: text

   PASS reset X check: no control output unknown in 740 clk cycles from the first edge after reset
   PASS scan shift: 16 chains, 151 to 1237 flops, 300 pattern bits each arrived
   PASS utilization 54.2% (cells 14154 um2, macros 23033 um2, core 68556 um2) in 2_floorplan.odb
   PASS SLVT share 4.0% (5909 of 146462 cells) in 6_final.odb
   PASS clock: port registers up to 21.3 ps from the mean clk arrival (slow) in 6_final.odb, wires extracted from 6_final.spef, within the aim of 30.0 ps
   PASS bus slack: 126 rows in 6_final.odb, wires extracted from 6_final.spef, clocks propagated
   PASS reset X check: no control output unknown in 740 clk cycles from the first edge after reset
   PASS LEF check
   PASS model check
   PASS model check

``checks-test`` and ``check-views-test`` failed each check on its bad case
with the expected messages (reset X, scan shift, utilization, SLVT share,
clock without a tree and with skew, LEF pin side, missing pin and open M5,
model setup and clock to output), as they should. The scan shift simulations
(the final netlist's, then its bad case's) were running at every look at the
log from 11:40 to 11:57. From 11:47 on, ``make ci`` ran beside the own checks
in another clone (e504bd9: "ci: 3 passed, 0 failed" in 735 s), so their 29
minutes are not a quiet machine's.

The machine's memory in use, sampled every 20 s, peaked at 33,324 MiB.

Not done
--------

* The router runs at 14 threads. The aim names 8; no run has measured the
  route stage at 8 threads with the schedule ``large``.
* The memory aim is open on its unit (above).
* The test of the ECO change ran beside the first 8 minutes of the run at
  4 threads, during synthesis and the floorplan, and CI beside the own checks.
* ``lock`` was not applicable in the clone's folder, and so in the CI clone.
  In the project's own checkout, ``signoff run signoff/rpt_tracker.toml
  --only lock`` passed on f98c897's copy of the limits (2 of 2 items).
