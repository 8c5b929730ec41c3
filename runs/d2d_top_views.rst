The top's timing view of ``fab_wd_valid``
==========================================

In the release 1.0 run the views check failed on one arc of the top's SS
view, while every other arc it compared agreed within 4 ps:

.. code-block:: text

   d2d_top: FAIL, SS: fab_wd_valid hold_rise: view 315.2 ps, fresh run 322.2 ps (off by -7.0, 6.4 allowed)
   d2d_top: FAIL, SS: fab_wd_valid setup_rise: view -152.4 ps, fresh run -146.3 ps (off by -6.1, 5.0 allowed)

The check then compared the first and last bit of every bus and every
single port, 126 of the top's ports at SS.

Cause
-----

We listed every endpoint that ``fab_wd_valid`` reaches in the fresh run, on
the release 1.0 hand-off files (netlist, SS extraction and SDC without
drivers, as the view writer used them), with the clock arrival at each, the
data path and the check. It reaches the write buffer's occupancy and
``in_valid`` registers and one clock gate enable. The view's figures are
those of the second worst endpoint of the fresh run, to 0.1 ps:

=============================== ============================ ============================
hold, rising input, SS          fresh run's worst            view's figure
=============================== ============================ ============================
endpoint                        ``occupancy[3]`` (register)  ``occupancy[5]`` (register),
                                                             315.1 ps in the fresh run
clock arrival at the endpoint   463.7 ps                     463.8 ps
data path from the port         152.0 ps, through a full     158.8 ps, through gates only
                                adder's CI, CON and SN
library hold                    10.5 ps                      10.2 ps
arc                             322.2 ps                     315.2 ps
=============================== ============================ ============================

=============================== ============================ ============================
setup, rising input, SS         fresh run's worst            view's figure
=============================== ============================ ============================
endpoint                        ``occupancy[1]`` (register)  ``occupancy[6]`` (register),
                                                             -152.4 ps in the fresh run
clock arrival at the endpoint   406.0 ps                     404.1 ps
data path from the port         243.0 ps, through a full     234.9 ps, through a full
                                adder's CI, CON and SN       adder's CI and CON only
library setup                   16.7 ps                      16.8 ps
arc                             -146.3 ps                    -152.4 ps
=============================== ============================ ============================

The rest was the same on both sides: the input transition is 0 in both (no
driver in either SDC), the port buffer is the same ``BUFx6f``, the
parasitics are the SPEF that the view writer extracted, and the clock gate
enable is not the worst endpoint in either check (setup -158.5 ps). Both
paths that the view misses pass from the full adder ``FAx1``'s carry output
CON to its sum output SN, an arc that the library gives besides those from
the inputs. The timer follows it, in the layout tool and in OpenSTA alike (322.3 ps
for the same hold arc), but the view writer leaves every path through it
out. A single adder with a loaded carry shows the same
(``tools/view_case``, in ``tools/README.rst``): the timer takes 754.7 ps for
the setup of its input, the written view 130.2 ps.

So the tolerances were not at fault, and they stay at 5 ps or 2%.

Fix
---

Synthesis and the layout flow of the top bar ``FAx1`` (``HAxp5``, with the
same arcs, was barred already). The hub's adders are then mapped to XOR,
majority and AND-OR gates:

=========================== =============== ===============
top synthesis               release 1.0     release 1.1
=========================== =============== ===============
cells                       13,965          14,987
area (macros included)      24,563 um2      24,617 um2
worst slack, estimate       -167.3 ps       -161.1 ps
=========================== =============== ===============

The partition keeps ``FAx1``. Its views agree with the fresh run on every
port at every corner (worst difference 0.8 ps), so none of its port paths
takes that arc.

The check now compares every port, 1,629 at the top and 1,325 in the
partition, in about ten seconds a corner. On the release 1.1 run:

.. code-block:: text

   d2d_link SS: 2840 input and 2456 output arcs of 711 inputs and 614 outputs, worst difference 0.8 ps
   d2d_link TT: 2840 input and 2456 output arcs of 711 inputs and 614 outputs, worst difference 0.4 ps
   d2d_link FF: 2840 input and 2456 output arcs of 711 inputs and 614 outputs, worst difference 0.4 ps
   d2d_top SS: 2204 input and 4304 output arcs of 553 inputs and 1076 outputs, worst difference 1.2 ps
   d2d_top TT: 2204 input and 4304 output arcs of 553 inputs and 1076 outputs, worst difference 0.9 ps
   d2d_top FF: 2204 input and 4304 output arcs of 553 inputs and 1076 outputs, worst difference 0.8 ps

The check's kept bad inputs (``tests/cases/views``) still fail it, among
them a Liberty file with one arc 19 ps off.
