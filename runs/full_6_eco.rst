Run full-6-eco: threshold-voltage ECO on the routed database of run full-6
==========================================================================

Source: the final database of run full-6 (RTL 9d79aa5, flow 32b9ab4). ECO
stage at 3cfbd53 (``flow/eco.tcl`` in its mode ``vt``, ``flow/eco_vt.tcl``),
4 threads, parasitics from the views' extraction of that database (SS and FF,
one session each). Written as the flow variant ``eco6vt`` beside the base
variant, then the flow's final report and GDS steps.

What the ECO does
-----------------

Every setup path at SS under the flow's margin (15 ps plus the 0.12 ps by
which the port-budget reference can differ from sign-off's) has its data-path
cells, launching and capturing registers and macros aside, moved to the SLVT
twin of the same outline and pin shapes. Rounds repeat until no path is under
the margin or no cell is left to swap. A swap that puts a hold endpoint under
its floor (6 ps plus the reference error, or its own slack where it was under
the floor already) is taken back. Anything other than such a swap stops the
ECO, so every wire, via and filler stays as routed.

ECO log (``5_eco.log``)
-----------------------

.. code-block:: text

   ECO before: setup WNS -16.34 ps, TNS -811.6 ps at slow (SS); hold WNS 12.68 ps at fast (FF), 46.23 ps at slow; slew misses 0 at slow, 0 at fast
   ECO: 0 endpoints under the hold floor of 6.29 ps before the ECO
   ECO round 1: 1038 endpoints under the 15.12 ps setup margin, 3186 cells to SLVT; setup WNS -16.78 ps
   ECO round 2: 196 endpoints under the 15.12 ps setup margin, 502 cells to SLVT; setup WNS 14.47 ps
   ECO round 3: 1 endpoints under the 15.12 ps setup margin, 10 cells to SLVT; setup WNS 13.30 ps
   ECO round 4: 1 endpoints under the 15.12 ps setup margin, 16 cells to SLVT; setup WNS 15.19 ps
   ECO hold round 1: 0 endpoints under the floor, 0 cells restored
   ECO after: setup WNS 15.19 ps, TNS 0.0 ps at slow (SS); hold WNS 14.49 ps at fast (FF), 32.86 ps at slow; slew misses 0 at slow, 0 at fast
   ECO: 3714 cells swapped to SLVT, nothing placed or routed anew

Of the 3,714 swapped cells 2,464 were LVT and 1,250 RVT. The SLVT share went
from 2.1% to 4.8% of cells (own check ``make check-slvt``; limit 32%). The
worst setup WNS read -16.78 ps after round 1 since the swapped cells' larger
input pins slowed their drivers (not read path by path); round 2 took those
paths in. Hold at FF rose by 1.8 ps; its cause was not read. No register, clock
buffer or clock gate was swapped.

Sign-off (part)
---------------

``signoff run`` with ``--only parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, equiv, rtl, lvs, drc, frozen, placement, routing,
antenna, power, ir, corners`` and ``-j 6``, from a checkout of dea2b6b (the
RTL of run full-6, QUEUE_DEPTH 6) whose sign-off configuration named the
ECO's database, GDS and synthesis netlist. Result: 15 passed, slack failed
only on its stale pending row (``nothing fails under the pending row
rpt_tracker:slack``), frozen and antenna not applicable. Not run here: lock,
design, bench, coverage, mutants, gatesim, size, structure, crossings, macros,
grid, rebuilt, levels, goals, faults, record. The gate-level workload at seeds
2 and 3 was not run again: it fails on the RTL of this database (queue depth
6), which d977452 changed to 8.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  power        4 of 4 items passed
   figures: power_mw=101.12 period_ns=0.8333 setup_slack_ns=0.015195 hold_slack_ns=0.014488 timed_endpoints=74668

Setup slack at sign-off, func: SS first clk path +15.2 ps (macro read of bank
3 of group 3 into ``write_bucket[73]``), shift SS +9.38 ns; hold at FF +14.5
ps in both modes. Power at TT went from 100.6 to 101.1 mW.

Reading
-------

The setup miss of run full-6 closes without touching a wire, with 15 ps to
spare and no loss of hold. The route mode of the ECO stays a manual option
(its detailed route reran over the whole design in run full-6). The layout
picture is that of run full-6 (``img/full_6.png``): threshold-voltage swaps
change implant layers only. This database is not a release candidate, since
its RTL blocks launches at some seeds; run full-7 carries queue depth 8 and
this ECO in ``make signoff``.
