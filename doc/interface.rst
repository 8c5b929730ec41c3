Barberton-D2D interface
=======================

The distributor takes memory requests from the fabric of the compute die and
sends each one to one of four die-to-die links. Everything runs on one clock,
``clk`` at 833 ps (1.2 GHz grade) or 909 ps (1.1 GHz grade), and every port
is sampled or launched on its rising edge. The port budgets outside the block
are the same in both grades.
This document gives what can be seen at the ports and registers of
``d2d_top``, and of the link partition ``d2d_link`` where integration needs it.
Field widths and encodings that the testbench needs are given once, here. The
same constants stand in ``rtl/d2d_pkg.sv``.

Top-level ports
---------------

Clock, resets and scan
~~~~~~~~~~~~~~~~~~~~~~

========== ===== ===== ============================================================
port       dir   width description
========== ===== ===== ============================================================
clk        in    1     clock, 833 ps or 909 ps, also the link clock
rst_n      in    1     synchronous reset of the request path and the partitions, low
hresetn    in    1     synchronous reset of the AHB-Lite transfer state, low
scan_en    in    1     scan shift enable, 0 in mission mode
scan_in    in    8     scan chain inputs
scan_out   out   8     scan chain outputs
========== ===== ===== ============================================================

Fabric requests
~~~~~~~~~~~~~~~

============== ===== ===== =====================================================
port           dir   width description
============== ===== ===== =====================================================
fab_req_valid  in    1     a request slot is offered
fab_req_ready  out   1     the hub takes the slot in this cycle
fab_req        in    64    request slot, format below
fab_wd_valid   in    1     a write data beat is offered
fab_wd_ready   out   1     the hub takes the beat in this cycle
fab_wd         in    256   write data beat
============== ===== ===== =====================================================

A transfer happens in a cycle where valid and ready are both high. Ready does
not depend on valid in the same cycle. The two channels are independent: the
write data of a line is two beats on ``fab_wd``, lower half of the line first,
and the k-th write request owns the (2k)-th and (2k+1)-th beats, counted from
reset. Beats can arrive before, with or after their request.

Request slot (``fab_req``, and every request slot on a link):

========= ========================================================================
bits      field
========= ========================================================================
63:60     opcode: 1 read, 2 write, 3 ordered read (set by the hub only)
59:52     tag, carried unchanged
51:0      byte address; the line address is bits 51:6, the region bits 47:40
========= ========================================================================

An opcode other than 2 at the fabric port is taken as a read. The hub forwards
the slot unchanged except for the opcode, which it sets to 1 for a read and to
3 for an ordered read.

AHB-Lite
~~~~~~~~

The AHB-Lite slave follows the AMBA 3 AHB-Lite protocol with a 12-bit address
and 32-bit data. Only word accesses (``hsize`` = 2) are supported. A byte or
halfword access gets an ERROR response and changes nothing.

=============== ===== ===== ===================================================
port            dir   width description
=============== ===== ===== ===================================================
ahb_hsel        in    1     slave select
ahb_haddr       in    12    address
ahb_htrans      in    2     IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
ahb_hwrite      in    1     write
ahb_hsize       in    3     transfer size, must be 2
ahb_hwdata      in    32    write data, in the data phase
ahb_hready      in    1     previous transfer done, from the interconnect
ahb_hreadyout   out   1     this slave's data phase done
ahb_hresp       out   1     0 OKAY, 1 ERROR
ahb_hrdata      out   32    read data
=============== ===== ===== ===================================================

