Link partition floorplan and flow
=================================

``d2d_link`` is hardened once and placed four times at the top, twice mirrored
about the y axis. Its outline is 74.304 um wide and 92.88 um tall, with a
0.54 um margin between the die and the core on every side. The six queue
SRAMs stand in two columns of three on the hub side (east), the replay SRAM
fills the north-west corner, and a strip of full rows along the south edge
holds the transmit register behind the link port.

.. code-block:: text

       north  clk, rst_n, scan_*, cfg_link_enable (M5)
     +-----------------+------+---------+-----+---------+-----+
     | replay SRAM     | gap  | queue   | ch. | queue   |east |
     | 33.25 x 46.8    |      | column A|     | column B|strip|
     | pins face east  |      | 3 x 28  |     | 3 x 28  |     |  ftin_*
     +-----------------+      | pins W  |     | pins W  |     |
     |                        |         |     |         |     |
  ftout_*  packer, station    |         |     |         |     |  hub_*
     |                        |         |     |         |     |
     +------------------------+---------+-----+---------+-----+
     |  transmit register, CRC, link port buffers (7.6 um)    |
     +--------------------------------------------------------+
       south  tx_*, rx_* (M5, centred)

The scripts in ``flow/d2d_link/`` place everything by query, so a new netlist
needs no edits there. The scan swap, the ECO and the view scripts in
``flow/common/`` serve the top too. ``tools/README.rst`` says which tool runs
each step. ``make layout-d2d_link`` runs every stage from synthesis to the
GDS and the views in about six minutes, and ``make signoff-d2d_link`` then
signs the partition off.

Sizing the outline
------------------

Utilization is standard-cell area (scan flops, clock gates and taps
included, before timing repair) over the core area less the SRAMs. We read the
cell area from the floorplan stage, after the scan swap and the taps and
before any buffer is added.

=========================================== =====================================
figure                                      value
=========================================== =====================================
cells at the first synthesis                11,721 (2,913 flops, 16 clock gates)
standard-cell area at the floorplan         2,069 um2 (taps 59 um2)
SRAM area, 6 x 8.36 x 28 + 33.25 x 46.8     2,961 um2
core for 56%: 2,069 / 0.56 + 2,961          6,656 um2
core height, three queue SRAMs stacked      91.8 um (84.16 um of SRAMs)
core width, rounded up to the grid          73.224 um
utilization of that core                    55.0%
the same in release 2.3 (11,883 cells)      56.1% (2,112 um2 of cells)
=========================================== =====================================

The height is set by the queue columns: three SRAMs 28.08 um apart take
84.16 um, and the strip below them must hold the transmit register and the
port buffers. The width follows from the area and is rounded to a multiple of
1.728 um (the least common multiple of the 0.054 um site and the 0.048 um and
0.064 um pitches of M5 and M6), so the die is 74.304 um wide. The synthesized
count is about half of the planned 22,000 cells, which is why the partition
came out narrower than the first cut of 84 um. If the RTL grows, the width is
the figure to change (``DIE_AREA`` and ``CORE_AREA`` in
``flow/d2d_link/config.mk``). At 84.672 um the same netlist starts at 44%.

Macros
------

=================== ======= ================= =========================================
SRAM                master  orientation       place
=================== ======= ================= =========================================
data queue 0 to 2   64x64   R0, pins west     column A at x = 49.248 um, flush with the
                                              core's top
data queue 3,       64x64   R0, pins west     column B at x = 62.64 um, a 5 um channel
header, read queue                            east of column A, 2.5 um from the core's
                                              east edge
replay              64x256  MY, pins east     north-west corner, 15.5 um west of column A
=================== ======= ================= =========================================

The fakeram pins lie on the left edge of the LEF on M4, so R0 faces them west
toward the packer and MY faces the replay SRAM's pins east. Each corner lies
on a 0.432 um grid in x and on the 0.048 um M4 pitch in y, which keeps every
SRAM pin on an M4 track. Rows are cut 0.54 um around each SRAM, which is the
keep-out that no cell can cross. The macro placer also puts soft blockages in
the channel, the east strip and the gap beside the replay SRAM where they are
narrow, and we keep them, because without them the global router's overflow
rose from 722 to 1,921 tracks (see the placement runs).

