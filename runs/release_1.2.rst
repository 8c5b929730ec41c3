Release 1.2
===========

Release 1.2 is commit ``6ebcc9e``. It changes the AHB-Lite slave so that
every pin of the map SRAM is driven from a register (``runs/d2d_top_map.rst``),
with the specification and the bench, and re-implements the top on the same
floorplan, outline and grid. The release run was one ``make signoff
THREADS=4`` in a fresh clone of that commit with an empty ``build/``, which
rebuilt both levels from the RTL to GDS, ran the sign-off command on each,
and then the project's own checks, whose views check builds the hand-off
views first. It took 58 minutes on 15 cores.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS d2d_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS d2d_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================== ================ ================
figure                          ``d2d_link``     ``d2d_top``
=============================== ================ ================
setup slack, worst mode/corner  +36.7 ps         +23.4 ps
hold slack, worst               +10.5 ps         +11.5 ps
static drop, worst rail         0.38%            1.79%
power on the workload           54.6 mW          259.0 mW (the
                                                 partitions at 54.6
                                                 each)
cells from synthesis            12,227           14,909
registers                       2,935            3,557
cells placed                    17,039           23,005
wire length                     180,219 um       162,945 um
clock skew, port skew           49.9, 33.3 ps    20.6, 11.7 ps
mean clock arrival at SS        282.5 ps         456.4 ps
mutants caught, main draw       30 of 30         29 of 30
mutants caught, control draw    20 of 20         20 of 20
router violations, DRC, LVS     0, clean, clean  0, clean, clean
die area                        6,901 um2        37,715 um2
=============================== ================ ================

The top's main draw left #5 again, which ``tb/README.rst`` shows to be
equivalent under the specified reset.

The partition is unchanged
--------------------------

The partition was rebuilt from the same sources in this run. Its files are
those of the release 1.1 run, byte for byte (the GDS with the dates in its
library and cell headers left out, ``scripts/gds_digest.py``). First 16 hex
digits of SHA-256:

===================== ================== ==================
file                  release 1.1        release 1.2
===================== ================== ==================
``d2d_link.gds``      6ae102ffe817b871   6ae102ffe817b871
``d2d_link.v``        a86e38ad0bf52182   a86e38ad0bf52182
``d2d_link.lef``      664ca85bb74ba35f   664ca85bb74ba35f
``d2d_link_SS.lib``   97f35c096e4c6140   97f35c096e4c6140
``d2d_link_TT.lib``   f5449dadf05a3758   f5449dadf05a3758
``d2d_link_FF.lib``   2fcbcbf79d69309c   2fcbcbf79d69309c
``d2d_link_SS.spef``  1b34a8c05ddd9dbb   1b34a8c05ddd9dbb
``d2d_link_func.sdc`` 2b8b03d60a5cadd4   2b8b03d60a5cadd4
===================== ================== ==================

Project checks
--------------

.. code-block:: text

   scan shift: PASS                      (both levels)
   reset run: PASS                       (RTL and netlists, 52 cycles, 0 unknown outputs)
   utilization: 2122 um2 of standard cells over 6722 - 2961 um2 = 56.4% (target 56%)
   channels: PASS                        (4.032 and 3.984 um)
   slvt: d2d_link: 0 of 17039 cells = 0.0% (at most 32%)
   slvt: d2d_top: 0 of 23009 cells = 0.0% (at most 32%)
   ir: d2d_link 0.38% + d2d_top 1.79% = 2.17% (at most 2.5%, estimate)
   cells: 23009 in d2d_top + 4 x 17039 in d2d_link = 91165 (89% of the estimate of 102,000, not judged)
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
scan shift          pass     eight top chains of 1,910 to 1,913 flops, four
                             partition chains of 733 and 734
four-state reset    pass     RTL and both netlists
utilization         pass     56.4%
channels            pass     4.032 and 3.984 um
SLVT                pass     0% at both levels
drop sum            pass     2.17% (worst rail of each level)
cells               reported 91,165 placed, 89% of the estimate
flat timing         pass     transmit outputs at most 404.7 ps against 430
bus plan            pass     338 of 338 outer wires through one station
hand-off views      pass     every port of both levels, worst 1.2 ps off
netlist latency     pass     9 and 10 cycles, NAK 5 cycles
=================== ======== ==================================================

Every check that passed in release 1.1 passes here.

The map SRAM and the top's timing
---------------------------------

=============================== ====================== ======================
figure                          release 1.1            release 1.2
=============================== ====================== ======================
map SRAM setup at SS            +14.3 ps               +344.8 ps
map SRAM hold at FF             +11.4 ps               +39.0 ps
delay cells in front of the map 167 on 35 of 44 pins   none
top's worst setup at SS         +14.1 ps, into the map +23.4 ps, fabric input
                                SRAM                   to the write buffer
top's worst hold at FF          +10.4 ps               +11.5 ps
=============================== ====================== ======================

Flat timing ran in both modes at SS and FF on both levels' sign-off netlists
and parasitics. Worst setup is +27.6 ps (``func``, SS) and worst hold
+10.5 ps (``func``, FF). Every bundle holds its budget in all four
placements (*Link partition floorplan and flow*, section "Port budgets").

The sign-off record (``runs/signoff.csv``) was renewed from this run after it,
with the figures above; the run itself passed against the record of release
1.1. Not checked in this run: the protocol models (``make model``), which run
outside CI and sign-off.
