RPT connection tracker design plan
==================================

The tracker is one flat block, ``rpt_tracker``, in ASAP7 at 1.2 GHz. It holds
16,384 connections in 16 single-port flow banks (``fakeram_256x128``) and 1,024
backend counts in two register files (``fakeregfile_128x64``). We estimate
about 50,000 standard cells until synthesis gives the count. Forward
descriptors enter on the west edge and return descriptors on the east edge, and
each must reach all 16 banks with the same latency. Most of the plan follows
from that: a 4:1 strip with the banks in one row, request buses that cross it
with one station, and results that come back in one direct hop.

What is seen at the ports and registers is specified in the RPT connection
tracker interface. This plan covers the units, the pipeline, the sizes and
margins, and the floorplan, clocks, resets, scan and power.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Unit
     - Instances
     - Job
   * - ``rpt_ingress``
     - 2
     - Input buffer (8 entries) and credit output, canonical key, hash, group
       credits, egress slot reservation, port-time stamp and watermark
   * - ``rpt_station``
     - 8
     - Registered request bus repeater for one group, payload clocked only
       with valid
   * - ``rpt_group``
     - 4
     - Request queues (Q per direction), per-bank age arbiter issuing at most
       one request per direction per cycle, ordering by watermark, aging
       scanners, counter event queue
   * - ``rpt_bank``
     - 16
     - SRAM wrapper and read-compare-write pipeline with in-flight forwarding
   * - ``rpt_egress``
     - 2
     - Result merge buffer (16 slots) and output register
   * - ``rpt_counters``
     - 1
     - Event merge from the four groups, two counter pipelines with
       forwarding, dirty backends and the update stream
   * - ``rpt_regs``
     - 1
     - APB slave, registers, statistics and the handshake to the core
   * - ``rpt_init``
     - 1
     - Start-up sequence after a core reset: sweep, configuration, clear word,
       then ready

SRAMs, clock gates (``ICGx1_ASAP7_75t_R``) and synchronizers sit behind
wrappers (``rpt_bank_ram``, ``rpt_counter_ram``, ``rpt_clock_gate``,
``rpt_sync``, ``rpt_reset_sync``). Plain register stages for watermarks,
credits, events and reset fan-out use ``rpt_pipe``. The kit's simulation models
of both macros OR a write into the stored word, so we use our own models with
the LEF pins that overwrite.

Pipeline
--------

Both directions use the same nine register stages, and every bank is reached
through the same number of stations.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Stage
     - Register
     - Placed in
   * - 1
     - Input buffer (port register)
     - Ingress, at the pins
   * - 2
     - Canonical key
     - Ingress
   * - 3
     - Hash, group credit and egress slot check, request launched
     - Ingress
   * - 4
     - Request station, one copy per group
     - South band, halfway to the group
   * - 5
     - Group input register, enqueue or bypass
     - Group, south band
   * - 6
     - SRAM read (address captured by the macro)
     - Bank macro
   * - 7
     - Compare, decision and new bucket
     - Bank pair channel
   * - 8
     - Egress merge buffer, one direct hop from the bank channel
     - Egress, at the far end
   * - 9
     - Output register
     - Egress, at the pins

The credit and slot check gates only the launch. A stall reaches stages 1 and
2 one cycle later through a skid register, so no stall enable fans out across
the ingress in the launch cycle.

A bank takes one read a cycle and no read in a cycle in which it writes a
request's update. A request issued while an older request to the same bucket
is between read and write takes the forwarded bucket. The aging scanner reads
only in a cycle with no request issue to its bank and holds its new bucket in
the bank's write register, forwarded to reads, until a cycle with no read.

Latency
~~~~~~~

Latency counts register stages from port to port, so the nine stages give 9
cycles against the bound of 10. We hold the tenth stage back for the loop that
fails timing first, which we expect to be the result hop or the bank's
read-compare-write loop. A stage added anywhere else must be removed
elsewhere, because the bound is the same for every bank and both directions
and the farthest bank sets it.

Sizes and margins
-----------------

Request queue depth and the group credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ingress holds Q credits per group for its own direction. A credit is
spent at launch (stage 3). The request reaches the group input register two
cycles later and issues there when nothing delays it. The credit pulse then
takes one group register and one repeater stage back, so the ingress can spend
the credit again about five launches after it spent it, counting its own. The
RTL must keep this loop at five cycles, because a longer loop needs a larger Q.

With uniformly hashed flows each launch goes to a given group with probability
1/4.

