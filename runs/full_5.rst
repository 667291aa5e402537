Run full-5: larger placement regions, port registers on the clock tree
====================================================================

RTL a8cd514, 4 threads. Synthesis and the floorplan are those of run full-4
(same RTL and flow files, databases copied). Placement, clock tree and global
route ran with the flow at 90f4e1e plus the region density of 0.45
(committed with this record). The run went on beside the detailed route of run
full-4b, which is why it has 4 threads. Figures are read from the stage logs,
the stage reports and the project's own checks.

What changed
------------

* The placement regions of the end zones and the bank groups are sized at a
  density of 0.45 instead of the placement's 0.55: the west zone grows from
  46 to 56 um, the east zone from 57 to 70 um and each group from 14.2 to
  17.4 um high. In run full-4, 42 of the 44 router violations left after
  iteration 5 lay in these regions, where 10 um bins reached 85 to 95% at
  global route.
* After the gate taps, free port registers further than 20 ps from the mean
  clk arrival move to a nearby leaf (``cts_ports.tcl``). On this run's tree
  no port register was that far out, so it moved none.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - full-4
     - full-5
   * - global placement: HPWL, area growth
     - 768 mm, +10.6%
     - 736 mm, +8.2%
   * - densest 10 um bin after placement
     - 68%
     - 63%
   * - clock gates: errors (mean)
     - -30.8 to +29.7 ps (+2.4)
     - -28.3 to +14.8 ps (+0.1)
   * - setup skew report after the tree
     - 246 ps
     - 186 ps
   * - clk insertion at SS, skew (own check after the tree)
     - 587 to 686 ps, 98.5 ps
     - 563 to 627 ps, 64.5 ps
   * - port registers from the mean clk arrival, SS / FF
     - 65.7 / 55.7 ps
     - 27.1 / 16.5 ps
   * - hold repair after the tree
     - 18,363 endpoints, 4,158 buffers, stopped at -74.3 ps
     - 18,079 endpoints, 1,366 buffers, stopped at -37.5 ps
   * - after the tree: WNS, TNS, hold
     - -133.25 ps, -5.86 ns, -6.41 ps
     - -1.49 ps, -5.24 ps, +11.98 ps
   * - global route: overflow, usage
     - 0, 24.0%
     - 0, 22.9%
   * - global route repair: hold endpoints, buffers
     - 1,477, 1,513
     - 929, 853
   * - after global route: WNS, TNS, hold
     - -28.74 ps, -0.84 ns, +10.92 ps
     - -2.48 ps, -9.92 ps, +13.11 ps
   * - antenna violations at global route
     - 0
     - 0
   * - cell area after global route
     - 40,048 um2, 58%
     - 39,934 um2, 58%
   * - 10 um bins over 80% / over 90% at global route
     - 18 / 4 (densest 95%)
     - 16 / 1 (densest 91%)

The worst setup path after global route is
``gen_group[0].u_group.gen_bank[0].u_bank.pointer[4]`` (-2.48 ps). The shift
hold repair after the tree, with ``scan_en`` left free, stops at -91.29 ps on
``u_counters.u_stream.probed_data[55]/SE`` (in run full-4 at -83.18 ps on
``u_counters.gen_pipeline[0].u_pipeline.tap_data[57]/SE``). That path is
timed only while ``scan_en`` is left free, as in this repair; both sign-off
modes hold ``scan_en`` constant, and full-4b's sign-off did not report it.

Reading
-------

The gain comes from the placement, not from the port-register moves. With
room in the regions the east end zone no longer hangs on a long wire of the
tree with a repeater of its own, the gates land closer to their aim, and the
hold repair after the tree needs a third of the buffers, which were the delay
on the input paths into the clock-gate enables. The dense bins at global
route are fewer but remain at the south edge and both ends: the buffers that
the tree and the hold repair add still go where the regions are full. The
picture shows an almost empty strip above the group regions (about y = 18 to
30 um), because the placer keeps other cells out of a region and the group
cells inside it. Sizing the group regions to the whole south band instead
would give their cells that strip. Whether the router's first iterations are
faster here is not known until this database is routed.

Not done in this run: detailed route, GDS and sign-off. The tree of this run
was built before d99466b, so its clone and tap nets share their instances'
names; in the global-route database kept in the build folder the 950 nets were
renamed as in run full-4b. The scan stitching of ead7714 came after this
placement, so a route of this database will still show the chain that ends on
a synchronizer. Picture: ``img/full_5_grt.png``
(global route).