The channel and the east strip are narrow on purpose. Every um taken from
them widens the gap beside the replay SRAM, where its pins and the packer's
traffic meet, and with 8 um each the router's probe left four times the
overflow of 5 um and 4.5 um. Release 2.1 narrows the east strip to 2.5 um;
at 1.0 to 1.5 um the strip itself overflowed (``runs/d2d_link_route.rst``,
"the overflow trials").

In the gap, a band at the replay SRAM's foot (x = 34.2 to 48.9 um,
y = 43.6 to 47.5 um, ``foot_band.tcl``) has no rows and no M5 straps
(release 2.1): the replay SRAM's 512 data wires cross the gcell row at its
foot, and there every M3 and M5 track is theirs. The tap step cuts the rows
(``tapcell.tcl``) and a step after the grid cuts the straps and their vias
(``post_pdn.tcl``), keeping the vias of the rails on the band's edges.

Putting the replay SRAM in the north-west corner keeps the packer right above
the transmit register. With the replay SRAM at the south-west, its 47 um
height sat between the two, and the CRC path from the assembled beat to the
transmit register missed by 151 ps.

Pins
----

=============== ======= ========== =====================================================
ports           edge    layers     arrangement
=============== ======= ========== =====================================================
``hub_*``       east    M4, M6     lower band, y 10 to 38 um, seven pins every 0.576 um
``ftin_*``      east    M4, M6     upper band, y 44 to 72 um, the same pattern
``ftout_*``     west    M4, M6     each at the height and on the layer of its ``hub_*`` twin
``tx_*, rx_*``  south   M5         every second track (0.096 um), centred, 28.7 um
``clk`` and     north   M5         ten tracks apart, centred
static
=============== ======= ========== =====================================================

Within a band the pins follow the order of the hub's launch registers, north
to south: ``rq_credit``, ``wh_credit``, ``wd_credit``, ``wret_valid``,
``wret_index[0..6]``, ``link_up``, ``replay_active``, ``link_error``,
``req_valid``, ``req_class[0..1]``, ``req_slot[0..63]``, ``wd_valid``,
``wd_beat[0..255]``. In each group of seven, four pins sit on M4 tracks
0.144 um apart and three on M6 tracks 0.192 um apart, so each layer keeps two
free tracks between pins. The link port uses M5 alone because a mirrored copy
can keep M5 pins on the top's tracks, but not M3 pins as well.

The M6 crossing of the queue columns
------------------------------------

The LEF blocks M1 to M4 over the SRAMs and M5 runs north to south, so an
east-west wire over a column uses M6. The columns are 84.16 um tall, which is
1,315 M6 tracks. The power straps (two of 0.288 um every 5.4 um) take about 12
tracks in each 84, which leaves about 1,130. The plan counts 338 feedthrough
wires and 384 bits of queue data, 722 in all, or 64% of them. The strip below
the columns adds about 150 M4 and 115 M6 tracks that pass under them.

Counted on the placed netlist, 800 nets have pins on both sides of column A
and 660 on both sides of column B. These include the replay SRAM's and the
packer's nets that the placer spread across the gap. The bus is safe only
while the ``hub_*`` input registers stay east of the columns: moved west,
they would add 324 more wires and use 93% of the free tracks.

Power grid, taps and scan
-------------------------

The grid has M1 and M2 rails on every row, M5 straps (0.12 um, 5.4 um pitch)
and M6 straps (0.288 um, 5.4 um pitch), with the block's supply pins on M6 for
the top to reach. The M6 pairs are centred on the core (offset 2.133 um), so
that no row lies more than 3 um from one.

Each SRAM has a macro grid of its own M5 straps, joined to its M4 supply pins
below and to the core's M6 straps above. The queue SRAMs carry a pair that
straddles the macro's centre line, pairs every 0.48 um in a band of five
around it and every 0.96 um outside it (release 2.1; a pair every 0.48 um
across the SRAM in release 2.0, every 0.72 um from an offset of 0.3 um until
release 1.2), and the replay SRAM a pair every 4.32 um (2.16 um until release
2.0). The core's straps stop at the SRAM edges, so one extra M5 pair stands in
the rows along the replay SRAM's east edge, which were otherwise fed from
4.3 um away; since release 2.1 it starts above the SRAM's foot
(``pre_pdn.tcl``), and two more pairs stand beside the west queue column
(x = 47.9 um) and in the channel (x = 58.4 um).

