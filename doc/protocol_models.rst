Protocol models
===============

The replay and ordering rules of the link are checked in three Murphi models.
The message model follows requests and flits through one link in both
directions, from the hub's ordering filter to the far side's memory, over a
channel that corrupts flits. The packer model follows the partition cycle by
cycle, from its input register through the class queues, the slot grant, beat
assembly and the transmit register, with the replay buffer and its reader
behind it. The restart model follows the link restart of both dies, from the
link enables to the end of each side's restart, over channels that lose or
corrupt flits. All three are explicit-state models checked with Rumur. They
are small on purpose, and every size is the smallest at which requests still
meet on one line, one credit pool or one replay slot, or at which an init flit
can still meet a data flit.

The models are in ``model/murphi``. ``run.sh`` checks them, and ``make model``
calls it. It needs the Debian package ``rumur`` and gcc, and it builds in
``/var/cache/d2d/murphi`` unless ``MODEL_BUILD`` names another folder.

Message model
-------------

Side 0 is this die and side 1 the far die. The fabric issues requests, the hub
dispatches them in order and the partition queues them by class. The packer
grants slots into the flit being built, stores every new flit for replay and
sends it. The far side checks sequence numbers, puts the slots into a VC0 or
VC1 buffer and serves the two buffers independently against a small memory.
Its own transmitter sends data flits whose payload is left out, so that both
replay windows can fill, and it carries acknowledges, NAKs and cumulative
credit totals back in headers and trailers. Both directions use the same
go-back-N code.

A flit is one message. Its acknowledge, NAK and credit fields are taken when
it completes. A corrupted flit is dropped by the receiver, which then asks for
a NAK. A replayed flit carries the current fields, as the interface
specification requires. The replay timer stands for 1024 quiet cycles, so the
model enables it only when both channels are empty and the other side owes
nothing.

The filter counts writes per line. A read to a line with a pending write is
sent as an ordered read on VC1. The partition keeps a release table in VC1
send order, with the line of each write against its last data slot, and
decrements the counter when that slot's credit comes back.

The sizes are cut down as follows.

======================================= ============ ===============
quantity                                design       message model
======================================= ============ ===============
replay window, flits                    16           2
sequence numbers                        256          4
payload slots in a flit                 14           2
data slots of a write                   8            1
link credits, VC0 and VC1 (slots)       64 and 64    1 and 3
credit total modulus                    256          4
cache lines                             any          2
flits in flight in each direction       any          2
======================================= ============ ===============

One data slot per write is enough to tell the header from the last data slot,
which is what the write release depends on. Two payload slots let a write
straddle two flits.

Three configurations are checked. Each one adds a dimension and drops another,
because together they would run far longer than five minutes.

======================== ========= =================== ===============
configuration            requests  far side data flits corrupted flits
======================== ========= =================== ===============
``link_both_directions`` 2         2                   at most 1
``link_three_requests``  3         0                   0
``link_two_errors``      2         0                   at most 2
======================== ========= =================== ===============

Properties of the message model:

========================================================= ================================================
property                                                  how it is checked
========================================================= ================================================
a replay entry is freed only when acknowledged            a new flit never overwrites a stored entry, and
                                                          a replay never reads a freed one
credits are returned once                                 credit counters never exceed the pool, and the
                                                          far side's buffers never overflow
a read after a write to its line returns the new data     the version a read sees is at least that of the
                                                          last write dispatched before it
writes to one line stay in order, each performed once     each write finds the version before its own
every request is served exactly once                      a second service is an error, and the liveness
                                                          property asks that all are served
a write stays pending until it is performed               filter count plus performed writes covers every
                                                          dispatched write, in every state
no message reaches a state that does not expect it        a data slot without its header, a slot on the
                                                          wrong VC or a slot of a request never issued
                                                          is an error
no deadlock                                               from every state, a state can be reached in
                                                          which every request is served, every flit
                                                          acknowledged, every credit back and the filter
                                                          empty
========================================================= ================================================

Read then write on one line is free, so no upper bound is put on the version a
read sees. Cover statements make the run fail unless the model reaches a far
side holding a write header without its data, a read ordered behind a write,
a NAK during a flit being built, both windows full, reads waiting for VC0
credit, a full window with write data still owed, and a corrupted flit.