* Q = 4 stalls a launch when the four launches before it went to the same
  group as it, which has probability (1/4)^4 = 1/256, about 0.4% of cycles.
* Q = 5 covers five launches in flight, so a stall needs a delayed issue as
  well. A request waits a cycle when the other direction takes its bank in the
  same cycle (1/16) or the bank writes in that cycle (at most 1/16 at one open
  or close per cycle), so about 0.1 of requests are delayed. Six launches in a
  row to one group ((1/4)^5, about 1e-3) together with a delay give about 1e-4
  stalls per launch (estimate).
* Q = 8 needs three cycles of delay within a run of eight launches to one
  group. We estimate that below 1e-7 per launch.

At one descriptor a cycle a lost launch is never made up, and the throughput
goal is exactly the full rate, so the workload run must show no stall at all.
That rules out Q = 4 and 5 and leaves Q = 6 to 8. The queues are the largest
item that Q moves, 8 x Q x 68 bits of request storage (4,352 bits at Q = 8).
We plan Q = 8 (the default of ``QUEUE_DEPTH``) and accept 2 to 8. The final
value is the smallest one at which the workload run shows no stall, provided
the cell count at that depth fits the outline.

Input buffer
~~~~~~~~~~~~

The input buffer has 8 entries because it closes the credit loop with the
upstream. An entry is freed when its descriptor moves to stage 2. The owed
count and the pulse register put the credit pulse at the port two cycles
later, and the entry is filled again at the end of the cycle in which the
upstream presents the next descriptor. If the upstream takes d cycles from the
pulse to its valid at our port, one use of an entry lasts d + 3 cycles, so one
descriptor a cycle needs d + 3 <= 8 entries. A neighbour that registers the
credit and the valid has d = 2 and would need 5 entries. The other 3 allow it
up to three more register stages (d <= 5), which the interface states as the
upstream's limit.

Egress slots
~~~~~~~~~~~~

Each ingress reserves a slot in its own egress at launch, on the same edge of
the strip and with no round trip. Without contention a slot is held from
stage 3 to stage 9 and freed by a pulse in the next cycle, so at one launch a
cycle 8 slots are busy. The other 8 absorb the extra cycles of contention
(queue waits, bank writes, ordering waits and queueing in the merge buffer,
which can get four results a cycle and sends one). Because the slots are
reserved at launch, the merge buffer never overflows and a group never holds a
result. We take 16 slots per direction.

Port-time stamp width
~~~~~~~~~~~~~~~~~~~~~

A group compares a request's stamp with the other direction's watermark modulo
2^10, which is correct while the two are less than 512 cycles apart. A
watermark is either the current port time or the stamp of a descriptor still
in the other ingress, so the skew is bounded by the age of the oldest
request that is still waiting. We bound that age at one bank with every
request of both directions aimed at it:

* Older requests ahead of it, per direction, are at most 8 in the input
  buffer, 2 in stages 2 and 3, 1 in the station and Q = 8 in the group queue,
  19 in all, so 38 for both directions.
* Each takes at most 2 bank cycles (a read and a write), which gives 76
  cycles. The scanner adds none.
* Its own stages 1 to 5, the two-stage lag of the watermark and the skid add
  about 8 cycles.
* If a group's counter event queue can fill, a request that would add to it
  waits. That wait is bounded by the counter unit and is set by the RTL.

The skew is therefore under 100 cycles apart from the counter event wait. Ten
bits leave a margin of about five, where nine bits would leave about 2.5. We
keep ten because the event wait and the ordering waits themselves are bounded
only by the model. The ordering model's result is given in the verification
section.

Both port-time counters must agree exactly, since a one-cycle difference would
turn a tie into an order. They are reset by the same core reset through the
same number of stages (see Resets) and need no other alignment.

Counter event link
~~~~~~~~~~~~~~~~~~

Each group sends at most one counter event a cycle to ``rpt_counters`` through
one repeater stage and gets one credit pulse back through another. The loop is
about six cycles (group output register, repeater, FIFO write, FIFO read,
credit register, repeater), so 6 credits and a 6-entry FIFO per group let a
group send one event every cycle while the counter unit keeps up. The depth of
each group's own event queue is set by the RTL. It must hold the events of one
request issue per direction and of all four scanners in one cycle.

Counter unit
~~~~~~~~~~~~

Backend b lives in macro b[0], word b[9:3], lane b[2:1]. Each macro has one
read and one write port, and the read port is shared between the events'
read-modify-write and the stream.

