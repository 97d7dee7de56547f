burgas_ddc_eco1 run eco1-1: the clock trunks at double width on release 1.0's top
==================================================================================

Release 1.0 passed sign-off at both levels, but the trunk check found six pieces of clock trunk at single width on
its routed top. This run drew them at double width by a metal-only ECO on that database. It was made with ``make
burgas_ddc-eco1`` at commit 18e305f, on the routed top of run release-1 (stage ``eco`` of a clean build of 569ebeb),
and judged with ``make checks-clock checks-flat-timing views views-check reports burgas_ddc-eco1-cases`` and a
whole ``signoff run signoff/burgas_ddc_eco1.toml``.

Cause
-----

The six pieces lie on the three nets from the root clock gates of ``u_chan0``, ``u_chan2`` and ``u_chan3``
(``u_chan_controlK.u_root_gate``) to the partitions' clock pins. Each net is about 10 um long. The gate's output
climbs a via stack to Metal4, runs down on Metal4 toward the partition row, jogs sideways on Metal5 and drops on
Metal4 into the partition's pin, a 0.4 x 0.8 um Metal4 shape at the partition's north edge. The router reported
19.2 um of wire on three nets that could not keep the non-default rule away from pins and wrote it as taper, that
is at the layer's own width (the router's lines are among the tools' log excerpts in tools/). The narrowed wire
starts at the partition's pin: the drop up to the first via, 1.5 to 4.8 um long, and the Metal5 jog, whole on two
nets and its half nearest the pin on ``_01299_``. The trunk check excuses only wire within 2 um of a pin.

.. list-table:: Narrow pieces on release 1.0 (trunk check of run release-1)
   :header-rows: 1

   * - Net, partition
     - Layer
     - Length (um)
     - Where
   * - ``_01297_``, ``u_chan3``
     - Metal5, Metal4
     - 3.94, 4.82
     - the jog, and the drop into the pin
   * - ``_01299_``, ``u_chan2``
     - Metal5
     - 3.94
     - the jog's half nearest the pin
   * - ``_01301_``, ``u_chan0``
     - Metal5, Metal4, Metal4
     - 3.11, 0.62, 3.98
     - the jog, its via to the gate's drop, and the drop into the pin

Widened where they lay, the pieces break the rules. The failing case of the ECO's rule check (``make
burgas_ddc-eco1-cases``) sets the trunk rule on each net's Metal4 and Metal5 wire in a copy of the release 1.0
database and runs the router's checker around it:

.. list-table:: Rule check of the pieces widened in place
   :header-rows: 1

   * - Net
     - Violation
     - Against
   * - ``_01297_``
     - Metal5 spacing, 0.12 um above and below
     - signal nets ``_00185_`` and ``_00190_`` on the next tracks
   * - ``_01297_``
     - Metal4 short, 933.04 to 933.66 um
     - blockage of ``u_chan3`` beside the pin
   * - ``_01299_``
     - Metal4 short, 933.04 to 933.66 um
     - blockage of ``u_chan2`` beside the pin
   * - ``_01301_``
     - Metal5 spacing, 0.12 um above and below
     - signal nets ``net1591`` and ``net1673`` on the next tracks
   * - ``_01301_``
     - Metal4 short, 933.04 to 933.66 um
     - blockage of ``u_chan0`` beside the pin

Two causes are at work. The Metal5 band above the partition row carries signal wires on most of its 0.42 um
tracks, so a 0.4 um wire there comes 0.12 um from its neighbours, against 0.24 um of spacing for a wide wire. And
the drop into the pin runs on a Metal4 track 0.065 to 0.075 um off the pin's middle: at 0.2 um it stays inside the
0.4 um pin, but at 0.4 um it overhangs the pin's edge and reaches into the partition's blockage, which covers the
whole partition on Metal4 around its pins. Metal4 between the gates and the partition row, on the other hand, is
empty but for the supply vias under the TopMetal1 straps and a few short signal drops.

Fix
---

The ECO stage (``flow/burgas_ddc/eco1.tcl``) finds the trunk nets as the clock tree stage did (clock nets that
reach no flop) and on each the Metal4 and Metal5 pieces below twice the layer's width that lie beyond 2 um of a
pin, the trunk check's own definition. For each such net it keeps the gate's via stack up to Via3, removes the
Metal4 and Metal5 wire with its Via4 cuts, and draws one Metal4 path at the trunk rule's 0.4 um from the top of
the via stack to the middle of the partition's pin: down, across and down again, at the first place where each
piece keeps 0.24 um from every other Metal4 shape in a window around it (other nets' wires and vias, the supply
vias, cells' and blocks' Metal4 shapes). The path is written under the net's ``clock_trunk`` rule by odb's wire
encoder, so no part of it is taper. The stage then runs the router's checker on the whole die and stops on any
violation, and writes its database and DEF. No cell is touched, and no router runs, so no other net moves.