Flits are whole messages here, so a NAK that arrives during a replay restarts
it from the named flit before the next flit goes out. That is the rule of the
repaired replay reader, which the packer model checks beat by beat. A repeated
flit sets the acknowledge owed like a new one. The timer fires only in quiet
states and has no count, so the model does not check which acknowledges
restart it, and the link enable is not modelled.

Packer pipeline model
---------------------

One rule firing is one clock edge. Between two edges the environment sets the
inputs of the next cycle: a request from the hub (read, write header or
ordered read), a write data beat, an acknowledge or NAK of a flit that has
been sent, credit returns of either VC, and an acknowledge owed to the far
side. The edge takes them into the partition input register and the receive
sideband registers. A NAK is taken at the next edge, which registers the
replay request, and the replay reader acts on that request one edge later, as
in the RTL. The far side acknowledges a flit, by an acknowledge or by a NAK
naming a later flit, from the second edge after its trailer left (see
Decisions and findings, item 11).

The pipeline follows the plan's stages.

====== ======================================================================
edge   stage (inner link, counted from acceptance at the fabric port)
====== ======================================================================
5      partition input register
6      queue head: a two-entry register that an entry bypasses into when
       nothing is queued in the SRAM, otherwise the SRAM is read into it
7      slot grant (G): one beat, four slots, against registered heads and
       credit counters
8      beat assembly (A): header, valid mask accumulated into the trailer
9      transmit register (T): the beat on the port, written into the replay
       buffer in the same edge if it belongs to a new data flit
====== ======================================================================

The grant follows the interface specification. Slot 0 of beat 0 is the header
and slot 3 of beat 3 the trailer. A read needs one VC0 credit, an ordered read
one VC1 credit, and a write header nine VC1 credits and both of its data beats
in the head of the write data queue. Its eight data slots then take the next
payload slots, across beats and flits. Which class goes first in a slot is
left free, so the model tries both. A data flit always runs four beats. A
control flit starts when an acknowledge is owed and no data flit can start,
and a data flit that becomes ready cuts it short.

Flit geometry, data slots per write and the VC1 pool of nine credits are the
design's own. The window is 2 flits and the sequence space 4, there are two
requests, VC0 has two credits and each queue SRAM holds two entries. Three
configurations are checked.

======================== ====== =============== ==========================
configuration            NAKs   owed            second data beat, at most
                                acknowledges    cycles after the header
======================== ====== =============== ==========================
``packer``               1      1               2
``packer_two_naks``      2      0               2
``packer_data_lag_one``  1      1               1
======================== ====== =============== ==========================

On a NAK the flit in progress, whose beat 0 left the port at or before the
edge that registered the NAK, is finished, and the named flit follows with no
flit between. A new flit whose beat 0 is still in G or A is held there, and a
control flit that has not started is dropped. A control flit on the port goes
on until the first replayed beat cuts it. The reader reads the single-port
SRAM one beat a cycle, from the named flit up to the first flit not yet on the
port, and holds each stored beat for the port one edge after reading it. The
held flit follows the replay with its own sequence number.

A NAK taken during a replay is handled in the reader. No stored beat 0 leaves
in the cycle after a NAK is registered, while the request is still being
registered, and a stored beat 0 that has not left is dropped when a request is
pending, so that the reader reads the named flit instead. The replayed flit on
the port is finished and the named flit follows at once. As in the RTL, both
holds apply to every registered NAK, also one that is not taken, and so does
the hold on a new flit's beat 0.

A flit carries what is owed to the far side when its header leaves. An
acknowledge that becomes owed after that, a repeated one too, stays owed after
the flit's trailer.

Properties of the packer model:

========================================================= ================================================
property                                                  how it is checked
========================================================= ================================================
every granted slot is sent exactly once as new            a port monitor marks each slot of a new flit
                                                          and fails on a second one
replayed flits are the stored flits                       each replayed beat equals the beat first sent
                                                          with that sequence number and position
write data contiguity                                     after a write header, the next payload slots on
                                                          the port are its data slots 1 to 8, across
                                                          flits, with nothing between
valid mask                                                the trailer's mask equals the payload slots the
                                                          monitor saw since ``sof``
