d2d_top from placement to GDS
=============================

These runs took the top from the hub RTL of 14,014 cells (``FILTER_ENTRIES``
= 128) through placement, clock tree, routing, the ECO stage and the merged
GDS. Run 1 read the partition's placement abstract. From run 2 on the top read
the partition's final LEF, its SS and FF timing views and its GDS, which the
partition's flow wrote again three times while these runs went on (the last
at 17:05). Timing in the flow is at SS for setup and FF for hold, with 5% OCV,
10% on the SRAMs and the 27 ps and 8 ps uncertainties, on the flow's mode
(``scan_en`` free).

Placement with the larger hub
-----------------------------

With 128 filter counters the hub synthesizes to 14,014 cells (3,523
registers), against 9,886 before. The placed top met setup at SS on ideal
clocks by +8.6 ps on the abstract and by +12.1 ps on the final views. The
worst paths are still the AHB-Lite inputs into ``ahb_hrdata`` and the map
SRAM's address. The filter's counters were at +36.9 ps at worst, so the
larger filter costs nothing at the top.

.. code-block:: text

   u_hub.u_ahb.ahb_hrdata[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  850.74  838.61   12.13 (MET)
   u_hub.u_write_buffer.occupancy[6]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R)  843.39  812.17   31.22 (MET)
   u_hub.u_map.u_ram/addr_in[4] (fakeram7_256x34)  832.00  796.44   35.56 (MET)

Router markers at the macros' edges (runs 1 and 2)
---------------------------------------------------

The first detailed route left 2,168 markers. About 1,400 were M1 and M2
shorts where the rows and rails in the channels and beside the SRAMs ran right
up to the macros' blockages, 78 were wires that the router had to take
outside the die, and the rest were M4 to M6 wires hemmed in by the top's straps
at the partitions' pins.

.. code-block:: text

   344 Short M1 (74.304, 2.421) net:VDD inst:u_link0
   260 Short M1 (182.628, 53.451) net:VSS inst:u_hub.u_map.u_ram
   105 Metal Spacing M1 (168.254, 5.808) inst:...g_sram[0]... inst:...g_sram[1]...
    14 Short M6 (0.0, 39.296) net:net2755 inst:u_link0

The wires outside the die were the tie nets of the outer partitions'
``ftout_*`` return inputs, whose pins lay on the die's edge. We gave the die a
1.728 um margin at each end, cut the rows and the grid 0.216 um short of every
macro's sides, and stood the two write buffer SRAMs of a pair 0.432 um apart.
Run 2 left 89 markers, all at the partitions' south and north pins, where the
top's M5 straps in the south strip ran up to the link pins. Cutting rows and
grid also above and below the partitions cleared them.

Buffers against crosstalk (run 3)
----------------------------------

Run 3 routed clean, but the bus check then counted 612 buffers on the bus of
``u_link0`` and about 114 in each channel. The layout tool had added 4,135
buffers at global routing for nets into and over hardened blocks
(``RSZ-9972 Found 4973 net(s) into or over blocks that need sharper
edges``). Sign-off asks for no such repair, so it is turned off before global
routing. Global routing then added 35 buffers.

Hold at the map SRAM (runs 4 to 7)
----------------------------------

The map SRAM's address comes from the AHB-Lite inputs through the slave's
decode. Setup there has little room, because the inputs arrive 500 ps after
the clock, and at FF the SRAM wants 50 ps of hold. With the SRAM clocked like
the registers around it, the ECO found +24.2 ps of setup and -16.3 ps of hold
at those pins and could only trade one for the other (-0.9 ps and +0.3 ps).
Feeding the SRAM's clock buffer one level higher in the tree gave the ECO
+7.7 ps and -3.5 ps to start from, and it closed both. The result moves with
each tree. With the partition's views of 16:48 the ECO was left at -9.5 ps of
hold, and with those of 17:05 it had nothing to repair.

Port wires over the partitions (runs 8 and 9)
---------------------------------------------

Run 8 cut rows and grid 0.5 um above and below the partitions and kept the
676 channel wires from repair. The ECO then found -416 ps of setup on link
port paths. Their port wires ran up to 190 um on M7 over the partitions,
because six rows of strip could not hold 300 port buffers a link and their
jogs. A halo of one row keeps seven rows of strip and still clears the pins.

.. code-block:: text

   lnk1_rx_nak_seq[7]  M7 188.0  M2 8.7  M5 2.2  M4 1.3  M6 1.2  M3 0.7 um
   u_link1/rx_nak_seq[7] (d2d_link)  1071.16 1280.93  -209.77 (VIOLATED)

Run 9 routed with no marker, and the ECO found nothing to repair.

The drop at the write buffer SRAMs (runs 10 and 11)
---------------------------------------------------

Sign-off on run 9 found 4.25% of drop on VDD and 3.96% on VSS, worst at the
write buffer SRAMs, against the top's share of 2.1%. The top's M5 pairs every
5.4 um crossed each 8.36 um SRAM once or twice. Run 10 gave the SRAMs M5
pairs of their own every 0.72 um, as the partition does for the same macro,
and the drop fell to 2.25% on VDD, with VSS inside the limit. Run 11 added an
M6 pair over the SRAMs between the top's own, and the drop rose to 2.48% and
2.50%, so it was taken back. Run 10 is the top that the documents describe.

