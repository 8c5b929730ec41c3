Release 1.1
===========

Release 1.1 is commit ``731719a``. The release run was one ``make signoff
THREADS=4`` in a fresh clone of that commit with an empty ``build/``, which
rebuilt both levels from the RTL to GDS, ran the sign-off command on each,
and then the project's own checks, whose views check builds the hand-off
views first (``make handoff``). It took 52 minutes on 15 cores.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS d2d_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS d2d_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================== ================ ================
figure                          ``d2d_link``     ``d2d_top``
=============================== ================ ================
setup slack, worst mode/corner  +36.7 ps         +14.1 ps
hold slack, worst               +10.5 ps         +10.4 ps
static drop, worst rail         0.38%            1.79%
power on the workload           54.6 mW          258.9 mW (the
                                                 partitions at 54.6
                                                 each)
cells from synthesis            12,227           14,978
cells placed                    17,039           22,338
wire length                     180,219 um       163,214 um
clock skew, port skew           49.9, 33.3 ps    24.0, 9.8 ps
mean clock arrival at SS        282.5 ps         452.8 ps
mutants caught, main draw       30 of 30         29 of 30
mutants caught, control draw    20 of 20         20 of 20
router violations, DRC, LVS     0, clean, clean  0, clean, clean
die area                        6,901 um2        37,715 um2
=============================== ================ ================

The partition is the same as in release 1.0, rebuilt from the same sources,
and gives the same figures. The top's main draw left #5 again, which
``tb/README.rst`` shows to be equivalent under the specified reset.

Project checks
--------------

.. code-block:: text

   scan shift: PASS                      (both levels)
   reset run: PASS                       (RTL and netlists, 52 cycles, 0 unknown outputs)
   utilization: 2122 um2 of standard cells over 6722 - 2961 um2 = 56.4% (target 56%)
   channels: PASS                        (4.032 and 3.984 um)
   slvt: d2d_link: 0 of 17039 cells = 0.0% (at most 32%)
   slvt: d2d_top: 0 of 22342 cells = 0.0% (at most 32%)
   ir: d2d_link 0.38% + d2d_top 1.79% = 2.17% (at most 2.5%, estimate)
   cells: 22342 in d2d_top + 4 x 17039 in d2d_link = 90498 (89% of the estimate of 102,000, not judged)
   flat timing: PASS
   bus plan: PASS
   d2d_link: views PASS                  (every port, worst 0.8 ps)
   d2d_top: views PASS                   (every port, worst 1.2 ps at SS)
   request latency: inner links 9 cycles, outer links 10 cycles (limit 11)
   NAK to first replayed beat: 5 cycles (limit 5)
   latency-netlist: PASS

=================== ======== ==================================================
check               result   figures
=================== ======== ==================================================
scan shift          pass     eight top chains of 1,906 to 1,909 flops, four
                             partition chains of 733 and 734
four-state reset    pass     RTL and both netlists
utilization         pass     56.4%
channels            pass     4.032 and 3.984 um
SLVT                pass     0% at both levels
drop sum            pass     2.17% (worst rail of each level)
cells               reported 90,498 placed, 89% of the estimate
flat timing         pass     transmit outputs at most 404.2 ps against 430
bus plan            pass     338 of 338 outer wires through one station
hand-off views      pass     every port of both levels, worst 1.2 ps off
netlist latency     pass     9 and 10 cycles, NAK 5 cycles
=================== ======== ==================================================

Flat timing
-----------

Flat timing ran in both modes at SS and FF on both levels' sign-off netlists
and parasitics. Worst setup is +15.1 ps (``func``, SS) and worst hold +9.4 ps
(``func``, FF), so the design meets as one netlist. The copies' mean clock
arrivals at SS are 478.9, 485.4, 480.0 and 485.1 ps. Every bundle holds its
budget in all four placements (*Link partition floorplan and flow*, section
"Port budgets", has the table; ``runs/d2d_top_flat.rst`` the transmit and
receive figures before and after).

What changed since release 1.0
------------------------------

* The top's transmit port buffers are ``BUFx4f`` in LVT and stay out of the
  repairs, which took the transmit outputs from 434.3 ps to 404.2 ps outside
  the partition (``runs/d2d_top_flat.rst``).
* The top's synthesis and layout bar the full adder, whose carry-to-sum arc
  the view writer drops, and the views check compares every port
  (``runs/d2d_top_views.rst``).
* ``signoff/pending`` is empty.

The first clean run of this release, on commit ``5fcc94b``, failed only the
top's record check: the full adder's bar had moved the synthesis cell count
and the cell area past the recorded figures
(``fail synth_cells: 14978, recorded as 13956``). The record was renewed from
that run, and this run is on the commit that holds it. Every other check of
that run passed with the figures above. Not checked in this run: the
protocol models (``make model``), which run outside CI and sign-off.
