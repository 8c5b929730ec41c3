Release 1.0
===========

Release 1.0 is commit ``a0cb607``. The release run was one ``make signoff
THREADS=4`` in a fresh clone of that commit with an empty ``build/``, which
rebuilt both levels from the RTL to GDS, ran the sign-off command on each,
and then the project's own checks, whose views check builds the hand-off
views first (``make handoff``). It took 51 minutes on 15 cores.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS d2d_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS d2d_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================== ================ ================
figure                          ``d2d_link``     ``d2d_top``
=============================== ================ ================
setup slack, worst mode/corner  +36.7 ps         +6.5 ps
hold slack, worst               +10.5 ps         +11.6 ps
static drop, VDD and VSS        0.37%, 0.38%     1.79%, 1.74%
power on the workload           54.6 mW          258.9 mW (the
                                                 partitions at 54.6
                                                 each)
cells from synthesis            12,227           13,956
cells placed                    17,039           21,565
wire length                     180,219 um       161,494 um
clock skew, port skew           49.9, 33.3 ps    31.3, 14.7 ps
mean clock arrival at SS        282.5 ps         447.1 ps
mutants caught, main draw       30 of 30         29 of 30
mutants caught, control draw    20 of 20         20 of 20
router violations, DRC, LVS     0, clean, clean  0, clean, clean
die area                        6,901 um2        37,715 um2
=============================== ================ ================

The top's main draw left #5, which ``tb/README.rst`` shows to be equivalent
under the specified reset. In the partition's control draw, sign-off set
#103 aside and drew another; the first clean run had left it as a survivor,
and ``tb/README.rst`` shows that one equivalent too.

Project checks
--------------

.. code-block:: text

   scan shift: PASS                      (both levels)
   reset run: PASS                       (RTL and netlists, 52 cycles, 0 unknown outputs)
   utilization: ... = 56.4% (target 56%)
   channels: PASS                        (4.032 and 3.984 um)
   slvt: PASS                            (0 of 17039 and 0 of 21569 cells)
   ir: d2d_link 0.38% + d2d_top 1.79% = 2.17% (at most 2.5%, estimate)
   cells: 21569 in d2d_top + 4 x 17039 in d2d_link = 89725 (88% of the estimate of 102,000, not judged)
   flat timing: FAIL
     func SS: u_link0 tx_* output: 434.3 ps outside the partition, budget 430 ps
     func SS: u_link3 tx_* output: 431.0 ps outside the partition, budget 430 ps
   bus plan: PASS
   d2d_link: views PASS
   d2d_top: FAIL, SS: fab_wd_valid hold_rise: view 315.2 ps, fresh run 322.2 ps (off by -7.0, 6.4 allowed)
   d2d_top: FAIL, SS: fab_wd_valid setup_rise: view -152.4 ps, fresh run -146.3 ps (off by -6.1, 5.0 allowed)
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
cells               reported 89,725 placed, 88% of the estimate
flat timing         fail     transmit outputs 434.3 and 431.0 ps against 430
bus plan            pass     338 of 338 outer wires through one station
hand-off views      fail     one top arc 7.0 ps and 6.1 ps off at SS
netlist latency     pass     9 and 10 cycles, NAK 5 cycles
=================== ======== ==================================================

Flat timing
-----------

Flat timing ran in both modes at SS and FF on both levels' sign-off netlists
and parasitics. Worst setup is +14.2 ps (``func``, SS) and worst hold +10.5 ps
(``func``, FF, inside the partitions), so the design meets as one netlist.
The copies' mean clock arrivals at SS are 471.7, 466.5, 462.9 and 468.4 ps.
Against the partition's budgets every bundle holds in all four placements
but the transmit outputs of the outer copies (``doc/flow_d2d_link.rst``,
section "Port budgets", has the whole table). The map SRAM's address keeps
+16.0 ps of hold at FF in the top's sign-off.

What failed and what follows
----------------------------

Two of the project's checks fail, each listed in ``signoff/pending`` with
its figure:

* ``flat_timing``: the transmit budget of the partition, 4.3 ps short at
  ``u_link0`` and 1.0 ps at ``u_link3`` (``runs/d2d_top_flat.rst`` gives the
  attempts).
* ``check_views``: the top's Liberty view of ``fab_wd_valid`` at SS.

So ``make signoff`` ends with an error, and the design is not signed off.
After the run, ``make handoff`` (run by ``check-views``) had written every
view of both levels into ``build/handoff``. The layout pictures in ``runs/``
were drawn from this run's final DEFs (``image-d2d_link`` in the run, and
``flow/d2d_top/picture.tcl`` in OpenROAD for the top).

The first clean run of this release, on commit ``14a8f9b``, had found three
faults of the process, which commit ``a0cb607`` mended before this run:
``make signoff`` did not write the partition's floorplan DEF that the
utilization check reads (``FAIL: no DEF
build/d2d_link/d2d_link_floorplan.def``), the top's recorded cell area was
older than its layout (``fail cell_area_um2: 2894.5, recorded as 3031.5``),
and the bus plan check walked only four gate levels to the station register,
so one return wire whose path the partition's hold buffers had lengthened
read as having none. Not checked in this run: the protocol models (``make
model``), which run outside CI and sign-off.
