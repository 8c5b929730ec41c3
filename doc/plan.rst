Barberton-D2D plan
==================

Barberton-D2D is the memory request distributor of a compute die. It takes
read and write requests from the core-complex fabric and spreads them over
four die-to-die links, one request slot per cycle. It is built in ASAP7 as
one top level, ``d2d_top``, holding the hub with five SRAMs and four
placements of one hardened link partition, ``d2d_link``, with seven SRAMs each,
and one layout serves both speed grades, 1.1 GHz and 1.2 GHz. That is 33 SRAM
macros and about 90,000 placed cells, against the estimate of 102,000 (section
"Size").

This is the block's specification. Everything seen at the ports and registers
(port lists, fields, encodings, register map and reset outcomes) is given in
the interface specification, *Barberton-D2D interface*, and is not repeated
here. This document explains how the design is built and why, and derives
its sizes and margins.


Levels and names
----------------

============ ============================ ================== ================== =========================================
level        module                       instances          cells (estimate)   SRAMs
============ ============================ ================== ================== =========================================
top          ``d2d_top``, with the hub    1                  14,000 own         four ``fakeregfile_64x64`` (write
             flat inside as ``d2d_hub``                                         buffer), one ``fakeram7_256x34`` (map)
partition    ``d2d_link``                 ``u_link0`` to     22,000 each        six ``fakeregfile_64x64`` (read queue,
                                          ``u_link3``                           write header queue, four write data),
                                                                                one ``fakeram7_64x256`` (replay)
============ ============================ ================== ================== =========================================

The partition is one master placed four times. It takes no parameter
override, so all the sizes it needs come from the package ``d2d_pkg``, and any
cell it holds, the feedthrough station included, exists in all four copies.
``u_link1`` and ``u_link2`` are the inner partitions next to the hub, and
``u_link0`` and ``u_link3`` the outer ones at the two ends.

SRAMs are instantiated only through the wrappers in ``rtl/common`` and clock
gates only through ``d2d_clock_gate``.


Clock and modes
---------------

There is one clock, ``clk``. It is half the memory clock, so the block comes
in two speed grades: 909 ps (1.1 GHz) for DDR5-4400 parts and 833 ps
(1.2 GHz) for DDR5-4800 parts. Both grades are one design and one layout,
closed at 833 ps, and the 1.1 GHz grade is the same GDS timed at 909 ps. The
fabric, the AHB-Lite port and the link logic all run on ``clk``. The PHYs serialize each 256-bit beat and take it on
``clk``, so the link ports are synchronous as well. No signal crosses a clock
domain, and the design has no synchronizer. This follows the arrangement
described in *ISSCC 2018: AMD's Zeppelin; Multi-chip routing and packaging*
(section "SerDes"), where everything attached to the data fabric runs on the
memory clock to avoid clock-domain crossing latency.

============ ============ ============================ ===============================
mode         period       case analysis                use
============ ============ ============================ ===============================
``func``     833 or 909   ``scan_en`` = 0              mission mode and scan capture
``shift``    10 ns        ``scan_en`` = 1              scan shift at 100 MHz
============ ============ ============================ ===============================

Both modes use a setup uncertainty of 27 ps and a hold uncertainty of 8 ps,
with 5% OCV on cell and net delays. Setup and hold are signed off at SS
(0.63 V, 100 C), and hold also at FF. The SRAM views are typical only, so
their arcs carry a 10% derate and any figure that rests on them is an
estimate.

The external budgets at the top-level ports, counted from the mean clock
arrival at the port registers, are the specification's:

===================================== ==========
ports                                 budget
===================================== ==========
fabric requests, write data, ready    455 ps
AHB-Lite                              500 ps
link transmit (``lnkN_tx_*``)         360 ps
link receive sideband (``lnkN_rx_*``) 410 ps
===================================== ==========

No multicycle or false path is planned inside ``clk``. The partition ports are
registered on both sides, so one set of partition budgets, kept in the
partition's constraints, serves all four placements. Flat timing across both
levels with extracted parasitics confirms it in each placement. The top's
clock tree is balanced to the clock-pin latency of the partitions, because
hub flops, SRAM clock pins and partition registers all meet on the bus paths.


Resets
------

Both resets are synchronous and active low, because ASAP7 has no scan flop
with an asynchronous reset.

``rst_n`` resets the request path, the filter, the credits, the write buffer
pointers, ``LINK_EN``, ``STATUS`` and all four partitions. It enters at the
north edge and passes two register stages in the north channel. The first
stage sits near the pins, and the second is split into one register for the
hub and one beside each partition. All branches have the same two stages, so
the hub and all four partitions leave reset on the same edge, the second
after ``rst_n`` rises. This matters because a partition that left reset a
cycle before the hub could return credits that the hub then clears, and one
that left a cycle later could miss the first dispatched request. ``rst_n``
must be held low for at least three rising edges of a running ``clk``, two to
pass the stages and one for the flops to take it.