* Events for a word already waiting in the merge buffer are merged into one
  read-modify-write with a delta per lane, and the write mask covers the lanes
  that change.
* Back-to-back updates of one word are forwarded in the pipeline.
* The stream gets at least one read of each macro in every N cycles, with N
  set by the RTL. Each applied event marks its backend dirty, and the stream
  sends the current count of one dirty backend a cycle.

When the active backends share parity, every event goes to one macro. At one
event a cycle that macro needs one read a cycle without merging, more than the
1 - 1/N left by the stream. With D words waiting and events spread over the
macro's 128 words, about D/128 of the events merge, so the merge buffer needs
D >= 128/N words. The value of D is set by the RTL and must meet this bound.
The staleness bound of the stream is 512 x N + 64 cycles with a round-robin
pick among a macro's 512 backends, and its final figure is set by the RTL.
Without events the stream reads freely, so 1,024 dirty backends drain in about
1,024 cycles. The interface allows 4,096 so that the pick can scan one word of
dirty bits a cycle.

Area and outline
----------------

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Item
     - Area (um2)
     - Basis
   * - 16 x ``fakeram_256x128``, 16.72 x 84 um
     - 22,472
     - LEF
   * - 2 x ``fakeregfile_128x64``, 8.36 x 33.6 um
     - 562
     - LEF
   * - Standard cells, about 50,000
     - 7,000
     - Estimate until synthesis
   * - Core at 52% utilization
     - 57,760
     - (cells + macros) / 0.52

A 4:1 strip of that area is 480.6 x 120.2 um, and we take 480 x 120 um
(57,600 um2, 52.1%). The outline is fixed at RTL freeze from the trial
synthesis cell area. SLVT cells stay at or under 32% of the cell count.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Region
     - x (um)
     - Contents
   * - West zone
     - 0 to 50
     - Forward ingress and egress, ``rpt_counters`` with both counter macros on
       the north edge, ``rpt_regs``, ``rpt_init``, reset synchronizers
   * - Bank row
     - 50 to 445
     - 16 banks on the north edge, banks 0 to 15 from west to east
   * - East zone
     - 445 to 480
     - Return ingress and egress

* The banks form 8 face-to-face pairs, each the west macro mirrored (MY), a
  channel of about 15 um, and the east macro in R0. The macro pins are on M4
  on one long side, so both face the channel. Each channel holds both banks'
  read-compare-write logic beside the pins. Pair p holds banks 2p and 2p + 1,
  and group g owns pairs 2g and 2g + 1.
* Eight pairs at 48.4 um take 387.5 um of the 395 um row, which leaves about
  1 um between pairs where the pinless backs of two macros meet.
* The south band under the 84 um macros is 36 um high. The group controllers
  sit in it under their banks, with the request stations halfway between each
  ingress and its group.
* Forward, result, counter, APB, clock, reset and scan pins are on the west
  edge, and return and status pins on the east edge. The north and south edges
  take no pins.

Bus plan
--------

Every bus that spans more than a quarter of the strip (120 um) is listed.
Spans are estimates from the first-cut floorplan, with group centres at about
x = 99, 198, 297 and 396 um and the ingresses at about x = 25 and 462 um.
Horizontal runs use M6 over the bank row (the macro obstructions stop at M4)
and M4 in the south band, with M5 and M7 for the vertical hops.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 12 16 14 14

   * - Bus
     - Width
     - Copies
     - Longest span (um)
     - Stages on the way
     - Layer
     - Routed slack at SS
   * - Forward request (valid and request)
     - 69
     - 4
     - 370
     - 1 station
     - M6
     - to be measured
   * - Return request (valid and request)
     - 69
     - 4
     - 365
     - 1 station
     - M6
     - to be measured
   * - Forward watermark
     - 10
     - 4
     - 370
     - 1, as the request
     - M6
     - to be measured
   * - Return watermark
     - 10
     - 4
     - 365
     - 1, as the request
     - M6
     - to be measured
   * - Forward result hop
     - 31
     - 4
     - 420
     - none, repeaters only
     - M6
     - to be measured
   * - Return result hop
     - 31
     - 4
     - 420
     - none, repeaters only
     - M6
     - to be measured
   * - Credit returns
     - 1
     - 8
     - 370
     - 1
     - M4
     - to be measured
   * - Counter events (valid and event)
     - 13
     - 4
     - 370
     - 1
     - M4
     - to be measured
   * - Counter event credits
     - 1
     - 4
     - 370
     - 1
     - M4
     - to be measured
   * - Configuration (AGE_PERIOD)
     - 32
     - 4
     - 370
     - 2
     - M4
     - to be measured
   * - Return statistics to ``rpt_regs``
     - 3
     - 1
     - 440
     - 2
     - M4
     - to be measured
   * - Core reset and enable
     - 1
     - 7
     - 440
     - 2
     - M4
     - to be measured

