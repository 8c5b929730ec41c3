The map SRAM's pins from registers
==================================

In release 1.0 the top's worst setup path at SS ran from ``ahb_haddr[6]``
through the input buffer, five hold buffers and the address multiplexer into
the map SRAM's ``addr_in[4]`` (+6.5 ps), and in release 1.1 from
``ahb_hwdata[7]`` through the input buffer and five hold buffers into its
``wd_in[7]`` (+14.1 ps). The same pins had a window of about 20 ps between
setup at SS and the SRAM's 50 ps of hold at FF. Both came from the AHB-Lite
slave: a map read drove the SRAM from ``ahb_haddr`` on the edge that sampled
the address phase, and a map write took its data straight from
``ahb_hwdata``. Release 1.2 registers every AHB-Lite signal that reaches the
SRAM (*Barberton-D2D plan*, section "AHB-Lite map access"): a map read now has
two wait states and a map write one, and each still costs the request path
one cycle.

Placement
---------

The placer puts the 44 new and moved registers of the slave (index, write
data, read and write requests) over the SRAM's north end, between it and the
AHB-Lite pins on the north edge: each lies within 9.1 um of the SRAM's
outline, 3.1 um on average (release 1.2 run, ``map_data_q``,
``map_index_q``, ``map_read``, ``map_write``, ``read_capture``,
``write_request``).

We also tried to pull them next to the SRAM's west pins after global
placement (a script beside the port buffers). That took the registers up to
45 um from the AHB-Lite pins, and the worst setup path became
``ahb_haddr[3]`` to ``map_index_q[1]`` at +20.0 ps. The short register to pin
wires then needed 23 delay cells on 8 of the SRAM's inputs for hold. The
script was taken back (run ``d2d_top_route_26``). Without it the placer's
own positions need no delay cell at all.

Before and after
----------------

``make top-map-paths`` times the SRAM's 44 inputs on the sign-off netlist and
parasitics and counts the delay cells in front of each:

============================== ====================== ======================
map SRAM pins                  release 1.1            release 1.2
============================== ====================== ======================
setup slack at SS              +14.3 ps               +344.8 ps
hold slack at SS               +63.5 ps               +139.5 ps
setup slack at FF              +160.5 ps              +597.0 ps
hold slack at FF               +11.4 ps               +39.0 ps
delay cells in front of them   167 on 35 of 44 pins   none
============================== ====================== ======================

The ECO still moves the SRAM's clock buffer to the best of setup and hold at
its pins. In release 1.2 it starts from +387.2 ps of setup and +18.1 ps of
hold there (``BUFx8`` beside the leaf buffer) and ends at +336.0 ps and
+40.0 ps (``BUFx16f`` fed one level higher).

The top's worst setup path at SS is now +23.4 ps, from ``fab_wd[163]`` to the
write buffer's ``in_beat[163]``: a fabric ingress input against its 455 ps
budget, no longer the map. The next is ``ahb_haddr[7]`` to ``ahb_hrdata[4]``
(+24.6 ps), the AHB-Lite register read, which keeps its timing. Release 1.0
had +6.5 ps and release 1.1 +14.1 ps, both into the map SRAM.

The reference model (``model/d2d_model.py``) has no AHB-Lite timing, so only
the bench changed with the specification. Its new checks failed on the
release 1.1 RTL (map reads with one wait state, requests that lost their
cycle one edge early, a cancelled read loading MAP_HIGH), and pass on
release 1.2's. The partition is the one of release 1.1 (``runs/release_1.2.rst``
gives the checksums).