``hresetn`` resets only the transfer state of the AHB-Lite slave. It leaves
the request path, the partitions, ``LINK_EN``, ``STATUS`` and the map alone,
so traffic goes on and a pulse of ``hresetn`` never changes where a line is
sent. The link enables are in the ``rst_n`` domain for that reason.
While ``rst_n`` is asserted the slave answers all accesses with an ERROR
response, so no access reaches logic that is in reset. The map SRAM is not
reset, and software programs it after power-up.

What each reset does alone, in mid-traffic, and what an access in the first
cycle after it sees is given in the interface specification, section
"Resets". After ``rst_n`` each partition runs the link restart described
below before it sends a payload slot.


Data flow
---------

A request is accepted at the north edge of the hub, looked up in the map,
given a link and dispatched on a bus to one partition. The partition queues
it by class, packs it into a flit and sends it from its link port at the
south edge.

The hub contains, in request order:

* the ingress registers for the request and write data channels,
* the map lookup (256x34 SRAM, entry chosen by the region bits of the address),
* the link select, a hash of the line address over the entry's allowed links
  that are also enabled,
* the ordering filter, ``FILTER_ENTRIES`` counters indexed by a second hash of
  the line address,
* the dispatch stage, which checks the local credits of each partition (read
  queue entries, write header queue entries and write data beats),
* the write data buffer, four 64x64 two-port SRAMs side by side, 256 bits by
  64 beats, which holds 32 lines,
* four sets of bus launch registers at the hub walls and the capture
  registers for the returns,
* the AHB-Lite slave with ``LINK_EN``, ``STATUS`` and the registers that
  drive the map SRAM for its accesses.

The partition contains the bus input registers, the feedthrough station, the
three class queues, the packer, the transmit register, the replay buffer
with its control, and the receive sideband registers. Each class queue is an
SRAM with a two-entry head register in front, so that a request reaching an
empty queue bypasses the SRAM. The write data queue is four SRAMs wide. The
packer grants slots beat by beat against the link credits, assembles the
beat, computes the CRC-32 and fills the trailer.

The station carries the outer neighbour's bus through an inner partition with
one register stage each way. Its valid bits and the 14 return wires are on
free-running flops, and only the slot and beat payload registers are
clock-gated, each by its own valid bit. In ``u_link0`` and ``u_link3`` the
station's inputs are tied low at the top, so its payload registers do not
clock there.


Pipeline and latency
--------------------

Request latency is counted in clock edges from the edge at which the fabric
port takes the request (edge 0) to the edge that launches the beat holding its
slot on the link port, with queues empty, credits available and the replay
window not full. The limit is the specification's 11.

====== ============================================= ================================
edge   inner links (``u_link1``, ``u_link2``)        outer links (``u_link0``,
                                                     ``u_link3``)
====== ============================================= ================================
0      ingress register                              ingress register
1      map SRAM takes its address, line hashes       same
       registered
2      map entry registered                          same
3      link chosen, filter and local credits         same
       checked, dispatch register
4      bus launch register at the hub wall           same
5      partition input register                      station in the inner partition
6      queue head (bypass)                           partition input register
7      slot granted                                  queue head (bypass)
8      beat assembled                                slot granted
9      transmit register, slot on the port           beat assembled
10                                                   transmit register, slot on the
                                                     port
====== ============================================= ================================

A read therefore leaves at edge 9 on an inner link and edge 10 on an outer
link, one edge inside the limit. A stage added anywhere on this path must be
paid for by removing another.

A write's header is granted once its first data beat is at the head of the
partition's write data queue and the second arrives by the grant edge. The
hub sends the first beat with the header, because the write buffer reads it
ahead of dispatch, but the second only in the next cycle, because the read
port gives one beat per cycle. The second beat therefore reaches the queue
head on the header's grant edge (7 on an inner link, 8 on an outer one), and
a write whose two beats were accepted no later than its request leaves at
the same edge as a read, 9 on an inner link and 10 on an outer one. A write
whose data arrives later waits for it, which is outside the measured case.

When a control flit is going out and a payload slot is granted, the control
flit is cut short and the data flit starts with ``sof`` on the next beat. The
slot is granted at the edge it would have been without the control flit, so
a control flit costs no request latency.

NAK to first replayed beat is counted from the edge at which the sideband
register takes the NAK (edge 0). The worst case is a NAK taken at the edge
that launches beat 0 of a new data flit:

====== ===================================================================
edge   step
====== ===================================================================
0      NAK registered, beat 0 of the flit in progress launched and written
       to the replay SRAM
1, 2   beats 1 and 2 launched and written
3      beat 3 launched and written, so the flit is complete in the buffer
4      replay SRAM read of beat 0 of the named flit (the SRAM is single
       port, so the read waits for the last write)