data flits are never cut                                  a ``sof`` may end only a control flit
order within a class                                      reads, and VC1 requests, leave in dispatch order
the named flit follows the flit in progress               after a NAK is taken, the next flit to start on
                                                          the port is the replay of the named flit, or of
                                                          the first flit left if an acknowledge has freed
                                                          the named one
single-port replay SRAM                                   no edge both writes and reads it
write release                                             a write is released once, by the credit of its
                                                          last data slot
credits                                                   pools never overflow, and the release table
                                                          matches the VC1 credits in use
unloaded read, queue head to port                         at most 3 edges
unloaded write header, queue head to port                 at most 5 edges (4 when the second data beat
                                                          comes one cycle after the header)
NAK registered to first replayed beat on the port         at most 5 edges
no deadlock                                               from every state, a state can be reached in
                                                          which every request has been sent and every
                                                          write released
========================================================= ================================================

A request is unloaded when it enters an empty queue head, nothing else is
queued for VC1, no write data is owed, no replay is pending and the window has
room, and no NAK is registered while it waits. A control flit in progress does
not count as load. The three bounds are tight: runs with each one lowered by
one cycle must fail. Cover statements make the run fail unless the model holds
a flit behind a replay, takes a NAK with a data flit on the port, cuts a
control flit, continues write data in the next flit, fills a queue SRAM, times
an unloaded read and write, and keeps an acknowledge owed across a flit. With
two NAKs they also ask for a NAK taken during a replay, a stored beat 0 held in
the cycle of a NAK, and a stored beat 0 dropped for a pending request.

Restart model
-------------

Side 0 is this die and side 1 the far die, and both follow the rules of the
interface specification, sections "Link protocol" and "Link restart", with the
far-side receiver duties of *Barberton-D2D integration notes*, "Far-side
receiver". Each side has its partition and its receiver of the other side's
flits.

========================= ==================================================
state of one side         values
========================= ==================================================
restart                   disabled (never enabled since reset), restarting,
                          ended
link enable               set and cleared at any time, in any order,
                          without limit
NAK owed                  set by this side's receiver, cleared by the next
                          flit this side sends
data flits sent           0 up to the model's limit
receiver                  no init flit seen yet, or restarted, with the
                          expected sequence number
========================= ==================================================

Once enabled, a restarting side sends init flits, each with the NAK bit if a
NAK is owed. A side whose restart has ended sends data flits, new ones or ones
sent before, and control flits at any time while enabled, each with the NAK
bit if a NAK is owed. Control flits stand for every reason to send one,
acknowledges, credit returns and the keep-alive among them. A disabled side
sends nothing. Each channel holds the flits of one direction in order, and
any flit can be lost, or can reach the receiver with a bad CRC.

A receiver that gets an init flit with a good CRC restarts: its expected
sequence number becomes 0 and its side owes a NAK. An init flit with the NAK
bit is also an answer (``rx_init_ack``). Any other good flit gives its fields
to the receiving side (``rx_ack_valid`` or ``rx_nak_valid``), and a data flit
is accepted when it carries the expected sequence number. A flit that is
ahead, or has a bad CRC, makes the side owe a NAK, but only once the receiver
has restarted. A side's restart ends on an answer or on fields, and only while
its link is enabled.

The sizes are cut down as follows.

======================================= ============ ===============
quantity                                design       restart model
======================================= ============ ===============
data flits sent by each side            any          2
sequence numbers                        256          2
flits in flight in each direction       any          2
lost or corrupted flits                 any          any
======================================= ============ ===============

Two configurations are checked.

============================== ================= ==================
configuration                  data flits, each   flits in flight,
                               side               each direction
============================== ================= ==================
``restart``                    2                  2
``restart_three_in_flight``    1                  3
============================== ================= ==================

Properties of the restart model:

========================================================= ================================================
property                                                  how it is checked
========================================================= ================================================
a receiver never restarts after it has accepted a data    an init flit that reaches a receiver which has
flit                                                      accepted a data flit is an error
data is accepted in sequence from 0                       each accepted data flit carries the number of
                                                          data flits its receiver accepted before it
a restart ends only after the far receiver has restarted  when a side's restart ends, the far receiver
on one of this side's init flits                          must have restarted
no flit reaches a receiver that does not expect it        a data or control flit that reaches a receiver
                                                          with no init flit seen is an error
the restart always completes                              from every state, a state can be reached in
                                                          which both restarts have ended with both links
                                                          enabled
