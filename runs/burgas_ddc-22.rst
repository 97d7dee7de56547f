burgas_ddc runs top-22 to top-27: flat timing, the clock crossings and the trunks
==================================================================================

These runs closed the flat timing check across the hierarchy and worked on the clock trunks. Each was made with
``make ddc_channel burgas_ddc`` in the main build folder at the commit named, and judged with ``make
checks-flat-timing checks-clock``, ``make reports-crossings reports-boundary`` and ``signoff run
signoff/burgas_ddc.toml --only slack,electrical``.

.. list-table::
   :header-rows: 1

   * - Run, commit
     - Change
     - Flow WNS / hold (ns)
     - Flat timing, func slow (ns)
     - Trunk misses
   * - top-22, 2cfcb4e
     - none: top-21 built again from a clean build folder
     - +0.115 / +0.102
     - -0.643
     - 3
   * - chan-3, top-23, 55b8011 without its hooks
     - buffer at the partition's clock pin; axi_clk balance and launch-side hold delay at the tree
     - +0.265 / +0.144
     - -0.075
     - 22
   * - top-24, 9d634ad
     - the routed repairs keep hand-placed buffers and the tree
     - +0.133 / +0.102
     - +0.133
     - 9
   * - chan-4, top-27, d339bab
     - clock pins on the trunk layers at the trunk width; the ECO repair aims at 0.15 ns of setup
     - +0.193 / +0.104
     - +0.193
     - 6

Top-22 repeated top-21 exactly (flow WNS +0.115 ns, hold +0.102 ns, the same flat miss), so the figures below
compare like with like. Runs top-25 and top-26 tried to take the axi_clk balance again after global routing and
on the extracted wires. They are described under the crossings and were not kept.

Flat timing against the views
-----------------------------

Top-22's flat miss was one path, from ``u_chan0``'s ``out_valid`` to ``u_shadow_config.refuse_held_q``. The same
path timed through the partition's view had +0.145 ns. Side by side, at the slow corner in ``func``::

   point                                   through the view   flat
   u_chan0/smp_clk (partition pin)         1.460              1.460
   clock gate u_root_gate, load            0.010 pF           0.073 pF
   clock gate delay, slew                  0.235, 0.082 ns    0.532, 0.465 ns
   partition root buffer delay             (in the arc)       0.404 ns
   out_valid at the partition pin          2.627              3.401
   data arrival at refuse_held_q/D         9.995              10.783
   slack                                   +0.145             -0.643

The launch clock reaches the partition's pin at the same time in both, and the derates are the same. The
difference arises at the top's clock gate ``u_chan_control0.u_root_gate``, which drives the partition's clock pin.
In the view that pin has 0.0087 pF, the input of the partition's root buffer. In the layout the root buffer stands
near the partition's middle, 678 um of wire from the pin, and flat timing sees the gate drive that wire as well:
0.073 pF, a 0.465 ns slew (over the 0.35 ns clock limit), and 0.79 ns more delay up to ``out_valid``.

The views were wrong. The partition's view script extracted the wires, but in the layout tool extraction reaches
the timer only through a SPEF file, which the script never wrote or read, so every view was written without
wires: the clock pin at 8.7 fF for 79.4 fF, and 0.25 ns of clock insertion and 0.32 ns of clock-to-``out_valid``
left out (checked on the partition of chan-2, runs/views-1.rst). The views now read the corner's SPEF, as the
hand-off views do. The layout was changed as well, because no view can make right a clock gate that drives
678 um of wire at 0.465 ns of slew: a buffer now stands at the partition's clock pin (``clock_entry`` in the
partition's clock tree stage) and drives the wire to the root, so the top's gate sees one cell input. The
view's clock tree path, with wires, is 0.64 ns at the slow corner. Both fixes are in chan-4 and top-27; chan-3,
top-23 and top-24 had the buffer with the old views.

With the fix, the worst slack through every partition pin was compared, through the views and flat, on top-27
(``make reports-boundary``; 588 pins, all timed in both)::

   boundary: setup out of partitions, largest difference -0.131 ns
   boundary: setup into partitions, largest difference +0.170 ns
   boundary: hold out of partitions, largest difference -0.008 ns
   boundary: hold into partitions, largest difference -0.007 ns

On top-22, before the fix, the same comparison gave +0.967 ns (views optimistic) on setup out of the
partitions, -0.579 ns into them, -0.343 ns on hold out of them and +0.314 ns (views optimistic) on hold into
them. A negative difference means that the views are pessimistic. The views are pessimistic by 0.10 to 0.13 ns on
setup out of the partitions, since the late derate falls on the whole clock-to-output arc, and optimistic by up
to 0.17 ns on setup into them, since the setup arc already nets the partition's clock latency against its data
path, so the early derate on that latency is lost. Hold differs by less than 0.01 ns either way. The 20 worst
paths of each kind are in build/checks/boundary/compare.txt. The worst setup path into a partition has 1.22 ns of
slack flat, so the optimism hides no miss. The top's flow still holds the partitions' inputs to 0.45 ns of hold
uncertainty, which was set when the views were further off (run top-6).

The clock crossings
-------------------

``axi_clk`` is divided from ``smp_clk`` outside the block and enters on its own pin, so the two trees share no
clock path. On top-22 the small ``axi_clk`` tree reached its registers well before ``smp_clk`` reached the top's
registers, and hold repair padded every crossing by the difference as well as by the 0.3 ns window. Because the
padding sat at the D pins of the capturing registers, it also delayed ``smp_clk``'s own paths into them, and the
flat miss above ran through about 1.4 ns of it.

