cts-trial: first clock-tree attempts
====================================

Two attempts at the clock-tree stage on the placed database of the flow at
commit 045e59f with RTL commit 33e1ec1 (the issue register, before the ingress
and counter changes). Neither reached a repaired, hold-fixed tree, and no
clock-tree database is kept. The figures below come from the flow's logs and
from ``scripts/check_clock.tcl``.

First attempt
-------------

The tree builder put all 152 clock gates on its separate macro tree and
balanced that tree with 123 delay buffers. The SRAM clock pins, which hang
behind their gates, then arrived at 1,339 ps against about 650 ps at the
flops::

   cts final report_wns
   wns max -659.58
   cts final report_clock_skew
   -403.32 setup skew

Global route on that database did not converge in 10 minutes. ``scan_en``
was one net of 16,817 pins, because the resizer skips it while functional
mode holds it low by case analysis.

Second attempt
--------------

- ``flow/cts_setup.tcl`` builds a buffer tree for ``scan_en`` before the
  clock tree (802 buffers, fanout at most 29, but 44 levels deep).
- ``flow/cts_gates.tcl`` takes the clock gates off the macro tree and hangs
  each on a buffer of the register tree, picked so that its registers land on
  the mean arrival of the ungated registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - First attempt
     - Second attempt
   * - Insertion at SS (ps)
     - 578 to 732
     - 573 to 640
   * - Skew at SS (ps)
     - 153
     - 67
   * - Port registers from the mean, SS / FF (ps)
     - 44.8 / 41.3
     - 26.8 / 26.1
   * - SRAM clock arrival (ps)
     - 1,339
     - 627 to 648
   * - Setup WNS before repair (ps)
     - -818
     - -287

The second-attempt figures use the flow's clock wire estimate on M5
(19 ohm/um). ``scripts/check_clock.tcl`` as committed estimates clock wires
at the platform's 51 ohm/um and gives 53.2 ps at the port registers, a fail.
The two must use the same estimate, or the clock must be routed on M5.

Open
----

- The repair after the tree made no progress in 20 minutes. Its worst path
  runs from ``scan_in[15]`` to a ``pclk`` register through the 833 ps bound
  on the crossing, which needs a constraint or scan-stitch decision.
- The gates now take their clock about 250 ps ahead of their registers, so
  their enables lose setup time (-207 ps at the ingress buffer gates).
- The SRAM clock gates (ICGx1) drive their macro's clock pin with a 385 to
  401 ps slew against 320 ps.
