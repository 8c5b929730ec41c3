Top level: static drop
======================

The top's sign-off of run ``d2d_top_route_10`` (commit ``552e396``) read a
static drop of 3.53% on VDD and 3.56% on VSS, against the top's share of
2.1%. The worst VDD point was ``u_link3`` at (325.8, 48.561), 22.2 mV below
0.63 V. The workload's power was 259 mW, 219 mW of it in the four partitions
at their own run's 54.65 mW each, on a die of 0.0377 mm2 (6.9 W/mm2).

Where the drop builds up
------------------------

Sign-off's drop analysis puts a hardened block's current onto its supply pins
at the block's middle: each of ``u_link3``'s 17 VDD pins on M6 (0.288 um
wide, running the width of the partition) gets a node at x = 325.8, which
draws its share and reports the block's voltage. We read the branch currents
around that node from ``ir/VDD.current.csv`` and the geometry from the final
DEF, with the resistances that sign-off sets: M6 0.38 ohm per square, V6
8.2 ohm a cut, M7 to M9 0.401 ohm per square, V7 8.2 and V8 6.3 ohm a cut.

============================================= ============ ===========
segment, worst VDD pin of ``u_link3``         current      drop
============================================= ============ ===========
M6 pin, block middle to the M7 strap west     1.95 mA      9.5 mV
(3.70 um)
M6 pin, block middle to the M7 strap east     4.23 mA      9.5 mV
(1.70 um)
V6, 4 x 7 cuts (0.29 ohm)                     3.14 mA      0.9 mV
M7, V7, M8, V8 and M9 up to the bump sources               11.8 mV
total                                                      22.2 mV
============================================= ============ ===========

Both branches of the M6 pin give 9.5 mV, which checks the resistance model.
The M7 straps stood every 5.4 um, so the middle of a block lay up to 2.7 um
from a via to M7. The rest above V6 was not split further from the files:
the analysis meshes the 1.6 um straps into nodes 0.456 um apart and gives
currents without their direction, so a sum along one path is not exact
there. The worst hub SRAM (``u_hub.u_write_buffer.g_sram[2]``, 14.9 mV)
draws under 0.5 mA in any of its own M4 and M5 segments, so nearly all of
its drop is the same M7 to M9 mesh as above the partitions' V6 vias.

Each bump's pad (16 um) covered two M9 straps of its supply at a 7.2 um
pitch, and the straps were 1.6 um wide on M8 and M9, 44% of each layer.

Changes
-------

=========================== ========================== ==========================
item                        before                     after
=========================== ========================== ==========================
M7 straps                   0.544 um, every 5.4 um     0.544 um, every 1.8 um
M8 straps                   1.6 um, every 7.2 um       2.0 um (the layer's
                                                       widest), every 6.0 um
M9 straps                   1.6 um, every 7.2 um       2.0 um, every 6.0 um,
                                                       offset 4.5 um
straps under a bump         2 of its supply            3 of its supply
=========================== ========================== ==========================

The top routes only 3% of M7's tracks (4,158 of 144,349 in global routing
after the change), so the denser M7 straps cost no routing. The M9 offset
puts three straps of each supply under every pad: with an offset of 0.5 um
the VDD pads covered two and the VSS pads three, and VDD read 2.10%.

Runs
----

Each was judged with ``signoff run --only ir`` on its own layout, the bumps
from ``flow/d2d_top/bump_sources.py``.

=============================== ========= ========= ================ =============
run                             VDD       VSS       M6 segment       M7 to bumps
=============================== ========= ========= ================ =============
``d2d_top_route_10`` (before)   3.53%     3.56%     9.5 mV           11.8 mV
M7 1.8, M8/M9 6.0, offset 0.5   2.10%     1.71%     2.3 mV           about 10 mV
M7 1.8, M8/M9 6.0, offset 4.5   1.79%     1.74%     2.3 mV           8.5 mV
=============================== ========= ========= ================ =============

The last run's worst points are ``u_link3`` on VDD (11.3 mV) and ``u_link2``
on VSS (11.0 mV). The worst hub SRAM reads 8.1 mV (1.29%). With the
partition's own 0.37% on VDD and 0.38% on VSS, the sums are 2.16% and 2.12%,
under the specification's 2.5%. The figures are estimates: the bumps are assumed, the
SRAM views are typical only, and the SRAMs draw the specification's power at
full rate.