.. code-block:: text

   run 9   fail drop/VDD: 4.2546 % (at most 2.1), 26.8 mV at u_hub.u_write_buffer.g_sram[2].u_sram.u_ram (190.534, 19.728)
   run 10  fail drop/VDD: 2.2475 % (at most 2.1), 14.2 mV at u_hub.u_write_buffer.g_sram[2].u_sram.u_ram (190.534, 19.728)
   run 11  fail drop/VDD: 2.477 % (at most 2.1), 15.6 mV at u_hub.u_write_buffer.g_sram[2].u_sram.u_ram (190.534, 19.728)

The new trees of runs 10 and 11 brought the map SRAM's hold back (-6.9 and
-13.8 ps before the ECO). The ECO now first moves that SRAM's clock buffer,
trying every size fed where it is and one level up the tree, and keeps the
one with the best of setup and hold at the SRAM's pins. In run 10 that took
the window from +19.7 and -6.9 ps to -0.0 and +9.1 ps.

.. code-block:: text

   eco: map SRAM clock on BUFx8_ASAP7_75t_R, setup 19.7 ps, hold -6.9 ps at its pins
   eco: map SRAM clock on BUFx3_ASAP7_75t_R from clknet_5_4__f_clk, setup -0.0 ps, hold 9.1 ps at its pins
   eco: after, worst setup -0.4 ps, worst hold 9.6 ps, 0 slew and 0 capacitance misses

The -0.4 ps is in the flow's mode, with ``scan_en`` free. Sign-off's
functional mode finds +6.2 ps of setup and +8.9 ps of hold. The window at
those pins is only about 15 ps wide, so it closes by a few ps or not at all,
run by run. The AHB-Lite address reaches the map SRAM in the cycle that it
arrives, 500 ps after the clock, and only the RTL can widen that window.

=============================== ========= ========= ========= ========= =========
figure                          run 1     run 3     run 7     run 8     run 9
=============================== ========= ========= ========= ========= =========
partition views                 abstract  16:28     16:48     17:05     17:05
worst setup after global route  +15.4     +5.5      +7.2      +5.4      +6.5
worst hold after global route   +10.2     -15.3     -6.5      +0.1      +3.9
overflow after global route     9         3         below 10  below 10  3
router markers                  2,168     0         0         0         0
ECO, setup before and after     not run   +27.3,    +9.7,     -416.4,   +9.2, no
                                          +0.3      +4.8      -214.6    repair
ECO, hold before and after      not run   -15.3,    -4.4,     +4.8,     +4.3
                                          +1.1      -2.8      +11.6
bus buffers (u_link0 forward)   not run   612       not run   not run   46
=============================== ========= ========= ========= ========= =========

Figures are in ps, in the flow's mode at SS for setup and FF for hold, from
placement estimates after global routing and from extraction in the ECO.
Run 10, the last kept, reached -0.4 ps of setup and +9.6 ps of hold after the
ECO in the flow's mode, with under ten tracks of overflow, no router marker
and 32 buffers on ``u_link0``'s forward bus.

Sign-off
--------

The first whole run (on run 3's top, with the partition's views of 16:28)
was stopped before its DRC finished, because the partition's flow had
written new views under it. It showed what the later runs had to answer:

.. code-block:: text

   FAIL  structure    fail unread_input: ... ahb_htrans[0]
   FAIL  equiv        fail macros: 4 of 3469 macro inputs differ from the synthesised netlist: u_link1/scan_in[0], ...
   FAIL  macros       fail lef/d2d_link: 2 differences from the LEF that the layout was made with: pin VDD, pin VSS
   FAIL  ir           fail drop/VDD: 4.8079 % (at most 2.1), 30.3 mV at u_hub.u_write_buffer.g_sram[2].u_sram.u_ram
                      fail drop/VSS: 4.9752 % (at most 2.1), 31.3 mV at u_link0 (38.88, 46.557)
                      note: each d2d_link counts with the 54.55 mW of its own run

``ahb_htrans[0]`` is listed under ``[[allow]]``, since the slave decides from
bit 1 alone. The hub's scan chains end on ``u_link1``'s scan inputs. Listing
those pins with the scan ports under ``[[inserted]]`` stopped equiv and rtl
with an error (``u_link1/scan_in* matches no port of the final netlist``),
because only the design's own ports can be named there, so the item stands in
``signoff/pending`` as a limit of the command. The LEF
difference came from the partition's grid moving while the top was routed.
For the drop the M7 straps went from 10.8 to 5.4 um.

Two more whole runs were stopped early: the second when the bus check found
buffers in the channels, the third on 12 slew misses at ``ftin_wd_beat``
pins (0.339 ns against 0.275 ns), which the ECO stage now repairs with
extracted parasitics. The runs on runs 9 and 11 went through, and two more
were stopped because the partition's flow wrote new views under them. The
last whole run, on run 10's top after the ECO with the partition's views and
GDS of 18:12, gave:

================= =========================================================
check             result
================= =========================================================
slack             pass, setup +6.2 ps at SS, hold +8.3 ps at FF
electrical        pass
routing, lvs, drc pass, no router marker, DRC on 82 of 407 windows
macros            pass
bench, mutants,   pass
goals
equiv, rtl        fail: the four scan inputs of ``u_link1`` that the hub's
                  chains now drive
ir                VDD 2.25% against 2.1% at the write buffer SRAMs, VSS
                  passes
levels            fail: no run of the partition's own has judged its GDS
                  of 18:12
record            error: ``runs/signoff.csv`` has no row for the top yet
================= =========================================================

.. code-block:: text

   SIGNOFF FAIL d2d_top (not signed off): 25 passed; failed: equiv, rtl, ir, levels, record; not applicable: frozen, antenna, rebuilt, faults

Every miss now stands in ``signoff/pending``. The run started before those
rows were written, so it printed FAIL rather than OPEN.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 701 s
           fail drop/VDD: 2.2475 % (at most 2.1), 14.2 mV at u_hub.u_write_buffer.g_sram[2].u_sram.u_ram (190.534, 19.728)
           note: the power of fakeram7_256x34, fakeregfile_64x64, d2d_link is only what Liberty and power.macro_mw state

Note that in this run the partitions count only with what their Liberty
states, because no run of the partition's own has passed on that GDS. In the
first run each partition counted with the 54.55 mW of its own run, and the
drop was 4.8% and 5.0% on the weaker grid of run 3. The top's drop with the
partitions' real power is therefore not known on the final grid.

Flat timing
-----------

``scripts/flat_timing.py`` timed the final netlists of both levels flat in
OpenSTA, with the top's parasitics and the partition's read into each of the
four copies by its own path, in both modes at SS and FF (run 10's top and the
partition's final netlist and parasitics of 18:12). The four runs take about
four minutes side by side. For each bundle we give the worst over the four
copies in the functional mode. "Outside" is the part of the worst path that
lies outside the partition, counted from the partition's own clock.

===================== ======== ============ ============ ============ =============
bundle                budget   outside, SS  setup, SS    hold, FF     verdict
===================== ======== ============ ============ ============ =============
``hub_*`` in          460      453.9        289.1        62.2         holds
``ftin_*`` in         460      448.1        320.0        82.0         holds
``ftout_*`` in        460      343.1        313.8        106.8        holds
bus outputs           460      -98.9        296.0        61.7         holds
``rx_*`` in           470      528.7        173.3        22.6         misses by 59
``scan_in*`` in       450      549.0        100.5        36.9         misses by 99
                               in u_link2                             in one copy
``cfg_link_enable``   450      486.0        217.3        152.6        misses by 36
                               in u_link0                             in one copy
``rst_n`` in          300      290.5        170.6        107.9        holds
``tx_*`` out          430      134.9        88.6         91.5         holds
===================== ======== ============ ============ ============ =============

.. code-block:: text

   func SS: u_link0 cfg_link_enable input: 486.0 ps outside the partition, budget 450 ps
   func SS: u_link2 rx_* input: 528.7 ps outside the partition, budget 470 ps
   func SS: u_link2 scan_in* input: 549.0 ps outside the partition, budget 450 ps
   func FF: worst hold of the whole design -3.9 ps
   worst anywhere min: u_hub.u_map.u_ram/addr_in[7] -3.9 ps

The bus budgets of 460 ps hold in all four placements, with 6 ps to spare at
``u_link1``'s ``hub_*`` inputs, so the partition's one set of bus budgets is
confirmed, narrowly. The worst bus input is an inner copy's, from a launch
register that the placer put 100 um from the wall. The channel between a
station and an outer copy's input register takes far less than the plan
feared (424 ps outside in run 9, against 460).

Three other inputs miss. The link receive and the scan inputs come straight
from top-level ports, whose budgets count from the top's mean clock arrival.
The hub's registers set that mean at about 450 to 500 ps, while the tree
clocks the partitions' registers 60 to 80 ps earlier, because it is balanced
to the insertion delay that the partition's model states. ``cfg_link_enable``
of ``u_link0`` crosses about 180 um of the north channel from the hub's
enable register (402.5 ps in run 9, 470.1 ps in run 11). All of these paths
still meet by 100 ps or more, because little lies behind those pins. Either
the partition's budgets are raised (``rx_*`` to 535 ps, ``scan_in*`` to 555
ps and ``cfg_link_enable`` to 490 ps), or the top's tree must clock the
partitions' registers with the hub's and the enable must be buffered along
the channel. We recommend the second and have not done it yet.

Flat, the whole design misses hold by 3.9 ps at FF (3.1 ps in the shift
mode) at the map SRAM's address pins, which the top's own timing (partitions
by their Liberty) meets. Setup is met by 28.6 ps. The two views differ at
this window by a few ps from run to run (run 9's flat run missed setup there
by 3.0 ps instead).

The check was seen to fail on a bad input: with the partition's ``hub_*``
inputs given 300 ps (``tests/cases/flat_timing_tight_budgets.toml``) it
reports every ``hub_*`` and ``ftin_*`` input bundle, and without a parasitics
file it fails at once (``tests/test_top_checks.py``).

The bus plan
------------

