Release 2.1
===========

Release 2.1 is commit ``97ebcf5``. It is release 2.0's design at the 1.2 GHz
grade (clk at 833 ps) with the same RTL, testbench, cycle behaviour, outline,
pins and port budgets; what changed is the layout of both levels, so that
global routing leaves far less to the detailed router:

* the partition: the queue SRAM columns stand 2 um further east (an east
  strip of 2.5 um), a band at the replay SRAM's foot has no rows and no M5
  straps, the extra M5 pair beside the replay SRAM starts above that foot,
  the replay SRAM's straps stand 4.32 um apart, the queue SRAMs carry pairs
  every 0.48 um only around their centre line and every 0.96 um outside it,
  and two more core pairs stand beside the west queue column and in the
  channel between the columns (``runs/d2d_link_route.rst``, "the overflow
  trials");
* the top: two of every three M7 pairs are taken out over the hub, and the
  repairs after the tree and at global routing keep to the hold ends under
  the margin, as the ECO's already did (``runs/d2d_top_route.rst``, "the
  overflow trials");
* the top keeps its channel wires from repair from the floorplan on (a
  rebuild of release 2.0's top with this change alone gave the same DEF and
  netlist).

The sign-off record's partition rows were renewed by ``signoff --record`` in
a candidate run of this layout before the release commit (its wire length had
moved 2.9%); the top's rows stay those of release 2.0, because the
candidate's top power was read without the partitions' own runs, and the
release run passed the record check against them.

The release run was one ``make signoff THREADS=4`` in a fresh clone of that
commit with an empty ``build/``. It rebuilt both levels from the RTL to GDS at
833 ps, ran the sign-off command on each, then the project's own checks and
``make timing-1.1``. It took 73 minutes on 15 cores, beside a CI
run of the same commit (``.ci/run`` with an empty HOME, passed in 18 minutes).

Sign-off at 833 ps
------------------

.. code-block:: text

   SIGNOFF PASS d2d_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS d2d_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================== ================ ================
figure                          ``d2d_link``     ``d2d_top``
=============================== ================ ================
setup slack, worst mode/corner  +4.7 ps          +20.4 ps
hold slack, worst               +9.7 ps          +7.2 ps
static drop, VDD and VSS        0.36%, 0.35%     1.92%, 1.89%
power on the workload           58.5 mW          277.4 mW (the
                                                 partitions at 58.5
                                                 each)
cells from synthesis            11,883           15,076
registers                       2,935            3,557
cells placed                    17,016           21,822
cell area                       2,447.1 um2      2,935.1 um2
wire length                     182,804 um       158,976 um
global-route overflow, first    2 tracks         23 tracks
route and end of the stage      2 tracks         20 tracks
clock skew, port skew           48.1, 30.8 ps    11.9, 6.7 ps
mean clock arrival at SS        279.8 ps         450.6 ps
mutants caught, main draw       30 of 30         29 of 30
mutants caught, control draw    20 of 20         20 of 20
router violations, DRC, LVS     0, clean, clean  0, clean, clean
die area                        6,901 um2        37,715 um2
=============================== ================ ================

The top's main draw left #5, which ``tb/README.rst`` shows to be equivalent
under the specified reset. In the partition's control draw sign-off set one
mutant aside (20 of 20 of the others caught), as in release 2.0.

The 1.1 GHz grade on the same databases
---------------------------------------

``make timing-1.1`` ran the sign-off command with ``--only timing`` on both
levels at 909 ps with the 1.1 GHz grade's port budgets (receive 520 ps, bus
ports 460 ps), each in a folder of its own. It covers slack in every mode and
corner, clocks, electrical limits, the SDC against the specification,
constraints and exceptions, parasitics and corners; the other checks (drop,
power, DRC, LVS, bench, equivalence) are those of the 833 ps run, which is
the harder case for drop and power. Worst setup at 909 ps: +50.7 ps in the
partition and +96.4 ps at the top; worst hold +9.7 and +7.2 ps.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 112 s
   PASS  electrical   13 of 13 items passed, 112 s
   PASS  slack        36 of 36 items passed, 113 s
   PASS  corners      11 of 11 items passed, 113 s
   PASS  exceptions   3 of 3 items passed, 448 s
   PASS  clocks       10 of 10 items passed, 448 s
   PASS  constrained  19 of 19 items passed, 448 s
   PASS  sdc          20 of 20 items passed, 450 s
   SIGNOFF PARTIAL d2d_link (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

   PASS  parasitics   3 of 3 items passed, 109 s
   PASS  electrical   13 of 13 items passed, 109 s
   PASS  slack        36 of 36 items passed, 110 s
   PASS  corners      11 of 11 items passed, 110 s
   PASS  exceptions   3 of 3 items passed, 442 s
   PASS  clocks       10 of 10 items passed, 443 s
   PASS  constrained  19 of 19 items passed, 443 s
   PASS  sdc          20 of 20 items passed, 446 s
   SIGNOFF PARTIAL d2d_top (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

Project checks
--------------

.. code-block:: text

   scan shift: PASS
   scan shift: PASS
   reset run: 52 cycles checked, 0 unknown outputs seen
   reset run: PASS
   reset run: 52 cycles checked, 0 unknown outputs seen
   reset run: PASS
   utilization: 2112 um2 of standard cells over 6722 - 2961 um2 = 56.1% (target 56%)
   utilization: PASS
   channels: u_link0 to u_link1: 4.032 um, plain channel
   channels: u_link1 to u_link2: 55.992 um, hub region
   channels: u_link2 to u_link3: 3.984 um, plain channel
   channels: PASS
   slvt: d2d_link: 759 of 17016 cells = 4.5% (at most 32%)
   slvt: PASS
   slvt: d2d_top: 0 of 21826 cells = 0.0% (at most 32%)
   slvt: PASS
   ir: d2d_link 0.36% + d2d_top 1.92% = 2.27% (at most 2.5%, estimate)
   ir: PASS
   cells: 21826 in d2d_top + 4 x 17016 in d2d_link = 89890 (88% of the estimate of 102,000, not judged)
   cells: reported, not judged
   flat timing: PASS
   bus plan: PASS
   d2d_link: views PASS
   d2d_top: views PASS
   request latency: inner links 9 cycles, outer links 10 cycles (limit 11)
   NAK to first replayed beat: 5 cycles (limit 5)
   latency-netlist: PASS
   map-latency: PASS

=================== ======== ==================================================
check               result   figures
=================== ======== ==================================================
scan shift          pass     eight top chains through 15,297 flops, four
                             partition chains through 2,935
four-state reset    pass     RTL and both netlists
utilization         pass     56.1%
channels            pass     4.032 and 3.984 um
SLVT                pass     4.5% in the partition, 0% at the top
drop sum            pass     2.27% (worst rail of each level)
cells               reported 89,890 placed, 88% of the estimate
flat timing         pass     setup +21.5 ps, hold +7.2 ps; tightest bundle
                             the scan inputs, 487.2 ps against 500
bus plan            pass     338 of 338 outer wires through one station
hand-off views      pass     every port of both levels, worst 1.1 ps off
netlist latency     pass     9 and 10 cycles, NAK 5 cycles
map latency         pass     the map latency bench on the RTL
=================== ======== ==================================================


Release 2.0 against release 2.1
-------------------------------

Release 2.0 from ``runs/release_2.0.rst``, release 2.1 from this run, both at
833 ps. Slack is sign-off's, at SS for setup and FF for hold; pairs of
figures are partition and top.

=============================== ========================== ==========================
figure                          release 2.0                release 2.1
=============================== ========================== ==========================
global-route overflow, first    102 and 113 tracks         2 and 23 tracks
route
global-route overflow, end of   88 and 103 tracks          2 and 20 tracks
the stage
partition setup, worst path     +15.4 ps, packer beat      +4.7 ps, ``rx_nak_seq[0]``
                                register to the replay     input to its register
                                SRAM's write data
partition hold, worst path      +2.3 ps, ``hub_wd_beat``   +9.7 ps, a packer scan
                                input to its register      path into the transmit
                                                           register
top setup, worst path           +12.7 ps, ``ahb_haddr``    +20.4 ps, ``ahb_htrans[1]``
                                to the slave's read data   to the slave's read data
top hold, worst path            +10.6 ps, a scan path in   +7.2 ps, a scan path from
                                the hub's ingress          the dispatch into the queue
flat setup / hold               +14.5 / +7.2 ps            +21.5 / +7.2 ps
partition Vt shares (SLVT, LVT) 9.8%, 19.8%                4.5%, 17.6%
top Vt shares (SLVT, LVT)       0%, 25.4%                  0%, 28.5%
cells placed                    17,155 and 22,194          17,016 and 21,822
cell area                       2,438.9 and 2,968.5 um2    2,447.1 and 2,935.1 um2
wire length                     188,325 and 161,333 um     182,804 and 158,976 um
power on the workload           58.7 and 278.3 mW          58.5 and 277.4 mW
drop, partition VDD / VSS       0.33% / 0.40%              0.36% / 0.35%
drop, top VDD / VSS             1.93% / 1.87%              1.92% / 1.89%
clock insertion (mean at SS)    297.9 and 448.2 ps         279.8 and 450.6 ps
clock skew                      29.2 and 21.4 ps           48.1 and 11.9 ps
=============================== ========================== ==========================

The partition's worst setup moved from an internal path to a receive input
and is thinner (+4.7 ps); its hold and its drop on VSS have more room than in
release 2.0. The top's worst setup is still an AHB-Lite input, now with
20.4 ps to spare. The port budgets are those of release 2.0.

What stays open: global routing still ends 2 tracks short in the partition
and 20 at the top, which the detailed router clears. In the partition the
two are single tracks in the band at the replay SRAM's foot and at the east
strip's south end; at the top, seven of the twenty lie on M6 over the first
write buffer SRAM's pin edge, where each SRAM's read data crosses the SRAM
row to the launch registers at both walls, and the rest in the corridors at
the SRAMs' tops (``runs/d2d_top_route.rst``). On release 2.0's partition the
same top flow ended with none; the top's figure moves with the partition's
timing views, through synthesis and the repairs.

Not checked in this run: the protocol models (``make model``), which run
outside CI and sign-off.
