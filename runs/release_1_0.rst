Release 1.0: run full-10 after the data-path ECO
================================================

Database: run full-10 (RTL d977452, flow 852e4d8 to the final stage, timing
ECO e362208), ``build/flow/results/asap7/rpt_tracker/eco/6_final.odb`` with
its GDS and synthesis netlist. Views from the same database (2802728).

``signoff run signoff/rpt_tracker.toml -j 10 --release --out
build/signoff_release``, a run of its own after the recorded run of
2802728 (38 min):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1639 s
   PASS  drc          3 of 3 items passed, 1652 s
   PASS  clocks       16 of 16 items passed, 1830 s
   PASS  routing      6 of 6 items passed, 2267 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rpt_tracker: 30 passed; not applicable: frozen, antenna,
   levels, faults

``report.json`` gives ``release: true`` and the figures of the recorded run:
setup +16.14 ps at SS, hold +15.37 ps at FF, port skew 22.1 ps, IR drop
0.68%, power 103.5 mW. The record check compared all 17 figures with
``runs/signoff.csv``.

What the verdict does not cover, from the run's notes:

* DRC ran on 149 of the die's 742 windows, the check's own sample.
* The SRAM macros have typical-only timing views and no layout, so their
  paths, power and drop are estimates, and LVS takes them as their LEF pins.
* Equivalence and the RTL comparison hold scan_en at 0; 306 of 59,193
  compare points of the RTL comparison rest on 20,000 random cycles.
* Five control mutants survive the bench (18, 90, 97, 106 and 109); the
  mutants check passes at 96.7% (80.0% for control logic).