Link N transmit (N = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ====================================================
port           dir   width description
============== ===== ===== ====================================================
lnkN_tx_valid  out   1     a beat is on ``lnkN_tx_data``
lnkN_tx_sof    out   1     the beat is beat 0 of a flit
lnkN_tx_data   out   256   the beat
============== ===== ===== ====================================================

Link N receive sideband
~~~~~~~~~~~~~~~~~~~~~~~

These come from the PHY and from this die's receiver of link N. Each is
sampled every cycle; a ``_valid`` or pulse signal counts once for each cycle
that it is high.

====================== ===== ===================================================
port                   width description
====================== ===== ===================================================
lnkN_rx_phy_up         1     the PHY is up. A beat can still be launched at the
                             edge that first samples it low, and none after it
                             until it is sampled high again
lnkN_rx_ack_valid      1     the far side acknowledges flits up to ``ack_seq``
lnkN_rx_ack_seq        8     sequence number of the last flit acknowledged
lnkN_rx_nak_valid      1     the far side asks for a replay from ``nak_seq``
lnkN_rx_nak_seq        8     first flit to resend; flits before it are acknowledged
lnkN_rx_vc0_credit     3     VC0 slots freed at the far side in this cycle, 0 to 4
lnkN_rx_vc1_credit     3     VC1 slots freed at the far side in this cycle, 0 to 4
lnkN_rx_rev_ack_valid  1     this die's receiver has an acknowledge to send, new or repeated
lnkN_rx_rev_ack_seq    8     last flit received in order from the far side
lnkN_rx_rev_nak        1     this die's receiver asks for a NAK to be sent
lnkN_rx_rev_vc0_credit 3     VC0 slots freed in this die's receiver, 0 to 4
lnkN_rx_rev_vc1_credit 3     VC1 slots freed in this die's receiver, 0 to 4
lnkN_rx_init_ack       1     the far side has answered this side's init flits (see Link restart)
====================== ===== ===================================================

Operation
---------

Request path
~~~~~~~~~~~~

For each request the hub reads the map entry of the request's region (address
bits 47:40). The entry's link mask is ANDed with the link enable register. The
link is then chosen by a hash of the line address (bits 51:6):

* ``fold8`` is the XOR of the six bytes of the line address, zero-extended to 48 bits.
* ``m`` is the mask of allowed and enabled links and ``n`` the number of ones in it.
* The chosen link is the k-th lowest set bit of ``m``, counting from 0, with
  ``k = fold8 mod n``.

Example: line address 0x0000_0000_0123 gives fold8 = 0x01 ^ 0x23 = 0x22 = 34.
With ``m`` = 0b1011, ``n`` = 3 and ``k`` = 1, so the request goes to link 1.

A request whose ``m`` is zero is held at dispatch, and sets the sticky
``no_link`` status bit, until software enables an allowed link or changes the
entry. Because dispatch is in order, every later request waits behind it.

The ordering filter has ``FILTER_ENTRIES`` counters (128). A line maps to
counter ``fold7 mod FILTER_ENTRIES``, where ``fold7`` is the XOR of the seven
7-bit groups of the line address, zero-extended to 49 bits. With 128 counters
the index is all seven bits of ``fold7`` (``FILTER_INDEX_BITS`` = 7). A write
increments its counter when it is dispatched. A read whose counter is not zero is sent as
an ordered read (opcode 3) on the write header queue of its link; otherwise it
is sent as a read. The counter is decremented when the partition that carried
the write reports, with ``wret_index`` = ``fold7``, that the write has left
the far side's VC1 buffer (see Write release). Counters are 6 bits wide. A
write whose counter is at 63 waits at dispatch until the counter falls.

Dispatch needs local credits of the chosen partition: one read queue entry for
a read, one write header queue entry for an ordered read, and one write header
queue entry and two write data entries for a write. A write is dispatched only
when both of its data beats are in the write buffer. The write buffer holds
32 lines. Each partition starts with 64 credits of each kind.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Request latency is counted in clock edges from the edge at which the fabric
port takes the request (edge 0) to the edge that launches the beat holding
its slot on ``lnkN_tx_data``, with queues empty, link credits available, the
replay window not full, no map access in flight and no replay while the
request is in the partition. For a write, the slot is its request slot, and a
write whose two data beats were taken no later than its request leaves at the
same edge as a read. A control flit in progress
does not delay the request, because it is cut short.

============ ============================ =========================
link         edge of the beat on the port limit
============ ============================ =========================
1 and 2      9                            11
0 and 3      10                           11
============ ============================ =========================

The hub takes one request slot and one write data beat per cycle. It sustains
one read per cycle and one write every two cycles, spread over the links.
A map access that reaches the SRAM takes it for exactly one edge, and the
request path waits on that edge (section "Registers" gives the edge and the
accesses that take none). Each such edge that a request meets adds one edge
to its latency: a request in ingress does not move to lookup on it, and on a
map write's SRAM edge dispatch holds as well. With one map access, an outer
link's request leaves at edge 11 at most. A map write followed by a map read
whose address phase is the write's last data cycle puts two SRAM edges in a
row, and a request taken at the write's E1 meets both, so on an outer link its
beat leaves at edge 12. The map latency bench (``tb/d2d_tb_map_latency.sv``)
measures every offset. A NAK that replays nothing still keeps a new flit from
starting in the next cycle, so a request that meets it can leave one edge
later: at edge 10 on an inner link and 11 on an outer one, a write as a read.

