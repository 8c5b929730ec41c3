Flat timing and the clock balance between the levels
====================================================

Flat timing (``scripts/flat_timing.py``) times the top and its four
partition copies as one netlist in OpenSTA, one mode and corner a session,
and holds each copy's ports to the partition's budgets. It used to read the
flow's top SPEF and the partition's SS SPEF for both corners. It now reads
what sign-off timed: each level's sign-off netlist (``layout/final.v``) and
that run's parasitics of the corner being timed, the partition's read with
``-path`` for each copy. The partition's budgets count from the mean clock
arrival at its flops, as its own constraints count them, so the script now
measures each copy's mean and counts from it, not from the capturing
register's own clock.

The map SRAM's hold
-------------------

On the layout of run ``d2d_top_route_10`` the top's sign-off gave the map
SRAM's address +8.3 ps of hold at FF, and flat timing -3.9 ps, or -6.1 ps
with the sign-off netlists and parasitics. The two reports side by side:

================================ ========================= =========================
point (FF, ``func``)             top's sign-off            flat timing
================================ ========================= =========================
reference register of the ports  ``u_hub.u_write_buffer``  ``u_link0/u_data_queue``
                                 ``.g_launch[0]``          ``.head0[72]``
                                 ``.beat_q[150]``
its clock arrival                236.5 ps                  222.1 ps
data at ``addr_in[7]``           298.2 ps                  283.8 ps
SRAM clock                       232.0 ps                  232.0 ps
required (8 ps, 50 ps hold)      290.0 ps                  290.0 ps
slack                            +8.3 ps                   -6.1 ps
================================ ========================= =========================

The data path from ``ahb_htrans[1]`` to the SRAM is the same 61.7 ps in
both. The port budgets count from the register nearest the mean clock
arrival (``at_mean_arrival``). At the top alone that mean is the hub's. Flat
timing also counts the partitions' flops, which the top's tree clocked 30 to
80 ps early at SS, so the mean and the chosen register moved 14.4 ps earlier,
and with them every input's hold. The cause was the clock imbalance between
the levels, not the SRAM path.

Clock balance
-------------

The tree builder aligns a block's latest register (its view's
``max_clock_tree_path``) with the hub's registers. Each partition's view
now also gives its mean register arrival, and ``post_cts.tcl`` delays each
partition's clock pin by one sized buffer until that mean meets the hub's.
Measured by the flat timing script at SS, over every clocked flop of each
copy:

============================== ================= =================
figure, SS                     run 10            run 13
============================== ================= =================
``u_link0`` mean               unclocked flops   459.4 ps
                               left it out
``u_link1`` mean               462.5 ps          482.4 ps
``u_link2`` mean               462.7 ps          480.7 ps
``u_link3`` mean               unclocked flops   458.4 ps
                               left it out
top's reference register       472.3 ps          472.3 ps
hub's clock pins, mean         498.6 ps          not taken
============================== ================= =================

The hub figure of run 10 counts every top-level ``CLK`` pin, clock gates
included. With the balance, the map SRAM's hold reads +5.3 ps in the top's
sign-off and +9.2 ps flat at FF (run 13): the two agree within 4 ps, and
both pass. The window at that SRAM stays narrow (see *d2d_top layout flow*,
section "Open items").

Port budgets
------------

On run 13 the worst figure of the four copies outside each partition, at
SS in ``func``, against the partition's budgets:

==================== ========== ========== =============================
bundle               worst      budget     outcome
==================== ========== ========== =============================
``hub_*`` in         417.6 ps   460 ps     holds
``hub_*`` out        297.0 ps   460 ps     holds
``ftin_*`` in        388.9 ps   460 ps     holds
``ftout_*`` out      318.9 ps   460 ps     holds
``rx_*``             495.8 ps   470 ps     budget raised to 520 ps
``scan_in``          478.5 ps   450 ps     budget raised to 500 ps
``cfg_link_enable``  349.3 ps   450 ps     holds (486.0 ps in run 10)
``rst_n``            238.3 ps   300 ps     holds
``tx_*``             499.5 ps   430 ps     open
==================== ========== ========== =============================

The receive and scan inputs come straight from top-level ports, so their
budget is the top's own (410 and 455 ps) plus the port buffer, the strip's
wire and, for the receive inputs, the hold delay that the top adds at FF.
The partition meets both raised budgets with 119 ps and 108 ps to spare.

The transmit budget could not follow. With 520 ps, then 500 ps, the
partition's starting utilization rose from 56.4% to 56.7% and 57.2%, against
the specification's 56%. (This record first said that synthesis upsized the
transmit path. A comparison of the netlists, in the section on release 1.1
below, shows that it did not.) CI on commit ``610bf0e`` failed on it:

.. code-block:: text

   FAIL: starting utilization 56.7% is not 56%

Budgets of 460, 470, 480 and 490 ps all gave 56.7% or more, so the transmit
budget stays at 430 ps. On the top's side three changes were tried:

================================================ ========== ==========
change                                           run        worst tx
================================================ ========== ==========
none                                             13         499.5 ps
the ECO takes the hold cells off the transmit    14         467 ps
wires, and the tree stage leaves them alone
the ECO sizes the transmit port buffers to BUFx4 15         469 ps
the partition pulls its transmit port buffers    16         501 ps
onto its pins
================================================ ========== ==========

The first was kept, the other two taken back. What is left is the
specification's 360 ps outside the block plus the port buffer that every
top-level port needs, which takes 60 to 125 ps at SS, against 430 ps. Every
transmit path meets, with 150 ps or more, because the partition delivers
its data well before its budget. The miss stands in ``signoff/pending``
under ``flat_timing``.

Release 1.1: the transmit port buffers
--------------------------------------

