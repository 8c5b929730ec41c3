Release 2.4
===========

Release 2.4 is commit ``d979e49``. It is release 2.3's design at the 1.2 GHz
grade (clk at 833 ps) with spare cells at both levels, for changes to be made
later in the metal layers alone. The RTL, the testbench, the cycle
behaviour, the synthesis of the partition, the outline, the floorplans, the
pins, the grids and the port budgets are those of release 2.3. The layout
flow changed in three places:

* both levels place groups of twelve spare cells after global placement,
  before the tree and every repair (*Link partition floorplan and flow*,
  section "Spare cells"): 20 groups in the partition and 62 at the top;
* the partition's global routing gets a reserve of 0.08 on M3 and M5
  instead of 0.12, since with the groups one or two vertical edges stayed a
  track over with free tracks (``runs/d2d_link_route.rst``, "Release 2.4:
  the spare groups");
* the project's own checks hold the spares to the specification's count,
  mix, reach and keep-outs (``make check-spares``), and the scan checks name
  the spare flops and leave them out of the chains.

The partition's synthesis netlist is release 2.3's byte for byte. The top's
synthesis reads the partition's timing views, which changed with the
partition's layout, so its netlist is a new one (15,117 cells against
15,161). The partition's final DEF and netlist are those of trial A68, and
the top is a new layout: trial B85 had been built on release 2.3's top
netlist.

The release run was one ``make signoff THREADS=4`` of ``d979e49`` in a fresh
clone with an empty ``build/``: both levels from the RTL to GDS at 833 ps,
the sign-off command on each, the project's own checks and ``make
timing-1.1``. It took 58 minutes on 15 cores. The sign-off record's rows had
been renewed from trials A68 and B85 before the run, and its record check
passed against them at both levels; the top's rows were renewed from this
run's layout afterwards (``signoff --record`` on size, placement, routing,
power and slack).

The metal-only ECO stage takes these databases as its base and checks them
by the SHA-256 of each level's final DEF (comment and date lines left out)
and final netlist, as ``make eco-base-sums`` wrote them from this run into
``eco/base-2.4.sha256``:

.. code-block:: text

   c1ec84ac1d43446ae1bb2258aee4124e58187ee277567dbcbffd1e6c48025873  d2d_link/final/d2d_link.def
   46b2f283f7656bf1e3841e227099fd2c024e25d58523a2e01b40f8aed233b3ae  d2d_link/final/d2d_link.v
   c3fdd04a5c81bc744cdb437e6c3dd40b691dca71ce3c9b697f2e837d0087da0f  d2d_top/final/d2d_top.def
   226495d30e83e559915cc597f6ac6d9b67cb60ba08a7b3c7392766476df22be9  d2d_top/final/d2d_top.v

Sign-off at 833 ps
------------------

.. code-block:: text

   SIGNOFF PASS d2d_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS d2d_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================== ================ ================
figure                          ``d2d_link``     ``d2d_top``
=============================== ================ ================
setup slack, worst mode/corner  +49.0 ps         +17.0 ps
hold slack, worst               +9.1 ps          +8.1 ps
static drop, VDD and VSS        0.36%, 0.35%     1.92%, 1.89%
power on the workload           58.8 mW          278.9 mW (the
                                                 partitions at 58.8
                                                 each)
cells from synthesis            11,883           15,117
registers (synthesis)           2,935            3,557
cells placed                    16,977           23,048
of which spare cells            240 (20 groups)  744 (62 groups)
cell area                       2,459.5 um2      3,050.2 um2
wire length                     184,436 um       161,445 um
global-route overflow, first    none             none
route, after each repair and
at the end of the stage
clock skew, port skew           35.3, 17.9 ps    26.7, 8.0 ps
mean clock arrival at SS        326.3 ps         548.2 ps
mutants caught, main draw       30 of 30         29 of 30
mutants caught, control draw    20 of 20         20 of 20
router violations, DRC, LVS     0, clean, clean  0, clean, clean
die area                        6,901 um2        37,715 um2
=============================== ================ ================