5      replayed beat 0, with its header fields replaced, in the transmit
       register and on the port
====== ===================================================================

The first replayed beat leaves at edge 5, which meets the specification's
limit of 5 with no margin. A NAK taken later in a flit leaves less of it to
finish, so the replay starts earlier. Note that the SRAM output goes through
the header field multiplexer into the transmit register in one cycle, with no
register after the SRAM. That path is timed at SS with the SRAM derate and is
listed among the risks.


Throughput
----------

The hub takes one request slot and one 256-bit write data beat per cycle.
Reads sustain one per cycle because the map SRAM is read in each cycle and
the pipeline does not stall on an empty queue. Writes sustain one every two cycles
because a line is two beats at ingress and the write buffer's read port sends
one beat per cycle to one of the four buses. An AHB access to the map stalls
the ingress (below), so the throughput runs have no AHB traffic.

The links carry this only when the traffic is spread. A flit has 14 payload
slots in four cycles, which is 3.5 slots per cycle per link. A write is nine
slots, so one write every two cycles is 4.5 slots per cycle, more than one
link can carry. Spread over four links it is about 1.1 slots per cycle each.
The same spread sets what the far side must return. At 1.1 VC1 slots per
cycle, 64 link credits last about 57 cycles, so a VC1 credit must come back
within about 57 cycles of its slot leaving the port to hold the rate.


AHB-Lite map access
-------------------

The AHB-Lite slave drives the map SRAM's enable, write enable, address and
write data from its own registers, next to the request path's address and
enable. A map read registers its index at the end of the address phase,
reads the SRAM on the next edge and registers the entry into ``hrdata`` and
``MAP_HIGH`` one edge later, so it has two wait states. A map write registers
its index in the same way and ``hwdata`` at the end of its one wait state,
and writes the SRAM on the edge that ends its data phase. The interface
specification, section "Registers", gives both edge by edge.

These registers were added because the SRAM's address and data pins had
been driven from the block's inputs through a few gates. The setup of the
AHB-Lite budget, with the inputs arriving 500 ps after the clock, and the
SRAM's 50 ps of hold at FF then had to be met on one short path. The window
between them was about 20 ps wide and moved with every clock tree. From
registers, the SRAM pins have most of a cycle of setup, and their hold is that
of any register-to-SRAM path.

A map access, read or write, costs the request path exactly one cycle. On its
SRAM edge no request moves from ingress to lookup. A map write also replaces
the link mask of the requests in lookup and in the dispatch queue on that
edge, and dispatch holds for it, so every request that has not yet been
dispatched goes by the new entry. Request latency and the throughput without
AHB traffic do not change. The latency limit holds with no map access in
flight, and each map SRAM edge that a request meets adds one edge to its
latency.


Link protocol
-------------

A flit is four 256-bit beats. Flit slot 0 is the header with the sequence and
acknowledge numbers, slots 1 to 14 carry payload and slot 15 is the trailer
with the valid mask, the credit returns and the CRC-32. Each flit carries
a CRC, as the socket links described in *ISSCC 2018: AMD's Zeppelin;
Multi-chip routing and packaging* (section "IF InterSocket SerDes") carry CRC
with their data. The exact fields are in the interface specification,
section "Flits".

The header leaves before the later beats are granted, so only the trailer can
describe the payload. Each request slot carries its opcode, and the eight
data slots of a write follow its header with no other slot between them, so
the receiver can parse the payload from the valid mask alone.

The link is go-back-N with 8-bit sequence numbers and a window of 16 flits,
the depth of the replay buffer. Each beat of a data flit is written to the
replay SRAM as it is sent. Link credits are counted in slots per virtual
channel. VC0 carries reads, and VC1 carries write headers, write data and
ordered reads. The far side serves the two VCs independently.

The rules below were settled after a second reading of the first protocol,
which found the cases S1 to S6 in *Barberton-D2D design review*. Each rule is
stated as seen at the ports in the interface specification, sections "Link
protocol" and "Link restart".

NAK finishes the flit in progress
  A NAK no longer aborts the flit being sent. That flit is finished, and
  stored if it is new, and the flit the NAK names follows with no flit
  between, also when the NAK arrives during a replay. A replayed beat 0 that
  has been read but has not left is dropped for the new replay.
  Aborting lost the slots already granted into the flit, because their queue
  entries and credits were gone, and a flit stored in part could be read back
  with beats from the flit stored 16 sequence numbers earlier. Since a
  replayed flit gets a new CRC, such a mixed flit would even pass the check
  at the far side. Finishing costs at most three beats, which the NAK latency
  above already counts.