``scripts/check_bus_plan.py`` passes on run 10's top. It counted 32, 23, 6,
7, 1, 15, 31 and 8 top-level buffers on the eight directions of the four buses
(``doc/bus_plan.rst`` has the table), all 676 channel wires straight, and
338 of 338 wires through one station register in the partition's netlist. On
run 3's top it counted 612 buffers on ``u_link0``'s forward bus and about 114
in each channel, which led to turning the crosstalk buffering off, and on
runs 7 and 8 it found 15 channel buffers that timing repair had added, which
led to keeping the channel wires from repair. It fails, as it should, on the
two wrong plans in ``tests/cases`` (no station on ``u_link0``'s bus, M5 left
out).

.. code-block:: text

   u_link0  forward     324        32 u_link1  M2 583 M3 1303 M4 1444 M5 503 M6 894 M7 23
   station: 338 of 338 wires pass one register in d2d_link
   bus plan: PASS

Not checked here
----------------

The top's drop was run only in sign-off. The layouts rest on partition views
that changed while these runs went on, and the fakeram views are typical
only, so the timing figures that touch the SRAMs are estimates.

Runs 12 to 16
-------------

These runs took the drop under the top's share (``runs/d2d_top_drop.rst``),
balanced the partitions' clocks against the hub's, moved the hub's scan
segments to the ends of the chains, and worked on the transmit budget
(``runs/d2d_top_flat.rst``).

======= =============================================== ======= ======= ========
run     change                                          setup   hold    overflow
======= =============================================== ======= ======= ========
12      M7 every 1.8 um, M8 and M9 2.0 um every 6.0 um, +3.2    -7.7    100
        one delay buffer on each partition clock
13      M9 offset for three straps under every bump,    +3.9    +11.0   5
        partition clocks sized, eight chains
14      transmit wires left to the ECO                  +3.8    +6.7    5
15      transmit port buffers sized to BUFx4 (taken     +3.9    +9.9    5
        back)
16      on the partition of ``d2d_link_route_7``, its   +7.4    +7.2    111
        transmit buffers on its pins (taken back)
======= =============================================== ======= ======= ========

Setup and hold are the ECO's figures after routing, in ps, and overflow is in
tracks at the end of global routing. Run 13's whole sign-off gave +12.9 ps of
setup and +5.3 ps of hold, drop 1.79% and 1.74%, DRC and LVS clean and the
mutants passing, and failed only on ``levels`` and ``record``, because it ran
from a scratch configuration beside an older partition sign-off.

Global routing at 1.2 GHz
-------------------------

At 833 ps the top first stopped in placement. Timing-driven global placement
keeps the buffers of its own repair at this period, and one of them landed
on a channel wire (``channel_nets: u_link1/ftout_wd_beat[153] is not wired
straight to u_link0``, through ``rebuffer2190``). The channel wires are now
kept from repair before global placement as well as after it. With that, the
baseline ran to GDS with no router marker, but global routing ended with 111
tracks of overflow, and 97 after its own repairs.

Every overflowed edge lay in the hub between y = 15 and 37 um, in the two
6.8 um corridors between the inner partitions' walls and the write buffer
SRAMs, and along and over the tops of those SRAMs. The nets named there were
mostly the write buffer's read data (142 nets), the launch registers of the
inner partitions' buses with their scan links (88), and the wires from the
ingress register to the SRAMs' write data, with their hold buffers. Three
edges from the report, and the terminals of one read data net:

