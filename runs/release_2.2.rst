Release 2.2
===========

Release 2.2 is commit ``c0b1a07``. It is release 2.1's design at the 1.2 GHz
grade (clk at 833 ps) with the same RTL, testbench, cycle behaviour, outline,
floorplans, pins, grids and port budgets. What changed:

* the partition's clock tree gets no non-default rule, and the partition's
  global routing weighs no net by its slack (``-critical_nets_percentage
  0``); with both, its global routing ends with no overflow at the first
  route and after each of the stage's repairs (trial A58 in
  ``runs/d2d_link_route.rst``, "The last two tracks");
* the top keeps release 2.1's flow; on the new partition's views it was
  synthesized and laid out anew, and its global routing ends 15 tracks short
  at the first route and 11 at the end of the stage (trial B48 in
  ``runs/d2d_top_route.rst``);
* the project's scan shift check takes the kit's clock inverter
  (``CKINVDC``) as an inverter: one partition chain now passes through a
  ``CKINVDCx20`` that the timing repair put on it, and the first release run
  failed that check on a chain that shifts correctly (below).

The sign-off record's partition rows were renewed by ``signoff --record`` on
the trial layout of this flow before the release commit; the top's rows stay
those of release 2.0, against which the release run's record check passed.

Two release runs were made, each one ``make signoff THREADS=4`` in a fresh
clone with an empty ``build/``. The first, of commit ``8d037ec`` (the same
flow before the check's fix), gave SIGNOFF PASS on both levels and passed
every project check but the scan shift run: its tracer stopped at
``u_read_queue.reading``, whose chain continues through an inverter, an
``HB1xp67`` and a ``CKINVDCx20``, a cell name the tracer did not know. Run
on that run's netlists with the fixed tracer, the check shifted every chain
of both levels correctly. The second run, of ``c0b1a07``, is the release
run: it rebuilt both levels from the RTL to GDS at 833 ps, ran the sign-off
command on each, then the project's own checks and ``make timing-1.1``, and
took 61 minutes on 15 cores, beside a CI run of the same commit (``.ci/run``
with an empty HOME, passed in 14 minutes). Its layouts are the first run's:
the final DEF and netlist of each level are the same files byte for byte,
and every figure of both levels' sign-off reports is the same.

Sign-off at 833 ps
------------------

.. code-block:: text

   SIGNOFF PASS d2d_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS d2d_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================== ================ ================
figure                          ``d2d_link``     ``d2d_top``
=============================== ================ ================
setup slack, worst mode/corner  +12.6 ps         +1.3 ps
hold slack, worst               +9.0 ps          +7.6 ps
static drop, VDD and VSS        0.36%, 0.35%     1.92%, 1.89%
power on the workload           58.7 mW          278.4 mW (the
                                                 partitions at 58.7
                                                 each)
cells from synthesis            11,883           15,161
registers                       2,935            3,557
cells placed                    16,897           22,575
cell area                       2,419.7 um2      3,006.2 um2
wire length                     183,916 um       160,529 um
global-route overflow, first    none             15 tracks
route and end of the stage      none             11 tracks
clock skew, port skew           50.8, 32.2 ps    17.6, 8.2 ps
mean clock arrival at SS        294.4 ps         505.0 ps
mutants caught, main draw       30 of 30         29 of 30
mutants caught, control draw    20 of 20         20 of 20
router violations, DRC, LVS     0, clean, clean  0, clean, clean
die area                        6,901 um2        37,715 um2
=============================== ================ ================

The top's main draw left #5, which ``tb/README.rst`` shows to be equivalent
under the specified reset. In the partition's control draw sign-off set one
mutant aside (20 of 20 of the others caught), as in release 2.1.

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
909 ps: +58.6 ps in the partition and +77.3 ps at the top; worst hold +9.0
and +7.6 ps.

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
   slvt: d2d_top: 0 of 22579 cells = 0.0% (at most 32%)
   slvt: PASS
   ir: d2d_link 0.36% + d2d_top 1.92% = 2.28% (at most 2.5%, estimate)
   ir: PASS
   cells: 22579 in d2d_top + 4 x 16897 in d2d_link = 90167 (88% of the estimate of 102,000, not judged)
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
cells               reported 90,167 placed, 88% of the estimate
flat timing         pass     setup +3.8 ps, hold +4.8 ps; tightest bundle
                             the scan inputs, 480.0 ps against 500
bus plan            pass     338 of 338 outer wires through one station
hand-off views      pass     every port of both levels, worst 1.0 ps off
netlist latency     pass     9 and 10 cycles, NAK 5 cycles
map latency         pass     the map latency bench on the RTL
=================== ======== ==================================================

Release 2.1 against release 2.2
-------------------------------

Release 2.1 from ``runs/release_2.1.rst``, release 2.2 from this run, both at
833 ps. Slack is sign-off's, at SS for setup and FF for hold; pairs of
figures are partition and top.

=============================== ============================= =============================
figure                          release 2.1                   release 2.2
=============================== ============================= =============================
global-route overflow, first    2 and 23 tracks               none and 15 tracks
route
global-route overflow, end of   2 and 20 tracks               none and 11 tracks
the stage
partition setup, worst path     +4.7 ps, ``rx_nak_seq[0]``    +12.6 ps, the same path
                                input to its register
partition hold, worst path      +9.7 ps, a packer scan        +9.0 ps, a scan path from
                                path into the transmit        the transmit register into
                                register                      the data queue's head
top setup, worst path           +20.4 ps, ``ahb_htrans[1]``   +1.3 ps, ``hresetn`` to the
                                to the slave's read data      slave's ``waiting`` register
top hold, worst path            +7.2 ps, a scan path from     +7.6 ps, a scan path from
                                the dispatch into the queue   the write buffer's input
                                                              register to a launch
                                                              register
flat setup / hold               +21.5 / +7.2 ps               +3.8 / +4.8 ps
partition Vt shares (SLVT, LVT) 4.5%, 17.6%                   12.9%, 17.8%
top Vt shares (SLVT, LVT)       0%, 28.5%                     0%, 30.5%
cells placed                    17,016 and 21,822             16,897 and 22,575
cell area                       2,447.1 and 2,935.1 um2       2,419.7 and 3,006.2 um2
wire length                     182,804 and 158,976 um        183,916 and 160,529 um
power on the workload           58.5 and 277.4 mW             58.7 and 278.4 mW
drop, partition VDD / VSS       0.36% / 0.35%                 0.36% / 0.35%
drop, top VDD / VSS             1.92% / 1.89%                 1.92% / 1.89%
clock insertion (mean at SS)    279.8 and 450.6 ps            294.4 and 505.0 ps
clock skew                      48.1 and 11.9 ps              50.8 and 17.6 ps
=============================== ============================= =============================

The partition's global routing now ends with no overflow, and its worst
setup has 12.6 ps to spare instead of 4.7 ps; the repairs used more SLVT
cells for it (12.9% against 4.5%, within the 32% limit). Without the tree's
rule the partition's clock arrives 14.6 ps later at SS. The top's global
routing ends 11 tracks short instead of 20, but its margins are thinner: its
worst setup is +1.3 ps, on ``hresetn`` into the AHB-Lite slave's
``waiting`` register through three hold buffers that the tree stage's repair
put on the input's shared branch, and flat timing's worst setup and hold are
+3.8 and +4.8 ps, both in the AHB-Lite slave. The slave's inputs were the
top's tightest paths in every release; their figures move by tens of ps
between layouts of the same flow. The top's mean clock arrival, which the
chip's tree must allow for, rose by 54.4 ps at SS. The port budgets are
those of release 2.0.

What stays open: the top's global routing ends 11 tracks short, which the
detailed router clears. The trials after release 2.1 (B23 to B51) found no
change that moves the count further than the spread between placement draws
of one flow; the corridors beside the hub's walls and M6 over the write
buffer SRAM row run at their capacity (``runs/d2d_top_route.rst``). The
partition's zero has no margin either: another placement draw of its flow
ended 5 tracks short at the first route and 3 at the end (trial A59).

Not checked in this run: the protocol models (``make model``), which run
outside CI and sign-off.