The partition's share of the static drop is 0.4% (2.52 mV at 0.63 V). The
sign-off estimate puts each SRAM's current at its centre, so the drop at a
queue SRAM depends on how many straps cross it near the middle:

=============================================== ========== ==========
grid over the queue SRAMs                       SRAMs      cells
=============================================== ========== ==========
core straps only, one pair over column B        2.17%      0.60%
own pairs every 1.08 um                         0.49%      0.49%
own pairs every 0.72 um, replay SRAM 2.16 um    0.37%      0.68%
the same, a pair beside the replay SRAM, SRAM   0.38%      0.27%
clock buffers on a strap
=============================================== ========== ==========

The worst cell drops sat in rows beside an SRAM edge, at a clock buffer. A
pair every 0.72 um over the replay SRAM as well took so many M5 tracks from
the wires that cross it north to south that global routing failed with 716
tracks of overflow. The grid of release 1.2 left 0.1 mV of the share at the
queue SRAMs at 909 ps (2.42 mV on VSS), so any growth in their current or a
wider pitch would show there first.

That growth came with the 1.2 GHz grade: the SRAMs draw more power at the
faster clock, and at 833 ps the grid above dropped 0.413% on VSS at
the middle queue SRAMs. Sign-off's current file shows each queue SRAM's
current entering its M4 pins at the centre line and leaving through the V4
cuts of the nearest straps, of which VSS stood 0.28 um away. The grid of
release 2.0 puts a pair on either side of that line and one every 0.48 um,
so the SRAMs drop 0.32% and the worst cell, a queue SRAM's clock buffer in
the top row, 0.396% on VSS. The straps now cover 65% of M5 over the SRAMs,
and the partition's global-route overflow rose from 15 to 102 tracks. Wider
straps with the kit's bar vias did better on drop (0.28% at the SRAMs, 14
tracks), but their M4 pads are the pin's full height and break M4.W.3 where
the SRAMs are empty cells, as in the top's GDS. The runs are in
``runs/d2d_link_route.rst``. Release 2.1 thins the queue SRAM grid away from
the centre line, widens the replay SRAM's pitch and adds the two core pairs
beside and between the columns; in its trial the drop was 0.36% on VDD (at
the replay SRAM) and 0.35% on VSS, and global routing ended 2 tracks short.
Release 2.3 keeps that grid, and its sign-off reads the same 0.36% and 0.35%.

Taps (``TAPCELL_ASAP7_75t_R``) stand every 25 um in each row and at both ends
of every row piece, also in the narrow pieces beside the SRAMs, so no cell is
more than 12.5 um from a tap along its row.

After the floorplan, ``flow/common/scan_swap.tcl`` replaces every
``DFFHQNx1`` to ``x3`` by the ``SDFH`` of the same drive and threshold
voltage, keeping its name, and ties SE to ``scan_en``. OpenROAD's
``scan_replace`` crashes on this kit, so the swap is an odb edit. After a
first global placement, ``flow/common/scan_stitch.tcl`` splits the flops into
four stripes of equal count from west to east, and each chain runs south
along one half of its stripe and back north along the other, from
``scan_in[k]`` to ``scan_out[k]``. ``SDFH`` has only QN, so every chain
inverts. The 16 clock gates are ICGx1 behind ``d2d_clock_gate``, with SE on
``scan_en``.

Port budgets
------------

The partition registers every bus, link and sideband port, so its budgets
come from the path outside it. They are counted from the mean clock arrival
at the port registers (``at_mean_arrival``), and the same set holds in all
four placements. Each speed grade has its own set
(``signoff/d2d_link.ports-GRADE.toml``, and the same figures in the SDC). At
833 ps the setup uncertainty of 27 ps leaves 806 ps for a register-to-register
path, and at 909 ps it leaves 882 ps.

============================ ============ ============ =========================================
ports                        833 ps       909 ps       outside path
============================ ============ ============ =========================================
``hub_*``, ``ftin_*``,       422 ps both  460 ps both  the worst case is a station in an inner
``ftout_*``                  ways         ways         copy driving an outer copy's input
                                                       register. Two ports in series leave
                                                       38 ps of the period for the 4 um channel
                                                       and the skew between the copies
                                                       (2 x 422 - 806 and 2 x 460 - 882)