Write release on the last data slot
  A write stays pending in the filter until the VC1 credit of its last
  (eighth) data slot comes back, not that of its header. The far side can
  take the header out of its VC1 buffer and hold the data, and a plain read
  to the same line on VC0 could then be served before the write reaches
  memory. The partition keeps the ``fold7`` hash of each write against the
  position of its last data slot in VC1 send order and returns it as
  ``wret_index`` when that credit arrives.

Replayed flits carry current fields
  A replayed flit carries the current acknowledge, NAK and credit fields and a
  CRC computed again, with its payload, valid mask and sequence number as
  first sent. The credit fields are cumulative counts modulo 256. At most 64
  slots of one VC can be outstanding, so the difference of two counts is not
  ambiguous, and a repeated flit returns no credit twice. Receivers take these
  fields from every flit with a good CRC, in sequence or not. With the old
  fields a replay would repeat a stale NAK, which starts a needless replay the
  other way, and return the same credits twice, which lets the far side
  overrun this die's receive buffer.

Control flits whenever something is owed
  A control flit is sent whenever an acknowledge, a NAK or a credit return is
  owed to the reverse link and no data flit can start, because the queues are
  empty, the link credits are exhausted or the window is full. Before this
  rule a side with nothing to send returned no acknowledges or credits,
  and the other side stopped after 16 flits or 64 slots. A payload slot that
  becomes ready cuts the control flit short, as described under the latency.
  Control flits have no sequence number and are not stored for replay.

Replay timer
  When 1024 cycles pass with flits unacknowledged and no acknowledge or NAK is
  taken, the partition replays from the oldest unacknowledged flit and sets
  its ``link_error`` status bit. Without it one corrupted control flit
  carrying the only NAK or acknowledge could hang the link. An acknowledge or
  NAK that is ignored, such as a repeated acknowledge, leaves the timer
  running, so a lost NAK is recovered even while the far side keeps sending.
  The receiver discards a repeated data flit and acknowledges it again. 1024
  cycles is about 0.93 us. That bounds the cost of a lost acknowledge, and it
  stays far above the acknowledge round trip that the link needs for full rate
  anyway.

Link restart
  After ``rst_n``, once its link enable is set, the partition sends init
  control flits back to back. A receiver that takes an init flit restarts its
  expected sequence number at 0, empties its receive buffers for the link and
  has its side send a NAK. An init flit with the NAK bit is therefore an
  answer, and this die's receiver raises ``rx_init_ack`` for it. The restart
  ends at the first edge, with the enable set, that takes ``rx_init_ack`` or
  an acknowledge or NAK, because the far side sends data and control flits
  only after its own restart. Up to and including that edge the partition
  ignores acknowledges, NAKs and credit returns and sends no payload. An init
  flit can still start at the edge after that one, and none after it until
  ``rst_n``, and a late init flit of the far side is answered by the NAK in
  this side's next flit. So the restart completes whichever side
  is enabled first, and a lost init flit or answer costs only another init
  flit. Without the restart the two ends disagreed on sequence numbers and
  credits after ``rst_n``. Both dies of a link are reset together by the
  processor's reset controller. A reset of the far die alone is out of scope
  and is listed as a limitation.

No beat is launched after the edge that first samples the PHY down, and the
flit in progress is paused until the PHY returns. When the link enable
falls, the flit in progress is finished and no new flit of any kind starts.
A link that goes down and stays down stops all four links once its credits
run out, because dispatch is in order. ``rst_n`` is the recovery, and the
link-down run expects that outcome.


Ordering and the filter
-----------------------

Dispatch is in order, so requests to one link leave its queues in dispatch
order within each class. The outcomes for two requests on one line are given
in the interface specification, section "Ordering outcomes". The one that
needs hardware is a read after a write.

The hub increments the filter counter of the line's ``fold7`` hash when it
dispatches a write, and decrements it when the partition reports the write
released. A read whose counter is not zero goes as an ordered read (opcode 3)
into the write header queue of its link, behind the writes, and so on VC1.
Two lines can share a counter, which only delays reads. Changing the map or
the link enables while a region has writes pending could send two requests
for one line to two links, so software waits for the ``idle`` status bit
first.

``FILTER_ENTRIES`` sets how often a read is ordered for no reason. With *P*
writes pending on random lines, a read finds an unrelated counter non-zero
with a probability of about 1 - exp(-P / ``FILTER_ENTRIES``). For example,
with 20 writes pending that is 46% of reads at 32 entries, 27% at 64 and
about 15% at 128. An ordered read waits behind the writes of its link on VC1, so a low
figure keeps read latency close to the unloaded case. The specification plans
64 entries and accepts 32 to 128 after trial synthesis, and the design has 128
(section "Size at first synthesis"). The count must stay a power of two, so
that the index, ``fold7`` modulo ``FILTER_ENTRIES``, is a bit select. At 128
it is all seven bits of ``fold7``.


Floorplan, first cut
--------------------

