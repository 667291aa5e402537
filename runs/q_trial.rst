Queue depth trial
=================

The request queue depth Q moves the size of the design more than any other
parameter, and the workload must see no stall at all to reach 2.4 G lookups/s.
We ran the sustained workload (``+test=workload``) on the RTL at five depths,
and mapped one ``rpt_group`` (four banks included) to ASAP7 RVT cells at the
slow corner with Yosys and ABC at each depth. The rest of the design does not
depend on Q beyond the ingress credit counters.

.. list-table::
   :header-rows: 1

   * - Q
     - glookups_per_s
     - group cells
     - group area (um2)
     - group flops
   * - 2
     - 1.2739
     - 7,153
     - 1,023
     - 1,481
   * - 4
     - 2.3503
     - 7,981
     - 1,178
     - 1,823
   * - 5
     - 2.3961
     - 8,436
     - 1,284
     - 2,009
   * - 6
     - 2.4001
     - 9,028
     - 1,381
     - 2,205
   * - 8
     - 2.4001
     - 10,400
     - 1,627
     - 2,627

At Q = 4 and 5 the workload loses launches to full credit loops, as the plan
predicts. Q = 6 is the smallest depth with no stall in 32,000 descriptors, and
it is also the depth that comes nearest the 50,000-cell estimate among those
that hold the throughput, so the top-level default is now 6. Four groups at
Q = 6 save about 5,500 cells against Q = 8.

The whole design still maps to more cells than the estimate (see the first
placement record), mostly because of the four groups, the counter unit and
the egress merge buffers.

Not checked here: timing at each depth, and a workload longer than 16,000
cycles. At Q = 6 a stall needs six launches to one group within one credit
loop plus a delayed issue, which the run did not produce.