The transmit path outside the partition, in the release 1.0 layout, for the
worst copy (``u_link0``, ``tx_data[177]``, flat at SS):

=================================== ========= ==========
point                               delay     arrival
=================================== ========= ==========
partition's port buffer, output     74.1 ps   735.3 ps
strip wire to the top's buffer      2.8 ps    738.1 ps
top's ``BUFx2``, 10 fF port load    71.7 ps   809.8 ps
port                                0.7 ps    810.5 ps
=================================== ========= ==========

The top's buffer took as long as the partition's own, since it drives the
port's 10 fF from a small input. We tried first to leave it out, so that the
partition's buffer drives the port through the strip's 2 um of wire. Flat
timing was not the obstacle, sign-off was. Its electrical check takes a
partition pin for logic, and failed every port wired straight to one:

.. code-block:: text

   fail port_buffers: 567 ports meet logic with no buffer or pad between: lnk0_rx_ack_seq[0], ...
   fail port_buffers: 423 ports meet logic with no buffer or pad between: lnk0_tx_data[104], ...

(the first with the receive inputs unbuffered too, the second with the
transmit outputs alone). In the second trial the ECO's repair also put hold
cells on the other 609 transmit ports, though hold at FF met by +20.6 ps
there without them, and flat timing needed 489 to 507 ps outside.

So every port keeps a buffer of the top's, and the transmit ports get a fast
one. In the timer at SS, with the partition's buffer taking a 131 ps slew:

================== =============== ============ ========
top's buffer       partition's     top's        sum
                   buffer          buffer
================== =============== ============ ========
``BUFx2`` RVT      62.4 ps         57.2 ps      119.6 ps
``BUFx4`` RVT      62.4 ps         58.1 ps      120.5 ps
``BUFx3`` LVT      62.8 ps         37.3 ps      100.1 ps
``BUFx4f`` LVT     64.2 ps         34.0 ps      98.2 ps
``BUFx6f`` LVT     64.8 ps         29.9 ps      94.8 ps
================== =============== ============ ========

``BUFx4`` in RVT, tried in run 15, is no faster than ``BUFx2``. We took
``BUFx4f`` in LVT, 3 ps from the largest for less input capacitance and
area. ``port_buffers.tcl`` swaps the transmit buffers to it after global
placement, and the wires and buffers stay ``dont_touch`` through the ECO,
so no repair pads them. The receive and scan inputs keep the flow's
buffers. The top adds no hold delay on them at FF any more (release 1.0 had
15 repair buffers there); their flat hold slack at FF is 17.3 ps or more.

Per copy, flat at SS (outside the partition and setup slack) and FF (hold
slack), release 1.0 and release 1.1:

======== ========== ============== =============== ==============
copy     bundle     outside, SS    setup, SS       hold, FF
======== ========== ============== =============== ==============
u_link0  tx_*       434.3 -> 397.6 143.9 -> 176.5  70.3 -> 59.4
u_link1  tx_*       428.9 -> 404.2 147.0 -> 168.4  66.7 -> 59.3
u_link2  tx_*       425.5 -> 398.7 151.6 -> 174.3  64.7 -> 58.5
u_link3  tx_*       431.0 -> 404.0 147.1 -> 170.3  68.5 -> 59.9
u_link0  rx_*       484.5 -> 450.6 167.1 -> 185.8  24.2 -> 19.1
u_link1  rx_*       447.0 -> 445.5 188.4 -> 191.9  18.1 -> 19.4
u_link2  rx_*       453.9 -> 446.3 185.2 -> 187.7  23.4 -> 17.3
u_link3  rx_*       487.8 -> 445.8 164.2 -> 190.8  26.9 -> 18.3
u_link0  scan_in    318.6 -> 310.8 301.1 -> 311.4  124.4 -> 125.5
u_link1  scan_in    493.7 -> 487.6 118.1 -> 121.6  32.9 -> 31.2
u_link2  scan_in    497.2 -> 492.7 115.6 -> 118.0  35.1 -> 32.1
u_link3  scan_in    318.7 -> 315.3 305.6 -> 295.0  122.7 -> 123.3
======== ========== ============== =============== ==============

Budgets: ``tx_*`` 430 ps, ``rx_*`` 520 ps, ``scan_in`` 500 ps. Flat timing
passes, and ``flat_timing`` has left ``signoff/pending``. The receive
budget now has 69 ps unused; it was raised to 520 ps for the top's hold
delay and the slower layouts of release 1.0, and the partition is not
re-closed for it.

The looser transmit budget and synthesis
----------------------------------------

We synthesized the partition with transmit budgets of 430, 460 and 520 ps
and compared the netlists by module and by cell type. Every cell that
synthesis names by its module (registers, clock gates and the gates it keeps
by name) comes out in the same count in all three; the change lies among the gates
that it names by number alone, so it is found by cell type:

================================ =========== =========== ===========
figure                           430 ps      460 ps      520 ps
================================ =========== =========== ===========
cells, SRAMs aside               12,227      12,428      12,330
logic area, SRAMs aside          1,848.8 um2 1,868.5 um2 1,860.5 um2
``FAx1``                         519         361         414
``XOR2x2`` and ``XNOR2x2``       1,186       1,475       1,399
transmit registers in LVT        0           0           258
================================ =========== =========== ===========

At 460 ps nothing on the transmit path changes: the transmit registers keep
their cells, and the growth is adders and XOR trees mapped to XOR gates in
place of full adders, among the numbered gates elsewhere in the partition.
At 520 ps, with 389 ps left inside, synthesis also swaps the 258 transmit
registers to LVT, which costs no area. So the utilization rise came from a
different mapping elsewhere, not from upsizing the transmit path.