::

   eco1: _01297_ drawn on Metal4 at 0.400 um through (3748.345 942.060) (3748.405 942.060) (3748.405 940.620) (3744.960 940.620) (3744.960 933.260)
   eco1: _01299_ drawn on Metal4 at 0.400 um through (2664.780 938.700) (2664.780 936.420) (2659.040 936.420) (2659.040 933.260)
   eco1: _01301_ drawn on Metal4 at 0.400 um through (490.180 942.060) (490.180 938.880) (487.200 938.880) (487.200 933.260)
   eco1: 3 trunk nets drawn again (_01297_, _01299_, _01301_), 0 narrow pieces left
   eco1: 0 rule violations

On ``_01297_`` the drop leaves the via stack 0.06 um east of it, since straight down it would pass 0.185 um from
the Metal4 of the VSS vias under the TopMetal1 strap. The pictures show Metal3 (green), Metal4 (olive) and Metal5
(red) around ``u_chan3``'s clock pin, with the partition in pink at the bottom, before and after. They are drawn
by ``make burgas_ddc-eco1-pictures`` and committed as generated:

.. image:: ../doc/images/trunk_eco1_before.png
   :width: 45%

.. image:: ../doc/images/trunk_eco1_after.png
   :width: 45%

Results
-------

The trunk check reads the ECO's database with its definition unchanged::

   before (release-1):  FAIL trunk nets 478 wire 162168.1 um misses 6
   after (eco1-1):      pass trunk nets 478 wire 162166.4 um misses 0

Sign-off of the ECO's top (``signoff/burgas_ddc_eco1.toml``, commit 18e305f) passed every check but ``record``,
which needs a first run with ``--record``::

   PASS  frozen       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF FAIL burgas_ddc_eco1 (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

The frozen check found no cell added, removed, resized or moved and three nets rerouted, and Metal1 to Metal3,
Via1 to Via3 and the two top metals with their vias unchanged. The release run records the figures.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - release-1
     - eco1-1
   * - Sign-off setup slack, ``func`` slow
     - +0.072 ns
     - +0.072 ns
   * - Sign-off hold slack, fast
     - +0.092 ns
     - +0.092 ns
   * - Flat timing, ``func`` slow setup / fast hold
     - +0.193 / +0.104 ns
     - +0.193 / +0.104 ns
   * - Skew through the hierarchy, slow / fast
     - 0.537 / 0.285 ns
     - 0.540 / 0.286 ns
   * - Insertion delay, slow
     - 3.488 ns
     - 3.488 ns
   * - ``u_chan0`` registers, nominal arrival at slow
     - 2.621 to 2.663 ns
     - 2.618 to 2.661 ns
   * - ``u_chan3`` registers, nominal arrival at slow
     - 2.827 to 2.870 ns
     - 2.823 to 2.866 ns
   * - ``u_chan2`` registers, nominal arrival at slow
     - 2.839 to 2.882 ns
     - 2.839 to 2.882 ns
   * - Static IR drop
     - 0.242%
     - 0.242%
   * - Power at the typical corner
     - 191.25 mW
     - 191.25 mW
   * - Wire on Metal4 / Metal5, vias
     - 916,860 / 1,750,341 um, 432,268
     - 916,871 / 1,750,329 um, 432,262

Only the clock arrival at two partitions moved. Each redrawn net lost two Via4 cuts (20 ohm each by the
technology LEF) and half the resistance of its narrow pieces, from 104 to 62 ohm in the flow's extraction, and
``_01297_`` and ``_01301_`` lost the 0.9 and 0.7 fF of coupling to the Metal5 signal wires beside their jogs. Their
partitions' registers are clocked 2 to 4 ps earlier at slow and 1 to 2 ps earlier at fast. ``u_chan0`` holds the
earliest registers of the hierarchy, so the skew grows by 3 ps, to 0.540 ns against the limit of 0.7 ns. The
``_01299_`` jog had little coupling before (0.4 fF), and ``u_chan2`` moves by less than 1 ps. The slack of
sign-off, which times the partitions through their views, is unchanged to the picosecond, as are flat timing,
IR drop and power.

The views check gives the same figures as on release 1.0: every port group within 0.044 ns but the top's reset
pins, 4.23 ns optimistic at slow and 1.77 ns at fast, which stay on the open list.

Not run in this run: the kit's extra DRC rules at the top (sign-off leaves them out above 10,000 cells), density
and fill.
