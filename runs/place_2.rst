place-2: issue register, shallow ingress and counter paths, repair at placement
===============================================================================

The second placement of the full design, on RTL commit a8cd514 with the flow
of commit 045e59f. It carries every fix that place-1 called for:

- the issue register at the bank, which spends the spare latency stage on the
  bank-group issue loop (latency 10);
- the ingress head register, the counter queue that pops on registered state
  and the comparison tree for port time;
- placement regions that keep each group's logic under its banks and the
  ports in their end zones;
- timing repair after the resizer step, with SLVT cells allowed only there.

Clocks are ideal and parasitics are estimated from placement.

Results
-------

From the detailed placement report and the flow's repair log::

   tns max -0.54
   wns max -0.41
   clk period_min = 833.71 fmax = 1199.46
   [INFO RSZ-0051] Resized 941 instances: 47 up, 0 up match, 0 down, 894 VT

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - Synthesized cells
     - 83,247
     - 82,295
   * - Setup WNS at SS (ps)
     - -384
     - -0.41
   * - Setup TNS at SS (ns)
     - -703
     - -0.0005
   * - Hold WNS, ideal clocks (ps)
     - +15.5
     - -10.9 (SRAM data inputs)
   * - Utilization at floorplan (own check)
     - 49.8% (synthesis)
     - 52.4%
   * - Utilization after placement
     - 54.1%
     - 53.3%
   * - SLVT share (own check)
     - 0%
     - 1.0%
   * - Global placement congestion (weighted)
     - 0.97
     - 1.20

The own checks passed on this database: ``check_floorplan.tcl`` (16 chains of
151, 1,108 and 1,109 flops, macro orientation, pin sides, keep-outs, layers),
``check_utilization.tcl`` and ``check_slvt.tcl``.

The worst setup path, from the detailed placement report (SS, times in ps)::

   Startpoint: gen_group[3].u_group.gen_bank[3].u_bank.u_sram.u_macro
   Endpoint: gen_group[3].u_group.gen_bank[3].u_bank.write_bucket[64]
      239.80  239.80 ^ u_sram.u_macro/rd_out[114] (fakeram_256x128)
       52.80  294.20 v XNOR2x2_ASAP7_75t_R
       43.77  337.99 v OR4x1_ASAP7_75t_L
       55.38  393.40 v OR5x1_ASAP7_75t_L
       55.77  449.22 v OR5x1_ASAP7_75t_L
       79.82  529.10 v OR5x1_ASAP7_75t_R
       27.73  556.88 ^ AOI21x1_ASAP7_75t_R
      ...
       29.07  785.35 v AO21x1_ASAP7_75t_L
              785.03   data required time
               -0.41   slack (VIOLATED)

It is the signature compare of a read bucket (an XNOR and a wide OR tree)
followed by the hit decision and the write-register select, so the clock-tree
and route stages start with no margin on this path.

Diagnosis
---------

The setup target at placement (within 5% of the period) is met with about
42 ps to spare. The worst remaining paths are the bank compare into the
write register, the egress merge behind the long result hop, and the counter
stream's lookahead, each within a picosecond of zero after repair. The hold
misses are the SRAM data inputs (50 ps hold in the macro's Liberty) and are
left to hold repair after the clock tree.

The weighted congestion rose from 0.97 to 1.20 because the regions pack each
group's logic into the band under its banks. This is the first thing to
watch at global route.

Not checked in this run: clock tree, routing, IR drop at the workload's
activity and hold in shift mode. A clock-tree trial on the place-1 flow
showed that the 152 clock gates land on a separate macro tree with 827 ps of
skew, and that ``scan_en`` (16,817 pins) needs its own buffer tree before the
tree and global route. These are the next steps.