``tx_*`` (output)            430 ps       430 ps       the top's 360 ps, its ``BUFx4f`` port
                                                       buffer and the strip's wire
``rx_*`` (input)             490 ps       520 ps       the top's 410 ps, its port buffer and the
                                                       strip's wire
``rst_n``                    300 ps       300 ps       the last stage of the reset pipeline in
                                                       the north channel, then a fanout tree of
                                                       about 500 ps inside
``scan_in``                  500 ps       500 ps       the top's 455 ps and its port buffer
``cfg_link_enable``,         450 ps       450 ps       the hub's enable register across the
``scan_out``                                           north channel, and the scan outputs alike
shift mode, every port       3 ns         3 ns         at 10 ns, 4 ns are left for the top's
                                                       wire between two partitions' scan ports
============================ ============ ============ =========================================

The 833 ps set was derived from the trial of that grade on release 1.2's RTL
(``runs/grade_1.2_trial.rst``). Its flat timing needed at most 332 ps
outside for ``hub_*``, 305 ps for ``ftin_*`` and 317 ps for ``ftout_*`` in
any placement at SS, so the even split of 422 ps, which keeps the 38 ps for
the channel, holds with 90 ps to spare. The transmit outputs needed 403 ps,
under the 430 ps that the top's own budget and port buffer set. The receive
inputs needed 473 ps. That figure was 451 ps in release 1.1 and 479 ps in
release 1.2, where the top's ECO had put two delay cells on
``rx_nak_seq[6]`` of three copies. That repair padded ends that already met
hold by 11.9 ps or more, and the ECO now pads only ends under its margin. The
receive registers also meet hold inside the partition with 20 ps to spare
(a minimum input delay of -20 ps), so no repair at the top pads the strip's
wires to them, and the receive budget at 833 ps is 490 ps. Reset,
``cfg_link_enable`` and scan keep their budgets, because they are set by the
top's registers and budgets and not by the period.

In release 1.0 the transmit budget did not hold: flat timing needed up to
434.3 ps outside the partition, because the top's ``BUFx2`` took 72 ps at SS
to drive the port. The top now buffers these ports with ``BUFx4f`` in LVT and
keeps the repairs off them, which leaves 397.6 to 404.2 ps
(``runs/d2d_top_flat.rst``). A looser transmit budget (460 to 520 ps) had
taken the starting utilization from 56.4% to 56.7 to 57.2%, against the
specification's 56%. That came from synthesis mapping adders and XOR trees
elsewhere in the partition to gates in place of full adders, not from the
transmit path, whose registers only went to LVT at 520 ps.

The receive budget of the 1.1 GHz grade, 520 ps, dates from release 1.0,
whose top added hold delay on these inputs at FF and needed up to 496 ps.

Every other minimum delay is 0, so hold is met inside the partition on its
own.
Inputs are driven by ``BUFx2_ASAP7_75t_R`` (``clk`` by ``BUFx4``) and outputs
see 10 fF, as at the top. For the views that the top reads, the SDC leaves the
drivers out when ``DRIVERS`` is 0.

A bus port gets the same budget both ways because, for an inner copy, the
hub's launch register is a few um away, while for an outer copy the "hub" is
the inner copy's station, up to 40 um from its west edge. Inside, 384 ps at
833 ps (422 ps at 909 ps) reach from the pin to the register, which covers an
input buffer and 40 um of M6 with room.

Flat timing of the release 2.5 run (``runs/release_2.5.rst``, at 833 ps)
gives each copy's worst figure outside the partition, in ps in ``func``,
against the budgets of both modes. Columns 0 to 3 are ``u_link0`` to
``u_link3``. The table is written by ``scripts/budget_table.py`` from that
run's flat timing logs. In ``shift`` every figure stays under 2.2 ns against
3 ns.