The top level is a strip along the die edge, about four times as long as it
is deep. The partitions sit in a row on the south edge with each link port
group centred on its partition. The hub and its SRAMs sit between the two
inner partitions, with the fabric and AHB-Lite pins at the centre of the north
edge.

.. code-block:: text

   +--------------------------------------------------------------------------+
   |        north channel, 8 um: clock trunk, reset stages, scan, enables     |
   +------------+--+------------+------------+------------+--+----------------+
   |  u_link0   |c |  u_link1   |    hub     |  u_link2   |c |  u_link3       |
   |  R0        |  |  R0        |  5 SRAMs   |  MY        |  |  MY            |
   +------------+--+------------+------------+------------+--+----------------+
   |               south strip, 2 um: link port buffers                       |
   +--------------------------------------------------------------------------+

================ ============= ============== ===========
region           lower left    size           orientation
================ ============= ============== ===========
``u_link0``      (3, 2)        84 x 92 um     R0
channel          (87, 2)       4 x 92 um
``u_link1``      (91, 2)       84 x 92 um     R0
hub              (175, 2)      50 x 92 um
``u_link2``      (225, 2)      84 x 92 um     MY
channel          (309, 2)      4 x 92 um
``u_link3``      (313, 2)      84 x 92 um     MY
north channel    (0, 94)       400 x 8 um
south strip      (0, 0)        400 x 2 um
================ ============= ============== ===========

These are first-cut figures in um. The floorplan script is the reference,
and it places the partitions symmetrically about the hub's centre at
x = 200 um.

``u_link2`` and ``u_link3`` are mirrored about the y axis, so that every
partition has its hub side towards the hub. Both neighbours on each side have
the same orientation, so each ``ftout_`` pin of an inner partition faces the
``hub_`` pin of its twin at the same height.

Utilization is standard-cell area (with scan flops, clock gates and tap cells,
before timing repair) over core area less macro area. The sizes follow from
that definition and the cell estimates.

=============================== ==============================================================
quantity                        derivation
=============================== ==============================================================
average cell area               0.12 um2, taken as about 10% scan flops (``SDFHx1`` is
                                0.36 um2) and 90% small gates and buffers at about 0.095 um2
partition height                three queue SRAMs stacked (3 x 28 um) with 2 um keep-outs
                                above, between and below them, 84 + 8 = 92 um
partition macro area            6 x 234.1 um2 (8.36 x 28) + 1,556.1 um2 (33.25 x 46.8)
                                = 2,960.6 um2
partition cell area             22,000 x 0.12 = 2,640 um2
partition width                 (2,640 / 0.56 + 2,961) / 92 = 83.4 um, rounded up to 84 um,
                                which gives 55.4% at the estimate
hub region                      1,680 um2 of cells and 1,311 um2 of SRAM (4 x 234.1 + 375.1)
                                in 50 x 92 um below the north channel is about 51%, which
                                leaves room for the top's own cells
channels                        4 um between each outer and inner partition
block width                     4 x 84 + 2 x 4 + 50 = 394 um, with 3 um at each end kept for
                                the partition to grow at the re-derivation, so about 400 um
block depth                     2 + 92 + 8 = 102 um
=============================== ==============================================================

The sizes are derived again from the cell area of the first synthesis, so
that the partition starts at 56%, and the outline is frozen at RTL freeze.

RTL freeze and the frozen outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``e1fcf16``, where the partition signed off and
the top was routed with every target but the drop and flat hold met. From
then on an RTL change needs a reason from a report, a review or a failing
test. The first synthesis put the partition at about 12,000 cells instead of
22,000, so the width came down from 84 um to 74.304 um. The outline is
frozen at these sizes:

=============================== ==============================================
item                            frozen size
=============================== ==============================================
die (``d2d_top``)               364.716 x 103.41 um, 37,715 um2 (the width the flow builds)
partition (``d2d_link``)        74.304 x 92.88 um, core 0.54 um inside
channels, outer to inner        4.032 um (west) and 3.984 um (east)
hub region                      55.992 um wide, the full depth
north channel                   8.226 um
south strip                     2.304 um
=============================== ==============================================

The block is 3.5 times as long as it is deep rather than about four, because
the partition shrank with its cell count and no area was added to keep the
ratio.

The channels carry only straight wires. The outer partition's bus runs from
the inner partition's ``ftout_`` pins to the outer one's ``hub_`` pins at the
same heights on the same layers, so no wire turns and no cell stands in the
channel. The width is not set by a wire count. It keeps the two partitions'
routing keep-outs apart and leaves the router room to reach the pins, and it
is well inside the specification's 10 um. The hub region between the inner
partitions is not a plain channel, because it holds the hub's cells and
SRAMs, so the channel check measures only the two 4 um channels.