.. code-block:: text

   V 156.7500 29.6400 157.3200 30.2100 cap 10 use 12   (west corridor)
   V 165.3000 29.0700 165.8700 29.6400 cap 4 use 5     (over g_sram[0], near its top)
   H 160.7400 18.2400 161.3100 18.8100 cap 6 use 7     (M6 over g_sram[0]'s pin edge)
   _05060_ g_sram[1].u_sram.u_ram/rdata_out[23] -> g_launch[0].beat_q[87]/D, g_launch[1].beat_q[87]/D, rebuffer2653/A

Each read data bit of the four SRAMs goes to the launch registers at both
walls, so 256 wires cross every cut of the SRAM row. Their pins lay at the
bottom of the SRAMs, so the wires crossed over the row, where M6 is the only
horizontal layer and gives 6 tracks a gcell, or climbed 28 um past the
SRAMs' tops. There the vertical capacity was 3 to 5 tracks a gcell over the
SRAMs and about 22 in the corridors, because the M7 straps every 1.8 um took
two thirds of M7. The top routed only 2.9% of what was left of M7 (4,218 of
144,349 tracks), and the 1.8 um pitch serves the partitions' M6 pins alone.
In run 8 the top routes 33,771 of 200,225.

Two changes were tried together as run 8. ``pdn_hub.tcl`` takes two of every three M7 pairs out
of the hub after pdngen, with their vias, so the hub has a pair every 5.4 um
like its M5 and M6 straps, while the partitions, channels and margins keep
the pair every 1.8 um. The two middle write buffer SRAMs stand flipped (FS
and S), which puts their read data pins at the top of the row, where the
wires reach the open hub without crossing the SRAMs. Flipping the outer two
as well moved their pins into the top corners of the corridors and did
worse there.

======= ========================================== ============ ============== ==========
run     change                                     overflow,    setup, hold at wire (um)
                                                   end, after   global route
                                                   repairs      (ps)
======= ========================================== ============ ============== ==========
base    channel wires kept before placement        111, 97      +6.6, +6.0     204,088
1       four SRAMs flipped                         71, 86       +1.1, +10.1    196,979
2       M7 every 5.4 um on the whole die (trial)   21, 20       +1.7, +11.6    199,763
3       trial 2 with the SRAMs of run 1            5, 5         +2.0, +11.0    193,956
4       M7 every 5.4 um in the hub, SRAMs of run 1 19, 19       -2.2, +12.3    192,538
5       run 4, SRAM row 2.16 um lower              18, 17       -12.1, +10.8   192,720
6       run 4, middle channel 4 um                 48, 39       -1.4, +6.8     197,139
7       run 4, SRAM M5 grid every 1.44 um          23, 18       +7.0, +11.5    193,245
8       M7 of run 4, middle two SRAMs flipped      33, 10       +7.2, +1.5     197,219
9       run 4 without M7 pairs in the corridors    25, 21       +4.0, +10.9    194,816
======= ========================================== ============ ============== ==========

Setup and hold are in the flow's mode, at SS and FF, on global routing's
parasitics after its repairs. Runs 2 and 3 only measured what the M7 straps
cost, since they leave the partitions a pair every 5.4 um and would undo the
partitions' drop (``runs/d2d_top_drop.rst``). Cell area stayed at 32,050 to
32,140 um2 (85% of the die) in every run. Its ECO ended at
+9.2 ps of setup and +1.4 ps of hold in the flow's mode, detailed routing
left no marker, and sign-off gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 210 s
   PASS  slack        36 of 36 items passed, 211 s
   PASS  routing      6 of 6 items passed, 357 s
   figures: setup_slack_func_SS_ns=0.007765 hold_slack_func_FF_ns=0.003193 router_violations=0

Run 8 does not reach the specification's zero. The ten edges left all lie in
the gcell row under the tops of the outer SRAMs (y = 33.06 um), in the
corridors and just over the SRAMs, each one track over.

.. code-block:: text

   [INFO GRT-9038] Overflow: 33 tracks on 33 gcell edges, 0 edges short of tracks.
   [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.
   V 155.6100 33.0600 156.1800 33.6300 cap 27 use 28
   V 161.3100 33.0600 161.8800 33.6300 cap 7 use 8
   V 204.0600 33.0600 204.6300 33.6300 cap 26 use 27

Sign-off's ir check first failed to run (``there is no file
build/1.2/signoff/d2d_link/report.json``), because it reads the partition's
own sign-off report. After the partition's slack and electrical run, which
passed with +42.5 ps of setup and +9.7 ps of hold, it passed on run 8. The
worst points are now two write buffer SRAMs. With M7 every 1.8 um over the
hub the worst of them read 8.1 mV, and the worst point was ``u_link3`` at
11.3 mV (``runs/d2d_top_drop.rst``), so the thinner hub grid costs about
3 mV at the SRAMs and leaves 2.0 mV of the top's 13.2 mV share.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 446 s
           drop/VDD: 1.7802 % (at most 2.1), 11.2 mV at u_hub.u_write_buffer.g_sram[2].u_sram.u_ram (190.534, 19.08)
           drop/VSS: 1.6117 % (at most 2.1), 10.2 mV at u_hub.u_write_buffer.g_sram[1].u_sram.u_ram (174.172, 19.08)

Flat timing and the bus plan check, run on run 8 with both levels'
slack and electrical runs beside it, both failed. Flat setup is met (+5.1 ps
at SS), but hold misses by 1.1 ps at FF at the AHB-Lite slave's read data
registers, where the top's own sign-off finds no miss (its worst hold is
+3.2 ps), and two scan input bundles
exceed their 500 ps budget. The bus plan allows 28 repeaters on
``u_link0``'s return bus and found 30. Neither was run on the baseline, so
we do not know yet whether the changes caused them.

.. code-block:: text

   func SS: u_link1 scan_in* input: 502.4 ps outside the partition, budget 500 ps
   func SS: u_link2 scan_in* input: 526.2 ps outside the partition, budget 500 ps
   func FF: worst hold of the whole design -1.1 ps
   u_link0 return: 30 repeaters, plan at most 28