Flits
~~~~~

A flit is four beats of four 64-bit slots. Slot s of beat b is flit slot
``4b + s`` and occupies bits ``64s+63:64s`` of the beat. Flit slot 0 is the
header, slots 1 to 14 carry payload, and slot 15 is the trailer. Each beat
leaves with ``tx_valid``, beat 0 with ``tx_sof`` too. The four beats of a flit
leave in four consecutive cycles, except that a control flit can be cut short
(below).

Header (flit slot 0):

======= =====================================================================
bits    field
======= =====================================================================
7:0     sequence number of this flit (0 in a control flit)
15:8    acknowledge: last flit received in order on the reverse link (255
        until the first flit is received in order)
16      NAK: the far side must resend from acknowledge + 1
17      control flit: no sequence number, no payload, never stored for replay
18      init: link restart after ``rst_n`` (control flits only)
63:19   zero
======= =====================================================================

Trailer (flit slot 15):

======= =====================================================================
bits    field
======= =====================================================================
13:0    valid mask: bit i set when flit slot i+1 holds a payload slot
21:14   VC0 credits for the reverse link, cumulative count modulo 256
29:22   VC1 credits for the reverse link, cumulative count modulo 256
31:30   zero
63:32   CRC-32 of the flit
======= =====================================================================

The CRC uses the polynomial 0x04C11DB7 with an initial value of 0xFFFFFFFF, no
reflection and no final inversion. It runs over the four beats in order, each
beat from bit 255 down to bit 0, with the CRC field taken as zero. Invalid
payload slots are zero.

