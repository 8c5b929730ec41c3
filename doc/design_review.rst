Barberton-D2D design review
===========================

Before design work began, we had the plan read against the requirements by
readers who had no part in writing it and saw only those two documents. They
worked concrete cases through it step by step, recomputed its budgets and
kept only faults they could show with a failing case (R1 to R12). A second
reading of the revised link protocol found S1 to S6. We changed the plan as
the table says, and the rules now stand in *Barberton-D2D plan* and
*Barberton-D2D interface*. T1 came later from the top's sign-off report, not
from a reading: it changed the AHB-Lite slave's timing after the RTL freeze.
A separate reading of that change followed. It covered the slave's RTL
(``rtl/hub/d2d_hub_ahb.sv``), its rules in *Barberton-D2D interface*
(sections "Registers", "Resets" and "Latency and throughput") and in the plan
(section "AHB-Lite map access"), and the bench's AHB-Lite tests (``test=map``
and ``test=resets``). It found no serious fault. Every state bit of the slave
moves only with ``hready``, ``hreadyout``, ``hresp`` and ``hrdata`` come from
flops, no AHB-Lite input reaches a map SRAM pin without a register, and each
map access costs the request path one cycle. It found three minor faults, T2
to T4, which are fixed in the documents. A reading of the link partition
against the interface specification after release 2.4 found U1 to U7, which
release 2.5 repairs.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 31 19

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A write to line L goes out while the far side's VC1 buffer still holds
       older writes. The hub clears L's counter as soon as the header leaves
       the partition, so a later read to L goes as a plain read on an empty
       VC0 and is served before the write.
     - high
     - A write stays pending until the far side returns its VC1 credit. The
       partition keeps each write's filter hash in VC1 send order and reports
       it back as ``wret_index``. S2 later moved the release to the last data
       slot.
     - ``test=ordering``, Murphi message model
   * - R2
     - Two reads for one link arrive a cycle apart. The header of the first
       read's flit is built before the second read is granted and cannot
       describe it, so the second read waits for the next flit and leaves at
       edge 13 (14 on an outer link).
     - high
     - The trailer carries a 14-bit valid mask, each request slot carries
       its opcode, and a write's eight data slots follow its header with no
       other slot between them.
     - ``test=latency``, Murphi packer pipeline model
   * - R3
     - The station in ``u_link1`` is clocked only while a valid bit is set.
       After a single write to ``u_link0`` its clock stops, so the second
       data beat or the returning credit pulse is lost. After 64 such writes
       link 0 has no credits and in-order dispatch stops all four links.
     - medium
     - Valid bits and the 14 return wires are on free-running flops. Only the
       slot and beat payloads are clock-gated, each by its own valid bit.
     - ``test=credits``
   * - R4
     - ``hresetn`` is pulsed alone while a write waits in link 2's queue. The
       link enables reset with it, so the write's line now hashes to another
       link and a later read passes the write. With an enable reset value of
       zero instead, all requests are held and the idle bit stays low.
     - high
     - ``LINK_EN`` and ``STATUS`` are in the ``rst_n`` domain. ``hresetn``
       resets only the AHB-Lite transfer state, and while ``rst_n`` is
       asserted all AHB accesses get an ERROR response.
     - ``test=resets``
   * - R5
     - Two beats of a flit leave, a NAK aborts it and the replayed flit starts
       with ``sof``. A receiver that frames only on a good CRC joins the two
       partial flits, drops them, and loses the replayed flit on each retry.
     - medium
     - A beat with ``sof`` always starts a new flit and discards any partial
       one. The rule still matters for control flits that are cut short.
     - ``test=nak``, Murphi message model
   * - R6
     - An error burst spoils both directions. Each side fills its window of
       16 flits and stops, and acknowledges travel only in new flits, so
       neither side moves again.
     - medium
     - When the window is full and an acknowledge or NAK is owed, a control
       flit is sent. It has no sequence number and is not stored. S4 later
       widened the rule.
     - ``test=window``, Murphi message model
   * - R7
     - Link 2's PHY goes down with a write queued. Its credits run out,
       in-order dispatch stops all links, and software cannot clear the
       enable because the idle bit stays low.
     - low
     - No change. Dispatch stays in order, and the specification states the
       outcome, with ``rst_n`` as the recovery.
     - ``test=linkdown``
   * - R8
     - The partitions reached the south edge, so more than 1,000 link ports
       met only partition pins. Sign-off fails a switching port without a
       top-level buffer, and the nearest top-level rows were 40 um away with
       no route across a partition.
     - high
     - A 2 um strip of top-level rows along the south edge holds the link
       port buffers, and the block grows to about 102 um deep.
     - sign-off electrical check, floorplan check in CI
   * - R9
     - The SRAMs alone draw 51.6 mW. With bumps on a 50 um checkerboard each
       rail has 8 bumps at 6.45 mW each, and the estimated top-level drop was
       above the top's first share of 1.75%.
     - high
     - Microbumps are assumed at a 36 um checkerboard, so each rail has a bump
       about every 50 um, with sources on the M9 straps under each pad. The
       limit is split into 0.4% for the partition and 2.1% for the top.
     - signoff ir check at both levels and the drop-sum script
   * - R10
     - The six queue SRAMs, 28 um each, stand 168 um tall in one column
       against a 92 um partition. In two columns, about 720 east-west wires
       must cross them on M6.
     - medium
     - Two columns of three with pins towards the packer. The M6 crossing is
       counted in the bus plan, and the partition size is derived again
       before freeze.
     - floorplan check in CI, global route overflow at the partition's
       placement
   * - R11
     - Under sustained writes a header can wait two beats behind the previous
       write's data, so a latency taken from the workload run reads 12 cycles
       on an outer link while the unloaded case meets the limit.
     - medium
     - Only the unloaded latency run prints the latency figure, as the worst
       of the four links.
     - ``test=latency``, ``test=workload``
   * - R12
     - The sign-off cell ceilings are twice each estimate, and synthesis is
       allowed half as much again, so 66,000 cells in a partition would pass.
     - low
     - No change. The ceiling is set at twice the estimate because synthesis
       settings alone move the count by half. The size target is held by the
       count at the first synthesis and the choice of ``FILTER_ENTRIES``.
     - cell count at first synthesis
   * - S1
     - Reads A and B are granted into beats 0 and 1 of flit 5 when a NAK for
       flit 3 arrives. Aborting flit 5 loses A and B, whose queue entries and
       credits are already spent. If flit 5 keeps its number and is replayed
       instead, only its beats 0 and 1 are in the replay buffer, beats 2 and 3
       are read from the flit stored 16 numbers earlier, and the mixed flit
       passes the far side's check with its new CRC.
     - high
     - A NAK no longer aborts. The flit in progress is finished, and stored
       if it is new, and the named flit follows with no flit between, also
       during a replay. The first replayed beat still leaves within 5
       cycles.
     - ``test=nak``, link protocol bench, Murphi packer pipeline model,
       Murphi message model
   * - S2
     - A write's header leaves the far side's VC1 buffer while the far side
       holds its data. The header's credit comes back, the filter releases the
       write, and a plain read to the same line is served on VC0 before the
       data reaches memory.
     - high
     - A write stays pending until the VC1 credit of its last (eighth) data
       slot comes back.
     - ``test=ordering``, Murphi message model
   * - S3
     - Flit 9 carries a NAK for reverse flit 4 and returns 12 VC0 credits, and
       is then replayed as first sent. The far side replays flit 4 again for
       no reason and counts the 12 credits twice, so it can overrun the VC0
       receive buffer of this die.
     - high
     - A replayed flit carries the current acknowledge, NAK and credit fields
       and a new CRC. Credit fields are cumulative counts modulo 256, and
       receivers use the fields of each flit with a good CRC, in sequence or
       not.
     - ``test=nak``, ``test=credits``, Murphi message model
   * - S4
     - Die A sends a burst to die B, which has nothing to send back. B's
       acknowledges and credits ride only in B's flits, so A stops after 16
       flits or 64 slots of a VC and does not start again.
     - high
     - A control flit is sent whenever an acknowledge, NAK or credit return is
       owed and no data flit can start. A payload slot that becomes ready cuts
       it short, so it costs no request latency.
     - ``test=window``, ``test=latency``, Murphi message model
   * - S5
     - The last flit of a burst arrives with a bad CRC, and the control flit
       carrying the far side's NAK is corrupted too. Nothing else is owed, so
       no flit follows and the window stays full. The writes in it stay
       pending and the idle bit stays low.
     - high
     - A replay timer of 1024 cycles replays from the oldest unacknowledged
       flit when no acknowledge or NAK is taken, and sets the link error
       status. An acknowledge or NAK that is ignored, such as a repeated
       acknowledge in the far side's keep-alives, leaves it running.
       Receivers discard duplicates and acknowledge them again.
     - ``test=timer``, link protocol bench, Murphi message model
   * - S6
     - ``rst_n`` is asserted in mid-traffic. The partition restarts at
       sequence 0 with 64 credits, while the far receiver still expects the
       next old number and still holds old slots, and acknowledges and credits
       from before the reset are still arriving. The far side drops each new
       flit or its buffer overflows.
     - high
     - After ``rst_n``, once enabled, the partition sends init control flits
       until the far side answers one (``rx_init_ack``) or sends an
       acknowledge or NAK, ignoring old acknowledges, NAKs and credit returns
       up to that edge and sending no payload. A reset of the far die alone
       is out of scope, because both dies of a link are reset together, and
       it is listed as a limitation.
     - ``test=resets``, link protocol bench, Murphi link restart model
   * - T1
     - A map read drives the map SRAM's address from ``ahb_haddr`` on the edge
       that samples the address phase, and a map write its data from
       ``ahb_hwdata``. The input budget leaves 409 ps of setup, the SRAM needs
       50 ps of hold at FF, and the hold buffers on those few gates eat the
       setup. The window was about 20 ps wide, and these were the top's worst
       paths (+6.5 ps in release 1.0).
     - medium
     - The slave registers every AHB-Lite signal that reaches the SRAM. A map
       read has two wait states, a map write one, and each still costs the
       request path one cycle.
     - ``test=map``, ``test=resets``, ``runs/d2d_top_map.rst``
   * - T2
     - A map write is followed by a map read whose address phase is the
       write's last data cycle. A request taken at the write's E1 meets the
       write's SRAM edge and then the read's, so on an outer link its beat
       leaves at edge 12, one over the limit of 11. One map access alone
       gives exactly 11, as in release 1.1.
     - low
     - The interface specification gives the latency limit with no map
       access in flight and says that each map SRAM edge that a request meets
       adds one edge. The map latency bench measures every offset around a
       map read, a map write and a write followed by a read: 10, 11 and 12
       edges on an outer link, 9, 10 and 11 on an inner one.
     - ``tb/d2d_tb_map_latency.sv`` (``make map-latency``)
   * - T3
     - The interface specification said that every pin of the map SRAM is
       driven from a register of the slave, and that every AHB access to the
       map takes the SRAM for exactly one cycle. The address and enable also
       come from the request path, and an access with an ERROR response or a
       write cancelled by ``hresetn`` before E1 takes no SRAM cycle.
     - low
     - Reworded as the plan has it: the slave drives the SRAM's enable, write
       enable, address and write data from its own registers beside the
       request path's address and enable, and an access that reaches the SRAM
       takes exactly one edge.
     - ``test=map``, ``test=resets``
   * - T4
     - In scan shift the map SRAM can be written at random. ``map_write`` is
       a plain scan flop, and the request path already enables the SRAM while
       ``scan_en`` is high.
     - low
     - The integration notes (section "Scan") say that software writes the
       map again after a scan test.
     - none; a documented limitation
   * - U1
     - Flit 1 and the far side's NAK for it are lost, and every later far
       flit acknowledges flit 0 again. Each ignored acknowledge restarted the
       replay timer, so flit 1 was never resent and the window stayed full.
     - high
     - The timer restarts only on an acknowledge or NAK that is taken, and
       when a data flit is sent with none outstanding.
     - link protocol bench (``timer_ignored_ack``, ``timer_lost_replay``)
   * - U2
     - An idle link loses the control flit that carries a credit return. The
       far side's keep-alives arrive as acknowledges of no outstanding flit
       and restarted the timer, so this side's keep-alive never left.
     - high
     - As U1. An idle link sends its keep-alive every 1024 cycles whatever
       arrives.
     - link protocol bench (``keepalive_credit``)
   * - U3
     - The far side loses this side's acknowledge of flit S and replays S.
       This die's receiver reports the acknowledge of S again, and the
       partition dropped it because the value had not changed.
     - medium
     - Every ``rx_rev_ack_valid`` pulse is owed, a repeat too.
     - link protocol bench (``repeat_ack``)
   * - U4
     - A NAK taken during a replay let the next flit of the old replay go out
       whole before the named one, which left 6 cycles after the NAK.
     - medium
     - A stored beat 0 that has not left is dropped for the new request, so
       the named flit follows the flit in progress within 5 cycles.
     - link protocol bench (``nak_replay_beat``, ``nak_after_timer``,
       ``nak_phy_pause``, ``nak_second``), also on the final netlists
   * - U5
     - The link enable falls after beat 0 of a flit has left. The enable
       paused the flit like a PHY drop, and its other beats left only when
       the enable was set again.
     - medium
     - A disabled link finishes the flit in progress and starts none.
     - link protocol bench (``enable_mid_flit``)
   * - U6
     - The far die is enabled first, or an init flit of this side is lost.
       A far init flit raised ``rx_init_ack`` here and ended the restart
       although the far side had received no init flit of this side, which
       then sent init flits for ever.
     - high
     - An init flit with the NAK bit is the answer that raises
       ``rx_init_ack``. The restart ends, with the link enabled, on an answer
       or on a data or control flit of the far side, and no init flit
       starts after the edge that follows it.
     - link protocol bench (``restart_*`` cases), Murphi link restart model
   * - U7
     - The top's sign-off configuration listed ``scan_in*`` as rewired by the
       layout flow, with a reason that the flow does not bear out.
     - low
     - Only ``scan_out*`` is listed, with the flow's own reason.
     - sign-off of ``d2d_top``

