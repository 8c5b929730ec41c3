Metal-only ECO trial
====================

Release 2.4 carries spare cell groups at both levels, so that a later change
can be made in the metal layers alone. The metal-only ECO stage
(``flow/common/eco_metal.tcl``, run by ``make eco-metal-LEVEL ECO=NAME``)
starts from a level's final release database, sources the patch
``eco/NAME.tcl``, routes the touched nets again and writes the variant into
``build/1.2/eco/NAME``, which is laid out like ``build/1.2`` itself
(*Link partition floorplan and flow*, section "Metal-only ECOs"). This
record is the trial of the stage on release 2.4 (commit ``d979e49``), one
timing patch at each level. It is not a release, and it is not part of
``make signoff``. Release 2.5 changed both layouts, so the trial
patches, which name release 2.4's cells and nets, run on a build of
``6ddead6`` alone, and ``make eco-trial`` holds them to release 2.4's sums.
On release 2.5's databases (``runs/release_2.5.rst``) ``make eco-refusal``
passed again: the stage refused the patch that moves a cell and a base whose
sums differ.

The base
--------

The stage ran in a clone of commit ``a9c03c8`` whose build folder was the
release run's (``runs/release_2.4.rst``). The steps of ``make eco-trial``
were run one by one, both levels side by side: ``make eco-metal-d2d_link
ECO=trial_d2d_link`` and ``make eco-metal-d2d_top ECO=trial_d2d_top``, a
first sign-off of each variant with ``--record``, ``make
eco-signoff-LEVEL`` for the second, and ``make eco-top-timing
ECO=trial_d2d_link``. The whole target was not run in one piece. Both levels' bases matched the
checksums of ``eco/base-2.4.sha256``:

.. code-block:: text

   eco: base build/1.2/d2d_link: release 2.4 (checksums of d2d_link's final DEF and netlist match)
   eco: base build/1.2/d2d_top: release 2.4 (checksums of d2d_top's final DEF and netlist match)

The patches
-----------

Each patch puts the nearest free spare buffer (the stage's ``nearest_spare``)
ahead of the scan input of the register on its level's thinnest hold path in
release 2.4's sign-off. Function and the order of the scan chains stay as
they were, and both scan inputs had over 600 ps of setup.

======== =============================================== ============ ========
level    endpoint, start of the path                     spare        distance
======== =============================================== ============ ========
d2d_link ``u_read_queue.head0[57]`` SI, from             spare_19_buf 12.8 um
         ``u_read_queue.held[0]``
d2d_top  ``u_hub.u_write_buffer.beats_written[3]`` SI,   spare_17_buf 7.4 um
         from ``u_hub.u_write_buffer.in_beat[150]``
======== =============================================== ============ ========

Each patch touched three nets: the old scan net, which now also drives the
spare's input, the spare's new output net to the scan input, and the
group's tie-low net, from which the spare's input was taken.

Results
-------

The endpoint's slack is the stage's own timing after routing (both corners,
SS for setup and FF for hold, extracted); the level's worst is sign-off's, in
the release run and in the ECO variant's sign-off.

======================================== ================ ================
figure                                   before           after
======================================== ================ ================
d2d_link endpoint setup / hold (stage)   +680.2 / +9.3 ps +633.2 / +30.5 ps
d2d_link endpoint hold (sign-off)        +9.1 ps          not the worst
d2d_link worst setup / hold (sign-off)   +49.0 / +9.1 ps  +49.0 / +9.9 ps
d2d_top endpoint setup / hold (stage)    +640.7 / +11.0   +592.8 / +31.9 ps
d2d_top endpoint hold (sign-off)         +8.1 ps          not the worst
d2d_top worst setup / hold (sign-off)    +17.0 / +8.1 ps  +17.0 / +8.2 ps
======================================== ================ ================

The levels' worst hold is now the next path: in the partition the scan
input of ``u_read_queue.head0[1]`` from ``head1[30]`` (+9.9 ps), at the top
the scan input of ``u_hub.u_filter.full[1]`` from ``count[273]`` (+8.2 ps).
The stage's timing read the top's endpoint 2.9 ps better than sign-off
before the patch.

================= ========= ========= ============== ============ ============
level             cells     cells     cells resized, nets touched nets
                  added     removed   moved          by the patch rerouted
================= ========= ========= ============== ============ ============
d2d_link          0         0         0, 0           3            3
d2d_top           0         0         0, 0           3            3
================= ========= ========= ============== ============ ============

The ECO sign-off
----------------

Each variant was signed off with its own configuration
(``signoff/d2d_link_eco.toml``, ``signoff/d2d_top_eco.toml``), which
includes the level's configuration and its locked limits and freezes the
base layers, pins, outline, ports and logic against the release's final DEF.
The configurations had no rows in the sign-off record, so the first run of
each wrote them (``--record``), and its record check had nothing to compare;
a second run then compared the variant with those rows.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   SIGNOFF PASS d2d_link_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS d2d_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The second runs (``make eco-signoff-LEVEL``), which compared each variant
with its record rows, gave SIGNOFF PASS with ``frozen`` and ``record``
passing (19 and 35 minutes at ``-j 6``):

.. code-block:: text

   d2d_link PASS  frozen       5 of 5 items passed
   d2d_link PASS  equiv        6 of 6 items passed
   d2d_link PASS  rtl          7 of 7 items passed
   d2d_link PASS  slack        36 of 36 items passed
   d2d_link PASS  record       18 of 18 items passed
   SIGNOFF PASS d2d_link_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   d2d_top PASS  frozen       5 of 5 items passed
   d2d_top PASS  equiv        6 of 6 items passed
   d2d_top PASS  rtl          6 of 6 items passed
   d2d_top PASS  slack        36 of 36 items passed
   d2d_top PASS  record       18 of 18 items passed
   SIGNOFF PASS d2d_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``frozen`` found no change in the base layers, pins, outline, ports or logic
at either level (cells added, removed, resized and moved all 0, 3 nets
rerouted), and equivalence held against the synthesis netlists. Power and
drop are the release's to the reported digits (278.9 mW and 1.92% at the
top).

The partition on the top
------------------------

A patch of the partition lands in all four copies, so the top's timing and
flat timing were run on the patched partition's views with the release's
top (``make eco-top-timing ECO=trial_d2d_link``).

Sign-off's timing checks of the top (``--only timing``) passed, 8 of 8, with
the same worst slacks as the release: +17.0 ps of setup and +8.1 ps of hold,
both inside the hub. Flat timing passed too:

.. code-block:: text

   == func SS: whole design, worst setup 20.7 ps, worst hold 14.0 ps
   == func FF: whole design, worst setup 152.3 ps, worst hold 8.1 ps
   == shift SS: whole design, worst setup 7664.4 ps, worst hold 10.8 ps
   == shift FF: whole design, worst setup 7814.2 ps, worst hold 4.4 ps
   flat timing: PASS

Against the release's flat timing (+20.6 ps and +4.4 ps) the figures moved by
0.1 ps, and each copy's bundles outside the partition by 0.2 ps or less (the
inner copies' scan inputs 491.6 ps against 491.4 ps).

Refusals
--------

``make eco-refusal`` applies ``eco/bad_moved_cell.tcl``, which moves one
register by a site, and expects the stage to fail and write nothing; it also
checks that the base check refuses checksums that differ (one digit of the
partition DEF's checksum changed in a copy). On the release build:

.. code-block:: text

   [ERROR ECO-0010] refused after the patch: cells added, removed, moved, resized or turned: 1. A metal-only ECO keeps every cell; nothing is written
   base build/1.2/d2d_link: not release 2.4: d2d_link/final/d2d_link.def: c1ec84ac...d87025873, release 2.4 has x1ec84ac...d87025873
   base sums: FAIL, refused; a trial on another build needs ECO_TRIAL_BASE=1
   eco: both refusals seen

Before the release, the stage was developed on trial builds of release
2.4's flow with ``ECO_TRIAL_BASE=1``, and on release 2.3's partition, which
has no spares, with a swap of a NAND2's two inputs (frozen and equivalence
passed, 3 nets rerouted). Repeated runs of a patch gave the same final DEF
and netlist at the pinned 4 threads of the detailed router.

The whole target on the rebuild
-------------------------------

After the machine was replaced, ``make eco-trial`` ran in one piece (41
minutes), followed by ``make eco-refusal``, in a fresh clone of commit
``6ddead6`` whose ``make signoff`` had rebuilt release 2.4 from the RTL
(``runs/release_2.4.rst``, "Rebuilt on another machine"). Both bases
matched the release's checksums, and every figure of the trial came out the
same: the endpoints went from +9.3 to +30.5 ps (partition) and from +11.0
to +31.9 ps (top) of hold in the stage's timing, each patch touched and
rerouted 3 nets, and ``frozen`` counted no change. The variants' sign-off
compared them with the record rows of the first trial:

.. code-block:: text

   SIGNOFF PASS d2d_link_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   flat timing: PASS
   SIGNOFF PASS d2d_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   [ERROR ECO-0010] refused after the patch: cells added, removed, moved, resized or turned: 1. A metal-only ECO keeps every cell; nothing is written
   eco: both refusals seen

The worst slacks of the variants are those of the first trial (setup +49.0
and +17.0 ps, hold +9.9 and +8.2 ps), and flat timing on the patched
partition again gave +20.7 ps of setup and +4.4 ps of hold. The clone had
no copy of the locked limits beside it, so the lock check is not applicable
in these lines (one check fewer than in the first trial's lines above).

Not checked
-----------

The patched partition was not merged into a new top GDS: the top's timing
and flat timing read its views, and the top's own layout is the release's.