========================================================= ================================================

The liveness property may set a cleared enable on its way, since an enable
held low keeps its side's restart from ending. Cover statements make the run
fail unless the model ends one restart while the other goes on, has an init
flit on its way to a side whose restart has ended, lets such a side owe a NAK
while the far side still restarts, lets a side that still restarts accept
data, accepts every data flit in both
directions, restarts a receiver while its own side is disabled, and clears an
enable both during and after a restart.

Rules of the repaired link partition
------------------------------------

Besides the restart, four rules of the link partition were changed in the
RTL. *Barberton-D2D interface* states them in "Link protocol" and "Link enable
and status". The table says how each model treats them.

=============================== ======================== ============================ ======================
rule                            message model            packer model                 restart model
=============================== ======================== ============================ ======================
the replay timer restarts only  not modelled, the timer  not modelled, there is no    not modelled
on an acknowledge or NAK that   fires only in quiet      timer
is taken                        states
every acknowledge that the      a repeated flit sets the an acknowledge owed after a  control flits may go
receiver reports is owed, a     acknowledge owed         flit's header has left stays at any time
repeat too                                               owed
a NAK taken during a replay     flits are whole, so the  the reader holds and drops   not modelled
finishes the flit on the port,  replay restarts before   stored beats 0, and a
then the named flit follows     the next flit            property checks the order
a disabled link finishes the    not modelled             not modelled                 flits are sent whole
flit in progress
=============================== ======================== ============================ ======================

Results
-------

``run.sh`` gives these figures with four threads. Each configuration must
finish in five minutes, and so must all configurations of one model together.

================================== =============== ============== ==========
run                                model           states         seconds
================================== =============== ============== ==========
``link_both_directions``           message         7,374,125      184
``link_three_requests``            message         788,985        14
``link_two_errors``                message         1,491,142      27
``packer``                         packer          1,659,067      74
``packer_two_naks``                packer          738,408        30
``packer_data_lag_one``            packer          1,514,588      62
``restart``                        restart         517,933        8
``restart_three_in_flight``        restart         919,185        17
================================== =============== ============== ==========

The message model took 225 seconds in all, the packer model 166 and the
restart model 25, on a machine shared with other jobs. Every property above
holds in every configuration. With three requests and one corrupted flit the
message model passed too, but took 195 seconds for 10.9 million states, so
``run.sh`` runs three requests without errors. The packer model with two NAKs and one owed acknowledge passed as well,
with 5,687,394 states in 229 seconds, and so did the restart model with two
data flits and three flits in flight, with 14,668,961 states in 259 seconds.
Neither fits into five minutes with the other configurations of its model.

To show that the properties can fail, ``run.sh`` also checks copies of the
models with one rule broken or one bound lowered, and each must fail with the
named message. The three copies of the replay reader run with two NAKs.

================================================ ==================================================
broken copy                                      failure
================================================ ==================================================
release at the write header's credit             a write not yet performed is no longer pending
timer without the keep-alive control flit        liveness: credits and a write release lost
no control flit while the window is full         liveness: both sides wait with acknowledges owed
packer releases at the write header              write released before its last data slot
packer aborts the flit on the port at a NAK      data flit cut short
replay read while the NAKed flit drains          replay SRAM read and write in one edge
reader takes a request at its next flit          a flit between the flit in progress and the
boundary, as before the repair                   named flit
stored beat 0 leaves in the cycle after a NAK    a flit between the flit in progress and the
                                                 named flit
stored beat 0 kept while a request is pending    a flit between the flit in progress and the
                                                 named flit
read bound of 2, write bound of 4, NAK bound     the bound is exceeded
of 4
restart ends on any init flit of the far side    restart ended before the far receiver restarted
receiver takes the fields of init flits          restart ended before the far receiver restarted
receiver asks for a NAK before its first init    restart ended before the far receiver restarted
flit
late init flit answered with an init flit        receiver restarted after accepting a data flit
receiver accepts a data flit ahead of the        data flit accepted out of sequence
expected one
restart ends only on an answer                   liveness: one side waits for an answer for ever
================================================ ==================================================

The copy without control flits at a full window deadlocks in the model only
because its timer waits for a quiet link. In the design the replay timer would
recover after 1024 cycles, since a replayed flit carries the current
acknowledge, so control flits save a timeout there rather than a deadlock.

