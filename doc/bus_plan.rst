Barberton-D2D bus plan
======================

The hub talks to each link partition over a bus of 338 wires: 324 from the
hub (``req_valid``, ``req_class``, ``req_slot``, ``wd_valid``, ``wd_beat``) and
14 back (the three queue credits, ``wret_valid``, ``wret_index``, ``link_up``,
``replay_active`` and ``link_error``). That is 1,352 wires in all, and every
one of them is registered at both ends. The launch registers line the hub's
walls, and the first register inside the partition sits right behind its
``hub_*`` pins. The signal names are given in *Barberton-D2D interface*.

The inner partitions (``u_link1`` west of the hub, ``u_link2`` east of it)
take their bus straight from the hub wall. The outer partitions can't be
reached that way, because the top has no signal route across a partition
sideways. Their buses run through the inner partition instead: in at its
``ftin_*`` pins beside its own ``hub_*`` pins, through the feedthrough
station, and out at its ``ftout_*`` pins on the far side. The ``ftout_*`` pins
stand at the heights of the outer partition's ``hub_*`` pins, so the 4 um
channel between the two is crossed by straight wires with no cell in it.

Stations
--------

A station is one register stage each way inside an inner partition. Its
valid and return registers run on the free clock, so no credit or ``wret``
pulse is lost, and the payload registers are clock-gated by their own valid
bits. The station exists in every copy of the partition, because the
partition is one master. In ``u_link0`` and ``u_link3`` its inputs are tied
low at the top by tie cells in the channels, so its payload registers never
clock there, and its ``ftout_*`` outputs go nowhere.

The station costs the outer links one cycle of request latency. The pipeline
table in *Barberton-D2D plan*, section "Pipeline and latency", counts it, and
the outer links still leave the port at edge 10 against the limit of 11.

=========== ============================== =========== ======================
bus         path                           station     register stages
=========== ============================== =========== ======================
``u_link0`` hub wall, ``u_link1``          ``u_link1`` 3 (launch, station,
            ``ftin_*``, station,                       input register)
            ``ftout_*``, channel,
            ``u_link0`` ``hub_*``
``u_link1`` hub wall, ``u_link1``          none        2
            ``hub_*``
``u_link2`` hub wall, ``u_link2``          none        2
            ``hub_*``
``u_link3`` hub wall, ``u_link2``          ``u_link2`` 3
            ``ftin_*``, station,
            ``ftout_*``, channel,
            ``u_link3`` ``hub_*``
=========== ============================== =========== ======================

Layers
------

The partition's bus pins stand on M4 and M6, seven pins every 0.576 um, four
of them on M4 and three on M6, as *Link partition floorplan and flow* gives in
section "Pins". At the top the router takes each wire from the launch
register's inverter to the pin. Pin access at the cells uses M2 and M3, the
run across the hub uses M4 and M6 horizontally and M5 vertically, where a
wire has to change height between its register and its pin. M7 carries a few
tens of um of each bus, where the router climbed over congestion at the hub's
walls. M8 and M9 carry power alone. Within a partition the bus wires stay on the
partition's own layers, M1 to M6.

The lowest layers are several times more resistive than M4 and above, so the
long part of each wire should not be on M2 or M3. On the routed top the
wires are short (the launch registers stand a few um from the pins), and
M2 and M3 carry 41 to 60% of a forward bus's length, mostly pin access. The
table below holds the measured lengths.

Repeaters
---------

A bus wire needs no repeater on its own. The launch registers are placed
against the walls, so a forward wire runs about 8 um at the top (median), and
the longest, from registers that the placer put further into the hub, 103 um.
The flow still adds buffers where the wire into a partition pin breaks a slew
limit or where a hold path needs delay, so the plan allows a count for each
bus. It does not count the inverter behind each launch register, which every
wire has because ASAP7's scan flop offers only QN.

The layout tool by default also buffers wires into and over hardened blocks
against crosstalk, which sign-off doesn't ask for. It put 4,135 buffers on the
top, most of them on the buses and over 100 in each plain channel, so that
step is turned off (``tools/README.rst``).

The plan
--------

