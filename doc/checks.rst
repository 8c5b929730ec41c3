Project checks
==============

Sign-off judges timing, the layout, the power grid and the testbench. A few
targets of the specification lie outside it, and we check them with our own
scripts, each run by a make target. Every check fails when it can't run: a
missing netlist, DEF or report, or a simulation that stops early, is a
failure and never a pass.

Each check has a bad input in ``tests/cases/`` on which it must fail, and
``make -f scripts/checks.mk test-checks`` runs them all in a few seconds.

Scan shift
----------

``scripts/scan_shift.py`` first traces every chain of a netlist from
``scan_in[k]`` to ``scan_out[k]``, through buffers, inverters, scan flops and
the partition's own chains, and counts the flops and inversions on each. A
chain that stops, forks or ends at the wrong port fails, and so does a scan
flop on no chain or a flop without scan. The spare flops (``spare_NN_dff``,
D on a tie cell, outputs open) are in no chain by design: the check names
and counts them as left out and fails on any other plain flop.

It then writes a bench that holds ``scan_en`` high, clocks at 100 MHz and
shifts a random pattern into every chain at once, with every other input low.
The simulator runs it in four states with the kit's cell models, so every
flop starts unknown. Chain *k* must show its first known bit after exactly
*L* - 1 edges, where *L* is its traced length, and from then on give back the
pattern *L* cycles late, inverted when *L* is odd, because ``SDFH`` has only
QN. That gives 200 or more checked bits on each chain.

On the final netlists of the release 2.4 run the check gives:

========== ===================================== =============================
level      chains (flops)                        result
========== ===================================== =============================
d2d_link   733, 734, 734, 734                    every bit as shifted in
d2d_top    1,910, 1,913, 1,912, 1,913, 1,911,    every bit as shifted in
           1,912, 1,913, 1,913
========== ===================================== =============================

All 15,297 scan flops of the top (3,557 of its own and 2,935 in each
partition) lie on a chain, and 142 spare flops (62 of the top's, 20 in each
partition) are left out. In release 1.0 the top's own scan flops were
3,523. A copy of the partition's netlist with the scan
input of one flop tied low failed with the chain stopping after 498 flops.
The kept cases are a two-chain netlist with one scan input cut and one with
SE tied low, where the trace passes and only the simulation fails.

Reset
-----

``scripts/reset_sim.py`` writes a four-state bench for ``d2d_top`` from its
port list. The data inputs (``fab_req``, ``fab_wd``, the AHB address, data,
size and direction, and the link sequence numbers) are driven unknown, and
every valid, select and credit input is held idle. Both resets are held low
for eight cycles and released, ``hresetn`` is then pulsed alone, and the
design is shifted with ``scan_en`` high and known scan inputs.

These outputs must be known in every checked cycle:

=================================================== ==============================
outputs                                             checked
=================================================== ==============================
``fab_req_ready``, ``fab_wd_ready``,                the last four cycles of the
``ahb_hreadyout``, ``ahb_hresp``,                   reset, 40 cycles after it and
``lnkN_tx_valid``, ``lnkN_tx_sof``                  the ``hresetn`` pulse
``scan_out``                                        after the longest chain has
                                                    been shifted through
=================================================== ==============================

The run passes on the RTL and on the placed netlists. In the RTL the scan
ports are not yet stitched, so ``scan_out`` is tied low there. The kept case
removes the reset of ``skid_valid`` in the hub's ingress from a copy of the
RTL, and ``fab_req_ready`` then stays unknown after the reset.

Targets
-------

``scripts/check_targets.py`` holds one function for each target.

=============== ============================== ================================ =============
check           reads                          rule                             release 2.4
=============== ============================== ================================ =============
utilization     the partition's floorplan DEF  standard cells (scan flops,      56.1%
                after the scan swap, cell      clock gates and taps) over the
                sizes from the kit's LEF       rows' extent less the SRAMs,
                                               56% to the nearest percent
channels        the top's DEF and the          a gap between neighbouring       4.032 and
                partition's LEF                partitions that holds no SRAM    3.984 um
                                               is at most 10 um
slvt            each level's netlist           SLVT cells at most 32% of the    11.5% and 0%
                                               level's own cells
ir              ``report.json`` of both        the worst drop of the two        0.36% +
                levels' sign-off runs          levels adds up to at most 2.5%   1.92% = 2.28%
cells           both levels' netlists          the top's own cells and four     90,960
                                               times the partition's, reported
                                               against about 102,000
=============== ============================== ================================ =============