The clock tree stage now measures the mean arrival of both clocks, slow corner, at the registers on either side
of every crossing, and puts ``sg13g2_buf_8`` buffers at the ``axi_clk`` pin until ``smp_clk`` is less than 0.04 ns
later. Then, before the general hold repair, it puts one delay cell at the output of each launching ``axi_clk``
register whose crossings miss hold, sized by the miss. That delays only paths from the register, the crossings
and the register read-back with a whole ``axi_clk`` period, and not the capturing logic. The general repair then
pads what is left.

The first such run, top-23, lost all 484 of these cells in the ECO stage. One of the routed repair's rounds took
them out, the nine balance buffers too, although they were set as dont_touch, and hold repair put its delay back
at the D pins, so flat timing still missed by 0.075 ns. Since top-24 the routed repairs keep hand-placed buffers
and the tree, and the routing and ECO stages stop if any of these cells is gone::

   eco: 497 of 497 clock balance and launch hold cells kept

The balance measured at the tree (placement estimate) and the mean arrivals on the extracted wires agree within
0.07 ns. The global routes' estimate erred by 0.34 ns the other way (top-25), and a second balance on the
extracted wires of the routed design failed, because a buffer dropped onto routed wires touches their metal
(extraction stopped with RCX-0577, top-26). Both were dropped.

Hold delay on the crossings, from ``make reports-crossings`` (delay cells and hold buffers on the worst hold path
to each crossing endpoint, counted once, in ``func``):

.. list-table::
   :header-rows: 1

   * - Run
     - Crossing
     - Mean clock arrival, launch / capture, fast (ns)
     - Delay cells and hold buffers
     - Their delay, fast / slow (ns)
     - Worst hold, fast (ns)
   * - top-22
     - axi_clk to smp_clk, 680 endpoints
     - 1.007 / 1.193
     - 1,519
     - 324.0 / 755.6
     - +0.102
   * - top-22
     - smp_clk to axi_clk, 42 endpoints
     - 1.396 / 0.822
     - 39
     - 6.3 / 14.9
     - +0.358
   * - top-27
     - axi_clk to smp_clk, 680 endpoints
     - 1.501 / 1.450
     - 1,591 (482 at the launching registers)
     - 326.4 / 764.7
     - +0.104
   * - top-27
     - smp_clk to axi_clk, 42 endpoints
     - 1.599 / 1.340
     - 84
     - 17.0 / 39.6
     - +0.202

The balance moved ``axi_clk`` from 0.19 ns early to 0.05 ns late at the fast corner, but the hold delay on the
crossings did not fall. The reasons, read from the paths: the balance made both trees longer (``axi_clk``'s
insertion rose from 1.0 to 1.5 ns at the fast corner), and the early and late derates on two trees without a
common path grew with them, by about 0.05 ns. The launch-side cells were sized on placement estimates at the
tree, and the hold repairs of the routing and ECO stages added cells at the capturing registers where routed
wires needed more. And the flow pads every crossing to its hold margin (0.15 ns at the tree and global routing,
0.1 ns on routed wires), which sign-off's hold of +0.092 ns shows is not spare. What the balance and the
launch-side cells did achieve is that the path of the flat miss carries no crossing's hold delay: its endpoint
now has +0.682 ns of flat setup slack, with no delay cell on the path.

With the clocks balanced, what is left is the window and uncertainty (0.35 ns of hold between the two clocks),
the OCV derates on two trees with no common path (about 0.15 ns at the fast corner), and the flow's hold margin.

The clock trunks
----------------

The trunk check counts every clock net that reaches no flop as trunk and excuses only wire within 2 um of a pin.
Top-22's three misses were 2.09 um pieces on Metal4 at single width, at two banks' ``A_CLK`` and at a partition's
clock pin. Top-23 had 22, because the ECO round's global routing dropped the non-default rule from 50 clock nets
under congestion (GRT-0273) while it rebuilt the tree. Keeping the tree through the repairs (top-24) brought that
back to 9: the partitions' entries, the banks' pins, and 27.5 um of ``smp_clk`` at single width on Metal4 beside
its Metal3 pin on the west edge.

Every miss is the router narrowing a trunk near a pin, which it reports for nets with a non-default rule
(DRT-9919, "written as taper"). For top-27 the clock pins stand on the trunks' layers at the trunks' width: the
partition's clock pin on Metal4 at 0.4 um, ``smp_clk`` and ``rd_clk`` on Metal5 and ``axi_clk`` on Metal4. The
port and bank misses went, and six pieces remain, at three partitions' clock entries::

   FAIL trunk nets 478 wire 162168.1 um misses 6
     _01297_ Metal5 width 0.200 length 3.935 at 3744.93 937.76
     _01297_ Metal4 width 0.200 length 4.820 at 3744.93 933.14
     _01299_ Metal5 width 0.200 length 3.935 at 2658.87 934.40
     _01301_ Metal5 width 0.200 length 3.105 at 487.18 936.92
     _01301_ Metal4 width 0.200 length 0.620 at 490.08 936.92
     _01301_ Metal4 width 0.200 length 3.980 at 487.18 933.14

These are the nets from each channel's root clock gate to its partition's clock pin, a few microns long, which
the router draws at single width for their whole length. A driver at the pin does not help here, since the rows
stop 2 um short of the partition and any wire from the nearest row to the pin is longer than the 2 um of pin
access. The item stays open.

Sign-off timing of top-27
-------------------------

``signoff run signoff/burgas_ddc.toml --only slack,electrical`` passed on top-27 with setup +0.072 ns and hold
+0.092 ns. On top-24 it had failed at -0.088 ns on a path inside the top (``u_seg_store.g_capture[3]`` write data
into the crossbar), which the flow's own extraction gave +0.133 ns, so the ECO repair now aims at 0.15 ns of
setup slack.