Between runs 4 to 9 the count moved by about 20 tracks with changes that
should not matter, so run 8 leaves no margin. The corridors also hold the
hold buffers of the inner buses. Run 8 has 2,932 hold buffers after global
routing (2,230 from the clock tree stage's repair, 705 from global
routing's). 956 of them stand in chains that end at an inverter, and 196 of
those 218 inverters drive a partition's bus pin. Taking those chains out of
the corridors is the next step, rather than moving the SRAMs again.

Release 2.0 does not take run 8. It did not reach zero overflow, its count
moves by 20 tracks between near runs, and it failed flat timing and the bus
plan check, which the layout without these changes passes at 833 ps
(``runs/grade_1.2_trial.rst`` and the release record). Release 2.0 keeps the
top's floorplan and grid of release 1.2, with the channel wires kept from
repair before global placement. Its global routing ends with 113 tracks of
overflow in the release run (92 on the partition of the earlier queue SRAM
grid, in a first build at 833 ps), which detailed routing clears. A
candidate run before the release read 7 tracks, but its top had been
synthesized on the timing views of an earlier partition: the top's
synthesis rule did not name the partition's Liberty view as an input, so
make did not redo it when the view changed (fixed after the release). That
figure is not a result of this design. The overflow stays open, with the read
data crossing of the write buffer row, the M7 straps over the hub and the
hold buffer chains in the corridors as the causes to answer.

Global-route overflow at 833 ps: the overflow trials
----------------------------------------------------

Trials B1 to B22 are scratch builds of commit ``527ddc9`` from the release
run's top netlist (or a new one, where the partition's views changed) through
the floorplan, placement, clock tree and global routing, at four threads:
about four minutes each, every build repeating exactly. The release top came
out at 113 tracks in the first route and 103 at the end of the stage again.
"First", "end" and "again" are as in the partition's trials
(``runs/d2d_link_route.rst``): the first route, the end of the stage after its
repairs, and a complete second global route of the repaired netlist (a trial
hook, not in the flow).

What fills the corridors. In the release top, 1,619 net crossings are named
on the overflowed edges: 835 of them are nets of the inner buses' launch
registers, 381 of the write buffer SRAMs' pins, 178 of hold buffers, 118 of
the partitions' pins. The top has 2,458 hold buffers, 1,508 of them in 783
chains into hub registers and 257 into the write buffer SRAMs' pins (198
of them into their write data).
Two chains read at sign-off (FF, with the release run's extraction):

.. code-block:: text

   fab_wd[248] -> in_beat[248]: capture clock 264.8 ps (a gated branch), the
     input's reference 227.4 ps; three hold buffers, slack +39.0 ps
   in_beat[236] -> g_sram[3] wdata_in[44]: SRAM clock 276.6 ps, launch 232.3 ps,
     50 ps of SRAM hold; two hold buffers, slack +35.6 ps

Both end far above the repair's margin of 10 ps: the clock tree stage's repair
added them at once against -49.5 ps of worst hold and left these ends at
+28.7 ps already. The registers behind the clock gates stand 31 to 37 ps
(``skid_slot``, ``in_beat``) behind the register that the port budgets count
from, and the SRAMs' clock
buffers, fed one level above the leaves, 45 ps behind the write data's launch.

====  ==================================================== ========= ======= ======= ================================
run   change                                               partition first   end     sign-off on the layout
====  ==================================================== ========= ======= ======= ================================
--    release 2.0 top                                      2.0       113     103     setup +12.7, hold +10.6 ps
B1    write buffer SRAMs' clock buffers fed two levels     2.0       82      81
      above the leaf instead of one
B2    every clock gate fed one level up the tree           2.0       9       18
B3    B1 and B2                                            2.0       3       8       setup -9.2 ps, ``ahb_hready``
                                                                                     into the slave through two
                                                                                     hold buffers; hold +4.3 ps
B4    release top, channel wires kept from the             A18       37      52
      floorplan's repair (see below)
B5    B3 and B4                                            A18       6       8
B6    B1 and B4                                            A18       87      75
B7    B5, routed again                                     A18       6       8       again 4; setup +2.4 ps, hold
                                                                                     -2.3 ps (``ahb_haddr[2]`` into
                                                                                     ``ahb_hrdata[5]``, FF)
B8    B1, B4, only the launch registers' gates moved       A18       84      80
B9    B4, only the launch registers' gates moved           A18       96      95
B10   B1, B4, only the write side's gates moved            A18       70      63      again 116
B11   B1, B4, only the queue, lookup and dispatch gates    A18       79      72      again 99
B13   B4, routed again                                     A35       137     120     again 131
B14   B7's changes                                         A35       100     90      again 100
B15   B4 on the release partition, M7 over the hub: two    2.0       3       3       setup +7.7, hold +10.0 ps,
      of every three pairs out (one every 5.4 um)                                    drop 1.92/1.89% (pass)
B16   B15, no hold padding in the tree stage's and global  2.0       0       0       setup +11.0, hold +8.6 ps
      routing's repairs (ends that meet the margin)                                  (pass)
B17   B4 on the release partition, every other M7 pair out 2.0       29      24
      of the hub
B18   B16's flow on A43 (release 2.1's candidate run)      A43       23      20      setup +20.4, hold +7.2 ps
                                                                                     (pass)
B19   B18, one M7 pair in four over the hub                A43       20      14
B20   B18, middle write buffer SRAMs flipped (S, FS)       A43       --      --      global routing stopped: 416
                                                                                     SRAM pins off their tracks
B21   release 2.1's top, 6 um between the SRAM pairs       2.1       12      9
      instead of 8 um
B22   release 2.1's top, 4 um between the SRAM pairs       2.1       15      13
====  ==================================================== ========= ======= ======= ================================

The partition column names the layout whose views the top read: release 2.0
or 2.1, or the partition trials A18 and A35 of ``runs/d2d_link_route.rst``,
which move the ``ftin_*`` pins 5.6 um lower (A43, release 2.1's partition,
keeps them). B12 was not run.

