Barberton-D2D integration notes
===============================

Barberton-D2D is the memory request distributor of the compute die. It sits
along the die edge as a strip of 364.716 um by 103.41 um, takes requests from
the core-complex fabric at the centre of its north edge and sends them on four
die-to-die links from its south edge, one link port group centred on each of
its four partitions. These notes are for the chip team that places it. The
ports, fields, registers and reset outcomes are in *Barberton-D2D interface*,
and the design, its sizes and its budgets in *Barberton-D2D plan*.


What the block needs from the chip
----------------------------------

Clock
~~~~~

The block has one clock, ``clk``, at half the memory clock: 1.2 GHz (833 ps)
for DDR5-4800 parts or 1.1 GHz (909 ps) for DDR5-4400. Release 2.4, like
every release since 2.0, is closed at 833 ps, and the same GDS and views serve
both grades. The fabric port, the AHB-Lite master and the link PHYs must all be
on this clock, because the block has no clock-domain crossing and no
synchronizer. The AHB-Lite port in particular is on ``clk`` and not on a
separate bus clock. The external budgets at the ports are given in the plan,
section "Clock and modes", and the delivered SDC holds them. In scan shift the
clock runs at 100 MHz with ``scan_en`` high.

Resets
~~~~~~

Both resets are synchronous and active low, so ``clk`` must run while they
are asserted.

=========== ======================================================================
reset       requirement
=========== ======================================================================
``rst_n``   low for at least three rising edges of ``clk``. It passes two register
            stages inside the block, so the logic leaves reset on the second edge
            after ``rst_n`` rises.
``hresetn`` low for at least one rising edge. It resets only the AHB-Lite
            transfer state and can be used alone at any time.
=========== ======================================================================

At power-up both are asserted together and can be released in either order.
Software should let at least three cycles pass after ``rst_n`` rises before
its first AHB access, because the slave answers ERROR while the logic behind
it is still in reset. The fabric sees ``fab_req_ready`` and ``fab_wd_ready`` low
until the block is out of reset.

The two dies of a link must be reset together by the processor's reset
controller. After ``rst_n`` each link runs a restart with its far side, and
that restart only works when the far side's link logic was reset at the same
time (see the limitations below).

Link PHY and receive sideband
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each link transmits one 256-bit beat per cycle on ``lnkN_tx_data`` with
``lnkN_tx_valid``, and ``lnkN_tx_sof`` on the first beat of a flit. The PHY
serializes each beat and must take each beat that is offered while
``lnkN_rx_phy_up`` is high, and also the one launched at the edge that first
samples it low, because the block has no ready input on the link.

The receive sideband is driven partly by the PHY and partly by this die's
receiver of the link, which is outside the block. The table gives the
signals without their ``lnkN_`` prefix.

============================================ =================== =========================================================
signals                                      driven by           duty
============================================ =================== =========================================================
``rx_phy_up``                                PHY                 high while beats can be sent
``rx_ack_valid``, ``rx_ack_seq``             this die's receiver the acknowledge field of each good far-side data or control flit
``rx_nak_valid``, ``rx_nak_seq``             this die's receiver the NAK field of each good far-side data or control flit
``rx_vc0_credit``, ``rx_vc1_credit``         this die's receiver the increase of the far side's cumulative credit counts
``rx_rev_ack_valid``, ``rx_rev_ack_seq``     this die's receiver the last far-side flit received in order, again for a repeat
``rx_rev_nak``                               this die's receiver a far-side flit was lost or had a bad CRC, or an init flit arrived
``rx_rev_vc0_credit``, ``rx_rev_vc1_credit`` this die's receiver slots freed in its own buffers in this cycle
``rx_init_ack``                              this die's receiver an init flit with the NAK bit arrived: the far side has restarted after this side's init flits
============================================ =================== =========================================================

The credit fields in a trailer are cumulative counts modulo 256, while the
sideband takes at most 4 credits per VC in a cycle. The receiver gives the
difference to the last count it took, and when that is more than 4 it spreads
it over the following cycles. It takes the acknowledge, NAK and credit fields
from each flit with a good CRC, whether the flit is in sequence or not.

Far-side receiver
~~~~~~~~~~~~~~~~~

The receiver on the far die that takes this block's flits must follow the
interface specification, sections "Link protocol" and "Link restart". In
short, it must:

* treat a beat with ``sof`` as the start of a new flit and discard any partial
  flit before it,
* check the CRC of each flit and drop a flit whose CRC is bad,
* accept data flits only in sequence, discard a flit that is out of sequence
  or repeated, and acknowledge it again,
* parse the payload by the valid mask, with a write's eight data slots
  following its header and possibly running on into the next flit,
* serve VC0 and VC1 independently, keep the order of VC1 (writes and ordered
  reads) as sent, and return one credit per slot in the order the slots were
  sent,