Each row is one direction of one bus. ``feedthrough`` names the partition
that the bus passes, ``repeaters`` is the most top-level buffers that its
wires may have in all, and ``layers`` lists the layers on which its
top-level wires may run. The counts leave room for the runs to differ: an
inner forward bus gets 16, an outer one 64, and a return bus two buffers a
wire. An outer forward bus runs from the hub wall up to the ``ftin_*`` band of
the inner partition, and timing repair splits about one wire in six there
(51 rebuffers on ``u_link0``'s bus in run ``d2d_top_route_13``). The returns
may need hold buffers where a partition's register launches ahead of the
hub's. ``scripts/check_bus_plan.py`` reads this table.

======== ========= ===== ======= =========== ========= =================
bus      direction wires station feedthrough repeaters layers
======== ========= ===== ======= =========== ========= =================
u_link0  forward   324   u_link1 u_link1     64        M2 M3 M4 M5 M6 M7
u_link0  return    14    u_link1 u_link1     28        M2 M3 M4 M5 M6 M7
u_link1  forward   324   none    none        16        M2 M3 M4 M5 M6 M7
u_link1  return    14    none    none        28        M2 M3 M4 M5 M6 M7
u_link2  forward   324   none    none        16        M2 M3 M4 M5 M6 M7
u_link2  return    14    none    none        28        M2 M3 M4 M5 M6 M7
u_link3  forward   324   u_link2 u_link2     64        M2 M3 M4 M5 M6 M7
u_link3  return    14    u_link2 u_link2     28        M2 M3 M4 M5 M6 M7
======== ========= ===== ======= =========== ========= =================

The M6 crossing of the queue SRAM columns
-----------------------------------------

Inside the partition the six queue SRAMs stand in two columns of three on the
hub side. The SRAM LEF blocks M1 to M4 over them and M5 runs north to south,
so an east-west wire over a column must use M6. The plan counted 338
feedthrough wires and about 384 bits of queue data, 722 wires against about
1,130 M6 tracks left beside the straps over the 84 um of a column.

On the partition's routed layout we counted the nets that have M6 wire over
each column:

========= =================== ================= ============= ===============
column    nets crossing it    nets with M6 over M6 tracks     use of tracks
          whole on M6         it                beside straps left free
========= =================== ================= ============= ===============
A (west)  329                 875               about 1,130   77%
B (east)  339                 740               about 1,130   65%
========= =================== ================= ============= ===============

About 330 nets cross each column from side to side in one M6 wire, which is
the feedthrough. The rest use M6 over part of a column on their way to the
SRAM pins on its west edge or between the packer and the replay SRAM. Column
A, next to the packer, is the tighter one. These counts come from the
partition's own layout, read by a short script outside the project, and are
not held by the check.

Checking the plan
-----------------

``scripts/check_bus_plan.py`` (``make -f flow/d2d_top/d2d_top.mk
top-bus-plan``) reads the routed top's DEF and the partition's final
netlist. For each row it traces every wire from the partition pin back to the
hub register that launches it, or from the partition's output to the hub
logic that takes it, and checks the following:

* the number of wires traced equals ``wires``,
* an outer bus enters the named inner partition at ``ftin_*``, and each of its
  ``ftout_*`` pins is wired straight to the outer partition's ``hub_*`` pin of
  the same name, with no cell between,
* the top-level buffers on the bus are no more than ``repeaters``,
* every wire of the bus runs only on ``layers``,
* in the partition's netlist each of the 338 wires passes exactly one register
  between its ``ftin_*`` and ``ftout_*`` pins, which is the station.

It prints the measured figures for each bus and fails on any difference.
``tests/test_top_checks.py`` runs it on two wrong plans in ``tests/cases``
(one with no station on ``u_link0``'s bus, one that leaves M5 out), which it
must refuse.

Measured on the routed top
--------------------------

On the top of release 2.3 (``runs/release_2.3.rst``, the 1.2 GHz grade) the
check passes with these figures. Lengths are the top-level wire of all the
bus's wires together, in um, the channel wires included.

======== ========= ===== ========= =========== ==== ===== ===== ==== ==== ===
bus      direction wires repeaters feedthrough M2   M3    M4    M5   M6   M7
======== ========= ===== ========= =========== ==== ===== ===== ==== ==== ===
u_link0  forward   324   51        u_link1     510  1,308 1,465 427  868  24
u_link0  return    14    1         u_link1     19   28    120   8    105  0
u_link1  forward   324   3         none        443  1,218 710   374  255  17
u_link1  return    14    7         none        14   68    106   119  98   2
u_link2  forward   324   3         none        518  1,140 784   261  70   0
u_link2  return    14    6         none        23   51    142   195  157  33
u_link3  forward   324   38        u_link2     612  945   1,553 182  603  0
u_link3  return    14    7         u_link2     13   68    134   107  209  7
======== ========= ===== ========= =========== ==== ===== ===== ==== ==== ===

An outer bus adds its 4 um channel wire to the run from the hub. All 338
wires of each outer bus pass exactly one station register, and every channel
wire runs straight from ``ftout_*`` to ``hub_*`` with no cell. The outer
buses carry more repeaters (51 and 38 against 3 and 3), which the timing
repair added on their way to the ``ftin_*`` band higher up the partition's
edge; release 2.2 had 51 and 38 too, release 2.1 54 and 39, release 2.0
38 and 21. M2 and M3 carry
about 40 to 60% of a forward bus's length, which is more than the plan wanted. Most
of it is the short pieces between the launch registers, their inverters and
the M4 and M6 tracks. The earlier figures of run 10, with 32
and 31 repeaters on the outer buses, are in ``runs/d2d_top_route.rst``.
