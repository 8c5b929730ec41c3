d2d_top layout flow
===================

The top level is a strip 364.7 um long and 103.4 um deep along the die edge.
The four link partitions stand in a row on the south edge, with the hub and
its five SRAMs between the two inner ones. A strip of top-level rows runs
under the partitions for the link port buffers, and a channel along the north
edge carries the clock, the reset stages, scan and the link enables to the
outer partitions. The flow takes the synthesized netlist (hub flat,
``d2d_link`` as a hardened block) through floorplan, placement, clock tree,
routing, an ECO stage and the GDS in OpenROAD-flow-scripts, with our own
scripts for every floorplan and clock step. The tools that run each step are
listed in ``tools/README.rst``, and the buses are planned in *Barberton-D2D
bus plan*.

Floorplan
---------

.. code-block:: text

   y=103.4 +----------------------- north channel, 8.2 um ----------------------+
           |m| u_link0 R0 |c| u_link1 R0 | hub, 5 SRAMs | u_link2 MY |c| u_link3 MY |m|
   y=2.3   +-+------------+-+------------+--------------+------------+-+------------+-+
   y=0     +------------------ south strip, link port buffers ------------------------+
           x=0 1.7     76.0 80.1      154.4          210.4       284.7 288.7    363.0 364.7

================ ======================= ======================= ===========
region           lower left (um)         size (um)               orientation
================ ======================= ======================= ===========
west margin      (0, 2.304)              1.728 x 92.88
``u_link0``      (1.728, 2.304)          74.304 x 92.88          R0
channel          (76.032, 2.304)         4.032 x 92.88
``u_link1``      (80.064, 2.304)         74.304 x 92.88          R0
hub              (154.368, 0)            55.992 x 103.41
``u_link2``      (210.360, 2.304)        74.304 x 92.88          MY
channel          (284.664, 2.304)        3.984 x 92.88
``u_link3``      (288.648, 2.304)        74.304 x 92.88          MY
east margin      (362.952, 2.304)        1.764 x 92.88
north channel    (0, 95.184)             364.716 x 8.226
south strip      (0, 0)                  364.716 x 2.304
================ ======================= ======================= ===========

The outline is frozen at these figures (*Barberton-D2D plan*, section "RTL
freeze and the frozen outline"). The die's size stands fixed in the flow's
settings, and the scripts read the partitions' size from their LEF and give
the hub what is left between them.

=========================== ====================================================
quantity                    derivation
=========================== ====================================================
strip                       eight rows of 0.27 um hold the 300 port buffers of a
                            link (about 33 um2, most of it the transmit ports'
                            ``BUFx4f``) in 8 x 74.3 um, 21% full. The
                            partitions stand at y = 2.304 um, the first multiple
                            of 0.192 um above the rows, so that their M4 pins
                            (0.048 um pitch) and M6 pins (0.064 um pitch) lie on
                            the top's tracks
north channel               8 um asked, rounded up so that the die is 383 rows
depth                       2.304 + 92.88 + 8.226 = 103.41 um
channels                    4 um between each outer and inner partition
hub                         the plan's 50 um and the 6 um that the plan kept at
                            the ends for growth, 56 um
end margins                 1.728 um at each end, the common multiple of the
                            site and the M4 to M6 pitches, for the tie cells of
                            the outer partitions' unused ``ftout_*`` inputs
width                       4 x 74.304 + 2 x 4 + 56 + 2 x 1.728 = 364.67 um,
                            rounded up to 6,754 sites, 364.716 um
=========================== ====================================================

The R0 copies are placed by ``place_macro``, which puts them on the tracks.
A mirrored copy keeps its M5 pins on the top's M5 tracks only when its left
edge lies 0.024 um past a multiple of 0.048 um, so ``u_link2`` and ``u_link3``
go exactly there, which makes the east channel 3.984 um.

Rows stop 0.216 um short of every macro's sides and one row (0.27 um) short
of its top and bottom. At the sides the cells' M1 rails would otherwise touch
the macro's blockage, which the router counts as a short (run 1 had 1,400 such
markers). Above and below, the top's M5 straps would otherwise run right up
to the partitions' link and north pins, and the router could not reach those
(89 markers in run 2). The grid keeps the same halos. The strip keeps seven
rows under the partitions. With a halo of 0.5 um it kept six, and 300 port
buffers a link then crowded it so that the router took some port wires 190 um
over a partition on M7 (run 8).