What they show: moving every clock gate one level up the tree took the first
route from 113 to 9 and 3 on the release partition, and to 6 on A18, but
the same changes on A35 read 100, and no subset of the gates explains it
(B8 to B11). The count follows the clock tree and the repairs that come
with it more than any one group of wires, and it spreads by up to a hundred
tracks between layouts that differ in the partition alone. The gate moves
also cost the AHB-Lite paths, which are the top's tightest: B3 missed setup
by 9.2 ps and B7 missed hold by 2.3 ps at sign-off, both on the slave's
inputs. None of the gate moves is taken.

The M7 straps are the cause that answers. Every pair of 0.544 um straps
1.8 um apart took 80% of M7 over the hub, where M7 is the only vertical layer
above the write buffer SRAMs' own M5 straps, and the top routed under 3% of
what M7 had left. The pairs serve the partitions' M6 pins; over the hub they
only join the hub's M6 straps to M8, and the hub's worst drop in release 2.0
was 8.75 mV (1.39%, at a write buffer SRAM), against 12.1 mV at the
partitions. With one pair in three left over the hub (``pdn_hub.tcl``)
the first route ended 3 tracks short (B15), and the top's worst drop stayed
at the partitions (1.92% and 1.89%). Every other pair out (B17) left 29. The
last three tracks sat on M6 at the west edge of the first write buffer SRAM,
among its write data pins, where the hold buffers of the write data stand:
global routing's repair had added about 690 hold buffers, most on ends that
already met the 10 ps margin (the layout tool pads such ends against
coupling, as its ECO is already told not to). With the tree stage's and
global routing's repairs kept to the ends under the margin, as the ECO's is,
global routing's repair added 46 and the stage ended with no overflow
(B16); sign-off's hold at FF was +8.6 ps and setup +11.0 ps.

Release 2.1 takes B16's flow with the partition of A43
(``runs/release_2.1.rst``). A43 keeps the pins of release 2.0, but its
timing views differ, so the top's netlist and its repairs differ too, and on
it the same flow ended global routing 20 tracks short (B18, the candidate run
before the release). Seven of the twenty are one track over on M6 at the
west edge of the first write buffer SRAM, where M6 is the only layer that
crosses the SRAM row: the nets there are the SRAMs' read data and the
repair's buffers on it, each bit of which goes to the launch registers of
both ``u_link1`` buses at the west wall. The rest lie in the corridors at
the SRAMs' tops. A fourth pair out of M7 (B19) left 14, and flipping the
middle SRAMs to face north (B20) put their pins off the tracks. The top's
overflow therefore stays open at 20 tracks in release 2.1, against 113 in
release 2.0; the read data's crossing of the SRAM row is the cause left to
answer.

B21 and B22 were built after the release run, on its partition and its top
netlist (commit ``cca8b1b``), and are not in release 2.1. A narrower channel
between the two SRAM pairs widens both corridors by 1 or 2 um: with 6 um it
ended global routing 9 tracks short, with 4 um 13, and the overflow moved
to M6 at the pins that face that channel. Neither was carried to the end of
the flow, so their timing and drop are not known.

A flow fault found on the way. With A18's views the floorplan's timing
repair put a buffer on the channel wire from ``u_link1/ftout_wd_beat[162]``
to ``u_link0/hub_wd_beat[162]``, and the check before global placement
(``channel_nets.tcl``) then stopped the build. The release run's repair had
touched no channel wire. The channel wires are now kept from repair from
the floorplan on as well as before global placement (``PRE_FLOORPLAN_TCL``).

After release 2.1: trials B23 to B51
------------------------------------

Trials B23 to B51 are scratch builds of commit ``2a82003`` (release 2.1's
top flow), from the floorplan through global routing at four threads as
above, on the views of three partition layouts: release 2.1's (A43 in
``runs/d2d_link_route.rst``), A49 (its clock tree without a non-default
rule) and A58 (A49 with global routing without slack weights, release 2.2's
partition). On a partition other than release 2.1's the top was synthesized
anew on that partition's views. Where a trial names a seed, the top's global
placement was given it (``-random_seed``, a trial setting, not in the flow).
The hooks that cut M6 and M7 straps were trial scripts, not in the flow.

