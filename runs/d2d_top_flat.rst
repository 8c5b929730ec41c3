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

The transmit budget could not follow. With 520 ps, then 500 ps, synthesis
upsized the partition's transmit path, and the partition's starting
utilization rose from 56.4% to 56.7% and 57.2%, against the
specification's 56%. CI on commit ``610bf0e`` failed on it:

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