The north channel exists because no top-level wire can cross a partition
sideways. The partitions own M1 to M6, M7 runs north-south and M8 and M9
carry power, so the clock, the reset, the scan chains, ``scan_en`` and the
link enables reach the outer partitions only along the north edge. About 20
wires run there at the busiest point, so the width is set by cells rather
than tracks: the second reset stage beside each partition, the clock trunk's
buffers and the repeaters on runs of about 160 um. We have not derived
the 8 um (29 rows) from a count, and we check it at the first top placement.

The south strip holds the buffers that the top-level ports need.
Without it the partitions would reach the south edge, and a link port would
meet only a partition pin. Each link has 300 ports (258 transmit
and 42 receive). Their buffers, a ``BUFx4f`` in LVT on each transmit port and
mostly ``BUFx2`` on the receive ports, take about 33 um2, 20% of the 168 um2
of strip below a partition, and 2 um gives seven rows.

Inside the partition, the six queue SRAMs cannot stand in one column, which
would be 168 um tall. They stand in two columns of three near the hub side,
with their pins facing the packer. The SRAM LEF blocks M1 to M4 over them and
M5 runs north-south, so the east-west wires that cross the columns are on
M6. These are the feedthrough (324 forward and 14 return) and the queue write
data (64 read queue, 64 write header queue and 256 write data), about 720
wires. Over 92 um, M6 at 64 nm pitch has 1,437 tracks. With the M6 straps
taking at most 30% of them, about 1,000 are left, so the crossing uses about
72%. That is the partition's tightest routing resource, so the columns are
the first thing to move if global routing overflows. The replay SRAM sits in
the north-west corner, so that the packer lies right above the transmit
register and the link pins at the south edge, and the station sits at the
middle of the east-west crossing.

In the hub the map SRAM sits near the ingress pins, the four write buffer
SRAMs side by side below it, and the launch registers line both walls.
SRAM inputs need about 50 ps of hold at all corners, so room for hold
buffers is left along each SRAM pin edge.

Pins
~~~~

==================== ====== ===== ============================================================
bundle               edge   pins  placement
==================== ====== ===== ============================================================
``hub_*``            east   338   324 in, 14 out, on M4 and M6 at three tracks, in the order
                                  of the hub's launch registers
``ftin_*``           east   338   same layers, beside ``hub_*``
``ftout_*``          west   338   each at the height of its ``hub_*`` twin
``tx_*``, ``rx_*``   south  300   on M5, centred on the partition, about 29 um at two tracks
north pins           north  12    ``clk``, ``rst_n``, ``scan_en``, ``scan_in[3:0]``,
                                  ``scan_out[3:0]``, ``cfg_link_enable``
==================== ====== ===== ============================================================

The east edge holds 676 pins in 92 um. M4 at three tracks (0.144 um) and M6 at
three tracks (0.192 um) give 638 and 479 positions there, 1,117 in all, so the
edge is 61% used. The top's north edge holds 430 pins. The eight scan inputs
stand right over the inner partitions' scan inputs, and the other 422 stand at
the centre: 324 for the fabric, 86 for AHB-Lite, three for the clock and
resets, and ``scan_en`` with the eight scan outputs. On M5 and M7 at three
tracks the 50 um of the hub give about 600 positions.

Routing layers are M1 to M6 in the partition and M1 to M7 at the top. M8 and
M9 carry power only.


Power
-----

The partition has M1 and M2 rails, M5 and M6 straps, and its supply pins on
M6. M5 straps cross each SRAM to reach its M4 supply pins. The top has M7
straps down to the partition pins and M8 and M9 meshes. Supply comes from the
package's microbumps, which we assume to be a checkerboard of VDD and VSS at
36 um pitch, so that each rail has a bump about every 50 um. Sign-off gets
them as power sources on the M9 straps under each bump pad. Over the
364.7 x 103.4 um block that is 15 bumps a rail, in three rows of ten bumps.

The specification's static drop limit of 2.5% per rail is shared between the
levels because their drops add. The partition gets 0.4% and the top 2.1%.
The top carries the current of all four partitions from the bumps down to
their pins, while the path inside a partition from its M6 pins to a cell is
short, so the top takes the larger share. A script of the project adds the
worst drop of the two levels and checks the sum against 2.5%.

For the analysis the SRAMs draw, at full rate, 1.2 mW per 64x64 two-port SRAM,
4 mW per 64x256 and 2 mW for the 256x34. That is 11.2 mW per partition and
6.8 mW in the hub, 51.6 mW in all, or about 1.4 W/mm2 over the block before any
logic. Logic power comes from the activity of the sustained workload run.
All IR and power figures are estimates, because the SRAM views are
typical only and the bump arrangement is assumed.


Scan and clock gating
---------------------

Scan uses mux-D flops. ASAP7's scan flop ``SDFH`` has only a QN output, so
the chains invert, and the scan shift simulation expects that. Each partition
has four chains, brought out as RTL ports. The top joins them into eight
chains and ends each with an eighth of the hub's flops:

========= =====================================================
chains    order from ``scan_in`` to ``scan_out``
========= =====================================================
0 to 3    ``u_link1``, then ``u_link0``, then the hub
4 to 7    ``u_link2``, then ``u_link3``, then the hub
========= =====================================================

The hub's flops stand after the partitions, so that no partition input is
rewired and the hardened blocks keep the connections of the RTL, and spread
over all eight chains, so that the chains are of even length.
Clock gates are ``ICGx1`` cells behind the ``d2d_clock_gate`` wrapper, with SE
on ``scan_en``, so all gates are open during shift. ``scan_en`` gets a
buffer tree at both levels.


Bus plan, first cut
-------------------

Each bus is 338 wires, 324 from the hub and 14 back, 1,352 in all. Each
bus is registered at the hub wall and at the partition's input.

.. list-table::
   :header-rows: 1
   :widths: 20 44 16 20

   * - bus
     - path
     - stations
     - layers
   * - hub to ``u_link1`` and to ``u_link2``
     - launch register at the hub wall, a few um to the ``hub_*`` pins, input
       register
     - none
     - M4, M6
   * - hub to ``u_link0``
     - launch register, ``ftin_*`` of ``u_link1``, station, ``ftout_*``, 4 um
       channel, ``hub_*`` of ``u_link0``, input register
     - one, in ``u_link1``
     - M4 and M6 at the pins, M6 across the SRAM columns
   * - hub to ``u_link3``
     - the same through ``u_link2``
     - one, in ``u_link2``
     - the same
   * - returns
     - the reverse of each path
     - the same
     - the same

The feedthroughs are the 338 wires of each outer bus inside its inner
partition. Repeaters are not known yet. The bus plan in the project gets
them, with the final stations, layers and feedthroughs, from the routed top,
and a script compares the two. The buses stay on M4 and M6 and off M2 and
M3, because the lowest layers are several times more resistive at 7 nm, as
the layer table in *Zen 2: The AMD 7nm Energy-Efficient High-Performance
x86-64 Microprocessor Core* (slide "Design RC Miscorrelation") shows.


Size
----

======================= ================ ========================================
level                   estimate         ceiling in the sign-off configuration
======================= ================ ========================================
hub (own cells of top)  14,000           28,000
``d2d_link``, each      22,000           44,000
all levels              about 102,000
======================= ================ ========================================

The ceiling in the sign-off configuration is twice each estimate, because
synthesis settings alone move the count by half. The size target is held by
the count recorded at the first synthesis and by the choice of
``FILTER_ENTRIES``, which moves the hub's size most.

Size at first synthesis
~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the full RTL counted far fewer cells than the
estimates, so ``FILTER_ENTRIES`` was set to 128, the largest size the
specification accepts. More counters alias fewer lines, so fewer reads wait
behind unrelated writes. The design is neither padded nor cut to come nearer
the estimate of about 102,000 cells.

========================= ============ ============ ===================== ==================
level                     estimate     synthesis    placed (with scan,    ``FILTER_ENTRIES``
                                                    taps, buffers)
========================= ============ ============ ===================== ==================
hub (own cells of top)    14,000       9,886        12,743                64
hub (own cells of top)    14,000       14,014       not yet placed        128
``d2d_link``, each        22,000       11,721       14,898
all levels, 64 counters   102,000      56,770       72,335
all levels, 128 counters  102,000      61,900       not yet placed
========================= ============ ============ ===================== ==================

The synthesis counts are the synthesis tool's, with registers kept and no SLVT
cells (``d2d_top_place_4`` and ``d2d_link_place_1``; the 128-counter hub from
the CI run of commit ``552e396``). The placed counts come from the checks of
``doc/checks.rst`` on the placed partition and the placed top, and they count
taps and the buffers that placement adds.

Since release 2.0, the 1.2 GHz grade, the partition's synthesis and layout
also use SLVT cells, while the top keeps to RVT and LVT in both. In release
2.3 SLVT makes up 12.9% of the partition's placed cells (2,185 of 16,897) and
none of the top's, against the specification's limit of 32%. The same run
counts 15,161 cells from synthesis in the hub and 11,883 in the partition,
and 90,028 placed in all.


Verification
------------

This specification, the interface specification and a reference model come
before the RTL. The reference model is a transaction-level model of the
distributor. It predicts each request's link and opcode from the map, the
enables and the filter, and the order in which slots must leave each link.

The replay and ordering rules are model-checked in Murphi before the packer,
replay and filter RTL is written. There are two models, described with what
they leave out in *Barberton-D2D protocol models*. The message model has both
directions of one link, two lines, flits, acknowledges, NAKs, credits per VC
and a channel that corrupts flits. The packer pipeline model follows the
packer and replay control cycle by cycle with the stalls and bypasses stated
here. Each counterexample they find becomes a testbench run. ``make model``
runs them outside CI.

