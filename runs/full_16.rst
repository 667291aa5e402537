Run full-16: the aging mend laid out
====================================

RTL 94d3979. The run is ``make signoff`` in a fresh clone of 94d3979 with an
empty build folder, started at 23:43 (UTC, Dec 25) and stopped in the tree
stage at 00:17, when the shift-mode work showed that the tree stage's shift
hold pass left SE pins short of hold (9e3dacb). The clone was then brought to
9e3dacb and ``make signoff`` started again at 00:18, from the tree stage on:
synthesis, the floorplan and placement are 94d3979's. 9e3dacb changes no RTL.
Its change to ``func.sdc`` adds a pclk input delay to ``scan_en``, which the
functional constraints hold at 0, so it has no effect before the passes that
free ``scan_en``; the file's date was set back to the clone's so that make
kept the placement. Figures are from the stage logs under
``build/flow/logs/asap7/rpt_tracker`` and from ``report_checks`` on the stage
databases at SS.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - d977452 (previous RTL, placed again at 21ac90e)
     - full-16 (94d3979)
   * - synthesized area
     - 35,355.4 um2 (51.6%)
     - 36,736.1 um2 (53.6%)
   * - utilization at the floorplan (own check)
     - 54.2%
     - 56.4% (FAIL, bound 55%)
   * - placement repair, start
     - -140.4 ps, 4,484 endpoints
     - -203.5 ps, 4,824 endpoints (egress slot)
   * - placement repair, end
     - +22.7 ps
     - +2.68 ps (bank scan_hold)

The bank's worst path after placement is again the request compare, from the
compare-cycle direction flag through the signature select and the signature
compare to the held-visit flag, as in the previous RTL::

   compare_fwd -> 3 buffers -> OAI22 (signature select) -> 2 buffers
   -> XNOR2 -> AND4 -> OA211 -> AND4 (match) -> AO22 -> AO221 -> AOI221
   -> ... -> OR3 -> AOI211 -> scan_hold/D
   slack +1.1 ps at placement (ideal clocks)

The address compares for forwarding no longer appear among the worst paths.