Decisions and findings
----------------------

Each item says what the model had to decide, or what a counterexample showed,
and what the interface specification should say.

1. **Lost credit return.** The far side returns the last VC1 credits of a
   write in a control flit, and that flit is corrupted. This side asks for a
   NAK, the far side has nothing outstanding and ignores it, and the credit
   totals are never sent again. The write is never released and VC1 stays
   short of credits. The model fixes this with a keep-alive. When the replay
   timer expires with no flit outstanding, the partition sends a control flit
   with its current acknowledge and credit fields. The specification should
   say so under Link protocol, and let the timer run whenever the link is up.

2. **Write release at the last data slot.** With the release at the header's
   credit, the far side can take the header out of its VC1 buffer while the
   data slot is still in the next flit, and the filter then lets a later read
   go on VC0. The specification's Write release section already has the fix.
   It should add that the far side returns a data slot's credit only after
   the write is ordered ahead of every later read.

3. **When the receiver asks for a NAK.** The model asks once, on a CRC error
   or a data flit ahead of the expected one, and not again until the expected
   flit arrives. A repeated flit is acknowledged again. The specification
   should state this for ``rx_rev_nak``, with the classification by distance
   from the expected sequence number (1 to 15 ahead, 240 to 255 repeated).
   That rule needs a sequence space of at least twice the window, which 256
   and 16 meet.

4. **NAK naming the next new flit.** A NAK is an acknowledge number with a
   NAK bit, so its acknowledge part is taken even when there is nothing to
   resend. The specification says such a NAK is ignored, and should say that
   only the replay is skipped.

5. **The flit in progress.** For a NAK, this is the flit whose beat 0 left
   the port at or before the edge that registered the NAK, new or replayed. A
   flit whose beat 0 is still in G or A is held and sent after the replay
   under its own sequence number, and the replay stops at the first flit not
   yet on the port. A control flit on the port is cut by the first replayed
   beat.

6. **NAK latency.** The worst case is a NAK registered in the edge that puts
   beat 0 of a new flit on the port. Beats 1 to 3 leave in edges 1 to 3 and
   are written into the replay SRAM as they enter the transmit register, the
   first replay read is in edge 4 and the replayed beat enters the transmit
   register in edge 5. That meets the limit of 5 exactly, so the SRAM must be
   written in the edge that loads the transmit register, and there can be no
   register after the SRAM output. The plan's variant with that register
   would take 6 cycles here.

7. **Write latency.** An unloaded read takes 3 edges from queue head to port.
   A write header waits for its second data beat in the head, so it takes 3
   edges plus the delay of that beat after the header. The partition bus
   allows up to two cycles, which gives edge 11 on an inner link and 12 on an
   outer link, over the limit of 11. The specification should require the hub
   to send a write's first beat with its header and the second in the next
   cycle (edges 10 and 11), or let the grant count a beat in the partition
   input register.

8. **Acknowledge during a replay.** The two-NAK run first failed here. A
   replay of flit 0 was reading the SRAM when a second NAK named flit 1,
   which acknowledges flit 0, and the model freed the entry under the read.
   An acknowledge, including the one in a NAK, must free only the flits
   before the one being read from the replay SRAM. The far side acknowledges
   the replayed flits again, so nothing is lost. The specification should
   say this under Link protocol.

9. **Control flits and latency.** Cutting a control flit costs the request no
   cycle, because the grant starts the data flit in the beat the control flit
   would have used. The condition "no control flit in progress" in the
   specification's latency definition can be dropped.

10. **NAK during a replay.** The old reader took a new request only at its
    next flit boundary. The copy of the model with that reader fails: a NAK
    for flit 0 arrives while flit 1 is on the port, and a NAK for flit 1 is
    registered in the edge in which the replay reads the first beat of flit
    0. That reader sends flit 0 whole and then flit 1. The repaired reader
    holds a stored beat 0 in the cycle after a NAK is registered and drops it
    while a request is pending, and each of the two holds alone still lets an
    older flit through. With both, the named flit's first beat leaves 3 or 4
    edges after a NAK taken during a replay (4 when beat 0 of a replayed flit
    is on the port as the NAK is registered). A separate run of the
    ``packer_two_naks`` configuration with a bound of 4 for such NAKs passed,
    and one with 3 failed. ``run.sh`` keeps the bound of 5 for every NAK.

