Runs full-14 and full-15: first placements of the aging mend
============================================================

Both runs are ``make signoff`` in a fresh clone, stopped in the clock-tree
stage once the placement and the tree's setup repair had shown that the
bank's compare paths had lost slack against the previous RTL. Neither
reached global route, so neither has a layout picture. Figures are from the
stage logs (``3_4_place_resized.log``, ``4_1_cts.log``) and from
``report_checks`` on ``3_place.odb`` with placement parasitics at SS.

* full-14: RTL and constraints at fda95c8, the scan register of 8c0c60d.
  Started 22:09, stopped at 23:40 during the tree stage's hold repair.
* full-15: RTL at fafcd29 (one held source for the compare, the scan
  register on its own aging path). Started 23:13, stopped at 23:41 in the
  tree stage.

While full-14 ran, a placement and tree run of the previous RTL (d977452 at
flow 21ac90e, for the shift-mode constraint work) and the mutant check ran
beside it, so its stage times are not a quiet machine's.

Area
----

.. list-table::
   :header-rows: 1

   * - RTL
     - Synthesized area
     - Synthesized utilization
     - Utilization at the floorplan (own check)
   * - d977452 (run full-13)
     - 35,355.4 um2
     - 51.6%
     - 54.2%
   * - fda95c8 (full-14)
     - 36,600.6 um2
     - 53.4%
     - 56.2% (FAIL, bound 55%)
   * - fafcd29 (full-15)
     - 36,937.1 um2
     - 53.9%
     - not measured

The scan registers add 1,408 flops, which the scan swap turns into scan
flops before the floorplan figure is taken. The select of the held register
in fafcd29 cost more area than the comparators that it replaced.

Setup
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Placement repair, start
     - Placement repair, end
     - Tree stage, end of setup repair
   * - d977452, placed again at 21ac90e
     - -140.4 ps, 4,484 endpoints (egress slot)
     - +22.7 ps
     - -6.94 ps after the whole stage (run full-10)
   * - full-14 (fda95c8)
     - -227.8 ps, 6,984 endpoints (scan_bucket, write_bucket)
     - +1.97 ps
     - -58.7 ps, 5,738 endpoints (write_bucket)
   * - full-15 (fafcd29)
     - -203.7 ps, 4,528 endpoints (result_new)
     - -5.44 ps
     - not reached

In full-14 the worst paths ran from the group's issued signature through a
third comparator per way to the next bucket, which loaded both the write and
the scan register::

   issued_signature[37] -> signature select (OAI22) -> XNOR2 -> OR4 x 3
   -> match -> AO222 -> ... -> OA21 -> write_bucket[31]/D, scan_bucket[31]/D
   slack +1.9 ps at placement (ideal clocks)

fafcd29 selected the held register before one comparator and gave the scan
register its own path. Its worst path then ran from the scan pointer through
the address compare and the select's 128 loads::

   pointer[5] -> XOR2 -> OR5 (pointer == compare address) -> OR3 -> buffers
   -> ... -> NOR2 -> 4 buffers -> AND2 -> result_full/D
   slack -7.3 ps at placement (ideal clocks)

94d3979 registers both address compares in the read cycle, so the selects
come from flops. Run full-16 lays out that RTL (``full_16.rst``).

Not checked
-----------

Neither run was routed or signed off, and the tree stage's clock figures of
full-14 were not read beyond its setup repair.
