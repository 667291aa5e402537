Run full-1: first pass to detailed routing (cut off)
====================================================

RTL a8cd514. Synthesis to placement at commit 0a3f738 with the placement
repair margin of eaa223a; clock tree, global route and detailed route at
32d10de (clock-gate cloning and sizing, bounded repair rounds). Clean clone,
``make signoff``, 8 threads. The machine was shut down during detailed
routing, so the run has no GDS and no sign-off verdict. The figures below were
read from its stage logs while it ran; the logs themselves were lost with the
machine.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - floorplan
     - utilization 52.4% (cells 12,873 um2, macros 23,033 um2, core 68,556 um2), by the utilization check
   * - placement
     - WNS +20.1 ps (ideal clocks), hold -10.8 ps, 93,958 instances, 53.3%; early sign-off: lock, placement, exceptions, constrained, sdc pass; synthesis to placement 28.7 min
   * - clock tree
     - 152 gates cloned into 399; free-register mean clock arrival about 622 ps; gate placement errors -32 to +53 ps; setup skew report 177.8 ps (a clock gate on the path); repair: 949 violators, WNS -178 ps to -0.42 ps in 800 moves; hold: 17,261 endpoints (-75 ps), 3,163 buffers in func and 325 in shift (+4.7% area); after legalization WNS -3.48 ps, TNS -9.96 ps, hold +15.69 ps; 33 min
   * - global route
     - overflow 0, usage 23.9% (M2 38.6%, M3 39.8%, M4 31.4%, M5 17.6%, M6 18.7%, M7 2.7%); after repair WNS -0.19 ps, TNS -0.22 ps, hold +16.9 ps (262 hold buffers), 125,572 instances, 39,538 um2, 58%
   * - detailed route
     - iteration 0: 43,927 violations in about 36 min, router resident memory about 39 GB; cut off in the first iterations

Fault found in the netlist
--------------------------

Synthesis had merged the copies of every ``rpt_pipe`` instance whose inputs
are equal: the watermark, AGE_PERIOD, reset and enable copies became one
register each, and ``fwd_in_ready`` was driven from the return ingress at the
east end (-36.7 ps at placement in a trial). Commit 2dfe1b2 keeps the flops of
every ``rpt_pipe`` instance apart. Run full-1 predates it, so its figures are
for the merged netlist.

Run full-2 (2dfe1b2, clean clone) was stopped on purpose at global route, as
the machine could hold only one detailed router; it was lost with the machine
before its figures were read.