The channels hold the 648 tie cells that hold the outer partitions'
``ftin_*`` inputs low, one beside each pin, and nothing else. The margins at
the die's ends hold the 28 tie cells of their ``ftout_*`` return inputs. With
the partitions flush with the die those pins lay on the die's edge, which no
wire could reach (78 router markers in run 1). The 676 wires that cross the
channels from an inner partition's ``ftout_*`` pins to an outer one's
``hub_*`` pins are kept from repair from the floorplan on, so that no buffer
stands in a channel.

The SRAMs sit with their bottom edges 0.138 um above a rail, on a grid of
2.16 um where the rows (0.27 um) meet the M4 tracks, so that no rail runs
along an SRAM edge without vias and their M4 pins lie on track. The four write
buffer SRAMs stand in a row 5.8 um above the south edge, as two back-to-back
pairs with their pins facing out, the west pair toward ``u_link1`` and the
east pair toward ``u_link2``, with 8 um between the pairs for the write port.
The two SRAMs of a pair stand 0.432 um apart, because their blockages may not
touch.
The map SRAM stands under the north channel beside the fabric pins, pins
facing west toward the lookup and dispatch logic.

Pins
----

=================================== ====== =====================================================
ports                               edge   placement
=================================== ====== =====================================================
``lnkN_tx_*``, ``lnkN_rx_*``        south  each right under the partition pin it serves, on
                                           the same layer
``scan_in[7:0]``                    north  right over the partition pin they serve
``clk``                             north  M7, at the middle of the hub
fabric, AHB-Lite, resets,           north  within 24 um of the hub's middle, on M5 and M7,
``scan_en``, ``scan_out[7:0]``             placed for wire length
=================================== ====== =====================================================

Every port except ``clk`` gets a buffer of the top's, pulled onto its pin
after global placement, because sign-off's electrical check asks for a buffer
at every port and takes a partition's pin for logic. The classes differ as
follows.

================================== =========== ============================================
ports                              buffer      why
================================== =========== ============================================
fabric, AHB-Lite, resets,          ``BUFx2``   the flow's port buffering; they fan into
``scan_en``, ``scan_out[7:0]``                 the hub's logic or leave it from a flop
``lnk*_rx_*``, ``scan_in[7:0]``    ``BUFx2``,  the flow's port buffering; each drives one
                                   some        partition pin 2 um away, and the 490 ps
                                   ``BUFx4``   and 500 ps budgets have room for it
``lnk*_tx_*``                      ``BUFx4f``  the partition's own port buffer drives
                                   (LVT)       only this buffer's input; a ``BUFx2`` took
                                               57 ps at SS to drive the port's 10 fF and
                                               a ``BUFx4f`` in LVT takes 34 ps, for 2 ps
                                               more at the partition's buffer, all of it
                                               counted in the 430 ps transmit budget
================================== =========== ============================================

``port_buffers.tcl`` swaps the transmit buffers to ``BUFx4f_ASAP7_75t_L``
and adds a buffer to any input that the flow's port buffering passed over
(none in the release runs). ``clk`` gets the root of the clock tree, and
``ahb_htrans[0]``, which the hub does not read, gets none. The delays in the
table are one path at SS in the timer, with the partition's buffer taking a
131 ps slew and 1.5 fF of wire between the two buffers. Wiring the ports
straight to the partition pins was tried first: sign-off's electrical check
failed every port so wired, and the ECO padded most transmit ports with hold
cells (``runs/d2d_top_flat.rst``).

Buses
-----