The top's main draw left #5, which ``tb/README.rst`` shows to be equivalent
under the specified reset. In the partition's control draw sign-off set one
mutant aside (#103; 20 of 20 of the others caught), as in release 2.3.

Global routing printed no overflow at the first route or after any repair
of the stage at either level. The worst paths: in the partition setup from
``u_packer.next_beat[0]`` into ``u_packer.window_open`` (SS) and hold from
``u_read_queue.held[0]`` into the scan input of ``u_read_queue.head0[57]``
(FF); at the top setup from ``ahb_haddr[3]`` into the AHB-Lite slave's
``ahb_hrdata[1]`` (SS) and hold from ``u_hub.u_write_buffer.in_beat[150]``
into the scan input of ``u_hub.u_write_buffer.beats_written[3]`` (FF).

The 1.1 GHz grade on the same databases
---------------------------------------

``make timing-1.1`` ran the sign-off command with ``--only timing`` on both
levels at 909 ps with the 1.1 GHz grade's port budgets, each in a folder of
its own (slack in every mode and corner, clocks, electrical limits, the SDC
against the specification, constraints and exceptions, parasitics and
corners). All 8 passed at each level, under the verdict SIGNOFF PARTIAL that
every ``--only`` run gets. Worst setup at 909 ps: +89.2 ps in the partition
and +93.0 ps at the top; worst hold +9.1 and +8.1 ps.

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
   slvt: d2d_link: 1944 of 16977 cells = 11.5% (at most 32%)
   slvt: PASS
   slvt: d2d_top: 0 of 23052 cells = 0.0% (at most 32%)
   slvt: PASS
   ir: d2d_link 0.36% + d2d_top 1.92% = 2.28% (at most 2.5%, estimate)
   ir: PASS
   cells: 23052 in d2d_top + 4 x 16977 in d2d_link = 90960 (89% of the estimate of 102,000, not judged)
   cells: reported, not judged
   count: PASS, 200 spare logic cells (and 40 tie cells) of 16977 placed cells = 1.18% (at least 1%)
   reach: PASS, farthest cell rebuffer1834 at 16.065 um from group 16 (at most 20 um), 2061 exempt in rows under 4.644 um (farthest load_slew5510 at 38.205 um)
   spares: PASS
   count: PASS, 620 spare logic cells (and 124 tie cells) of 23048 placed cells = 2.69% (at least 1%)
   reach: PASS, farthest cell _17027_ at 17.037 um from group 18 (at most 20 um), 686 exempt in rows under 4.644 um (farthest u_link3_4591 at 57.807 um)
   spares: PASS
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
scan shift          pass     eight top chains through 15,297 scan flops, four
                             partition chains through 2,935; 142 and 20 spare
                             flops named and left out
four-state reset    pass     RTL and both netlists
utilization         pass     56.1%, counted at the floorplan, without spares
channels            pass     4.032 and 3.984 um
SLVT                pass     11.5% in the partition, 0% at the top
drop sum            pass     2.28% (worst rail of each level)
cells               reported 90,960 placed, 89% of the estimate
spares              pass     mix, ties, count, reach and keep-outs at both
                             levels (``runs/d2d_link_spares.rst``,
                             ``runs/d2d_top_spares.rst``)
flat timing         pass     setup +20.6 ps, hold +4.4 ps; tightest bundle
                             the inner copies' scan inputs, 491.4 ps against
                             500
bus plan            pass     338 of 338 outer wires through one station
hand-off views      pass     every port of both levels, worst 1.3 ps off
netlist latency     pass     9 and 10 cycles, NAK 5 cycles
map latency         pass     the map latency bench on the RTL
=================== ======== ==================================================

Release 2.3 against release 2.4
-------------------------------

Release 2.3 from ``runs/release_2.3.rst``, release 2.4 from this run, both
at 833 ps. Slack is sign-off's, at SS for setup and FF for hold; pairs of
figures are partition and top.

=============================== ============================= =============================
figure                          release 2.3                   release 2.4
=============================== ============================= =============================
global-route overflow, first    none and none                 none and none
route and after each repair
partition setup, worst path     +12.6 ps, ``rx_nak_seq[0]``   +49.0 ps,
                                input to its register         ``u_packer.next_beat[0]`` to
                                                              ``u_packer.window_open``
partition hold, worst path      +9.0 ps, a scan path from     +9.1 ps, a scan path from
                                the transmit register into    ``u_read_queue.held[0]`` to
                                the data queue's head         ``head0[57]``
top setup, worst path           +6.3 ps, ``ahb_hsize[0]`` to  +17.0 ps, ``ahb_haddr[3]`` to
                                ``ahb_hrdata[11]``            ``ahb_hrdata[1]``
top hold, worst path            +5.3 ps, ``ahb_haddr[1]`` to  +8.1 ps, a scan path from
                                ``ahb_hrdata[12]``            the write buffer's
                                                              ``in_beat[150]`` to
                                                              ``beats_written[3]``
flat setup                      +7.7 ps, the slave's inputs   +20.6 ps, ``ahb_hrdata[1]``
flat hold                       +2.3 ps (func, FF),           +4.4 ps (shift, FF),
                                ``ahb_hrdata[12]``            ``u_hub.u_ahb.link_enable[1]``;
                                                              +8.1 ps in func
partition Vt shares (SLVT, LVT) 12.9%, 17.8%                  11.5%, 13.9%
top Vt shares (SLVT, LVT)       0%, 30.0%                     0%, 24.3%
cells placed                    16,897 and 22,436             16,977 and 23,048
spare cells among them          none                          240 and 744
cell area                       2,419.7 and 2,978.1 um2       2,459.5 and 3,050.2 um2
spare cell area                 none                          25.1 and 77.7 um2
wire length                     183,916 and 158,592 um        184,436 and 161,445 um
power on the workload           58.7 and 278.4 mW             58.8 and 278.9 mW
leakage                         1.12 and 0.76 mW              1.13 and 0.75 mW
drop, partition VDD / VSS       0.36% / 0.35%                 0.36% / 0.35%
drop, top VDD / VSS             1.92% / 1.89%                 1.92% / 1.89%
clock insertion (mean at SS)    294.4 and 504.1 ps            326.3 and 548.2 ps
clock skew                      50.8 and 17.4 ps              35.3 and 26.7 ps
spare groups                    none                          20 and 62
spare share of placed cells     none                          1.18% and 2.69% (logic cells
                                                              only, ties apart)
largest distance to a group     none                          16.1 and 17.0 um in rows that
                                                              hold a group; 38.2 and 57.8 um
                                                              in shorter rows (exempt)
=============================== ============================= =============================

Every margin of release 2.3 held or grew: setup rose at both levels and in
flat timing, the partition's hold is 0.1 ps better, the top's hold 2.8 ps
better and flat hold 2.1 ps better. The worst ends moved with the new
placement and tree. The spares cost 1.0% of the partition's cell area and
2.5% of the top's, 0.01 mW of leakage in the partition, and wire for their
tie nets; at the top the leakage fell with a lower LVT share.

What rose is the clock insertion delay: the partition's mean arrival at SS
went from 294.4 to 326.3 ps and the top's from 504.1 to 548.2 ps, and the
top's skew from 17.4 to 26.7 ps. The spare flops are sinks of the ungated
tree in every group, also at the partition's corners and along the top's
south strip and north channel, up to 180 um to either side of the clock pin, and the top
balances the partitions' registers against the hub's, so the partition's
longer tree adds to the top's. The rise is read as coming from these sinks;
no run without them on the same placement was made. The chip's tree must
allow for the 548 ps (*Barberton-D2D integration notes*, "Timing at the
ports").

What stays open: the partitions' zero overflow has little margin (a third
placement seed kept one track after the timing repair, trial A67, and at the
top a wider keep-out gained one, B86); 2,061 partition cells in the strips
beside the queue SRAMs and 686 top cells in the plain channels and end
margins sit in rows too short for a group and are up to 38.2 and 57.8 um
from one; the inner copies' scan inputs now need 491.4 ps of their 500 ps
budget (480.3 ps in release 2.3).

Not checked in this run: the protocol models (``make model``), which run
outside CI and sign-off. The metal-only ECO stage and its trial are not part
of ``make signoff``; they are recorded in ``runs/eco_trial.rst``.

Rebuilt on another machine
--------------------------

The machine that made the release run was replaced. On its successor (15
cores, 47 GB), one ``make signoff THREADS=4`` of commit ``6ddead6`` (the
release's flow and checks, with the later records and the ECO stage) in a
fresh clone with an empty ``build/`` rebuilt both levels from the RTL in 30
minutes, and ``make eco-trial`` and ``make eco-refusal`` followed in the
same clone (``runs/eco_trial.rst``, "The whole target on the rebuild"). The
final DEF (comment and date lines left out) and the final netlist of both
levels had the checksums of ``eco/base-2.4.sha256``, so the rebuilt
databases are release 2.4's:

.. code-block:: text

   SIGNOFF PASS d2d_link: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS d2d_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   eco: base build/1.2/d2d_link: release 2.4 (checksums of d2d_link's final DEF and netlist match)
   eco: base build/1.2/d2d_top: release 2.4 (checksums of d2d_top's final DEF and netlist match)

Every own check passed again with the release's figures (the spare check's
16.065 and 17.037 um, flat timing, the views, the bus plan, scan shift, the
reset run and both latency runs), and so did ``make timing-1.1`` (+89.2 and
+93.0 ps of setup at 909 ps). Sign-off's worst slacks are the release's:
setup +49.0 and +17.0 ps, hold +9.1 and +8.1 ps. The clone had no copy of
the locked limits beside it, so sign-off's lock check had nothing to compare
there and is not applicable in these lines; ``signoff lock`` in the working
checkout of the same commit passed (5 locked files unchanged, no pending row
off the locked list).