* return the credit of a VC1 slot only once the slot has left its VC1 buffer,
  so that a read sent later on VC0 can no longer be served ahead of it,
* send acknowledges, NAKs and credit returns back in its own flits, using a
  control flit when it has no data flit to start,
* on an init flit with a good CRC, set its next expected sequence number to
  0, empty its receive buffers for the link and ask its own side for a NAK,
  so that the next flit back, an init flit or not, carries the NAK bit,
* take no field from an init flit, and until the first init flit with a
  good CRC after ``rst_n`` take no other flit and ask for no NAK,
* start no init flit after the edge that follows the end of its own
  restart, until ``rst_n``.

This die's receiver has the same duties, and it raises ``rx_init_ack`` only
for an init flit with the NAK bit set and a good CRC.

Round trips
~~~~~~~~~~~

The window holds 16 flits, which a link sending back-to-back flits fills in
64 cycles. An acknowledge must therefore reach this die's sideband within
about 64 cycles of a flit's first beat, or the link runs below full rate. A
link has 64 credits per VC. With writes spread over four links at the
block's full write rate each link sends about 1.1 VC1 slots per cycle, so a
VC1 credit must come back within about 57 cycles of its slot leaving. One
link running full flits on one VC would need about 18 cycles. The replay
timer fires after 1024 cycles in which no acknowledge or NAK is taken, so a
round trip must always stay well below that. The PHY latency is not known to
us, and the chip team should check these figures against it.

Power and bumps
~~~~~~~~~~~~~~~

The power grid and the static drop figures assume microbumps over the block
in a checkerboard of VDD and VSS at 36 um pitch, so that each rail has a
bump about every 51 um, 15 a rail over the block. They are modelled as
sources on the M9 straps under each pad. The block's drop limit of 2.5% per
rail is split into 0.4% inside a partition and 2.1% at the top. The release
2.4 run, at 833 ps, reads 0.36% (VDD) and 0.35% (VSS) in the partition and
1.92% and 1.89% at the top, 2.28% and 2.24% together, as in release 2.3 (release 2.0: 0.33%
and 0.40% in the partition, 1.93% and 1.87% at the top); at
909 ps the power, and with it the drop, is lower (release 1.2 read 2.16% and
2.12%). These are estimates: they rest on the assumed bumps, on the
specification's SRAM powers at full rate (1.2 mW a 64x64 register file, 4 mW
a 64x256 and 2 mW the 256x34) and their Liberty views' power, on
typical-only SRAM views, and on the activity of the testbench's sustained
workload (278.9 mW in all at 833 ps in release 2.4, 259.0 mW at 909 ps in release 1.2). If the chip's bump arrangement differs, the drop analysis must be run again. At the 130 um
bump pitch reported for a 7 nm die in *Zen 2: CCX size and packaging*
(section "Packaging"), the block would get only about one bump a rail, and
the figures would not hold.

Software sequence
~~~~~~~~~~~~~~~~~

The map SRAM is not reset, so an entry that a region can use holds an
unknown value until it is written. ``LINK_EN`` is 0 after ``rst_n``, and a
partition whose enable is low sends nothing, not even its link restart. A
request that arrives before a link is enabled is held at dispatch and sets
``no_link``. It is not lost.

After reset, software:

#. writes all map entries that can be used, setting ``MAP_HIGH`` before an
   entry whose bits 33:32 differ from the last one,
#. sets ``LINK_EN`` for the links in use,
#. waits until ``STATUS.link_up`` shows all enabled links up,
#. clears ``STATUS.no_link`` by writing 1 to it, in case a request arrived
   early.

A map read takes two wait states and a map write one (``hreadyout`` low for
two cycles or one); register accesses take none. A full map of 256 entries
is written in about 512 cycles when every entry needs the same ``MAP_HIGH``.
Each map access takes one cycle from the request path, in which no request
moves from ingress to lookup, so the latency limits hold only with no map
access in flight. A request that meets two map SRAM edges (a map write
followed directly by a map read) leaves two cycles late. ``hresetn`` low in the first cycle of a map
write's data phase cancels the write, while a write already in its last
cycle completes. The interface specification, section "Registers", gives
every edge.

To change a map entry or a link enable, set or clear, software first stops
the fabric from sending writes to the regions concerned, then waits until
``STATUS.idle`` has read 1 since the last of them, makes the change and lets
the writes resume. For an enable, the regions concerned are all those whose
entry allows that link. Reads may go on during the change. A change made
while writes are pending could let a read pass a pending write on another
link. A request held with ``no_link`` may be released by such a change when
no write was sent ahead of it since ``idle`` last read 1. Note that a link
with its enable low also stops sending acknowledges and credits for the far
side's traffic, so a link should be disabled on both dies together.