Reading of the documents against release 2.3
--------------------------------------------

After release 2.3 (commit ``d91534d``) we read *Barberton-D2D plan*,
*Barberton-D2D interface*, *Barberton-D2D integration notes*, *Link
partition floorplan and flow* and *d2d_top layout flow* whole, and held
their figures, settings, counts, budgets, layers, cell choices, clock and
scan facts and check lists to what release 2.3 is: its run record, the
README's targets, the sign-off record and the runs table, the flow and tool
settings, the constraints, the RTL and the sign-off configurations. Two
faults were known before the reading (D1 and D2), and the other rows are the
sentences that it changed. A statement that names the earlier release or run
it belongs to was left as it stands. Only documents changed. The bus plan,
*Project checks* and *Protocol models* were not part of this reading.

.. list-table::
   :header-rows: 1
   :widths: 6 18 26 26 24

   * - finding
     - document, section
     - what it said
     - what it says now
     - checked against
   * - D1
     - interface, "Request path"
     - The ordering filter has 64 counters.
     - It has 128, and the index is all seven bits of ``fold7``
       (``FILTER_INDEX_BITS`` = 7).
     - ``FILTER_ENTRIES`` and ``FILTER_INDEX_BITS`` in ``rtl/d2d_pkg.sv``;
       plan, "Size at first synthesis"
   * - D2
     - plan, "Size at first synthesis"
     - SLVT cells are barred in synthesis, so the share is 0% at both levels.
     - Since release 2.0 the partition's synthesis and layout also use SLVT,
       while the top keeps to RVT and LVT. In release 2.3 SLVT is 12.9% of
       the partition's placed cells (2,185 of 16,897) and none of the top's.
       The release's synthesis and placed counts are added.
     - ``runs/release_2.3.rst`` and ``runs/release_2.0.rst``, ``SYNTH_VT`` in
       ``tools/flow.mk``, ``ASAP7_USE_VT`` in ``flow/d2d_link/config.mk`` and
       ``flow/d2d_top/config.mk``, ``tools/top_synth.tcl``
   * - D3
     - interface, "Clock, resets and scan"
     - ``clk`` is a 1.1 GHz clock.
     - ``clk`` runs at 833 ps or 909 ps.
     - ``flow/grade.mk``, both SDC files
   * - D4
     - plan, opening
     - The block is built at 1.1 GHz, with about 102,000 placed cells.
     - One layout serves the 1.1 GHz and 1.2 GHz grades, and about 90,000
       cells are placed against the estimate of 102,000.
     - ``README.rst``, the cell count of ``runs/release_2.3.rst``
   * - D5
     - plan, "Ordering and the filter"
     - We plan 64 entries and accept 32 to 128 after trial synthesis.
     - The specification plans 64 and accepts 32 to 128, and the design has
       128, so the index is all seven bits of ``fold7``.
     - ``rtl/d2d_pkg.sv``
   * - D6
     - plan, "Floorplan, first cut"
     - The 300 port buffers of a link are ``BUFx2``, about 22 um2 or 13% of
       the strip below a partition.
     - The transmit ports have ``BUFx4f`` in LVT and the receive ports mostly
       ``BUFx2``, about 33 um2 or 20%.
     - ``flow/d2d_top/port_buffers.tcl``, the kit's cell sizes
   * - D7
     - plan, "Floorplan, first cut"
     - The replay SRAM sits beside the link pins at the south edge.
     - It sits in the north-west corner, with the packer above the transmit
       register at the south edge.
     - ``flow/d2d_link/macro_place.tcl``
   * - D8
     - plan, "Pins"
     - The link port spans about 43 um at three tracks.
     - It spans about 29 um at two tracks.
     - ``flow/d2d_link/pins.tcl``
   * - D9
     - plan, "Pins"
     - All 430 north pins of the top stand at the centre, 17 of them for
       scan.
     - The eight scan inputs stand over the inner partitions' scan inputs,
       and the other 422 at the centre.
     - ``flow/d2d_top/pins.tcl``
   * - D10
     - plan, "Power"
     - The 400 x 102 um block has about 16 bumps a rail, and the SRAMs draw
       about 1.3 W/mm2.
     - The 364.7 x 103.4 um block has 15 bumps a rail in three rows of ten,
       and the SRAMs draw about 1.4 W/mm2.
     - ``flow/d2d_top/bump_sources.py``, ``signoff/d2d_top.bumps.toml``,
       ``DIE_SIZE`` in ``flow/d2d_top/config.mk``
   * - D11
     - plan, "Verification"
     - CI runs lock, design and bench with mutants.
     - CI runs them with coverage and mutants.
     - the ``ci-function`` target of the ``Makefile``, ``README.rst``
   * - D12
     - integration notes, "Clock"
     - Release 2.0 is closed at 833 ps.
     - Release 2.3, like every release since 2.0, is closed at 833 ps.
     - ``runs/release_2.3.rst``
   * - D13
     - integration notes, "Views"
     - The views are written into ``build/handoff``.
     - They are written into ``build/GRADE/handoff``.
     - ``tools/handoff.mk``, ``flow/grade.mk``
   * - D14
     - partition flow, "Sizing the outline"
     - The latest RTL (11,981 cells) starts at 55.9%.
     - Release 2.3 (11,883 cells, 2,112 um2) starts at 56.1%.
     - the utilization check of ``runs/release_2.3.rst``
   * - D15
     - partition flow, "Power grid, taps and scan"
     - The final grid leaves 0.1 mV of the share at the queue SRAMs.
     - That was the grid of release 1.2 at 909 ps. Release 2.3 keeps the grid
       of release 2.1 and reads 0.36% on VDD and 0.35% on VSS.
     - ``flow/d2d_link/pdn.tcl``, ``runs/release_2.3.rst``
   * - D16
     - partition flow, "Sign-off"
     - Sign-off figures of a layout at 909 ps (+54.3 ps setup, 0.38% drop,
       54.6 mW), in ``build/signoff``, and a whole run that gives SIGNOFF
       PASS still to be made.
     - The release 2.3 figures at 833 ps (+12.6 ps setup, +9.0 ps hold,
       0.36% and 0.35%, 58.7 mW) and its SIGNOFF PASS, in
       ``build/GRADE/signoff``.
     - ``runs/release_2.3.rst``, ``runs/d2d_link_signoff.txt``,
       ``runs/signoff.csv``, ``Makefile``
   * - D17
     - partition flow, "Open items"
     - A whole sign-off run is still to be made.
     - Removed.
     - ``runs/release_2.3.rst``
   * - D18
     - top flow, "Floorplan"
     - Until the outline is frozen, the die follows the partition's LEF.
     - The outline is frozen. The die's size is fixed in the flow's settings,
       and the scripts read the partitions' size from their LEF.
     - ``DIE_SIZE`` in ``flow/d2d_top/config.mk``,
       ``flow/d2d_top/macros.tcl``
   * - D19
     - top flow, "Floorplan"
     - A link's port buffers take about 26 um2, 16% of the strip.
     - About 33 um2, most of it the transmit ports' ``BUFx4f``, 21%.
     - ``flow/d2d_top/port_buffers.tcl``, the kit's cell sizes
   * - D20
     - top flow, "Floorplan"
     - The channel wires are kept from repair after global placement.
     - They are kept from repair from the floorplan on.
     - ``PRE_FLOORPLAN_TCL`` and ``PRE_GLOBAL_PLACE_TCL`` in
       ``flow/d2d_top/config.mk``
   * - D21
     - top flow, "Pins"
     - The receive ports' buffers fit the 520 ps budget.
     - They fit the 490 ps budget (520 ps is the 1.1 GHz grade's).
     - ``constraints/d2d_link.sdc``, ``signoff/d2d_link.ports-1.2.toml``
   * - D22
     - top flow, "Scan"
     - 3,523 top-level flops, 440 or 441 a chain, chains of 1,906 to 1,909.
     - 3,557 flops, 444 or 445 a chain, chains of 1,910 to 1,913.
     - the registers and scan shift figures of ``runs/release_2.3.rst``,
       ``runs/release_2.0.rst``
   * - D23
     - top flow, "Flat timing and the bus plan"
     - Flat timing takes the budgets from ``signoff/d2d_link.toml``.
     - It takes them from ``signoff/d2d_link.ports-GRADE.toml``.
     - the ``--budgets`` default of ``scripts/flat_timing.py``

The reading also found one fault outside the documents, which it left as
it is: the Python reference model still has 64 filter counters
(``FILTER_ENTRIES`` in ``model/d2d_model.py``), where the RTL has 128. The
testbench takes the count from the RTL package, so the bench's checks are
not affected, but the model's own filter index is not the design's. It is
listed open in the README. *Project checks*, left out of the reading, was
brought up to release 2.4 with the spare check.
