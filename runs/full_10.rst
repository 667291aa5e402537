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
