burgas_ddc run top-2
====================

The top was built from a clean clone at commit 3657a80 with ``make burgas_ddc``
through the clock tree, on the same RTL, file list and partition views as run
top-1 (abstract of 1,045.92 x 695.52 um, slow and fast Liberty of the routed
partition). Placement gave the same figures as top-1 to the last digit. The
clock tree stage took about 2 minutes on 4 threads. The partitions stand as
their views, so their own paths and the tree inside them are not in these
figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack (ns)
     - Total negative slack (ns)
     - Worst hold slack (ns)
     - Cells
   * - placement, ideal clocks, slow corner
     - -0.116
     - -0.268
     - -0.580
     - 55,802
   * - clock tree, repaired at the slow and fast corners
     - +0.490
     - 0
     - +0.090
     - 49,878

The tree builder made 1,122 buffers for smp_clk (5,913 sinks, 12 levels), 150 for
axi_clk (596 sinks) and 15 for rd_clk (88 sinks), with a fanout of at most 8.
The 392 nets of the tree that reach no register, memory or partition carry a
rule of double width and spacing on Metal4 and Metal5. Hold repair with a
0.1 ns margin added 660 buffers, while setup repair at the built tree removed
more of placement's buffers than the tree and hold added, so the stage ends
with 49,878 cells of 807,840 um2. No slew, load or fanout limit is missed after
the stage.

Clock arrival at the slow corner, late, with the aging derate:

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Arrival (ns)
   * - the top's smp_clk registers (5,909)
     - 2.192 to 2.540
   * - the top's axi_clk registers (596)
     - 2.327 to 2.488
   * - the top's rd_clk registers (88)
     - 0.758 to 0.767
   * - partition clock pins, u_chan0 and u_chan3
     - 1.585 and 1.803
   * - bank clock pins, banks 0 and 11
     - 2.214 and 2.299

The partitions' own tree adds about 1 ns behind their pins (the partition's
runs), so their registers should see about 2.6 to 2.8 ns and the spread over the
whole hierarchy should be near 0.6 ns against the limit of 0.7 ns. That is an
estimate from the two levels' figures: flat timing was not run.

The worst setup paths after the tree are the bank reads, from
``u_seg_store.g_bank[8].u_bank.u_macro`` to ``u_seg_store.u_xbar.pins[8][62]``
(+0.490 ns). The holdoff load of top-1 met once the tree was built. The worst
hold path runs from ``u_timestamp.low[4]`` to
``u_chan_control1.start_sample[5]`` (+0.090 ns).

Global routing was tried on this database with a script outside the flow
(``global_route -allow_congestion``, signals on Metal2 to TopMetal2). With the
platform's layer adjustment of 0.05 on every layer, 100 gcell edges exceed the
adjusted capacity, all with free tracks left; the congested gcells lie in the
40 um channel between ``u_chan1`` and ``u_chan2`` (wires between the register
file in the south band and the middle band) and in the channels between the
bank rows of the two middle columns. With an adjustment of 0.3 on Metal2 to
Metal5, which the kit's routing time favours, 1,129 gcells are congested, most
of them in those bank-row channels. Sign-off's early run on this run's
synthesized netlist passed sdc, constrained and exceptions in all three modes.

Not done yet: routing the trunks only on Metal4 and Metal5 (the stage restricts
clock nets to Metal2 to Metal5), flat timing and skew across the hierarchy,
routing and everything after it.