=================== === ==== ===== ==== ==== ==== ==== ==== ==== ==== ====
bundle              dir func shift 0 SS 1 SS 2 SS 3 SS 0 FF 1 FF 2 FF 3 FF
=================== === ==== ===== ==== ==== ==== ==== ==== ==== ==== ====
``hub_*``           inp 422  3000  283  238  232  290  131  111  115  129
``hub_*``           out 422  3000  282  251  293  281  137  127  154  141
``ftin_*``          inp 422  3000  -    300  219  -    -    140  105  -
``ftin_*``          out 422  3000  -    262  300  -    -    130  153  -
``ftout_*``         inp 422  3000  -    252  244  -    -    124  125  -
``ftout_*``         out 422  3000  -    312  324  -    -    166  168  -
``tx_*``            out 430  3000  392  395  406  396  377  379  382  382
``rx_*``            inp 490  3000  450  447  437  447  429  426  424  424
``rst_n``           inp 300  3000  163  138  126  174  83   69   58   77
``cfg_link_enable`` inp 450  3000  391  335  266  384  204  159  134  179
``scan_in*``        inp 500  3000  261  485  481  264  121  470  468  117
``scan_out*``       out 450  3000  180  337  366  198  89   163  165  102
=================== === ==== ===== ==== ==== ==== ==== ==== ==== ==== ====

Every bundle holds in all four placements. The tightest are the inner
copies' scan inputs (485 ps against 500, 485.5 ps in the log) and the
transmit outputs (406 ps against 430). The receive inputs need at most
450 ps against 490. A dash marks a bundle that no
path uses in that copy: the outer copies' feedthrough is tied off. The
1.1 GHz grade's budgets (460 ps on the bus ports, 520 ps on the receive
inputs) are looser than these, and the 909 ps timing run of the same
databases passes.

The SDC has three modes. ``func`` holds ``scan_en`` at 0 and ``shift`` holds
it at 1 at a 10 ns clock, as sign-off reads them. ``flow`` is the layout's
mode: the mission clock with ``scan_en`` free and constrained like a static
port, so placement and repair also see the shift paths and build a tree for
``scan_en``.

Placement
---------

``make ci-d2d_link`` runs synthesis, the floorplan stages, global and
detailed placement, the checks, the abstract and the equivalence check in
about a minute on four threads. Timing is at SS with 5% OCV on cells and
nets, 10% on the SRAMs and 27 ps of setup uncertainty, on ideal clocks with
placement parasitics.

==================================== ================
figure (run ``d2d_link_place_6``)    value
==================================== ================
cells at synthesis                   11,981 (2,934 flops)
worst setup slack, flow mode         +38.7 ps
total negative slack                 0
worst hold slack, ideal clocks       +15.1 ps
cells after placement                14,720 (2,034 taps aside)
cell area after placement            2,239 um2
threshold voltage mix                83% RVT, 17% LVT, no SLVT
global-route probe                   401 tracks over on 388 gcell edges,
                                     8% of the die above capacity
worst setup after the probe          -7.8 ps
==================================== ================

The worst paths run inside the write release counters, between the queue
head registers, and from the packer's assembled beat through the CRC-32 tree
into the trailer bits of the transmit register and the replay SRAM's write
data. The figures move by tens of ps from one RTL change to the next. The
run records in ``runs/d2d_link_place.rst`` give the history.

Spare cells
-----------

Both levels carry the same group of spare cells, so that a change found after
tape-out can be made in the metal layers alone. A group is twelve RVT cells of
the kit, abutted in one row:

========================== ===== ==========================================
cell                       count inputs tied to
========================== ===== ==========================================
``NAND2x1_ASAP7_75t_R``    2     the group's ``TIEHIx1``
``NOR2x1_ASAP7_75t_R``     2     the group's ``TIELOx1``
``INVx1_ASAP7_75t_R``      2     ``TIELOx1``
``AOI22x1_ASAP7_75t_R``    1     ``TIEHIx1``
``XOR2x1_ASAP7_75t_R``     1     ``TIELOx1``
``BUFx4f_ASAP7_75t_R``     1     ``TIELOx1``
``DFFHQNx1_ASAP7_75t_R``   1     D on ``TIELOx1``, CLK on ``clk``
``TIEHIx1_ASAP7_75t_R``    1
``TIELOx1_ASAP7_75t_R``    1
========================== ===== ==========================================