Note that the drop check adds the worst rail of each level, which is never
less than the sum for any one rail, so it can fail where a rail by rail sum
would pass. The drop figures are estimates, because the SRAM views are
typical only and the bumps are assumed. The cell count is not judged,
because the estimates behind 102,000 are rough. Taps and fillers are not
counted, since the netlists are written without them.

Spare cells
-----------

``scripts/check_spares.py`` reads a level's routed DEF and the kit's LEF and
finds the spare groups by name (``spare_NN_ROLE``). Each group must hold at
least two NAND2, two NOR2 and two inverters, an AOI22, an XOR2, a buffer of
drive 4 or more and a flip-flop, judged by the masters' names, and its own
tie cells. Every logic input must sit on one of the group's tie nets, the
flop's clock on a clock net that is not a tie net, and no output may drive
anything. The ten logic cells of each group must make at least 1% of the
level's placed cells (taps, fillers and decaps aside), and every other
standard cell must lie within 20 um, Manhattan, of a group, measured from
its centre to the centre of the group's outline. Cells in row segments
shorter than a group (4.644 um) are exempt and listed with their distance.
No spare may lie in a keep-out: the top's plain channels and the band at the
partition's replay SRAM foot. ``--report`` and ``--picture`` write the
spare report and its picture (``runs/d2d_link_spares.rst``,
``runs/d2d_top_spares.rst``).

``tests/test_spares.py`` builds a small layout from the kit's LEF on which
the check passes, and bad copies on which it must fail: a group removed, one
group too far, a group without its XOR2, a spare in a keep-out, an input on
another group's tie net or on a logic net, a loaded output, a clock on a tie
net, a weak buffer, and missing or short inputs.

Hand-off views
--------------

``scripts/check_views.py`` holds the views that ``make handoff`` writes to
the final layouts. Each LEF's size and pins (names and directions) must match
the final DEF's die and pins, and each Liberty file's pins the LEF's. The
arcs of each corner are compared with a fresh timing run of the final
netlist with that corner's parasitics (``flow/common/port_timing.tcl``), in
the tool that wrote the views: setup and hold of every input bit and the
early and late clock to output of every output bit, at zero input slew and a
10 fF load (the top's 1,629 signal ports and the partition's 1,325 take about
ten seconds a corner). An arc passes
within 5 ps, or 2% where that is more. Clock-to-output arcs carry no on-chip
variation derate, since the level above applies its own, and the load index
of their tables counts the port's own wire. A file that can't be read, a
timing run that doesn't finish, or fewer than four arcs compared fails the
check. The kept cases in ``tests/cases/views/`` are a LEF of the wrong size,
a LEF without a pin, a Liberty file with an arc 19 ps off, one that isn't
closed, a missing Liberty file and a cut timing report.

Latency on the netlists
-----------------------

``make latency-netlist`` runs the testbench's ``latency`` and ``nak`` runs on
both levels' final netlists together, with the kit's cell models and the SRAM
models of ``models/``, in four states from an unknown start. It reads the
bench's figures from the logs and fails above the specification's 11 and 5
cycles, when a run doesn't end in ``BENCH PASS``, or when a figure is
missing. ``make link-repairs-netlist`` runs the link protocol bench's NAK
cases (NAKs taken during a replay) on the same netlists in the same way; the
bench itself fails above 5 cycles, and the target fails unless the log ends
in ``BENCH PASS``. On release 2.4's RTL the same cases fail.

Make targets
------------

=================================== ==================================================
target                              runs
=================================== ==================================================
``scan-shift``                      both levels' scan shift (``tools/sim.mk``)
``reset-sim``                       the reset run on the RTL and on the netlists
``check-targets``                   every target check (``scripts/checks.mk``),
                                    each even when one before it failed
``check-utilization`` and the rest  one target check
``check-spares``                    the spare check and reports of both levels
``test-checks``                     every check on its kept cases
``handoff``, ``check-views``        the hand-off views and their check
                                    (``tools/handoff.mk``)
``latency-netlist``                 the bench's latency and NAK runs on both final
                                    netlists
``link-repairs-netlist``            the link protocol bench's NAK cases on both
                                    final netlists
=================================== ==================================================

The netlists default to ``build/NAME/final/NAME.v`` and the top's DEF to
``build/GRADE/d2d_top/final/d2d_top.def``. ``LINK_NETLIST``, ``TOP_NETLIST``,
``TOP_DEF`` and ``LINK_FLOORPLAN_DEF`` point the checks at placed views while
the flow stops short of the final ones.