About 1,350 bus wires leave the hub, 338 for each partition (324 toward it and
14 back). The buses of ``u_link1`` and ``u_link2`` run straight from the launch
registers at the hub walls to the partitions' ``hub_*`` pins on M4 and M6. The
buses of ``u_link0`` and ``u_link3`` enter the inner partition's ``ftin_*``
pins beside them, pass its station, and leave its ``ftout_*`` pins on the far
side at the heights of the outer partition's ``hub_*`` pins, so they cross the
channel as straight wires 4 um long. Each inner partition's hub side thus
takes 676 wires in 92.9 um. M4 at 0.048 um and M6 at 0.064 um give 1,935 and
1,451 tracks over that height, so the bundles use 20% of the two layers at
the wall. The top has no signal route across a partition, so everything else
that reaches the outer partitions runs in the north channel.

Power grid
----------

===== ====================== ===================== ==================================
layer direction              width, pitch (um)     reaches
===== ====================== ===================== ==================================
M1    rails                  0.018, 0.54           top rows
M2    rails                  0.018, 0.54           top rows
M5    vertical               0.12, 5.4             top rows, SRAM M4 pins
M6    horizontal             0.288, 5.4            top rows, with one pair in the strip
M7    vertical               0.544, 1.8            everywhere, the partitions' M6 pins
M8    horizontal             2.0, 6.0              everywhere
M9    vertical               2.0, 6.0              everywhere, fed at the bumps
M5    vertical, SRAM grid    0.12, 0.72            over the hub SRAMs, their M4 pins
===== ====================== ===================== ==================================

Straps run in VDD and VSS pairs. The SRAMs have a grid of their own, because
the top's M5 pairs every 5.4 um crossed each 8.36 um write buffer SRAM once
or twice, and the drop there was 4.25% (run 9). The pairs every 0.72 um follow
the partition's queue SRAMs, which are the same macro. The M6 offset of 0.513 um puts one pair
inside the south strip, where no other strap reaches the rails. The kit's
rules want the V6 and V8 cuts further apart than pdngen's default arrays, so
the M6 to M7 and M8 to M9 connections use cut pitches of 0.078 and 0.114 um.
The drop analysis puts a partition's current onto its M6 pins at the
partition's middle, so the M7 straps stand every 1.8 um, which keeps that point
within 0.9 um of a via to M7. Over the hub, where no partition pin needs
them, two of every three pairs are taken out after the grid is built
(``pdn_hub.tcl``, release 2.1): there the pairs took 80% of M7, the only
vertical layer left above the write buffer SRAMs, and global routing of the
corridors beside those SRAMs ended 113 tracks short in release 2.0. The
hub's worst drop lies 3 mV under the partitions' (8.75 mV against 12.1 mV in
release 2.0), and in the trial the top's worst stayed at the partitions
(``runs/d2d_top_route.rst``, "the overflow trials"). M8 and M9 carry power alone and take the widest strap
that M8 allows, 2.0 um, two thirds of each layer. The record of the change is
``runs/d2d_top_drop.rst``.
The platform gives M8 and M9 no resistance, and the drop analysis at the end
of the flow needs ``set_layer_rc`` on them (8.4e-3 and 8.9e-3 ohm a square,
from the extraction rules).

Supply comes from microbumps that we assume to form a checkerboard of VDD and
VSS at 36 um pitch, starting 18 um in from the lower left corner, so that each
supply has a bump about every 51 um. Over the block that is three rows of 10,
15 bumps on each supply. Each bump has a 16 um pad over three M9 straps of
its own supply (the M9 offset of 4.5 um puts the straps' centres 1.5 um and
4.5 um past each multiple of 6 um, so VDD and VSS pads cover three each), and
feeds each at four points 4 um apart.
``flow/d2d_top/bump_sources.py`` writes these 360 points from the placed DEF
into ``signoff/d2d_top.bumps.toml``, which sign-off reads as
``power.sources``. If the package's bumps differ, that file is written again
and the drop is run again. All drop figures are estimates, because the SRAM
views are typical only and the bumps are assumed.

Scan
----