The group is 4.644 um wide and one row tall, 1.254 um2 in all. Every cell is
RVT, the kit's regular threshold voltage, which leaks less than LVT and SLVT
and is what the levels' logic mostly uses, and none is an ``xp`` cell, since
the flow's own repair uses none. A spare cannot change its threshold voltage later without a new base
layer, so a patch that needs speed uses the buffer or builds a shorter
path. The cells are named ``spare_NN_ROLE`` (``spare_07_nand2_a``), their
outputs are left open, and each group's inputs go to tie cells of its own,
on the nets ``spare_NN_hi`` and ``spare_NN_lo``.

``flow/common/spares.tcl`` creates the groups after global placement, before
the tree and every repair. All cells but the flop and both tie nets are
kept from repair, so that nothing buffers, resizes or removes them. The flop
is left free, because the tree builder stops on a flop that is kept, and its
clock pin goes on ``clk`` before the tree, so that it hangs on an ungated
branch. The scan swap has already run by then, so the spare flops are in no
chain, and the scan shift check names and counts them as left out.

``flow/common/spare_sites.py`` chooses the places. Every placed cell, and
every um of the rows that are 10 um or longer, must lie within 15 um
(Manhattan) of a group's centre, which leaves 5 um of the specification's
20 um for legalization and for the buffers that repair and the tree add
later. Candidate places lie every second row and every um where a whole
group fits, and a greedy cover takes the place that reaches most, the
emptier one among equals. Groups that the others cover are dropped, and at
least 20 groups are placed in the partition, so that the spares stay above
1% of its cells. The band at the replay SRAM's foot is kept clear, with
2 um beside it and 6 um above and below it, where the SRAM's data wires cross
the rows. Places within 2 um of an SRAM's signal pins or 3 um of the east
edge, where 680 pins bring the hub's wires in, count only a quarter of what
they reach, so a group goes there only where nothing else serves. Rows too
short for a group (the 3.9 um strip between the queue columns and the 2.2 um
strip east of column B) get none, and the spare report lists their cells with
their distance.

``make check-spares`` holds both levels' routed layouts to the
specification's count, mix and reach and to the keep-outs, and writes the
spare reports. ``scripts/check_spares.py`` measures each cell from its
centre to the centre of the nearest group's outline.

Clock tree
----------

The tree is built with BUFx4, BUFx8 and BUFx12 and a skew bound of 20 ps,
since sign-off holds every register on a port path to 30 ps of the mean clock
arrival. Since release 2.2 no net of the tree gets a non-default rule. The
layout tool's default gave the upper half of the levels double spacing, and
the trunks of the queue SRAMs' gated clocks run north through the band at the
replay SRAM's foot, whose gcells global routing fills to their last track
(trials A48 and A49 in ``runs/d2d_link_route.rst``). The flow times both corners from here on (SS for setup, FF for
hold), with the SRAM views in both. Clock wires are estimated as M5, where
the tree is routed, and not by the platform's 51 ohm/um.

Before the tree is built, the SRAM clock pins are taken off the clock net.
Left on it, they would get a macro tree of their own, clocked well before the
registers. Afterwards each SRAM gets a BUFx8 of its own, fed from three levels
above the leaf nearest its pins. We first hung the SRAM pins on that leaf
itself, and one leaf with four SRAM clock pins carried 111 fF, with a slew of
106 ps at FF. The hold repair then stopped at its limit of 3,410 buffers,
because those SRAMs and the registers on the same leaf were clocked 55 ps
late. Fed two levels up the repair needed 1,657 buffers, and three levels up
819. The earlier SRAM edge also gives the read data, which leaves the SRAM
218 ps after the clock, more of the cycle.

The SRAM clock buffer stands on the core M5 strap nearest its SRAM's clock
pins, at their height, because it draws more current than any other cell.
Beside the pins, or beside its leaf's driver, it saw up to 5.4 mV of drop.

The constraints are then sourced again with the tree built, so that every
port budget counts from the mean clock arrival at the port registers
(``at_mean_arrival``), and setup and hold are repaired with margins of 5 ps
and 10 ps. Most hold buffers pad the scan paths from QN to the next SI, the
SRAM inputs, which need 50 ps of hold at every corner, and the
``hub_wd_beat`` inputs, whose registers sit behind a clock gate and are
clocked about 20 ps after the mean. The HB delay cells are allowed for this,
so that a hold path takes one or two cells instead of several buffers. Port
buffering is then told to use BUFx2, because it otherwise took the smallest
delay cell.