11. **Round trip of one edge.** The RTL holds a stored beat 0 for every
    registered NAK, also one that is not taken. Take a NAK for flit 0 while
    beat 0 of flit 0 is on the port, and then a NAK naming the next new flit
    (flit 1), which acknowledges flit 0, registered at edge 4. The first
    replayed beat must wait at edge 5 and leaves at edge 6, over the limit.
    The far side would have to acknowledge flit 0 one edge after its trailer
    left, which no real link can do, so in the model the far side can
    acknowledge a flit no earlier than the second edge after its trailer
    left. The specification should
    say that the limit assumes a round trip of two cycles or more. Holding
    the stored beat only for a NAK that is taken would remove the case.

12. **A NAK that is not taken holds new flits.** In the cycle after any NAK
    is registered, the RTL starts no new flit. A far side sends a NAK naming
    the next new flit after a CRC error on a control flit, for example, and
    such a NAK delays an unloaded request by one edge, to edge 10 on an inner
    link and 11 on an outer one, a write as a read, within the limit of 11.
    A copy of the model that counts such requests as unloaded fails the
    write bound of 4 edges. The specification's latency definition excludes
    a replay, and gives these figures for a NAK that replays nothing. The
    model counts a request that meets any NAK as loaded.

13. **Acknowledges owed during a flit.** A flit carries the acknowledge that
    is owed when its header leaves. One that becomes owed later, a repeat of
    the same value too, stays owed after that flit's trailer and goes in the
    next flit. The packer model clears the owed acknowledge at a trailer
    only when none was registered after the header.

14. **Restart handshake.** The broken copies of the restart model show why
    each rule of the handshake is needed. A restart that ends on any init
    flit of the far side, the old meaning of ``rx_init_ack``, ends before the
    far receiver has seen an init flit of this side, when the far side's
    first init flit arrives before this side's reached it. The same happens
    when a receiver takes the fields of init flits, and when a receiver asks
    for a NAK on a bad CRC before its first init flit, because the far side's
    next init flit then carries the NAK bit without being an answer. A side
    that answers a late init flit with an init flit of its own restarts the
    far receiver after it has accepted data. In the counterexample this
    side's restart ends on the far side's answer, its first data flit ends
    the far side's restart, and a second far init flit, sent before that,
    then arrives and is answered with an init flit. A side whose restart ends
    only on an answer can wait for ever once the far side's restart has ended
    with no answer on its way, since the far side then answers with data and
    control flits only.

What the models leave out
-------------------------

The message model leaves out the link restart and init flits (the restart
model covers them), the PHY going down, the link enable, map changes, more
than one link, the hub pipeline and its local credits, the far side's own
request payload, and the beat framing of flits (``sof`` and partial flits,
which the packer model covers). Its timer only fires in quiet states and is
never restarted. The filter has a counter per line, so aliasing and counter
saturation are not modelled.

The packer model leaves out the PHY stall, the link enable, the link restart,
the replay timer (a NAK for the oldest flit stands in for it), header and
trailer field values, CRC, the hub side and the station. A disabled link
also holds a stored beat 0 of a replay, which is not checked. A NAK during a
replay is checked only without owed acknowledges, to keep that run short. VC0
credits come back one a cycle and VC1 credits up to four at a time. At two
requests the window never fills while write data is owed, which only the
message model reaches. The far side acknowledges no flit in the edge after
its trailer left (item 11).

The restart model sends flits whole and has no clock. A flit in progress when
the enable falls is finished in the RTL, which in the model is a flit sent
just before. An init flit that the RTL starts at the edge after the restart
has ended, or finishes after it, is one sent just before the end, and one cut
short by a data flit is a lost one. The model leaves out the acknowledge, NAK
and credit values, replay windows, the timer, the PHY going down and a reset
of one die alone. The NAK bit of a data or control flit has no effect in it,
because the far transmitter's replay is covered by the other models.

Test cases
----------

These cases come from the models' counterexamples and decisions. The
testbench should run each on the RTL and on the netlist.