The copies of a bus to the nearest group span less than 120 um and are listed
with the others for completeness. The result hop is the longest single-cycle
wire and its routed slack is the first figure we need from the flow.

At the west end of the bank row M6 carries 440 of these wires (all forward
request, watermark and result copies) and M4 carries about 200. At the middle
of the strip M6 again carries 440 (two copies of each direction) and M4 about
100. Against about 1,310 M6 tracks over the 84 um row and 750 M4 tracks in the
36 um band, that is about 34% and 27% before the power straps are taken out.

Timing
------

Setup is closed at SS, 0.63 V, 100 C with OCV, and hold at SS and FF, with
uncertainties of 25 ps (setup) and 8 ps (hold). Sign-off uses 5% OCV. The
port budgets leave the following for our side of each port path, so the port
registers are placed at the pins:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Path
     - External
     - Internal, after 25 ps uncertainty
   * - Descriptor inputs, both edges
     - 330 ps
     - 478 ps, pin to register
   * - Forward result, credit and ready
     - 375 ps
     - 433 ps, register to pin
   * - Return status, credit and ready
     - 300 ps
     - 508 ps, register to pin
   * - Counter stream
     - 455 ps
     - 353 ps, register to pin
   * - APB
     - 5 ns
     - about half of the 10 ns period

Clocks
------

``clk`` enters on the west edge. A trunk runs from the pin to the centre of the
strip, and a balanced tree from there reaches the 8 bank pairs, the south band
under them and both end zones with equal insertion delay. The port registers
at both ends therefore sit at the same tree depth as the banks.

* Each bank's clock passes its own ICG, open only in cycles in which the bank
  reads or writes. The ICG sits in the pair channel and hangs on the same tree
  level as the channel registers, so the SRAM clock pin arrives with them.
* Each counter macro port has its own ICG, on the west zone's branch.
* Sign-off holds every port register within the larger of 5% of the period
  and 30 ps (41.7 ps) of the mean arrival of all ``clk`` registers. We aim at
  30 ps.
* ``pclk`` drives only the APB side of ``rpt_regs`` and gets a small tree in
  the west zone.
* Insertion delay and skew are to be measured after clock tree synthesis.

Clock domain crossings
----------------------

``pclk`` and ``clk`` are asynchronous. The only crossings are in ``rpt_regs``:

* A core-side access uses a four-phase request and acknowledge handshake. The
  APB side holds address, write data and direction stable while its request is
  high. The core side sees the request through a two-flop synchronizer
  (``rpt_sync``) and then captures the held bus. It returns the acknowledge
  through another two-flop synchronizer and holds its read data register
  stable until it takes the next request. The configuration re-send after a
  reset uses the same handshake.
* The core read data register is not reset. It is loaded only when a new
  request is taken, so an acknowledge that crosses after a core reset never
  carries cleared data.
* CORE_READY and the core reset flag cross into ``pclk`` as levels through
  ``rpt_sync``. The core takes a new request only after it has seen the
  request line low since its reset.
* The held buses get a data-path maximum delay of one ``clk`` period with its
  reason in the constraints, because they are stable for at least two cycles
  of the receiving clock before they are sampled.

An access takes two synchronizer delays each way, about 4 to 6 ``pclk`` cycles,
well within the 64 cycles that the interface allows.

Resets
------

``rst_n`` and ``presetn`` each pass a two-flop synchronizer in their own domain
(``u_core_reset``, ``u_apb_reset``). No ASAP7 scan flop has an asynchronous
reset, so every functional flop uses the synchronized reset synchronously, and
the clocks must run while a reset is held.

The synchronized core reset reaches every unit through its own ``rpt_pipe`` of
RESET_STAGES = 2 registers, placed near the unit. The fan-out across the strip
then has two cycles, and every unit leaves reset in the same cycle. Both
ingresses start their port-time counters at 0 on the same edge, which is what
the ordering needs. The SRAMs have no reset, so ``rpt_init`` sweeps all 256
words of every bank and the 128 words of both counter macros in 256 cycles
after a core reset. It then asks ``rpt_regs`` for the configuration, has the
clear word sent, and enables the ingresses, whose ready outputs rise together
through equal two-stage pipes.