Routing
-------

Signals route on M2 to M6 and the tree on M4 to M6. Placement keeps the
platform's reserve of 0.25 on every layer, and global routing runs with less
above M2 (M2 0.20, M3 and M5 0.08, M4 0.05, M6 0.10; M3 and M5 had 0.12
until release 2.3). At 0.25 the router
left 588 tracks of overflow after its own iterations and 1,435 after the
repairs, with every overflowing edge still holding free tracks. Most of it
was on M6 over the queue columns and in the gcells cut by the SRAMs' pin
edges, where the M4 pins are reached.

With the reduced reserve, global routing ended with 4 to 39 tracks over, one
track on each edge and all with free tracks, at the SRAM pin edges and under
the replay SRAM's south-east corner, until the layout changes of release 2.1
took it to 2. Since release 2.2 global routing weighs no net by its slack
(``-critical_nets_percentage 0``): with the weights, nets with little slack
kept their direct routes through the band at the replay SRAM's foot, and its
last track over stayed there. Without them, and without the tree's rule, the
partition's global routing ends with no overflow at the first route and after
the stage's repairs; the repairs that follow and the ECO time every path as
before, and sign-off's setup slack rose from +4.7 to +12.6 ps in the trial.
Another placement seed of the same flow ended 5 tracks short at the first
route and 3 at the end of the stage (trial A59), so the zero has no margin.
The spare groups of release 2.4 moved cells and the tree, and then one or
two vertical edges stayed a track over at M3 and M5 reserves of 0.12 and
0.10, each at a different place and all with free tracks: at the SRAMs' pin
edges, the east pins and the band's rows. At 0.08 the first route and both
repairs ended with no overflow in the flow's placement and with another
seed, and a third seed kept one track after timing repair
(``runs/d2d_link_route.rst``, "Release 2.4: the spare groups"). The
repaired partition of release 2.5 needed 23 extra passes at the first route
and ended each step with no overflow. Every layout has routed with no violation in 40 to
100 s on eight threads. The rest of the flow runs on four.

ECO and finishing
-----------------

``flow/common/eco.tcl`` reads the filled database, extracts it, and repairs
only the kinds of violation that it finds: slew and capacitance, setup, and
hold. It then places the changed cells among the routed ones, removes the
wires of every net whose cells, pins or places changed, and routes them
again. With nothing to repair, it writes the database unchanged. Note that
the first version timed a design with no wires, because extraction alone does
not annotate the timer, and then resized 8,230 cells. It now writes the SPEF
and reads it back.

The final stage writes the database, DEF, netlist and GDS to
``build/GRADE/d2d_link/final``. The GDS merge leaves the SRAMs as empty cells
(``GDS_ALLOW_EMPTY = fake.*``) and puts the block's pin shapes on the pin
datatype only, so they are also copied onto the drawn metal for the top.

Metal-only ECOs
---------------

A change after tape-out is made on the release's routed database with the
spare cells, and the base layers stay as they are. ``make eco-metal-d2d_link
ECO=NAME`` (and ``eco-metal-d2d_top`` for the top) runs
``flow/common/eco_metal.tcl`` on the final database in
``build/GRADE/LEVEL``: it sources the patch ``eco/NAME.tcl``, whose
procedures connect spare pins to nets, make nets and move existing pins
between nets (``nearest_spare`` finds the closest free spare of a kind),
destroys the wires of the touched nets, routes them again with global and
detailed routing, and writes the variant through the flow's finishing steps
into ``build/GRADE/eco/NAME``, laid out like ``build/GRADE`` so that the same
paths serve sign-off. The partition's variant also gets its LEF and one
timing view a corner, each corner in a session of its own. Before and after
the patch, and after routing, the stage compares every cell's name, master,
place and orientation with the base, and refuses the patch, writing nothing,
if any differs; it also refuses a net with two drivers, or with loads and no
driver. ASAP7's flow
has no metal fill, so the filler cells stay as they were.