1. **Write release with held data.** Send write W to line L. The far-side
   model takes W's header out of its VC1 buffer and returns that slot's
   credit, but holds the eight data slots. Then send read R to L. R must
   leave as an ordered read (opcode 3) on VC1 after W's data, ``wret_valid``
   for W must come only with the credit of W's last data slot, and R must
   return W's data.

2. **Lost credit return.** With nothing outstanding from the partition, VC0
   credits at zero and reads queued, corrupt the far side's control flit that
   returns the credits. In a second run, corrupt a control flit of the
   partition that returns credits. Within about 1024 cycles the side that
   lost its flit sends a control flit with the same credit totals, the reads
   go out, and no credit is counted twice.

3. **NAK at beat 0.** Register a NAK for an older flit in the edge that puts
   beat 0 of a new flit on the port. Beats 1 to 3 of the new flit must leave,
   then the first replayed beat 5 cycles after the NAK was registered. The
   new flit is replayed as well.

4. **NAK with a flit in assembly.** Register a NAK while beat 3 of one flit is
   on the port and beat 0 of the next is in beat assembly. The first
   replayed beat must leave 3 cycles after the NAK, and the held flit must
   follow the replay with its own sequence number and ``sof``.

5. **NAK at every beat.** Repeat the NAK at each of the four beats of a data
   flit and during a control flit. The data flit on the port always finishes,
   the control flit is cut by the first replayed beat unless it has finished
   before, and ``nak_replay_cycles`` stays at most 5.

6. **Both windows full.** The far-side model sends data flits and withholds
   acknowledges until both replay windows are full. Control flits with the
   acknowledge must leave while the window is full, and traffic must resume
   when acknowledges return.

7. **Idle side owes acknowledges.** Send no requests while the far-side model
   sends data flits. The partition must send control flits carrying the
   acknowledges and credit totals.

8. **Lost acknowledge.** Corrupt the far side's control flit that acknowledges
   the partition's last flits, and send nothing else. The timer must replay
   from the oldest flit and set ``link_error``, and the far side must discard
   the repeats, so that no request is served twice.

9. **Control flit cut short.** Owe an acknowledge with empty queues, then send
   a read so that it is granted during control beat 1, 2 or 3. The control
   flit stops without its trailer, the data flit starts with ``sof`` in the
   next cycle, the read keeps its unloaded latency, and the data flit's
   header carries the acknowledge.

10. **Write latency with late data.** Send unloaded writes whose second data
    beat comes 1 and 2 cycles after the header. The header reaches the port 3
    edges after the queue head, plus the delay of that beat.

11. **Write across flits.** Fill a flit so that a write header lands in flit
    slot 14, once with the window free and once with the window full after
    that flit. Data slots 1 to 8 must fill the next flit's first payload slots
    with nothing between them, and only a control flit may come between the
    two flits.

12. **Acknowledge during a replay.** During a replay, acknowledge the flit
    being read. In a second run, send a NAK for the flit after it. The replay
    must finish that flit and go on from the next outstanding flit, or from
    the NAK's flit, and no beat of a freed entry may be sent.

13. **NAK during a replay.** During a replay of two flits, register a NAK for
    the second one in the edge in which the first replayed beat is read, and
    in other runs while each beat of the first replayed flit is on the port.
    The flit on the port must finish, the named flit must follow with no
    flit between, and its first beat must leave at most 4 cycles after the
    NAK.

14. **Acknowledge owed during a flit.** Report an acknowledge from this
    die's receiver after the header of a flit has left, once with a new
    value and once with the value that flit carries. In both runs a later
    flit must carry it.

15. **Restart with the enables far apart.** Enable the link on this die
    only, keep the far side disabled for a long time, then enable it. This
    side sends init flits throughout. Its restart must end only on an init
    flit with the NAK bit or on a data or control flit of the far side, and
    a far init flit without the NAK bit must not raise ``rx_init_ack``.

16. **Late init flit.** End this side's restart on the far side's answer
    while more far init flits are on their way, and lose this side's first
    data flit. This side must answer each late init flit by the NAK bit in a
    data or control flit, start no init flit after the edge that follows its
    restart's end, and the far receiver must accept data from sequence
    number 0.

17. **Enable cleared during the restart.** Clear the enable while init flits
    are going out and deliver the far side's answer while it is low, then set
    it again. The answer must not end the restart, and the restart must
    complete after the enable is set.