Every top-level flop is swapped for the ``SDFH`` of its drive after the
floorplan (3,557 flops, the hub's and the reset stages'), with SE on
``scan_en``. After global placement they are stitched in at the end of all
eight chains, 444 or 445 a chain, between the last partition's scan output
(``u_link0`` for chains 0 to 3, ``u_link3`` for 4 to 7) and the port
``scan_out[k]``. So no partition input is rewired, and the hardened blocks
keep the connections of the RTL. The flops are split by x into eight bands,
west to east, and each band is walked down its west half and up its east half
in strips 4 um tall, so that a chain starts and ends on the hub's north side,
where the wire from the partition arrives along the north channel and the
scan outputs leave. Buffers that placement put between the partition and the
port are taken out, and a buffer joins the last flop to the port, because
that flop's QN also drives the hub's own logic. ``SDFH`` has only a QN
output, so some chains invert. A chain holds 1,910 to 1,913 flops.

Spare cells
-----------

The top carries the partition's group of spare cells (*Link partition
floorplan and flow*, section "Spare cells"), placed by the same script after
the scan stitching and the port buffers. Every placed cell, and every um of
the rows 10 um and longer (the south strip, the north channel and most of
the hub), lies within 15 um of a group's centre at global placement. The
plain channels are kept clear, and so are the rows within 3 um of the inner
partitions' hub-facing edges and 2 um of the hub SRAMs' signal pins, unless a
group there reaches four times as much as anywhere else. The end margins
(1.5 um) and the plain channels (3.5 um) hold rows too short for a group, so
their tie cells and buffers are listed in the spare report with their
distance. At least 22 groups are placed; the cover takes more, most of them
along the south strip and the north channel.

Constraints
-----------

``constraints/d2d_top.sdc`` serves every mode through the variable ``MODE``,
and both speed grades through ``PERIOD`` (833 or 909 ps), which make passes
from ``GRADE``.

====== ======= =================== ======================================
mode   period  ``scan_en``         use
====== ======= =================== ======================================
func   PERIOD  0                   sign-off, functional
shift  10 ns   1                   sign-off, scan shift
flow   PERIOD  free                synthesis and layout, so that repair
                                   also sees the shift paths
====== ======= =================== ======================================

Port budgets count from the mean clock arrival at the registers, through
``at_mean_arrival``. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output loads 10 fF. Cells and nets carry 5% early and late derates, and the
two hub SRAM masters 10%, because their views are typical only. There is no
false or multicycle path.

Clock tree
----------

The partitions' timing views state their clock insertion delay only as the
earliest and the latest register (``min_clock_tree_path`` and
``max_clock_tree_path``, about 216 and 303 to 318 ps at SS). The tree builder
aligns the latest one with the hub's registers, which left the partitions'
registers on average 30 to 80 ps early at SS. Their receive and scan inputs,
which come straight from top-level ports, then arrived after their budgets,
and flat timing took a different register as the ports' reference than the
top alone did, which moved the map SRAM's hold by 12 ps between the two.

So each partition's timing view also gives its mean register clock arrival
(``d2d_link_SS.clock``, 275.6 ps at SS), and ``post_cts.tcl`` delays each
partition's clock pin by a buffer, sized from ``BUFx2`` to ``BUFx12``, until
the arrival at the pin plus that mean is nearest the hub's mean arrival. In
run ``d2d_top_route_13`` the four copies came to between -7 and +12 ps of
the hub's mean at placement, and flat timing on the routed top gives means of
458 to 482 ps at SS against the hub's reference register at 472 ps. The
hub's own tree is deep, because the clock enters at the middle of the north
edge and the outer partitions' pins are 180 um away: its registers see 450 to
500 ps of latency at SS.

The five hub SRAMs are taken off the clock net before the tree is built
(``pre_cts.tcl``) and hung on the register tree after it (``post_cts.tcl``),
each on a ``BUFx8`` of its own beside the nearest leaf buffer. Left on the
clock net, the tree builder gives them a macro tree of their own, clocked well
ahead of the registers, and every SRAM input then needs hold buffers. The
write buffer SRAMs are fed from the input of their leaf buffer, so they are
clocked with the registers around them. The map SRAM is fed one level higher.
Its pins come from registers close by, which leave it most of a cycle of
setup but not its 50 ps of hold at FF, and the earlier edge gives it that
hold without delay cells.