Scan
----

We plan 16 chains, each in one clock domain. The ``pclk`` flops form one chain
and the ``clk`` flops are spread over the other 15, with lengths set by the
flow. Shift runs at 100 MHz with both clocks at 10 ns. ``scan_en`` drives the SE
pin of every ICG, so all gated clocks, bank clocks included, run during shift.
The macros are not scanned. The RTL ties ``scan_out`` low and the flow
stitches the chains.

Power
-----

* The power mesh is on M8 and M9, with the block's supply pins on M9. M5 and
  M6 straps reach the SRAMs' M4 pins through macro grids.
* Static IR drop stays within 3% per rail. The block is flat, so it takes the
  whole budget.
* Sign-off adds the estimates of 1.6 mW per bank macro and 0.7 mW per counter
  macro to the macros' Liberty power at the workload's activity, 27.0 mW for
  the 18 macros. The mesh is sized for that sum plus the standard cells, whose
  power is to be measured.
* The Liberty clock energy of a bank alone is 3.4 mW with a free-running clock,
  54.4 mW for all 16. We gate each bank clock for that reason. At full
  uniform load a bank is clocked in about 3/16 of cycles (reads and writes),
  about 0.6 mW each (estimate).

Known risks
-----------

* The west stream's farthest bank is the east stream's nearest. Latency is
  equal for every bank and direction, so the farthest pair sets the hop
  budget: about 185 um per request stage and 420 um for the result hop in one
  cycle. Only one spare stage exists.
* The bank read-compare-write loop compares against in-flight requests from
  both ends in the same cycle and forwards the scanner's held bucket.
* Each launch register drives four request copies of 69 bits.
* The group issue decision combines the per-bank age arbiter, the modulo
  watermark compares and the credit pulse in one cycle.
* The counter pipeline's read-modify-write with merging and forwarding must
  hold one event a cycle on one macro.
* The bank row fits with about 1 um between pairs.
* Timing and power of the macros rest on the kit's abstract SRAM models, so
  every figure that involves them is an estimate.

Verification
------------

The testbench is written from the interface specification, against a
SystemVerilog reference model, by someone other than the RTL's author. Nothing
listed here has been run yet.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Run or model
     - What it shows
     - Status
   * - Ordering model (Murphi, ``make model``)
     - Port-time order per bank with the watermark scheme and 10-bit stamps,
       no deadlock, and the longest stamp skew
     - to be run
   * - Bank pipeline model (Murphi, ``make model``)
     - Read-compare-write with forwarding, one read a cycle, scanner held
       write and its drop, cycle by cycle
     - to be run
   * - ``+test=workload``
     - FIGURE glookups_per_s at least 2.4 with no stall, activity for power,
       at each candidate Q
     - to be run
   * - ``+test=latency``
     - FIGURE uncontended_latency_cycles at most 10 (9 expected) on every bank
       and both directions, the other stream idle, AGE_PERIOD = 1
     - to be run
   * - ``+test=ordering``
     - Per-flow order, both directions in one cycle and back to back, return
       SYN-ACK without a forward SYN
     - to be run
   * - ``+test=forward_only``
     - Forward SYNs then data with the return port idle after reset
     - to be run
   * - ``+test=core_reset``
     - Core reset in mid-traffic with credits held upstream, configuration
       re-sent, clear word, transfer right after ready rises
     - to be run
   * - ``+test=apb_reset``
     - APB reset in mid-traffic, defaults re-sent, access in the first cycle
       after
     - to be run
   * - ``+test=apb_vs_core_reset``
     - Core reset with an APB read and an APB write waiting, access in the
       first cycle after
     - to be run
   * - ``+test=aging``
     - Eviction bounds, scanner and requests on one bucket, one open or close
       a cycle with aging on
     - to be run
   * - ``+test=even_backends``
     - All active backends of one parity at one event a cycle
     - to be run
   * - ``+test=stalls``
     - Bank writes followed by requests to two banks of one group, credit and
       slot stalls
     - to be run
   * - RTL assertions in ``rpt_group``
     - One issue per direction per cycle, credit bounds
     - to be run
   * - Four-state reset simulation, scan shift simulation
     - No control output unknown after reset, every chain shifts
     - to be run
   * - ``signoff`` (power, ir, timing, clocks and the rest)
     - Targets at sign-off, the bench on the netlist
     - to be run

Each counterexample from the models becomes a bench case. What each model
leaves out is recorded with its result.
