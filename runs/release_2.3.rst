Release 2.3
===========

Release 2.3 is commit ``d91534d``. It is release 2.2's design at the 1.2 GHz
grade (clk at 833 ps) with the same RTL, testbench, cycle behaviour, outline,
floorplans, pins, grids, port budgets and partition layout. Two settings of
the top's flow changed:

* the top's global routing gets the partition's reserve on each layer
  (M2 0.20, M3 0.12, M4 0.05, M5 0.12, M6 0.10) and 0.12 on M7, where it had
  the platform's 0.25 on every layer; placement keeps 0.25
  (``flow/d2d_top/global_route_layers.tcl``). With the old reserve every edge
  left over still had free tracks, one track over on each
  (``runs/d2d_top_route.rst``, "Release 2.3: the router's reserves");
* the top's ECO keeps the flow's 5 ps setup margin while it repairs hold,
  instead of 0: with 0 a hold cell on an AHB-Lite read data register left
  -0.5 ps of setup at sign-off in the trial of the first change.

The partition's flow did not change. Its final netlist and DEF, its LEF and
the top's synthesis netlist of this run are the same files byte for byte as
release 2.2's (SHA-256), and the top's placement and clock tree databases are
the same (the flow's digest of ``4_1_cts``), so everything from global routing
on follows from the two settings. The sign-off record's rows are those of
earlier releases, against which the release run's record check passed; the
top's rows were renewed afterwards from this run's layout
(``signoff --record`` on size, placement, routing, power and slack).

The release run was one ``make signoff THREADS=4`` of ``d91534d`` in a fresh
clone with an empty ``build/``: both levels from the RTL to GDS at 833 ps,
the sign-off command on each, the project's own checks and ``make
timing-1.1``. It took 64 minutes on 15 cores. A first release run of
``117e0c7`` (the reserves alone) was stopped during the partition's
sign-off, before the top was built, when the same top layout in a trial had
missed setup by 0.5 ps at sign-off; it is not a release.

Sign-off at 833 ps
------------------

.. code-block:: text

   SIGNOFF PASS d2d_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS d2d_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================== ================ ================
figure                          ``d2d_link``     ``d2d_top``
=============================== ================ ================
setup slack, worst mode/corner  +12.6 ps         +6.3 ps
hold slack, worst               +9.0 ps          +5.3 ps
static drop, VDD and VSS        0.36%, 0.35%     1.92%, 1.89%
power on the workload           58.7 mW          278.4 mW (the
                                                 partitions at 58.7
                                                 each)
cells from synthesis            11,883           15,161
registers                       2,935            3,557
cells placed                    16,897           22,436
cell area                       2,419.7 um2      2,978.1 um2
wire length                     183,916 um       158,592 um
global-route overflow, first    none             none
route and end of the stage      none             none
clock skew, port skew           50.8, 32.2 ps    17.4, 8.2 ps
mean clock arrival at SS        294.4 ps         504.1 ps
mutants caught, main draw       30 of 30         29 of 30
mutants caught, control draw    20 of 20         20 of 20
router violations, DRC, LVS     0, clean, clean  0, clean, clean
die area                        6,901 um2        37,715 um2
=============================== ================ ================

The top's main draw left #5, which ``tb/README.rst`` shows to be equivalent
under the specified reset. In the partition's control draw sign-off set one
mutant aside (#103; 20 of 20 of the others caught), as in release 2.2.

Global routing of the top printed no overflow at its first route or after
any repair of the stage, and wrote no congestion report. Detailed routing
reached no violation in its sixth pass, as in release 2.2 (1,387 violations
after the first against 1,362), and the ECO then resized 9 cells, added 11
hold cells and routed 43 nets again, with no violation left.

The 1.1 GHz grade on the same databases
---------------------------------------

``make timing-1.1`` ran the sign-off command with ``--only timing`` on both
levels at 909 ps with the 1.1 GHz grade's port budgets (receive 520 ps, bus
ports 460 ps), each in a folder of its own. It covers slack in every mode and
corner, clocks, electrical limits, the SDC against the specification,
constraints and exceptions, parasitics and corners; the other checks (drop,
power, DRC, LVS, bench, equivalence) are those of the 833 ps run, which is
the harder case for drop and power. All 8 passed at each level, under the
verdict SIGNOFF PARTIAL that every ``--only`` run gets. Worst setup at
909 ps: +58.6 ps in the partition and +82.3 ps at the top; worst hold +9.0
and +5.3 ps.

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
   slvt: d2d_link: 2185 of 16897 cells = 12.9% (at most 32%)
   slvt: PASS
   slvt: d2d_top: 0 of 22440 cells = 0.0% (at most 32%)
   slvt: PASS
   ir: d2d_link 0.36% + d2d_top 1.92% = 2.28% (at most 2.5%, estimate)
   ir: PASS
   cells: 22440 in d2d_top + 4 x 16897 in d2d_link = 90028 (88% of the estimate of 102,000, not judged)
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
SLVT                pass     12.9% in the partition, 0% at the top
drop sum            pass     2.28% (worst rail of each level)
cells               reported 90,028 placed, 88% of the estimate
flat timing         pass     setup +7.7 ps, hold +2.3 ps; tightest bundle
                             the scan inputs, 480.3 ps against 500
bus plan            pass     338 of 338 outer wires through one station
hand-off views      pass     every port of both levels, worst 1.2 ps off
netlist latency     pass     9 and 10 cycles, NAK 5 cycles
map latency         pass     the map latency bench on the RTL
=================== ======== ==================================================

Release 2.2 against release 2.3
-------------------------------

Release 2.2 from ``runs/release_2.2.rst``, release 2.3 from this run, both at
833 ps. Slack is sign-off's, at SS for setup and FF for hold; pairs of
figures are partition and top. The partition's figures are the same in both.

=============================== ============================= =============================
figure                          release 2.2                   release 2.3
=============================== ============================= =============================
global-route overflow, first    none and 15 tracks            none and none
route
global-route overflow, end of   none and 11 tracks            none and none
the stage
partition setup, worst path     +12.6 ps, ``rx_nak_seq[0]``   +12.6 ps, the same path
                                input to its register
partition hold, worst path      +9.0 ps, a scan path from     +9.0 ps, the same path
                                the transmit register into
                                the data queue's head
top setup, worst path           +1.3 ps, ``hresetn`` to the   +6.3 ps, ``ahb_hsize[0]`` to
                                slave's ``waiting`` register  the slave's read data
                                                              ``ahb_hrdata[11]``
top hold, worst path            +7.6 ps, a scan path from     +5.3 ps, ``ahb_haddr[1]`` to
                                the write buffer's input      the slave's read data
                                register to a launch          ``ahb_hrdata[12]``
                                register
flat setup / hold               +3.8 / +4.8 ps                +7.7 / +2.3 ps
partition Vt shares (SLVT, LVT) 12.9%, 17.8%                  12.9%, 17.8%
top Vt shares (SLVT, LVT)       0%, 30.5%                     0%, 30.0%
cells placed                    16,897 and 22,575             16,897 and 22,436
cell area                       2,419.7 and 3,006.2 um2       2,419.7 and 2,978.1 um2
wire length                     183,916 and 160,529 um        183,916 and 158,592 um
power on the workload           58.7 and 278.4 mW             58.7 and 278.4 mW
drop, partition VDD / VSS       0.36% / 0.35%                 0.36% / 0.35%
drop, top VDD / VSS             1.92% / 1.89%                 1.92% / 1.89%
clock insertion (mean at SS)    294.4 and 505.0 ps            294.4 and 504.1 ps
clock skew                      50.8 and 17.6 ps              50.8 and 17.4 ps
=============================== ============================= =============================

Global routing now ends with no overflow at both levels, at the first route
and after every repair of the stage. The cost is the top's reserve for
detailed routing: its router may fill 80% to 95% of each layer's tracks
where it filled 75%, as the partition's has since release 1.0, and detailed
routing still closed with no violation in the same number of passes. On the
same placement and tree, release 2.2's reserve left 15 and 11 tracks.

The top's setup margin rose from +1.3 to +6.3 ps and its hold margin fell
from +7.6 to +5.3 ps; flat timing's hold fell from +4.8 to +2.3 ps. Both
worst ends are the AHB-Lite slave's read data registers, whose inputs lose
about 58 ps of setup at SS and 39 ps of hold at FF to the derates on the
clock insertion delay against the ports' reference (``runs/d2d_top_route.rst``,
"Release 2.3"). With its new setup margin the ECO no longer gives a hold cell
to ends that would then fall under 5 ps of setup, and leaves their hold
between 5 and 8 ps at its own timing. The port budgets are those of release
2.0, and the partition is release 2.2's.

What stays open: the partition's zero overflow has no margin (another
placement draw of its flow ended 5 tracks short at the first route and 3
at the end, trial A59 in ``runs/d2d_link_route.rst``); the margins listed in
the README.

Not checked in this run: the protocol models (``make model``), which run
outside CI and sign-off.
