d2d_link clock tree, routing and sign-off runs
==============================================

These runs took the placed partition through the clock tree, global and
detailed routing, the ECO stage, the GDS and the views, each time from the
same synthesized netlist (12,234 cells, 2,935 flops). Timing in the flow is
at SS for setup and FF for hold, with 5% OCV (10% on the SRAMs). The figures
at sign-off come from its own extraction at each corner.

Run 1: SRAM clock pins on the register tree
-------------------------------------------

The SRAM clock pins were taken off the clock before the tree was built and
hung on the nearest leaf afterwards. The leaf ``clknet_leaf_31_clk`` then
drove four SRAM clock pins of 25 fF each and six registers:

.. code-block:: text

   10  111.07  106.24   46.58  162.94 ^ clkbuf_leaf_31_clk/Y (BUFx8_ASAP7_75t_R)
                112.56   14.49  177.43 ^ wd_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)

The registers on that leaf were clocked about 55 ps after the rest, and hold
repair began at -103.7 ps and stopped at its limit of 3,410 buffers. Each
SRAM now gets a BUFx8 of its own, fed from above the leaf. Two levels up the
repair needed 1,657 buffers, and three levels up, from run 4 on, about 800.

Run 2: overflow at the SRAM pin edges
-------------------------------------

With the platform's reserve of 0.25 on every layer, global routing did not
converge:

.. code-block:: text

   [INFO GRT-9010] 570 gcell edges exceed the adjusted capacity by 588 tracks; all have free tracks.
   M6              106683         69772           65.40%             2 /  0 / 398
   [INFO GRT-9011] Tightest area (34.2, 43.3) (36.5, 45.6) um: 114% of what detailed routing can fill; 9.6% of the die is above 100%.

After the repairs of the stage it was 1,435 tracks. Two thirds of the first
figure was on M6 over the queue columns, the rest in the gcells that the SRAM
pin edges cut in half and under the replay SRAM's south-east corner. Every
edge over capacity still had free tracks, so the reserve went down above M2
for global routing alone. The HB delay cells were allowed for hold, which
cut the hold cells by about a third. Port buffering then took the smallest
delay cell for all 1,325 port buffers, so it is now told to use BUFx2.

The overflow fell to 22 tracks, one on each edge. It stayed between 4 and 36
tracks whatever we changed near it, so detailed routing was started with it.
That routing ended with no violation after eight passes in 40 s.

Run 3: the first whole sign-off
-------------------------------

.. code-block:: text

   FAIL  gatesim      0 of 22 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.1741 % (at most 0.4), 13.7 mV at u_read_queue.g_bank[0].u_ram.u_ram (64.66, 78.24)
   FAIL  rtl          4 of 6 items passed
           fail registers: 260 of 2935 registers' next states differ from the RTL: u_packer.beat_data[0], ...
   SIGNOFF FAIL d2d_link (not signed off): 24 passed; failed: gatesim, rtl, ir, record

Slack, clocks, electrical, routing, DRC and LVS passed, with 40.5 ps of setup
and 9.5 ps of hold slack. The ``rtl`` failures are the packer's beat
registers, its grant counter and the CRC and trailer bits behind them. The
flow's equivalence check proves the same netlist equal to the RTL from reset
(the equivalence target of ``tools/flow.mk`` on stage ``6_final``, exit 0), so they are listed under
``[[retimed]]``, and ``rtl`` passed in the next run. Every ``gatesim`` run
stops at the first edge after a start from all ones, on the hub's
``no_overrun`` assertion in ``d2d_hub_write_buffer.sv``, before reset has
acted.

The drop was worst at the queue SRAMs in column B (13.7 mV), then column A
(8.5 to 9.1 mV). The core's M5 straps, 5.4 um apart, leave one pair over an
8.36 um SRAM in column B and two in column A. The cells saw at most 3.75 mV,
in the top row, which lay 4.5 um beyond the last M6 pair.

Run 4: SRAM straps
------------------

The queue and replay SRAMs got M5 straps of their own every 1.08 um, the M6
pairs were centred on the core, and the SRAM clock buffers were fed from
three levels above the leaf. The drop fell to 3.1 mV (0.49%) at the queue
SRAMs and 3.06 mV at the SRAM clock buffer beside the replay SRAM. A pitch
of 0.72 um over every SRAM then failed global routing, because the replay
SRAM lost the M5 tracks that cross it:

.. code-block:: text

   [INFO GRT-9011] Tightest area (28.5, 45.6) (30.8, 47.9) um: 150% of what detailed routing can fill; 37.1% of the die is above 100%.
   [ERROR GRT-0116] Global routing finished with congestion.

With 0.72 um over the queue SRAMs and 2.16 um over the replay SRAM, the SRAMs
saw 2.32 mV (0.37%), and the worst cell 4.3 mV, a clock buffer in the rows
along the replay SRAM's east edge, 4.3 um from the nearest core strap. The
SRAM clock buffers now stand beside the driver of their leaf, and one more M5
pair runs in those rows.

Run 5: a second whole sign-off
------------------------------

The ECO stage found two slew violations and resized one cell. Its first
version compared each net's cells by name and place only, so the resized
cell's wires were left as they were. It now compares the masters too, and
the two nets were routed again with no violation. The whole sign-off then
failed on ``gatesim`` and ``ir`` alone, with 33.7 ps of setup slack and
5.6 ps of hold slack:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 625 s
           fail drop/VDD: 0.86349 % (at most 0.4), 5.44 mV at clkbuf_sram_3 (59.508, 15.93)
           fail drop/VSS: 0.59286 % (at most 0.4), 3.73 mV at clkbuf_sram_2 (57.402, 64.8)

The SRAMs now saw 2.32 mV on VDD and 2.42 mV on VSS. The worst cells were two
SRAM clock buffers each, which the placer had put side by side beside their
leaf's driver, at the end of the row in the channel between the columns.
Each drives 50 fF of SRAM pins and the wire to them at the full clock rate.
They now stand on the core M5 strap nearest their SRAM's clock pins.

Run 6: the final layout
-----------------------

With the SRAM clock buffers on the core straps, the drop passed on both
rails. The cells now see at most 1.73 mV and the SRAMs 2.42 mV, which leaves
0.1 mV of the share:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 402 s
   drop/VSS: 0.38413 % (at most 0.4), 2.42 mV at u_data_queue.g_bank[1].u_ram.u_ram (51.268, 50.16)
   figures: wire_length_um=1.8299e+05 power_mw=54.649 period_ns=0.909 setup_slack_ns=0.054301 hold_slack_ns=0.011211

That run took only the timing, power, drop and routing checks. The whole run that followed passed 26 checks:

.. code-block:: text

   FAIL  gatesim      22 of 23 items passed, 691 s
           fail pending/*: nothing fails under the pending row d2d_link:gatesim: remove the row
   SIGNOFF FAIL d2d_link (not signed off): 26 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The hub's RTL had changed in the meantime, and every gate-level run now
passed from the all-ones start too. The pending row was removed, and no whole
run has been made since.

Figures
-------

=============================== ======== ======== ======== ======== ======== ========
figure                          run 1    run 2    run 3    run 4    run 5    run 6
=============================== ======== ======== ======== ======== ======== ========
stage reached                   tree     global   sign-off sign-off sign-off sign-off
                                         route             (part)
hold buffers, tree step         3,410    1,657    1,188    848      765      607
global-route overflow, tracks            1,435    36       9        12       11
router violations                                 0        0        0        0
setup slack at sign-off, ps                       +40.5    +43.8    +33.7    +54.3
hold slack at sign-off, ps                        +9.5     +9.3     +5.6     +11.2
drop, SRAMs                                       2.17%    0.37%    0.38%    0.38%
drop, cells                                       0.60%    0.68%    0.86%    0.27%
=============================== ======== ======== ======== ======== ======== ========

Not checked in these runs: flat timing with the top, the scan shift through
the chains, and the hold margin that the top's flat timing takes from the
partition.

Global-route overflow
---------------------

The final layout (run 6) leaves global routing with 9 tracks of overflow on 7
edges (M3 6, M5 3), 11 after the stage's own repairs, and detailed routing
then finishes with no violation. Nearly all of it sits at the replay SRAM's
south-east corner. The congestion report names the nets on each edge:

.. code-block:: text

   capacity:18 usage:21  bbox = (33.63, 45.03) - (34.20, 45.60)   17 of 21 nets are replay data
   capacity:10 usage:12  bbox = (34.20, 45.03) - (34.77, 45.60)   12 of 12
   capacity:23 usage:24  bbox = (34.77, 45.03) - (35.34, 45.60)   18 of 24

The replay SRAM's 512 data pins stand on every M4 track of its east edge, and
all of their logic lies south of it, so every one of these wires turns south
past the SRAM's foot. Along the foot every M5 column from x 17 to 47 um and
every M3 column in the gap is full. The extra M5 pair at x 34.4 um, which
feeds the rows beside the foot for the drop, leaves that column 2 tracks of
M5. On M6 along the SRAM's east edge, feedthrough wires take 1 to 6 tracks a
0.57 um row against a capacity of 3 to 7, where the replay wires need M6 to
fan west over the SRAM.

Two rounds of runs from the floorplan to global routing were made, each
change judged there (overflow before and after the stage's repairs, setup and
hold in ps at global route):

=================================================== ============= ==============
change                                              overflow      setup / hold
=================================================== ============= ==============
none (run 6)                                        9 / 11        +11.8 / +10.4
transmit registers held in the south strip          312           -22.8 / +10.2
soft blockage at 32% in the gap above the foot      20            +19.4 / +11.9
extra M5 pair at 36.36 um instead of 34.44 um       10            +3.4 / +12.4
station registers fenced by the ftin pins, pair off 8,412         route failed
extra pair off, replay straps 1.38 um from the edge 6 / 6         +21.1 / +12.2
replay SRAM turned R180                             54 / 14       +17.1 / +11.3
station registers fenced under the gap              692 / 729     -124.8 / -2.5
channel beside the replay SRAM 0.86 um wider        9 / 10        +15.1 / +12.3
hard blockage at the corner, pair off               5 / 10        +13.5 / +10.4
=================================================== ============= ==============

Only taking the extra M5 pair away cut the overflow clearly (6 tracks), and
that layout routed with no violation, but its drop rose to 0.52% on VDD and
0.50% on VSS against the partition's share of 0.4%. Every other change stayed
within the run-to-run spread of about 4 tracks or made it worse. So the final
layout keeps run 6's floorplan and 11 tracks of overflow, which the detailed
router clears. A cure would keep the rows beside the foot fed without a strap
in the first columns of the gap (a strap that stops above the foot), or move
the ``ftin_*`` band away from the replay pins' heights, which is a pin change
of the frozen outline.

The replay SRAM's clock pin (y 92.16 um) lies just above the ends of the
straps (92.09 um), so the clock-buffer placement in ``post_cts.tcl`` finds no
strap for it and leaves the buffer at the pin, where legalization happens to
put it onto the extra M5 pair. It works on this layout, and is listed as a
weakness.

The 1.2 GHz grade: drop at the queue SRAMs
-------------------------------------------

At 833 ps the partition's first whole layout (grid of release 1.2, queue SRAM
straps 0.12 um wide every 0.72 um from an offset of 0.3 um) dropped 0.413% on
VSS and 0.395% on VDD, both at the middle queue SRAMs, against the share of
0.4%. The SRAMs draw more power in the analysis at the faster clock, and
their drop rose about in proportion to it (0.38% in release 1.2 at 909 ps). Sign-off's current
file shows where it flows: each queue SRAM's current enters its horizontal M4
VSS pins at the macro's centre line (x = 4.18 um from its west edge), runs
along M4 to the nearest VSS straps (0.28 um west, 0.44 um east; VDD had one
0.09 um away), up through V4, along M5 for up to 2.7 um and through V5 into
the M6 pins, where the analysis holds the supply. Of the 12.4 mA that the
VSS straps over one SRAM carry, the two beside the centre line take 39%.

Each change below is one layout from synthesis to GDS at 833 ps and one
sign-off run of slack, routing, power and ir on it, in a scratch build (the
worst drop over both rails, the place it names, the queue SRAMs' own worst
where it was read, and global-route overflow in tracks). "Straddling" means
that a VSS and a VDD strap stand 0.096 um (0.144 um for 0.216 um straps) on
either side of the SRAM's centre line. Straps are 0.12 um wide with two-cut
VIA45 arrays unless the row says otherwise:

=============================================== ======== ============================ ===== ========
grid change                                     drop     worst at                     SRAMs overflow
=============================================== ======== ============================ ===== ========
none (pairs every 0.72 um from 0.3 um)          0.413%   middle queue SRAM (VSS)      0.413 15
core M6 straps 0.416 um wide                    0.429%   south queue SRAM (VSS)       0.429 16
pairs every 0.54 um from 0.3 um                 0.420%   SRAM clock buffer, top row   --    33
pairs every 0.72 um, straddling                 0.427%   clock buffer in the channel  0.394 15
pairs every 0.54 um, straddling                 0.412%   root clock buffer (VDD)      0.342 31
pairs every 0.48 um, straddling (taken)         0.396%   SRAM clock buffer, top row   0.322 102
the same, five pairs only (a 2.2 um band)       0.422%   middle queue SRAM (VDD)      0.422 21
0.216 um, bar vias, every 0.72 um, straddling   0.381%   clock buffer, top row        --    31
0.216 um, bar vias, every 1.08 um, straddling   0.389%   top row                      --    18
0.216 um, bar vias, every 1.44 um, straddling   0.389%   SRAM clock buffer, top row   0.284 14
the same with two more core M5 pairs beside     0.421%   root clock buffer (VDD)      --    12
the queue SRAM columns
0.216 um, two-cut VIA45 arrays, every 1.44 um   0.469%   middle queue SRAM (VDD)      0.469 12
=============================================== ======== ============================ ===== ========

The drop follows the V4 cuts near the centre line: bar vias (two cuts of
0.216 x 0.024 um at each crossing) took the SRAMs from 0.41% to 0.28%, and
the same straps with two small cuts at each crossing rose to 0.47%. The bar
vias' M4 pads, however, are the pin's full 0.096 um height. In the top's
GDS, where the queue SRAMs are empty cells, those pads stand alone, and
their 96 nm vertical edges broke M4.W.3 (an even multiple of M4's minimum
width) 666 times in the top's sign-off; the partition's own sign-off checks
a sample of 36 windows and had none there. pdngen gave the full pad to the
three-cut array of small cuts on a 0.216 um strap too, so only
two-cut arrays (24 nm pads, as in every release so far) were kept, and the
taken grid gets its cuts from more straps: a straddling pair every 0.48 um,
1.5 times the crossings of the old grid. The queue SRAMs now drop 0.32%. The
straps cover 65% of M5 over the SRAMs (43% before), and global routing ends
with 102 tracks of overflow against 15, which the detailed router clears;
this cost is listed with the overflow.

The worst cells are in the strip between the core strap at x 44.2 um and
the west edge of the first queue SRAM column (47.1 um), where ``post_cts.tcl``
puts the clock buffers of three queue SRAMs and placement often the root
clock buffer: 0.378% to 0.421% over these runs, 0.396% on VSS in the taken
grid. Its margin of 0.004 points depends on placement, as the rows with the
channel and root buffers show, and is listed as a weakness. Two more core M5
pairs beside the columns did not remove it: placement moved the root clock
buffer onto the new strap's rows, where it dropped 0.421% on VDD.

Global-route overflow at 833 ps: the overflow trials
----------------------------------------------------

The release 2.0 layout leaves global routing with 102 tracks of overflow in
its first route and 88 at the end of the stage, after its own repairs. The
trials below (A1 to A47) are scratch builds of commit ``527ddc9`` with one
change or a few at a time, from the release run's synthesized netlist through
the floorplan, placement, clock tree and global routing, at four threads.
Each took about four minutes; every build repeats exactly at the same thread
count, and the release layout came out at 102 and 88 again. "First" is the
first route of the stage, "end" the overflow left after the stage's repairs,
"again" a complete second global route of the repaired netlist (a trial
hook, not in the flow), all in tracks; numbers without a row were not
run. Drop, setup and hold are from
sign-off's ir and slack checks on the trial's finished layout, where one was
built.

Where the overflow lies. In the release layout 69 of the 102 tracks sit in
the gcell row at y = 45 um between x = 33.6 and 47 um, at the foot of the
replay SRAM (``foot``), 25 in the east strip beside the hub pins (``east``)
and 8 in the channel between the queue SRAM columns. The nets named on the
foot's edges are replay SRAM data (98 of 208), unnamed buffers and gates
(49), transmit (31) and packer (20) nets: the replay SRAM's 512 data pins
stand on its east edge between y = 45.5 and 92.3 um and their logic lies
south of it. ``ftin_*`` wires cross the same row: they enter the east edge
between y = 44.4 and 72 um and their station registers stand at the west
edge between y = 10 and 45 um, beside the ``ftout_*`` pins. The release
grid's queue SRAM straps cover 65% of M5 over the columns, so little of this
traffic can cross over the SRAMs.

=== ================================================================== ======== ====== ==========================
run change (each row on the release layout unless it names a run)      first    end    sign-off on the layout
=== ================================================================== ======== ====== ==========================
--  release 2.0 layout                                                 102      88     drop 0.33/0.396%
A1  queue SRAM columns 1 um further east (east strip 3.5 um)           72       65
A2  ``ftin_*`` band at the top of the east edge (y 64 to 92 um)        105      102
A3  placement density 0.60 (the placer raised it to its uniform        102      88
    minimum of 0.71, so nothing changed)
A4  east strip 2.5 um                                                  55       48
A5  east strip 3.5 um, channel 4.5 um                                  79       84
A6  ``hub_*`` band top at 30 um, ``ftin_*`` band right above it        failed   --     global routing stopped
A7  A6 with east strip 3.5 um                                          failed   --     global routing stopped
A8  nine pins every 0.576 um, both bands below 46 um, strip 3.5 um     failed   --     global routing stopped
A9  east strip 1.5 um                                                  43       43
A10 east strip 2.0 um                                                  60       56
A11 east strip 2.5 um, ``ftin_*`` band 5.6 um lower (38.6 to 66.4 um)  57       20
A12 A11 with east strip 1.5 um                                         62       29
A13 A12 with the ``hub_*`` band top at 35 um                           79       28
A14 A11 with east strip 1.0 um                                         failed   --     global routing stopped
A15 A11, replay SRAM straps every 4.32 um                              26       22
A16 A11, replay SRAM straps every 3.24 um                              39       24
A17 A11, core M5 pairs from an offset of 1.5 um, extra pair dropped    47       25
A18 A15, extra M5 pair beside the replay SRAM only above y = 48 um     29       11     setup +30.9, hold +12.4 ps,
                                                                                       drop 0.36/0.388% (pass)
A19 A15, extra pair only above y = 52 um                               24       17
A20 A18, queue SRAM pairs every 0.54 um                                77       50
A22 A18, replay SRAM straps every 6.48 um                              25       19
A23 A22, no rows and no M5 straps in a band at the replay SRAM's foot  45       11
    (y 44.3 to 46.7 um, x 34.2 to 48.9 um)
A24 A23 with the band from 43.6 to 47.5 um                             40       5      drop 0.486% at the replay
                                                                                       SRAM (fail)
A25 A24, east strip 3.0 um                                             89       25
A26 A24, band up to 48.1 um                                            62       13
A27 A24 with the replay SRAM straps every 4.32 um                      50       16
A28 A24, 200 congestion passes instead of 50                           40       5
A29 A27, queue SRAM pairs every 0.48 um only in a 2.2 um band at the   6        36     drop 0.61% at a clock leaf
    centre line and every 0.96 um elsewhere                                            buffer at x = 48.2 um (fail)
A31 A18 with the queue SRAM grid of A29                                10       25
A32 A29, routed again after the repairs                                6        36     again 36
A33 A32, hold margin 4 ps in this stage's repair                       6        41     again 34
A34 A32, this stage's repair pads no hold end that meets the margin    6        47     again 39
    (hold buffers 580 to 90)
A35 A34, a core M5 pair at x = 47.9 um beside the west queue column    2        2      again 1; setup +35.6,
                                                                                       hold +7.7 ps, drop VSS
                                                                                       0.403% at a queue SRAM
                                                                                       clock buffer (fail)
A36 A35, east strip 2.0 um                                             1        9      again 4
A37 A35, east strip 3.0 um                                             8        10     again 7
A38 A35, the east strip's pair at its east side, the pair under the    2        2      again 2
    column's edge removed
A39 A35, a second core pair in the channel at x = 61.9 um              3        70
A40 A35, a second core pair in the channel at x = 58.4 um              1        9
A41 A35 with the ``ftin_*`` band where release 2.0 has it              4        4
A42 A41 with the channel pair of A40                                   2        2      again 2
A43 A42 without the trial hooks (padding as released, no second        2        2      setup +4.7, hold +9.7 ps,
    route): the layout of release 2.1                                                  drop 0.36/0.35% (pass)
A44 A43, band from 43.0 to 48.1 um                                     3        2
A45 A43, extra pair only above y = 52 um                               5        5
A46 A44 and A45                                                        3        5
A47 A43, no hold padding in the tree stage's and this stage's repair   3        2
=== ================================================================== ======== ====== ==========================

What they show:

* The foot is a cut that the wires must cross. Moving the queue SRAM
  columns east widens it (A1, A4, A9), but below 2.5 um the east strip
  overflows instead (A6 to A8, A14), and trials that differ by 0.5 um of
  strip or by a strap moved elsewhere spread by 10 to 40 tracks, so single
  trials prove little. Only changes that took 20 tracks or more stand above
  that spread: the wider foot, the lower ``ftin_*`` band (A11: 20 at the
  end), the sparser replay SRAM straps (A15) and the band at the foot
  without rows or straps (A23, A24).
* With the band, the foot's gcells reach their full capacity of 24 tracks
  and are still one track over in most trials (A27): the traffic itself is
  what fills them, not the straps.
* The queue SRAM grid is the larger lever: with pairs every 0.48 um only
  around the centre line the first route fell to 6 (A29) and, with a core
  pair beside the west column (A35), to 2 at the first route and at the end.
* Every layout of this kind moves the drop. Replay SRAM straps every 6.48 um
  read 0.486% at that SRAM (A24) and every 4.32 um 0.36% (A18); with the
  columns further east a clock leaf buffer in the widened strip read 0.61%
  (A29) until the pair beside the column came (A35), and A35 still misses the
  partition's 0.4% share on VSS by 0.003 points, at a queue SRAM clock
  buffer in the channel between the columns.
* The repairs at the end of the stage add overflow of their own: in A29 to
  A34 the first route had 6 tracks and the end of the stage 36 to 47. The
  repair's hold padding of ends that already meet the margin (580 buffers
  for 91 ends in A29) is not the cause: without it (A34) 90 buffers were
  added and the end still had 47. The setup repair there resized about
  1,100 cells, most on paths that met, and the new overflow lay in the east
  strip and over the east column at the heights of the ``ftin_*`` pins.

* A41 shows that the ``ftin_*`` band need not move: with the rest of A35
  the first route ended 4 tracks short, so the pins, the top's walls and its
  bus plan stay as in release 2.0. A second pair in the channel took the
  queue SRAMs' clock buffer there off its 0.403% (A42, A43).

Release 2.1 takes A43 (``runs/release_2.1.rst``): the east strip at 2.5 um,
the band at the replay SRAM's foot without rows and M5 straps
(``foot_band.tcl``, ``tapcell.tcl``, ``post_pdn.tcl``), the extra pair
beside the replay SRAM only above y = 48 um (``pre_pdn.tcl``), replay SRAM
straps every 4.32 um, the queue SRAM grid of A29, and core pairs at
x = 47.9 and 58.4 um. Its trial ended global routing 2 tracks short, at the
first route and after the repairs, one track over on each of two gcell
edges, against 102 and 88 in release 2.0; detailed routing cleared them. The
drop is 0.36% on VDD and 0.35% on VSS (0.33% and 0.396% in release 2.0),
hold rose to +9.7 ps, and setup fell to +4.7 ps, on a receive input. The last two tracks
are open: A44 to A47, each with a reason of its own (a taller band, the
extra pair starting higher, no hold padding), ended 2 to 5 tracks short,
which is the spread of these trials, and the band's gcells at the foot run at
their full 24 tracks in all of them.

The last two tracks: trials A48 to A59
--------------------------------------

Trials A48 to A59 are scratch builds of commit ``2a82003`` (release 2.1's
flow, trial A43) from release 2.1's synthesized netlist, through the
floorplan, placement, clock tree and global routing at four threads, as
above. Where a trial names a seed, global placement was given that seed
(``-random_seed``, a trial setting, not in the flow); the others use the
flow's. Sign-off figures are from sign-off's slack, routing, power and ir
checks on the trial's finished layout, where one was built.

What crosses the foot. In A43's layout the two gcell edges one track over
lay in the band at the replay SRAM's foot and at the south end of the east
strip. Among the nets named on the foot's edge were the root nets of two
of the queue SRAMs' gated clocks (``clknet_0__03583_``,
``clknet_0__03587_``): their root buffers stand at x = 46.5 and 47.7 um,
y = 30.2 and 32.9 um, and their leaf buffers line the west queue column
from y = 4.6 to 68 um, so both trunks run north through the band. The tree
builder gives the upper half of its levels a non-default rule with double
spacing (30 nets here), so each trunk takes the room of two wires in gcells
that global routing fills to their last track. The other nets there are the
data queue's head registers (``head0``, ``head1``, placed at y = 69 to 75 um
beside the queue SRAMs' read pins) and their select and merge logic at y = 27
to 41 um, replay SRAM data and transmit logic, as before. At the east strip
the nets are ``hub_wd_beat`` inputs whose registers the placer put below the
lowest pins of the ``hub_*`` band (y = 7 to 10 um), since the 2.2 um strip
holds one register a row.

=== ================================================================== ======== ====== ==========================
run change (each row on A43, release 2.1's layout, unless named)       first    end    sign-off on the layout
=== ================================================================== ======== ====== ==========================
--  A43, release 2.1's layout                                          2        2      setup +4.7, hold +9.7 ps,
                                                                                       drop 0.36/0.35% (pass)
A48 tree's non-default rule on its root nets only                      3        3
A49 no non-default rule on the tree                                    1        0      setup +7.0, hold +9.6 ps,
                                                                                       drop 0.36/0.35% (pass)
A50 ``hub_*`` band one pin row (0.576 um) higher                       5        2
A51 A49, placement's routability target 0.9 instead of 1.0             6        4
A52 A49, routability target 0.8                                        8        6
A53 A49, band from 43.0 to 48.1 um                                     3        2
A54 A49, ``hub_*`` band one pin row higher                             3        2
A55 A43 with placement seeds 2 and 3                                   1; 2     2; 9
A56 A49 with placement seed 2                                          1        5
A57 A43, global routing without slack weights                          2        2
A58 A49, global routing without slack weights                          0        0      setup +12.6, hold +9.0 ps,
                                                                                       drop 0.36/0.35% (pass)
A59 A58 with placement seed 2                                          5        3
=== ================================================================== ======== ====== ==========================

"Without slack weights" is ``-critical_nets_percentage 0``: global routing
then routes every net by congestion alone. With the weights, nets with
little slack keep their direct routes, and the foot's last track over its
capacity stayed where it was in the rounds that remove overflow.

What they show:

* The counts spread by up to 7 tracks between layouts that differ in a seed
  alone (A55, A56, A59), most of it from the stage's repairs: the first
  route read 1 to 5 and the end of the stage 2 to 9. That is as large as any
  change's effect here, so no single trial proves a cause at this level; the
  foot's band runs at its full 24 tracks a gcell in all of them.
* The tree's rule is the one change with a mechanism seen in the routes:
  the two trunks crossing the foot took four tracks where two suffice.
  Without it the first route read 1 in both draws (A49, A56) against 2, 1
  and 2 for A43's flow (A43, A55); at the end of the stage A49 read none and
  A56 5. Sign-off's setup and hold on A49 were within 2.3 ps of A43's.
* A lower routability target spread the cells further and routed worse
  (A51, A52); moving the ``hub_*`` band (A50, A54) or a taller band (A53)
  gave 3 to 5 at the first route and 2 at the end.
* A58, the tree without its rule and global routing without slack weights,
  ended global routing with no overflow at the first route and after each
  of the stage's repairs, and its sign-off setup rose to +12.6 ps (the
  repairs after global routing and the ECO time every path, as before). The
  same flow with another placement seed (A59) ended 5 tracks short at the
  first route and 3 at the end, so the zero has no margin: it holds for this
  netlist and flow, which repeat exactly, and a change to the netlist may
  bring a few tracks back.

Release 2.2 takes A58 (``runs/release_2.2.rst``): the partition's layout of
release 2.1 with the clock tree's non-default rule off and global routing
without slack weights.

Release 2.4: the spare groups
-----------------------------

Release 2.4 adds the spare groups of the flow notes (section "Spare cells")
after global placement. Each trial below ran release 2.3's netlist from the
floorplan to global routing, on four threads, and the counts are the
tracks over the router's capacity at the first route, after the design
repair, after the timing repair and at the end of the stage. Every edge that
overflowed still had free tracks. Sign-off is ``--only slack,routing,power,ir``
on the trial's routed layout.

=== =================================================================== ============ ===========================
run change (each on the one before unless named)                        overflow     sign-off
=== =================================================================== ============ ===========================
--  release 2.3, no spares                                              0, 0, 0, 0   setup +12.6, hold +9.0 ps
A60 16 groups, each placed cell within 15 um, no keep-out but the band  7, 7, 2, 2   setup +8.6, hold +10.5 ps
A61 every um of rows 20 um and longer covered too, 2 um around SRAM     2, 2, 2, 2
    pins and 3 um along the east edge soft, band and 2 um kept clear,
    at least 20 groups
A62 6 um kept clear above and below the band                            2, 1, 1, 1
A63 A62, 5 um along the east edge                                       2, 0, 0, 0
A64 A62, M3 and M5 reserves 0.10                                        2, 2, 2, 2
A65 A62, M3 and M5 reserves 0.08                                        0, 0, 0, 0   setup +1.1, hold +11.3 ps
A66 A65 with placement seed 1                                           0, 0, 0, 0
A67 A65 with placement seed 2                                           0, 0, 1, 1
A68 A65, every um of rows 10 um and longer covered                      0, 0, 0, 0   setup +49.0, hold +9.1 ps
=== =================================================================== ============ ===========================

A60 placed groups next to the east pins and the SRAMs' pin edges and left
cells that repair added later up to 29 um from a group. The overflow of A60
to A64 sat at a different place in each run, one track an edge: at the east
pins (x = 71 to 74 um), at the queue SRAMs' west pins (x = 48 to 50 um), in
the band's rows at the replay SRAM's foot and once beside the replay SRAM's
east pins. Only the first of these had a group within 3 um. The groups
perturb the placement and the tree, with a spare flop as a sink in each, and
these edges were at their capacity without them (the router put the
tightest area at 139 to 140% of what detailed routing can fill in release
2.3 and in every trial). Moving groups further from them (A62, A63) did not
remove it, and the overflowing edges were on M3 and M5, so the router's
reserve on the two vertical layers went from 0.12 to 0.10 (A64, which
changed few edges' capacity after rounding) and to 0.08 (A65). At 0.08 the
partition's default placement and seed 1 ended with no overflow; seed 2 kept
one track after the timing repair, so the zero still has little margin.

A65's sign-off setup fell to +1.1 ps on ``rx_phy_up`` into ``phy_up``, an
input with four hold cells at SS whose register was clocked 19 ps before
the mean arrival. A68 covers the column beside the replay SRAM (rows of
14.4 um) whole, where A65 left a repair buffer 19.98 um from a group, and
with it the tree and the repairs ended at +49.0 ps setup
(``u_packer.next_beat[0]`` into ``u_packer.window_open``) and +9.1 ps hold
(``u_read_queue.held[0]`` into a scan input of ``head0[57]``, FF). Its
farthest cell from a group, in rows that hold one, is 16.1 um, and 2,061
cells in the 3.9 um strip between the queue columns and the 2.2 um strip
east of them are in rows too short for a group (up to 38.2 um away).

Release 2.4 takes A68's flow.