The top-level testbench is self-checking and is written from the
specifications by someone other than the RTL's author. Its far-side model
obeys the receiver's duties in the interface specification, and it can hold
one VC, corrupt any beat and drop any acknowledge. All runs are repeated on
the final netlists.

=================== ==========================================================================
run                 covers
=================== ==========================================================================
``test=workload``   sustained reads and writes spread over the links, throughput, and the
                    activity for power
``test=latency``    unloaded requests on every link, back-to-back reads to one link, writes,
                    and requests that meet a control flit
``test=nak``        a NAK at every beat position of a flit and during a replay, replayed
                    fields and CRC, no slot lost and no flit mixed
``test=ordering``   write then read on one line with the far side holding VC1 and serving
                    VC0, and with the far side holding a write's data after its header,
                    filter aliasing
``test=credits``    starvation on each VC, over 64 spaced single requests to the outer links
                    with every credit and ``wret`` returned, credit fields across replays
``test=window``     a full window with acknowledges owed, a side with nothing to send,
                    control flits cut short
``test=timer``      a corrupted control flit and a lost acknowledge, replay after 1024
                    cycles, ``link_error``, duplicates discarded and acknowledged again
``test=map``        map and register programming, wait states, ERROR responses, a map write
                    meeting a request, ``no_link``
``test=resets``     each reset alone in mid-traffic, an access in the first cycle after each,
                    the link restart
``test=linkdown``   a link that goes down and stays down, all links stopping, recovery by
                    ``rst_n``
=================== ==========================================================================

The testbench prints these figures, which the sign-off goals read:

=================================== =================== ==========
figure                              run                 limit
=================================== =================== ==========
``FIGURE reads_per_kcycle``         ``test=workload``   at least 1,000
``FIGURE writes_per_kcycle``        ``test=workload``   at least 500
``FIGURE request_latency_cycles``   ``test=latency``    at most 11
``FIGURE nak_replay_cycles``        ``test=nak``        at most 5
=================================== =================== ==========

The latency figure is printed once, as the worst of the four links with
queues empty and credits available. The loaded workload run prints no
latency, because a header that waits behind the previous write's data is not
the specified case. The testbench also fails by itself when a latency
exceeds its limit, so the runs on the final netlist prove both latencies.

Sign-off covers the testbench on RTL and netlists, coverage, mutants,
equivalence, timing in both modes, electrical rules, the layout, the power
grid and the static drop at each level. Our own scripts cover the rest:

* a scan shift simulation through all eight chains,
* a short four-state simulation in which no control output is unknown after
  reset,
* flat timing across both levels with extracted parasitics in all four
  placements,
* the bus plan against the routed top,
* the sum of the two levels' drops against 2.5%,
* utilization, channel widths and the SLVT share (at most 32% of cells),
* a floorplan check in CI that holds the placed design and the flow's
  settings to this plan (utilization, keep-outs, pin sides, macro
  orientation, chains and routing layers).

Each of these scripts is seen to fail once on a bad input before it is
trusted.

CI runs the sign-off command's lock, design and bench groups on every
landing, with coverage and mutants, the early check on each level, the flow
through global placement of the partition, an equivalence proof of that
flow's last netlist against the RTL, and the floorplan check. ``make
signoff`` rebuilds every level from a clean checkout and runs the full
sign-off and our scripts outside CI.


Risks
-----

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - risk
     - plan
   * - Bus timing differs between the four placements
     - Registered partition ports, a station in the middle of the crossing, one
       budget set, and flat timing of both levels
   * - Per-beat credit check and slot grant in one cycle
     - The grant uses only registered queue-head and credit flags, and data
       steering follows in the next stage
   * - Map SRAM read on the request path
     - Its output is registered before link select
   * - Replay SRAM read into the transmit register in one cycle
     - Header fields are replaced by a narrow multiplexer on slot 0 only, timed
       at SS with the SRAM derate
   * - A write header waiting for its second data beat
     - The hub sends the first data beat with the header, and the header is
       granted as the second reaches the queue head on the grant edge
   * - About 720 wires cross the queue SRAM columns on M6
     - Counted in the bus plan and checked by global route overflow at the
       partition's placement
   * - 56% utilization leaves little room
     - The station and the repeaters are in the partition's count from the
       first synthesis
   * - AHB-Lite inputs meeting the map SRAM's hold
     - The slave registers the index and write data, so only registers and the
       request path drive the SRAM's pins
   * - SRAM inputs need 50 ps of hold
     - Room for hold buffers along each SRAM pin edge
   * - Clock latency differs between hub flops, SRAMs and partition registers
     - The top's tree is balanced to the partitions' clock-pin latency, and flat
       timing checks it