After the tree the constraints are read again with ``clock_tree_built`` set,
so that the port budgets count from the mean clock arrival at the port
registers, and timing is repaired at SS for setup and at FF for hold with
5 ps and 10 ps of margin. From release 2.1 this repair and global routing's
keep to the hold ends under the margin, as the ECO's already did; the layout
tool otherwise pads ends that meet it against coupling, which sign-off does
not count, and at global routing that put about 690 hold buffers into the
corridors beside the write buffer SRAMs (``tools/top_flow.mk``).

Routing
-------

Global routing runs on M2 to M7, and M8 and M9 carry only the grid. The
partitions block M1 to M6, so only M7 crosses them, and the top routes its
clock, reset, scan and enable wires to the outer partitions along the north
channel. The tightest spot is at the hub's walls, where 676 bus wires of an
inner partition meet its edge, and the corridors between the walls and the
write buffer SRAMs. Release 2.0's global routing ended 113 tracks short
there, which detailed routing cleared. With the hub's thinner M7 and the
repairs kept to the ends under the hold margin, a trial on release 2.0's
partition ended global routing with no overflow, and release 2.1, on its own
partition, with 20 tracks, seven of them on M6 where the write buffer SRAMs'
read data crosses the first SRAM. Release 2.2, the same top flow on a new
partition layout, ended with 15 at the first route and 11 at the end of the
stage. Trials after release 2.1 (B23 to B51 in ``runs/d2d_top_route.rst``)
cut M6 and M7 straps over the SRAM row, moved it, widened the corridors and
drew other placement seeds; the count spread by up to 13 tracks between
draws of one flow, and no change moved it further than that. The route guides show why: across the SRAM row's top the west corridor
carries as many wires as M3, M5 and M7 hold, and over the SRAMs M6 is full,
since every read data bit reaches both walls and each corridor holds two
sets of 256 launch registers beside an outer SRAM's pin edge. Detailed
routing closes with no violations.

Since release 2.3 global routing gets the partition's reserve on each layer
instead of the platform's 0.25 (``global_route_layers.tcl``: M2 0.20, M3
0.12, M4 0.05, M5 0.12, M6 0.10, and M7 0.12 like the other vertical layers
above M2), while placement keeps 0.25. Every edge that 0.25 left over had
free tracks, one track over on each, and the router's rounds end at that
point (trials B52 to B76). With the new reserves global routing ends with
no overflow at the first route and after every repair of the stage, in the
release run and in two more placement draws (``runs/d2d_top_route.rst``,
"Release 2.3: the router's reserves"). Detailed routing then has less room
to mend, and still closes with no violation in as many passes as before.

The layout tool's repair buffers nets into and over hardened blocks against
crosstalk by default, which sign-off does not ask for. On this top it added
4,135 buffers at global routing, most of them on the bus wires and about 114
in each plain channel, so it is turned off before global routing (the hook is
in ``tools/``).

ECO
---

``eco.tcl`` is the last routing stage. It extracts the routed and filled
database and times it. It first moves the map SRAM's clock buffer: every size,
fed where it is and one level up the tree, is tried, and the one with the
best of setup and hold at the SRAM's pins stays. Until release 1.2 the
window there was only about 15 ps wide, because the AHB-Lite inputs reached
the SRAM through a few gates. Now that its pins come from registers, the
step only adds hold margin there (``runs/d2d_top_map.rst``). If setup, hold,
slew or capacitance then misses
anywhere, it repairs them (setup to a margin of 5 ps, hold to 8 ps at the
ends under it; the hold repair spends no setup under 5 ps, since the new
route of its nets moves setup by a picosecond or so and with 0 an AHB-Lite
read data register ended at -0.5 ps at sign-off, ``runs/d2d_top_route.rst``,
"Release 2.3"), places the new cells, routes the nets of every cell that was added, moved or resized
again from new guides, fills and writes the database that finishing reads.
When nothing misses it copies the routed database unchanged, because
extraction drops the router's patches and a database written after it would
lose them. In run 9 it repaired 15 slew misses on bus wires into the
partitions, which sign-off had found and placement estimates had not. In run
10 it moved the map SRAM's clock to a ``BUFx3`` one level up the tree, which
took that SRAM's pins from +19.7 ps of setup and -6.9 ps of hold to -0.0 ps
and +9.1 ps. With the partition's views of 18:12 it also repaired 6 slew
misses at ``u_link1``'s ``ftin_wd_beat`` pins, routed 766 nets again with no
router marker, and left -0.4 ps of setup and +9.6 ps of hold in the flow's
mode. Sign-off, which times the
functional mode, finds +6.2 ps there.

