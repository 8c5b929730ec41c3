Release 2.5
===========

Release 2.5 is commit ``f4b41d8``. It is release 2.4 with the link
partition's protocol repaired and both levels laid out and signed off again
at the 1.2 GHz grade (clk at 833 ps). The RTL changed in the partition
alone:

* the replay timer restarts only on an acknowledge or NAK that is taken, so
  ignored acknowledges (the far side's keep-alives, repeats) no longer hold
  off a replay or this side's keep-alive;
* every acknowledge that this die's receiver reports is owed to the far
  side, a repeated one too;
* a NAK taken during a replay lets the flit on the port finish and the
  named flit follow with no other flit between: a stored beat 0 that has
  not left is dropped for the new request, and none leaves in the cycle
  after a NAK is registered;
* a disabled link finishes the flit in progress and starts no other, where
  the enable used to pause a flit like a PHY drop;
* the link restart ends, with the link enabled, only on the far side's
  answer to an init flit (an init flit with the NAK bit, which raises
  ``rx_init_ack``) or on a data or control flit of the far side, and no init
  flit follows it (*Barberton-D2D interface*, "Link restart").

The testbench as locked is unchanged. A second bench beside it, the link
protocol bench (``tb/d2d_tb_link_repairs.sv``, ``make link-repairs``), has a
case for each repair, and every case fails on release 2.4's RTL. It also
runs in sign-off's coverage and mutant checks at both levels, and its NAK
cases run on the final netlists (``make link-repairs-netlist``). The top's
scan exception in its sign-off configuration now lists ``scan_out*`` alone,
with the reason that the layout flow gives. The flow, the floorplans, the
pins, the grids, the spare groups and the port budgets are those of release
2.4.

The release run was one ``make signoff THREADS=4`` of ``f4b41d8`` in a fresh
clone with an empty ``build/``: both levels from the RTL to GDS at 833 ps,
the sign-off command on each, the project's own checks and ``make
timing-1.1``. It took 62 minutes on 15 cores, with CI of the same commit running beside it for the first 16. A first build of
``2fa3ed4`` (the same RTL and flow) had given the same final netlists and
DEF, and the sign-off record's rows were renewed from it before the run
(size, placement, routing, power and slack), because the partition's setup
slack had moved by more than the record allows. In that clone sign-off's
lock check was not applicable, since no copy of the locked limits lay beside
it; ``signoff lock`` in the working checkout passed (0 of 5 locked files
missing or changed).

The metal-only ECO stage takes these databases as its base and checks them
by the SHA-256 of each level's final DEF (comment and date lines left out)
and final netlist, as ``make eco-base-sums`` wrote them from this run into
``eco/base-2.5.sha256``:

.. code-block:: text

   cd79398a4e1c489f4f82fbc9315c9b624faa2e32bc5e67616f4d3234afc48134  d2d_link/final/d2d_link.def
   880649ca937a79b4332c92ac6f4781a2000639352e87f364b1f109a57593c07c  d2d_link/final/d2d_link.v
   653b89c071751e4fa7b2494a328a514f7391bbc779a0c985eec0dddc46ff8ff0  d2d_top/final/d2d_top.def
   b1a18772b9ff5a44a49477495dd4680d47a4c179edbe64916df5c7b19c0b1d32  d2d_top/final/d2d_top.v

``make eco-refusal`` on this run's databases, with ``eco/base-2.5.sha256``,
saw both refusals: the patch that moves a cell, and a base whose sums
differ.

Sign-off at 833 ps
------------------

.. code-block:: text

   SIGNOFF PASS d2d_link: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS d2d_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

=============================== ================ ================
figure                          ``d2d_link``     ``d2d_top``
=============================== ================ ================
setup slack, worst mode/corner  +30.8 ps         +3.6 ps
hold slack, worst               +10.5 ps         +7.7 ps
static drop, VDD and VSS        0.36%, 0.35%     1.92%, 1.89%
power on the workload           58.7 mW          278.2 mW (the
                                                 partitions at 58.7
                                                 each)
cells from synthesis            11,817           15,124
registers (synthesis)           2,930            3,557
cells placed                    17,258           22,822
of which spare cells            240 (20 groups)  708 (59 groups)
cell area                       2,448.0 um2      3,030.0 um2
wire length                     181,065 um       161,474 um
global-route overflow           none at the end  1 track on one
                                of each step     edge at the end
                                                 of each step
clock skew, port skew           27.5, 20.5 ps    37.4, 8.8 ps
mean clock arrival at SS        279.0 ps         508.8 ps
mutants caught, main draw       29 of 30         28 of 30
mutants caught, control draw    20 of 20         20 of 20
router violations, DRC, LVS     0, clean, clean  0, clean, clean
die area                        6,901 um2        37,715 um2
=============================== ================ ================

The mutant figures are sign-off's, with the link protocol bench counted.
The survivors are the partition's #23 (``ack_owed`` without its reset) and
the top's #3 (an acknowledge taken before the restart ends) and #5 (the
known lost reset of ``hub_wd_credit``). ``tb/README.rst`` argues each
equivalent under the specification; #23 and #3 are new with the repaired
RTL, and no test of the ports can tell them from the design. The top's #30
(``u_link2``'s ``init_ack`` inverted), which the locked bench alone leaves,
is caught by the link protocol bench.

The worst paths: in the partition setup from the ``rx_rev_ack_seq[6]``
input into its register (SS) and hold from ``u_data_queue.head1[61]`` into
``u_header_queue.head0[20]`` (FF); at the top setup from the ``fab_req[30]``
input, through four hold buffers, into ``u_hub.u_ingress.head_slot[30]``
(SS), and hold from the write buffer's ``g_launch[1].beat_q[4]`` into
``g_launch[0].beat_q[155]`` (FF). The top's setup margin fell from +17.0 ps
because its layout changed with the partition's views: the hub's logic is
release 2.4's, but its placement and tree are new, and the hold repair of
the fabric inputs now costs the request slot's path 110 ps.

The partition's global routing needed 23 extra passes at the first route
and ended with no overflow at each step. The top's ended with one track over
on one vertical edge near (156, 33) um, at the first route and after each
repair, which the detailed router cleared with no violation. Release 2.4 had
no overflow at either level, and its record warned that a change of either
netlist could bring a track back.

The 1.1 GHz grade on the same databases
---------------------------------------

``make timing-1.1`` ran the sign-off command with ``--only timing`` on both
levels at 909 ps with the 1.1 GHz grade's port budgets, each in a folder of
its own. All 8 checks passed at each level, under the verdict SIGNOFF
PARTIAL that every ``--only`` run gets. Worst setup at 909 ps: +76.8 ps in
the partition and +79.6 ps at the top; worst hold +10.5 and +7.7 ps.

Project checks
--------------

.. code-block:: text

   scan shift: PASS
   scan shift: PASS
   reset run: 52 cycles checked, 0 unknown outputs seen
   reset run: PASS
   reset run: 52 cycles checked, 0 unknown outputs seen
   reset run: PASS
   utilization: 2104 um2 of standard cells over 6722 - 2961 um2 = 55.9% (target 56%)
   utilization: PASS
   channels: u_link0 to u_link1: 4.032 um, plain channel
   channels: u_link1 to u_link2: 55.992 um, hub region
   channels: u_link2 to u_link3: 3.984 um, plain channel
   channels: PASS
   slvt: d2d_link: 1742 of 17258 cells = 10.1% (at most 32%)
   slvt: PASS
   slvt: d2d_top: 0 of 22826 cells = 0.0% (at most 32%)
   slvt: PASS
   ir: d2d_link 0.36% + d2d_top 1.92% = 2.28% (at most 2.5%, estimate)
   ir: PASS
   cells: 22826 in d2d_top + 4 x 17258 in d2d_link = 91858 (90% of the estimate of 102,000, not judged)
   cells: reported, not judged
   count: PASS, 200 spare logic cells (and 40 tie cells) of 17258 placed cells = 1.16% (at least 1%)
   reach: PASS, farthest cell _16080_ at 15.984 um from group 12 (at most 20 um), 1993 exempt in rows under 4.644 um (farthest input371 at 40.770 um)
   spares: PASS
   count: PASS, 590 spare logic cells (and 118 tie cells) of 22822 placed cells = 2.59% (at least 1%)
   reach: PASS, farthest cell _17026_ at 16.497 um from group 20 (at most 20 um), 686 exempt in rows under 4.644 um (farthest clkbuf_8_9__f_clk at 58.239 um)
   spares: PASS
   flat timing: PASS
   bus plan: PASS
   d2d_link: views PASS
   d2d_top: views PASS
   request latency: inner links 9 cycles, outer links 10 cycles (limit 11)
   NAK to first replayed beat: 5 cycles (limit 5)
   latency-netlist: PASS
   FIGURE nak_replay_in_replay_cycles 5
   link-repairs-netlist: PASS
   map-latency: PASS
   FIGURE nak_replay_in_replay_cycles 5
   link-repairs: PASS

=================== ======== ==================================================
check               result   figures
=================== ======== ==================================================
scan shift          pass     eight top chains through 15,277 scan flops, four
                             partition chains through 2,930; 139 and 20 spare
                             flops named and left out
four-state reset    pass     RTL and both netlists
utilization         pass     55.9%, counted at the floorplan, without spares
channels            pass     4.032 and 3.984 um
SLVT                pass     10.1% in the partition, 0% at the top
drop sum            pass     2.28% (worst rail of each level)
cells               reported 91,858 placed, 90% of the estimate
spares              pass     mix, ties, count, reach and keep-outs at both
                             levels (``runs/d2d_link_spares.rst``,
                             ``runs/d2d_top_spares.rst``)
flat timing         pass     setup +11.1 ps, hold +6.6 ps; tightest bundle
                             the inner copies' scan inputs, 485.5 ps against
                             500
bus plan            pass     the routed top against the plan
hand-off views      pass     every port of both levels, worst 1.1 ps off
netlist latency     pass     9 and 10 cycles, NAK 5 cycles
link protocol bench pass     every case on the RTL; NAKs during a replay on
                             both final netlists, worst 5 cycles
map latency         pass     the map latency bench on the RTL
=================== ======== ==================================================

Release 2.4 against release 2.5
-------------------------------

Release 2.4 from ``runs/release_2.4.rst``, release 2.5 from this run, both
at 833 ps. Slack is sign-off's, at SS for setup and FF for hold.

=============================== ======================= =======================
figure                          release 2.4             release 2.5
=============================== ======================= =======================
partition setup, hold           +49.0, +9.1 ps          +30.8, +10.5 ps
top setup, hold                 +17.0, +8.1 ps          +3.6, +7.7 ps
flat setup, hold                +20.6, +4.4 ps          +11.1, +6.6 ps
909 ps setup, partition and top +89.2, +93.0 ps         +76.8, +79.6 ps
global-route overflow           none and none           none and 1 track
static drop, VDD and VSS        0.36/0.35%, 1.92/1.89%  0.36/0.35%, 1.92/1.89%
mean clock arrival at SS        326.3 and 548.2 ps      279.0 and 508.8 ps
top clock skew                  26.7 ps                 37.4 ps
partition cells, synthesis      11,883                  11,817
placed cells in all             90,960                  91,858
spare groups at the top         62 (2.69%)              59 (2.59%)
cells exempt from the reach     2,061 and 686           1,993 and 686
inner copies' scan inputs       491.4 of 500 ps         485.5 of 500 ps
NAK to first replayed beat      5 cycles (NAK run)      5 cycles (NAK run and
                                                        NAKs during a replay)
mutants, partition and top      30 and 29 of 30         29 and 28 of 30
=============================== ======================= =======================

What stays open: the top's one track of global-route overflow, its setup
margin of +3.6 ps at the fabric inputs, and the cells exempt from the
spares' reach. The metal-only ECO stage now takes this release as its base
(``eco/base-2.5.sha256``); the trial patches of release 2.4 name that
layout's cells and run on a build of its commit only (``runs/eco_trial.rst``).
