Release 1.1: run full-12 after the data-path ECO
================================================

Database: run full-12 (RTL d977452, flow 661c243: run full-10's flow with the
global-route layer adjustments 0.7, 0.55, 0.25 and 0.15 and the route schedule
``large``), ``build/flow/results/asap7/rpt_tracker/eco/6_final.odb`` with its
GDS and synthesis netlist, after the timing ECO. Views from the same database
(8b5c997). Release 1.0 (run full-10) stays tagged as v1.0.

``signoff run signoff/rpt_tracker.toml --release -j 11 --out
build/signoff_release``, a run of its own after the recorded run of run
full-12 and the views update (34 min):

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 1195 s
   PASS  drc          3 of 3 items passed, 1402 s
   PASS  clocks       16 of 16 items passed, 1673 s
   PASS  routing      6 of 6 items passed, 1728 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rpt_tracker: 30 passed; not applicable: frozen, antenna,
   levels, faults

``report.json`` gives ``release: true``. Figures of the recorded run
(``runs/signoff.csv``, which the record check compared): setup +15.52 ps at
SS, hold +13.36 ps at FF, port skew 21.3 ps, IR drop 0.68%, power 103.57 mW.

What the verdict does not cover, from the run's notes:

* DRC ran on 149 of the die's 742 windows, the check's own sample.
* The SRAM macros have typical-only timing views and no layout, so their
  paths, power and drop are estimates, and LVS takes them as their LEF pins.
* Equivalence and the RTL comparison hold scan_en at 0; 306 of 59,193
  compare points of the RTL comparison rest on 20,000 random cycles.
* Two control mutants survive the bench (106 and 109); the mutants check
  passes at 100% (90% for control logic).
* The project's own open item in ``signoff/pending`` (run time and memory of
  a whole ``make signoff``) is not a sign-off check and stays open.

The own checks on the same database passed (``runs/full_12.rst``):
checks, checks-test, bus-slack, reset-xcheck-netlist, check-views on the
updated views, and check-views-test.