What the block delivers
-----------------------

Views
~~~~~

``make handoff`` writes the views of both levels from their final databases
into ``build/GRADE/handoff/d2d_top/`` and ``build/GRADE/handoff/d2d_link/``
(``HANDOFF`` moves the folder), and ``make check-views`` holds them to the layouts and to
a fresh timing run of each corner. The chip takes the top's views. The
partition's are those that the top was built with.

================== ===========================================================
file               content
================== ===========================================================
``NAME.gds``       final GDS, at the top with the four partitions merged
``NAME.lef``       abstract of the final layout: size, pins, blockages
``NAME_SS.lib``    timing model at SS (also ``_TT`` and ``_FF``), each written
                   with that corner alone loaded, from constraints without
                   input drivers
``NAME_SS.spef``   parasitics of the final layout (also ``_TT``, ``_FF``)
``NAME.v``         final netlist, scan stitched
``NAME_func.sdc``  constraints of the functional mode, with the port budgets
``NAME_shift.sdc`` constraints of scan shift at 100 MHz
================== ===========================================================

The Liberty models rest on typical-only SRAM views with a 10% derate, so
their SRAM-related arcs are estimates.

Pins
~~~~

All pins are on M5, except ``clk`` on M7 and the supplies.

=========================================== ====== ======= ===============================================
pins                                        edge   count   placement
=========================================== ====== ======= ===============================================
``lnkN_tx_*``, ``lnkN_rx_*``                south  1,200   each link's 300 right under its partition's
                                                           pins, centred on the partition
``fab_*``                                   north  324     within 24 um of the hub's middle
``ahb_*``                                   north  86      the same
``clk``                                     north  1       M7, at the middle of the hub (x 182.4 um)
``rst_n``, ``hresetn``, ``scan_en``,        north  11      within 24 um of the hub's middle
``scan_out[7:0]``
``scan_in[7:0]``                            north  8       right over the inner partitions' scan inputs
=========================================== ====== ======= ===============================================

Supplies come from the bumps onto the M9 straps (2.0 um every 6.0 um in VDD
and VSS pairs, the VDD straps' centres 1.5 um past each multiple of 6 um
from the block's west edge and the VSS straps' 4.5 um past it).

Scan
~~~~

Eight chains, each from ``scan_in[k]`` through two partitions and then the
hub's own flops to ``scan_out[k]``. ``scan_en`` high shifts, at 100 MHz.

====== ============================================ ===================
chains path                                         length (flops)
====== ============================================ ===================
0 to 3 ``u_link1``, ``u_link0``, hub                1,910 to 1,913
4 to 7 ``u_link2``, ``u_link3``, hub                1,910 to 1,913
====== ============================================ ===================

ASAP7's scan flop has only a QN output, so a chain may invert: the netlist
and ``make scan-shift`` tell which. The lengths are those of the release
netlist.

The map SRAM is not on a chain, and a scan test can write it at random: the
slave's write request is a plain scan flop, and the request path enables the
SRAM while ``scan_en`` is high. Software must write the map again after a
scan test, as after power-up.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells for a change made after tape-out in
the metal layers alone. A group holds two each of ``NAND2x1``, ``NOR2x1``
and ``INVx1``, one ``AOI22x1``, one ``XOR2x1``, one ``BUFx4f`` and one
``DFFHQNx1``, all RVT, with a ``TIEHIx1`` and a ``TIELOx1`` of its own that
hold every input. Outputs are open, and the flop is clocked by ``clk`` on an
ungated branch of the tree, with D tied low and no scan. Each copy of the
partition holds the partition's groups, so a partition change is made four
times over. The spare reports (``make check-spares``) list every group with
its place and give each level's count and reach, and their pictures mark
the groups.

With the cells of one group a patch can build, for example, a 2-input AND
or OR (NAND2 or NOR2 and an inverter), a 2-to-1 multiplexer (AOI22 and an
inverter, with the select and its inverse), a parity or compare bit (XOR2),
a register stage or a one-cycle delay (the flop), or a buffer to split a
load or add delay on a hold path. Larger functions take neighbouring
groups: each group has another within 24 um in the partition and 31 um at
the top (release 2.4). Cells in rows too short for a group (the plain
channels, the block's end margins and the partition's strips beside the
queue SRAMs) can be up to 38 um (partition) and 58 um (top) from a group.