The base is the release's own layout. Later releases change the RTL only as
a patch in ``eco/`` applied to a copy, so ``make signoff`` at the release
commit rebuilds the release databases from committed files; the layout
repeats exactly at the pinned thread counts (``THREADS=4``, and 8 for
detailed routing). The stage checks the base against
``eco/base-2.5.sha256``, the SHA-256 of each level's final DEF (comment and
date lines left out) and final netlist from the release run of
``f4b41d8``, which ``runs/release_2.5.rst`` also lists, and refuses another
base unless ``ECO_TRIAL_BASE=1`` names it a trial. ``make eco-refusal``
shows both refusals.

Each level's variant is signed off with its own configuration
(``signoff/d2d_link_eco.toml``, ``signoff/d2d_top_eco.toml``), which
includes the level's configuration with its locked limits and adds a
``[frozen]`` table: the start is the release's final DEF, and base layers,
pins, outline and ports are kept, and the logic as well while the function
is unchanged. Equivalence then runs against the synthesis netlist. A patch
of the partition lands in all four copies, so the top's timing and flat
timing are run again on the patched partition's views (``make
eco-top-timing ECO=NAME``). ``make eco-trial`` runs the trial patch of each
level (``runs/eco_trial.rst``); it is not part of ``make signoff``. The
patches name cells of release 2.4's layout, so the target holds them to
``eco/base-2.4.sha256`` and runs on a build of that release's flow and RTL
(``6ddead6``) alone.

Views for the top
-----------------

``make views-d2d_link`` writes these from the final database:

=============================================== ==============================
file                                            content
=============================================== ==============================
``build/GRADE/d2d_link/views/d2d_link.lef``     abstract, obstructions bloated
``build/GRADE/d2d_link/views/d2d_link_SS.lib``  SS, 0.63 V, 100 C
``build/GRADE/d2d_link/views/d2d_link_TT.lib``  TT, 0.70 V, 25 C
``build/GRADE/d2d_link/views/d2d_link_FF.lib``  FF, 0.77 V, 0 C
=============================================== ==============================

Each Liberty view is written in a session with its corner alone, in mode
``func``, from the SDC without its driving cells (``DRIVERS`` = 0) and with
extracted parasitics. With several corners loaded the fast view would get
the slow clock-to-output, and a driving cell on ``clk`` would be counted into
every arc. As an example of the spread, ``tx_data[5]`` leaves 199 ps after the
clock at FF and 389 ps at SS with the smallest load.

Sign-off
--------

``make signoff-d2d_link`` rebuilds the layout and the views and runs the
whole sign-off into ``build/GRADE/signoff/d2d_link``. The release 2.5 run at
833 ps gave SIGNOFF PASS with 28 checks passed (lock not applicable in its
clone), and these figures:

=================================== ==================
figure                              value
=================================== ==================
worst setup slack                   +30.8 ps
worst hold slack                    +10.5 ps
mean clock arrival at SS, skew      279.0 ps, 27.5 ps
skew of the port registers          20.5 ps
static drop, VDD and VSS            0.36% and 0.35%
power, workload at SS               58.7 mW
wire length                         181,065 um on M2 to M6
cell area, cells placed             2,448.0 um2, 17,258 cells (240 spare)
router violations, DRC, LVS         0, clean, clean
=================================== ==================

Open items
----------

* Global routing ends with no overflow since release 2.2, but with no
  margin: the band at the replay SRAM's foot runs at its full capacity, and
  another placement draw of the same flow ended 3 tracks short
  (``runs/d2d_link_route.rst``, trials A48 to A59). With the spare groups
  and M3 and M5 at 0.08, one of three placement seeds kept one track after
  the timing repair (trial A67).
* 1,993 cells in the 3.9 um strip between the queue columns and the 2.2 um
  strip east of them lie in rows too short for a group, up to 40.8 um from
  one (the spare report lists them). A group in two rows would fit the
  3.9 um strip.
* The spare flops are sinks of the tree. The mean clock arrival at SS rose
  from 294.4 to 326.3 ps in release 2.4 and is 279.0 ps in release 2.5.
* The replay SRAM's write data comes from the CRC logic, in parallel with the
  transmit register, so the CRC tree must reach both the south strip and the
  replay SRAM's pins in one cycle. Writing the SRAM from the transmit register
  a cycle later would take that path away.
* Figures that rest on the SRAM models, timing and drop alike, are estimates,
  because the fakeram views are typical only and the drop analysis puts each
  SRAM's current at its centre.