Where the read data goes. Each bit of a write buffer SRAM's read data goes
to the launch registers of all four buses: ``g_launch[1]`` (``u_link1``'s
``hub_*`` bus) stands in the west corridor between the hub's wall and the
first SRAM at y = 13 to 25 um, ``g_launch[0]`` (``u_link0``'s bus through
``u_link1``'s stations, the ``ftin_*`` pins) in the same corridor at y = 40
to 55 um, and their twins for ``u_link2`` and ``u_link3`` in the east
corridor. The SRAMs' read pins lie at the bottom of their pin edges (y = 5.9
to 12 um) and the write data and mask pins above them; the corridors are
6.9 um wide. The route guides of B38 give the load: across the line
y = 33.5 um (0.3 um under the SRAMs' top edges) the west corridor carries
157 wires on M3, 101 on M5 and 50 on M7, which is its capacity on each
layer, while over the second and third SRAM M5 carries 8 and 1 and M7 47
and 12. Across the first SRAM (x = 165 um) M6, the only horizontal layer
over it, carries 33 to 42 wires in each 4 um of height, against 42 that the
reserve leaves. In the corridor the two launch sets' vertical branches and
the first SRAM's 128 write data and mask wires all cross the SRAM row's top;
over the SRAMs M6 is full with the read data bound for the walls.

=====  ====================================================  =========  ======================  =========================
run    change                                                partition  first, end              sign-off on the layout
=====  ====================================================  =========  ======================  =========================
--     release 2.1 top                                       2.1        23, 20                  setup +20.4, hold +7.2 ps
B23    M6 pairs 1 and 3 of the six across the SRAM row cut   2.1        16, 10
       over the row (0.3 um past its ends), with their vias
B24    pairs 1 to 4 cut                                      2.1        18, 15
B25    pairs 1 and 4 cut                                     2.1        8, 4
B26    B25, the M7 pairs left in the corridors taken out     2.1        11, 11
B27    B24, the M7 pairs left in the corridors taken out     2.1        13, 8
B28    B25, placement's routability target 0.9               2.1        17, 10
B29    B25, 6 um between the SRAM pairs                      2.1        10, 4
B30    pairs 1, 4 and 5 cut                                  2.1        15, 11
B31    B25, 4 um between the SRAM pairs                      2.1        17, 17
B32    B25, SRAM row 2.16 um higher                          2.1        23, 18
B33    B25, SRAM row 4.32 um higher                          2.1        24, 13
B34    SRAM row 2.16 um higher, no pair cut                  2.1        35, 22
B35    B25, SRAM row 2.16 um lower                           2.1        32, 24
B36    B25, the M7 pairs left over the SRAMs taken out       2.1        18, 12
B37    release 2.1 top flow                                  A49        22, 21
B38    pairs 1 and 4 cut                                     A49        10, 7                   setup +13.0, hold +8.5 ps
B39    B38, the M7 pairs left over the SRAMs taken out       A49        26, 16
B40    B38, the SRAMs' own M5 pairs every 1.44 um            A49        14, 6
B41    B38, the top's tree without a non-default rule        A49        15, 11
B42    B38, global routing without slack weights             A49        13, 12
B43    B37, global routing without slack weights             A49        25, 23
B44    B37 with placement seeds 2 and 3                      A49        19, 13; 27, 15
B45    B38 with placement seeds 2 and 3                      A49        26, 13; 23, 18
B46    plain channels 2.5 um instead of 4 (corridors         A49        16, 13
       1.5 um wider)
B47    B46 and 6 um between the SRAM pairs (corridors        A49        19, 13; 12, 11; 12, 10
       2.5 um wider), with seeds 2 and 3
B48    release 2.1 top flow, with seed 2                     A58        15, 11; 17, 7           first draw: setup +1.3,
                                                                                                hold +7.6 ps (pass)
B49    B47's floorplan, with seed 2                          A58        18, 10; 22, 20
B50    B49, pairs 1 and 4 cut, with seed 2                   A58        17, 14; 24, 24
B51    B49, pairs 1 to 4 cut, with seed 2                    A58        18, 13; 21, 17
=====  ====================================================  =========  ======================  =========================

Where a row gives several draws they are separated by semicolons, each as
its first route and the end of the stage. Rows "with seed 2" or "with seeds
2 and 3" give the flow's own placement first; B44 and B45 give the two seeds
alone (their own draws are B37 and B38). In every top trial the stage's
repairs left the count the same or lower.

What they show: the top's count spreads by up to 10 tracks at the first
route and 13 at the end of the stage between draws of the same flow on the
same partition (B44, B45, B47 to B51), and by as much between partitions.
Cutting M6 pairs over the SRAM row looked like the lever at first (B25 and
B38: 8 and 10 at the first route against 23 and 22), but with two more
draws each on A49 the flow without the cut read 22, 19 and 27 at the first
route (21, 13 and 15 at the end) and with it 10, 26 and 23 (7, 13 and 18):
no gain beyond the spread. Wider corridors (B46, B47) read 16, 19, 12 and 12
(13, 13, 11 and 10) on A49, but on A58 18 and 22 (10 and 20) against 15 and
17 (11 and 7) for the release floorplan. Moving the SRAM row (B32 to B35),
taking out more straps (B24, B26, B27, B36, B39, B40), the tree's rule and
global routing without slack weights (B41 to B43), which ended the
partition's overflow, gave no gain either. The corridors and the M6 over the
SRAM row run at their capacity by what the floorplan asks of them: every
read data bit reaches both walls, and each wall's corridor holds two sets of
256 launch registers beside an outer SRAM's pin edge.

Release 2.2 keeps release 2.1's top flow and floorplan on the partition of
A58 (B48, the flow's own placement, ``runs/release_2.2.rst``): 15 tracks at
the first route and 11 at the end of the stage, against 23 and 20 in release
2.1. Its setup slack at sign-off is +1.3 ps, on ``hresetn`` into the
AHB-Lite slave's ``waiting`` register through three hold buffers that the
tree stage's repair put on the input's shared branch, which also feeds
registers whose hold at FF is within 14 ps of its limit (release 2.1: +39.0
ps at ``waiting``); the slave's inputs were the top's tightest paths in
every release. The top's overflow stays open: it needs a floorplan in which
the corridors beside the walls carry less, for example launch registers of
one bus per corridor or read data that reaches each wall once; none was
built.