The wires from the partitions' transmit pins to the link ports, and their
buffers, are ``dont_touch`` from the tree stage to the end. Against
placement's estimates the repairs after the tree and after global routing
padded them for hold at FF with up to 720 cells in the south strip, and sized
some port buffers down to delay cells, all of which cost 90 ps and more at SS
against the partitions' transmit budget. Release 1.0 let the ECO free them
and repair only what the routed layout needed; its repair then still put
hold cells on 609 transmit ports in one trial, against a hold slack of
+20.6 ps there without them. On the routed layout hold at FF on these ports
meets by that much with no padding, so the ECO leaves them alone and only
counts them.

Finishing
---------

The final stage fills the rows, writes the DEF, the netlist, the parasitics
and the GDS, and merges the partition's GDS (``build/GRADE/d2d_link/final``) into
the top's, with ``u_link2`` and ``u_link3`` mirrored as the DEF places them.
The SRAMs have no layout and stay empty cells. ``make
-f flow/d2d_top/d2d_top.mk top-final`` copies the results to
``build/GRADE/d2d_top/final``, where sign-off reads them.

Flat timing and the bus plan
----------------------------

``scripts/flat_timing.py`` times both levels flat in OpenSTA, in both modes,
at SS and FF. It reads what sign-off timed: the top's and the partition's
sign-off netlists and each run's parasitics of the corner being timed, with
the partition's read into every copy by its own path. Each copy's budgets
count from the mean clock arrival at its own flops. For every bundle of partition ports in every copy it
takes the worst path to each endpoint and splits it where it crosses the
partition's edge. The part outside the partition is held to the budget that
``signoff/d2d_link.ports-GRADE.toml`` gives the bundle, and every path must meet setup and
hold. ``scripts/check_bus_plan.py`` holds the routed top to the bus plan.
Both are described with their results in ``runs/d2d_top_route.rst``.

What the runs showed
--------------------

The record of each run is in ``runs/d2d_top_place.rst``,
``runs/d2d_top_route.rst``, ``runs/d2d_top_drop.rst`` and
``runs/d2d_top_flat.rst`` and ``runs/d2d_top_map.rst``. The release 2.0
run (``runs/release_2.0.rst``, the 1.2 GHz grade at 833 ps) gave these
figures:

========================================= ==========================================
figure                                    value
========================================= ==========================================
die                                       364.716 x 103.41 um, 37,715 um2
hub cells from synthesis                  15,098 (14,909 at 909 ps in release 1.2)
scan flops                                3,557, at the end of eight chains of 444
                                          or 445
cells placed at the top                   22,194, 25.4% of them LVT, no SLVT
worst setup and hold after the ECO        +5.9 ps and +11.0 ps (flow mode, SS and
                                          FF, extracted)
