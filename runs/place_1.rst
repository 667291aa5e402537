place-1: first placement of the full design
===========================================

The first run of the whole tracker through detailed placement, with the RTL at
Q = 6 and the flow as first written (LVT and RVT cells, no timing repair before
the clock tree). Clocks are ideal and parasitics are estimated from placement.

Results
-------

- Synthesis: 83,247 cells (16,348 flops, 152 clock gates, 14,285 buffers and
  inverters), 11,095 um2 of cells and 23,034 um2 of macros.
- Outline: die 526.77 x 132.84 um, core 524.61 x 130.68 um (68,556 um2, 4.0:1),
  49.8% utilization after synthesis and 54.1% after placement.
- Global placement: final weighted congestion 0.97, 0.12% of the tiles over.
- Setup at SS: WNS -384 ps, TNS -703 ns, 5,455 failing endpoints. Hold with
  ideal clocks +15.5 ps.

From the detailed placement report::

   tns max -703018.81
   wns max -384.12
   clk period_min = 1279.51 fmax = 781.55

Worst endpoints by register group:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Endpoints
     - Where
   * - -384
     - 128
     - bank SRAM ``addr_in`` (also ``ce_in``, ``we_in`` and the bank clock gate)
   * - -370 to -293
     - about 250
     - bank scanner state (``evict_mask``, ``compare_address``, ``pointer``,
       ``scan_hold``, ``due``)
   * - -346
     - 14
     - group ``event_committed``
   * - -295
     - 89
     - return ingress canonical key stage
   * - -274 to -249
     - about 40
     - counter event FIFOs and the counter pipelines

Diagnosis
---------

The worst path starts at a bank's request-write flag, crosses the south band
to the group's issue arbitration (about ten gates) and returns to another
bank's SRAM address pins in the same cycle, with long wires both ways. This is
the bank-group issue loop that the plan expected to fail first, and sizing
cannot recover 384 ps. The scanner paths are deep for the same reason: their
decisions depend on same-cycle issue state. The ingress and counter paths are
wide multiplexers with high fanout.

In an earlier run ``scan_en`` reached every scan flop with a 416 ps input
budget in functional mode (-542 ps). Functional mode now holds ``scan_en`` low
by case analysis, and the scan enable tree is timed in shift mode.

Fix
---

- The spare latency stage goes to the issue loop: a register at the bank holds
  the issued request, and the SRAM pins are driven from registers only. The
  uncontended latency rises from 9 to 10 cycles, the bound.
- The scanner decisions are pipelined, the ingress reads its head entry from a
  register, and the counter FIFOs and pipelines get shallower stages.
- The flow repairs timing at placement and may use SLVT cells within the 32%
  limit.

Not checked in this run: clock tree, routing, hold in shift mode, IR drop at
the workload's activity (the flow's own estimate with default activity was
3.06% on VDD).