A change is made as a patch on the release database, not by a new layout.
The patch (a Tcl file in ``eco/``) connects spare pins to nets and moves
existing pins between nets with the procedures of the metal-only ECO stage
(``flow/common/eco_metal.tcl``). ``make eco-metal-LEVEL ECO=NAME`` applies
it to the level's routed release database, which ``make signoff`` rebuilds
from the release commit and the stage checks against the checksums in
``eco/base-2.4.sha256``. The stage reroutes only the touched nets and
refuses a patch that adds, removes, moves or resizes a cell, so the base
layers stay those of the release. The variant is signed off with its own
configuration (``signoff/d2d_link_eco.toml``, ``signoff/d2d_top_eco.toml``),
which freezes the base layers, pins, outline, ports and, for a timing
patch, the logic. A change inside the partition lands in all four copies,
so the top is timed again on the patched partition's views. The trial of
each level is in ``runs/eco_trial.rst``.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

The delivered SDC holds the specification's budgets, counted from the mean
clock arrival at the block's registers. The clock reaches that mean
500 ps, 349 ps and 263 ps after ``clk``'s pin at SS, TT and FF (the
release 2.4 views, ``d2d_top_CORNER.clock``; release 2.3's were 472, 335
and 257 ps, release 2.1's 434, 305 and 230 ps), which is the insertion delay
that the chip's tree must allow for. It rose in release 2.4 with the spare
flops, which are sinks of the tree in every group. The block is closed at 833 ps (the
1.2 GHz grade) and serves the 1.1 GHz grade at 909 ps as the same GDS and
views; the budgets below are the same in both grades.

=============================== ============= ================
ports                           budget        shift mode
=============================== ============= ================
fabric requests and ready       455 ps        2 ns
AHB-Lite                        500 ps        2 ns
link transmit outputs           360 ps        2 ns
link receive sideband           410 ps        2 ns
resets, scan                    455 ps        2 ns
=============================== ============= ================

Every minimum delay is 0. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and
outputs load 10 fF in the block's own timing.

Every signal port but ``clk`` and the unread ``ahb_htrans[0]`` has a buffer
of the block's own next to its pin. The link ports' buffers sit in the strip
under the partitions:

=============================== ======================= =======================
ports                           buffer at the pin       drives or is driven by
=============================== ======================= =======================
``lnkN_tx_*``                   ``BUFx4f`` (LVT)        the partition's own
                                                        port buffer, 2 um away
``lnkN_rx_*``, ``scan_in[7:0]`` ``BUFx2``, a few        one partition pin
                                ``BUFx4``
fabric, AHB-Lite, resets,       ``BUFx2`` and larger    the hub's logic or its
``scan_en``, ``scan_out[7:0]``                          registers
=============================== ======================= =======================

Inside, the partitions' ports meet one set of budgets in all four
placements. Flat timing of the release 2.4 run at SS and 833 ps needs,
outside each partition, at most:

=============== ======== ======== ======== ======== ========
bundle          budget   u_link0  u_link1  u_link2  u_link3
=============== ======== ======== ======== ======== ========
``tx_*``        430 ps   401.1 ps 401.9 ps 405.3 ps 413.4 ps
``rx_*``        490 ps   449.7 ps 449.1 ps 445.6 ps 437.6 ps
``scan_in``     500 ps   250.4 ps 491.4 ps 487.1 ps 223.0 ps
=============== ======== ======== ======== ======== ========

The inner copies' scan inputs come within 8.6 ps of their budget. The
receive budget is 490 ps in the 1.2 GHz grade and 520 ps in the 1.1 GHz
grade; the partition meets the tighter one, so the same layout holds both.

The other bundles and the FF figures are in *Link partition floorplan and
flow*, section "Port budgets".

Latency
~~~~~~~

The testbench measures both latencies on the final netlists of both levels
together (``make latency-netlist``), as on the RTL, and the link protocol
bench measures NAKs taken during a replay (``make link-repairs`` and ``make
link-repairs-netlist``). The figures are those of the release 2.5 run:

=============================== ============ ============ =====
figure                          RTL          netlists     limit
=============================== ============ ============ =====
request latency, inner links    9 cycles     9 cycles     11
request latency, outer links    10 cycles    10 cycles    11
NAK to first replayed beat,     5 cycles     5 cycles     5
worst of a NAK in idle or new
traffic and during a replay
=============================== ============ ============ =====

The NAK figure counts the edges from the one that takes the NAK to the one
that launches the named flit's beat 0, leaving out edges that sample
``rx_phy_up`` low.

The outer links (``u_link0``, ``u_link3``) take one cycle more for the
feedthrough station in the inner partition.

Known limitations
-----------------

A reset of the far die alone is not handled. Both dies of a link must be
reset together. A far die reset on its own leaves the two ends of the link
with different sequence numbers and credits, and the link stays unusable
until both dies are reset together again.

A link that goes down and stays down stops all four links once its credits
run out, because dispatch is in order. ``rst_n`` is the recovery.

All IR and power figures are estimates. The SRAM views are typical only,
the SRAM power is the specification's assumed full-rate figure, and the bump
arrangement is assumed.

The SRAMs have no built-in self-test and no scan bypass in this block, so
they are tested only through the logic around them.