worst setup and hold in sign-off          +12.7 ps at SS (an AHB-Lite input into
                                          the slave's read data) and +10.6 ps at
                                          FF (a scan path in the hub's ingress)
global route overflow                     113 tracks, which detailed routing clears
detailed route violations                 0
clock latency at SS                       448 ps to the hub's mean register; the
                                          partitions' means 471.7 to 482.2 ps in
                                          flat timing
static drop                               1.93% on VDD, 1.87% on VSS
========================================= ==========================================

The same databases meet sign-off's timing checks at 909 ps as well
(``make timing-1.1``): +88.7 ps of setup and +10.6 ps of hold at the top, and
+54.0 ps and +2.3 ps in the partition.

Release 2.4 (``runs/release_2.4.rst``) added 62 spare groups and gave, at
833 ps, +17.0 ps of setup and +8.1 ps of hold in sign-off, 23,048 placed
cells (744 of them spare, 24.3% LVT), no overflow at the first route or
after either repair, a mean clock arrival of 548.2 ps at SS and a drop of
1.92% on VDD and 1.89% on VSS.

Release 2.5 (``runs/release_2.5.rst``) runs the same flow on the repaired
partition's views. Its placement and tree came out new: 59 spare groups
(708 cells) among 22,822 placed cells, a mean clock arrival of 508.8 ps at
SS with 37.4 ps of skew, and one track of global-route overflow on one
vertical edge near (156, 33) um at the first route and after each repair,
which the detailed router cleared. Sign-off at 833 ps gave +3.6 ps of setup,
on the ``fab_req`` inputs through their hold buffers into the ingress
register, and +7.7 ps of hold; the drop stayed at 1.92% and 1.89%, and
909 ps gave +79.6 ps of setup.

Running it
----------

From the project's root:

================================================= ==========================================
command                                           result
================================================= ==========================================
``make -f flow/d2d_top/d2d_top.mk top-synth``     ``build/GRADE/d2d_top/synth/d2d_top.v``
``make -f flow/d2d_top/d2d_top.mk top-early``     ``signoff run --early`` on that netlist
``make -f flow/d2d_top/d2d_top.mk top-floorplan`` floorplan databases
``make -f flow/d2d_top/d2d_top.mk top-place``     placement databases
``make -f flow/d2d_top/d2d_top.mk top-cts``       clock tree database
``make -f flow/d2d_top/d2d_top.mk top-grt``       global route database
``make -f flow/d2d_top/d2d_top.mk top-route``     routed and filled database
``make -f flow/d2d_top/d2d_top.mk top-eco``       ECO stage, the database that
                                                  finishing reads
``make -f flow/d2d_top/d2d_top.mk top-final``     ``build/GRADE/d2d_top/final``: DEF, netlist,
                                                  parasitics, GDS
``make -f flow/d2d_top/d2d_top.mk top-flat``      flat timing of both levels
``make -f flow/d2d_top/d2d_top.mk top-bus-plan``  the bus plan against the routed top
``make -f flow/d2d_top/d2d_top.mk top-report``    timing reports and the placed DEF
``make -f flow/d2d_top/d2d_top.mk top-check``     floorplan, pin, buffer, chain and layer
                                                  checks of the placed DEF
``make -f flow/d2d_top/d2d_top.mk top-picture``   ``build/GRADE/d2d_top/place/d2d_top_place.png``
``make -f flow/d2d_top/d2d_top.mk top-bumps``     ``signoff/d2d_top.bumps.toml``
================================================= ==========================================

``LINK_LEF`` names the partition's LEF, by default its final view or, before
that exists, the abstract that the partition's flow writes. ``LINK_LIB_SLOW``,
``LINK_LIB_FAST`` and ``LINK_GDS`` default to the partition's SS and FF timing
views and its final GDS where they exist. Each stage starts from the database
that the one before saved, so a change reruns only the stages from its own
on. The early
sign-off of the top runs on the synthesized netlist, because CI does not
place the top. It takes about a minute after synthesis.

``scripts/check_floorplan.py d2d_top`` holds the placed DEF to the floorplan:
the partitions' order, orientation, height and channels, the SRAMs in the hub
region facing their logic, the pin edges and link port groups, a buffer of
its own within 5 um of every port (in the strip for the link ports), the
eight chains from the last partition's scan output through the hub's flops to
``scan_out[7:0]``, and the routing layers. It passes on the last run, fails
its layer check on the settings in ``tests/cases/d2d_top_routing_m8.mk`` and
its scan check on the cut chain of ``tests/cases/d2d_top_scan_cut.def``
(written by ``tests/cases/top_scan_defs.py``), as it should.

Open items
----------

* M2 and M3 carry 41 to 60% of a forward bus's wire length at the top
  (release 2.0; 40 to 58% in release 1.2), most of it pin access at the
  hub's walls.
* The outline is 3.5 times as long as deep with the partition at 74.3 um.