Payload slots: a read (opcode 1) or ordered read (opcode 3) is one slot. A
write is its request slot (opcode 2) followed at once by its eight data slots,
the 512 bits of the line in order (first beat's bits 63:0 first). Nothing else
comes between them, and they can run on into the next flit, skipping the next
flit's header and the trailer. Slots go out in the order that the packer grants
them. Reads go on VC0. Write headers, write data and ordered reads go on VC1.
Within one class, requests leave in the order the hub dispatched them to the
partition. A write and its data always follow the order of the write header
queue, and an ordered read keeps its place among them.

Link protocol
~~~~~~~~~~~~~

Sequence numbers are 8 bits and count data flits. At most 16 flits are
unacknowledged, the depth of the replay buffer. Every beat of a data flit is
stored in the replay buffer as it is sent.

* An acknowledge for flit A frees every stored flit up to A, except a flit
  that the replay is reading from the replay buffer at that moment. The far
  side acknowledges the replayed flits again, so nothing is lost. A flit freed
  during a replay is not sent again: the replay goes on from the first flit
  still outstanding, or ends when none is left.
* A NAK for flit N frees the flits before N. The flit in progress (the flit
  whose beat 0 left the port at or before the edge that took the NAK) is
  finished, then flits N onwards are sent again from the replay buffer, in
  order, then new flits follow. A flit still being granted or assembled is
  held and sent after the replay under its own sequence number. A control
  flit in progress may be finished or cut short by the replay. The named
  flit's first beat leaves at most 5 cycles after the edge at which the
  sideband register takes the NAK, unless an acknowledge frees that flit
  first. This holds when no acknowledge or NAK of a flit is taken earlier
  than two edges after its trailer left, as on any PHY.
* A replayed flit carries the current acknowledge, NAK and credit fields, not
  those it had when first sent, and its CRC is computed again. The payload,
  valid mask and sequence number are as first sent.
* The replay timer runs from the end of the link restart, also while the PHY
  is down or the link is disabled. It restarts on every acknowledge or NAK
  that is taken, and when a data flit is sent with none outstanding. If it
  reaches 1024 cycles with flits unacknowledged, the partition replays from
  the oldest unacknowledged flit, as if a NAK for it had arrived, and sets
  the link error status.
* An acknowledge for a flit that is not outstanding is ignored. A NAK naming
  the next new flit carries an acknowledge of every flit before it, which is
  taken; only the replay is skipped. Any other NAK for a flit that is not
  outstanding is ignored.
* When the replay timer expires with no flit outstanding, the partition sends
  a control flit with its current acknowledge, NAK and credit fields, and the
  timer starts again, so an idle link sends one such keep-alive every 1024
  cycles. It resends credit returns whose control flit was lost.

This die's receiver raises ``rx_rev_nak`` once for each error, on a CRC error
or a data flit ahead of the expected one, and not again until the expected
flit arrives. A flit 1 to 15 ahead of the expected sequence number is ahead,
and one 240 to 255 ahead (modulo 256) is a repeat, which is acknowledged again.

The receiver on the far side must accept the acknowledge, NAK and credit fields
of every flit whose CRC is good, in sequence or not, discard a data flit that
is out of sequence or repeated (and acknowledge it again), and treat a beat with
``sof`` as the start of a new flit, discarding any partial flit before it.
Because the credit fields are cumulative counts, a repeated flit returns no
credit twice.

A control flit has the control bit set, no sequence number, no payload and an
all-zero valid mask. It is sent when an acknowledge, a NAK or a credit return is
owed to the reverse link and no data flit can start: the queues are empty, the
link credits are exhausted, or the replay window is full. A payload slot that
becomes ready while a control flit is going out cuts it short, and the data
flit starts with ``sof`` in the next cycle. A control flit paused by the PHY
can still be cut short when it rises. The owed fields then stay owed until a
flit that carries them is complete.

Link credits are counted in slots for each VC. The receiver turns the
cumulative counts of the trailer into sideband pulses of at most four slots a
cycle, spreading a larger difference over later cycles. The partition starts with 64 of
each after the link restart. A slot sent on VC0 or VC1 takes a credit of its VC,
and ``rx_vc0_credit`` and ``rx_vc1_credit`` give them back in the order the slots
were sent. A replayed slot takes no new credit. A write header is granted only
when nine VC1 credits are free and its first data beat is at the queue head
and the second arrives by the grant edge.

No beat is launched after the edge that first samples ``rx_phy_up`` low, and
the flit in progress when it falls is finished when it rises again.

Link restart
~~~~~~~~~~~~

After ``rst_n``, once the link is enabled, the partition sends init control
flits (bits 17 and 18 set) back to back. Like every flit they carry the
current acknowledge, NAK and credit fields. On an init flit with a good CRC a
receiver sets its next expected sequence number to 0, empties its receive
buffers for the link and asks for a NAK (``rx_rev_nak`` on this die), so the
next flit back carries the NAK bit. An init flit with the NAK bit set is
therefore an answer: the receiver of its sender has restarted after an init
flit of this side. This die's receiver pulses ``rx_init_ack`` when such an
answer arrives with a good CRC. It takes no acknowledge, NAK or credit field
from an init flit, and until the first init flit with a good CRC after
``rst_n`` it takes no other flit and asks for no NAK.

The restart ends at the first edge, with the link enabled, that takes
``rx_init_ack``, ``rx_ack_valid`` or ``rx_nak_valid``: an answer, or a data or
control flit, which the far side sends only once its own restart has ended.
Up to and including that edge the partition ignores acknowledges, NAKs and
credit returns and sends no data flit, and these signals don't end the
restart while the link is disabled. The ``rx_rev_`` signals are taken at any
time. An init flit can still start at the edge after the one that ends the
restart, and none after it until ``rst_n``. An init flit that the far side
still sends is answered by the NAK in this side's next data or control flit,
which ends the far side's restart. So the restart
completes on both sides whichever side is enabled first, however far apart the
enables are, and a lost init flit or answer costs only a resend. The link is
up, as the status shows, once the restart has ended and ``rx_phy_up`` is high.
A reset of the far die alone is not handled: the processor's reset controller
resets both dies of a link together.

Write release
~~~~~~~~~~~~~

A write stays pending in the hub's filter until all nine of its slots have left
the far side's VC1 buffer. The partition records the ``fold7`` hash of every
write it sends, against the position of the write's last data slot in VC1 send
order. When the VC1 credit for that slot comes back, it pulses ``wret_valid``
with ``wret_index`` to the hub. An ordered read releases nothing. Slots
replayed after a NAK do not move these positions.

Link enable and status
~~~~~~~~~~~~~~~~~~~~~~

``cfg_link_enable`` low holds a partition idle: it sends no flit of any kind,
and the hub sends it no new request. The link restart starts only once the link
is enabled. A flit in progress when the enable falls is finished first. A
flit can still start at the edge that first samples the enable low, and none
after it until it is sampled high again. Clearing and setting the enable
again without ``rst_n`` resumes the link where it stopped. A disabled link returns no
acknowledges to the far side either, so a link should be disabled on both dies
together.

Software must not set or clear an enable, or change a map entry, until writes
to the regions concerned have stopped and ``STATUS.idle`` has read 1 since the
last of them, because a read could otherwise pass a pending write on another
link. For an enable, the regions concerned are all those whose entry allows
that link. Reads may go on during the change. A request held with
``no_link`` may be released by such a change when no write was sent ahead of
it since ``idle`` last read 1. A link that goes down and stays down stops
every link once its credits run out, because dispatch is in order. ``rst_n``
is the recovery.

Ordering outcomes
~~~~~~~~~~~~~~~~~

========================== ===================================================
two requests to one line   outcome
========================== ===================================================
write, then read           the read never passes the write: it goes as an
                           ordered read behind the write on VC1, until the
                           write is released
read, then write           order free; the read returns old or new data
write, then write          kept in order, one write header queue
read, then read            order free
filter aliasing            two lines on one counter: a read is ordered when
                           it need not be; only latency changes
========================== ===================================================

Registers
---------

AHB-Lite register map. Addresses not listed read as zero and ignore writes,
with an OKAY response.

=========== ========== ====== ====================================================
address     name       access description
=========== ========== ====== ====================================================
0x000-0x3FC MAP[i]     RW     map entry i = haddr[9:2]; a write stores
                              {MAP_HIGH[1:0], hwdata} in the entry, a read
                              returns entry bits 31:0 and loads bits 33:32
                              into MAP_HIGH
0x400       MAP_HIGH   RW     bits 1:0: high bits of the map entry for the next
                              write, or of the last entry read
0x404       LINK_EN    RW     bits 3:0: link enables; reset 0 by ``rst_n``
0x408       STATUS     RO/W1C see below
=========== ========== ====== ====================================================

Map entry bits: 3:0 allowed link mask, 33:4 stored for software and read back.
The map is not reset.

STATUS:

====== ============== =====================================================
bits   name           description
====== ============== =====================================================
0      idle           no write pending in the filter and no request in the
                      hub's pipeline
1      no_link        sticky: set in every cycle in which a request is held
                      with no allowed and enabled link, so a write of 1
                      clears it only once no such request is held
7:4    link_up        per link: restart done and PHY up
11:8   replay_active  per link: a replay is in progress
15:12  link_error     per link: the replay timer has fired since reset (sticky)
====== ============== =====================================================

A map read has two wait states and a map write one. Register accesses have
none. The slave drives the map SRAM's enable, write enable, address and write
data from its own registers, beside the request path's address and enable, so
a read uses the SRAM one edge after the address phase and a write two edges
after it. In the table, E0 is the edge that ends the address phase of the
map access, and E1 to E3 are the edges after it.

===== ============================================ ============================================
edge  map read                                     map write
===== ============================================ ============================================
E0    index ``haddr[9:2]`` registered,             index ``haddr[9:2]`` registered,
      ``hreadyout`` low after it                   ``hreadyout`` low after it
E1    SRAM read, ``hreadyout`` stays low           ``hwdata`` registered with MAP_HIGH,
                                                   ``hreadyout`` high after it
E2    entry bits 31:0 into ``hrdata`` and bits     SRAM write, end of the data phase
      33:32 into MAP_HIGH, ``hreadyout`` high
      after it
E3    end of the data phase, ``hrdata`` taken
===== ============================================ ============================================

The SRAM edge (E1 of a read, E2 of a write) is the cycle that the access
takes from the request path, because no request moves from ingress to lookup
on it. A map access that reaches the SRAM takes exactly one such edge. An
access that gets an ERROR response, and a write cancelled by ``hresetn``
before E1 (see Resets), take none. A write stores the MAP_HIGH value that
stands at E1, which includes a MAP_HIGH write just before the map write.

Resets
------

Both resets are synchronous and active low. ``rst_n`` passes two register
stages in the north channel before it reaches the hub and the partitions, so
they all leave reset on the second edge after ``rst_n`` rises.

================================ ==============================================
event                            outcome
================================ ==============================================
``rst_n`` low                    request path, filter, credits, write buffer,
                                 LINK_EN, STATUS and every partition reset.
                                 ``fab_req_ready`` and ``fab_wd_ready`` are low.
                                 Requests and data in the design are lost. Map
                                 contents and MAP_HIGH are kept. Every AHB
                                 access gets an ERROR response
first cycles after ``rst_n``     with R the first edge that samples ``rst_n``
(at the port)                    high, an AHB-Lite address phase that ends at
                                 R+1 or earlier gets ERROR, one that ends at
                                 R+2 or later is served, and the fabric port
                                 takes its first transfer at R+3. Requests
                                 then wait in the partition queues until their
                                 link has restarted (Link restart)
``hresetn`` low                  AHB transfer state resets: ``hreadyout`` high,
                                 ``hresp`` OKAY, no transfer is taken. A
                                 register write whose data phase ends at the
                                 edge that samples ``hresetn`` low is taken.
                                 The request path, LINK_EN, STATUS and the map
                                 are unchanged, and traffic continues
``hresetn`` low in a map access  a map write is cancelled by ``hresetn`` low
(edges as in Registers)          between E0 and E1. The SRAM is then not
                                 written, and the request path loses no cycle.
                                 ``hresetn`` low only between E1 and E2 does
                                 not stop the write, which completes at E2. A
                                 map read still reads the SRAM at E1, because
                                 that was decided at E0, but ``hresetn`` low
                                 between E0 and E2 drops its entry. ``hrdata``
                                 is then zero and MAP_HIGH is unchanged
first cycle after ``hresetn``    an AHB transfer in this cycle is taken and
                                 completes normally
================================ ==============================================

Requests meeting on one resource
--------------------------------

=================================== ===========================================
case                                outcome
=================================== ===========================================
AHB map write and requests to that  a request dispatched at E1 or before goes
region                              by the old entry, and every later one by
                                    the new entry. At E2 the request in lookup
                                    and the queued requests take the new link
                                    mask while dispatch holds, and the request
                                    in ingress reads the SRAM after E2. A
                                    request taken at E0 meets no SRAM edge of
                                    the write and goes by the new entry
AHB map read and requests           the read takes the SRAM at E1, and the
                                    request in ingress moves to lookup one
                                    cycle later
AHB map write, then a map read of   the read returns the new entry, also when
that entry                          its address phase is the cycle before the
                                    write's E2, because it reads the SRAM at
                                    the write's E3
NAK and acknowledge in one cycle    the NAK is taken and the acknowledge
                                    is ignored
NAK for a flit not outstanding      ignored
credits at zero on a VC             that VC's slots wait; the other VC goes on
window full                         no new data flit; control flits carry owed
                                    acknowledges, NAKs and credits
no allowed and enabled link         request held at dispatch, no_link set
write of 1 to no_link in a cycle    the bit stays set, because setting wins
that holds a request with no link   over clearing
=================================== ===========================================

Partition ports
---------------

``d2d_link`` is named from its own view and drawn with the hub to its east.

========================================= ===== =============================================
ports                                     edge  description
========================================= ===== =============================================
clk, rst_n, scan_en, scan_in[3:0],        north clock, reset after the north pipeline,
scan_out[3:0], cfg_link_enable                  scan, link enable
hub_req_valid, hub_req_class[1:0],        east  own bus from the hub (324 wires); class 0
hub_req_slot[63:0], hub_wd_valid,               read, 1 write header, 2 ordered read
hub_wd_beat[255:0]
hub_rq_credit, hub_wh_credit,             east  returns to the hub (14 wires); credits are
hub_wd_credit, hub_wret_valid,                  one-cycle pulses, one per freed entry
hub_wret_index[6:0], hub_link_up,
hub_replay_active, hub_link_error
ftin_* (same names)                       east  the outer neighbour's bus and returns
ftout_* (same names)                      west  the same bundle toward the outer neighbour
tx_*, rx_*                                south link port, as the top's link N ports
========================================= ===== =============================================

A write's header comes with ``hub_req_valid`` and class 1. Its two data beats
come with ``hub_wd_valid``, in order: beat 0 in the same cycle as the header and
beat 1 in the next cycle. The header is granted as beat 1 reaches the queue
head on the grant edge, so the write leaves at the same edge as a read.

The station carries ``ftin_*`` to ``ftout_*`` and back with one register stage
each way. Its payload registers load only when their valid bit is
set; the valid bits and the 14 return wires are registered every cycle.
