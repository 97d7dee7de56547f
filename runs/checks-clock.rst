Clock tree and trunks through the hierarchy, first run
======================================================

``make checks-clock`` ran on the same layouts as ``runs/checks-flat-timing.rst``:
the partition of run chan-2 and the routed top of run top-3 (commit 1e69452).
Skew and insertion delay were measured flat at every register clock pin, at
the slow and fast corners. Insertion delay is the latest arrival under the
func mode's late derates, the aging derate included. Skew is the spread of the
arrivals with the derates taken off, because on-chip variation is charged to
every path by the timing check. Memories and clock gates are not counted as
registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Skew (ns)
     - Insertion (ns)
     - Limit
     - Result
   * - smp_clk
     - slow
     - 20,716
     - 0.821
     - 3.061
     - 0.7, 5.1
     - fail
   * - smp_clk
     - fast
     - 20,716
     - 0.331
     - 1.299
     - 0.7, 5.1
     - pass
   * - axi_clk
     - slow
     - 596
     - 0.175
     - 2.439
     - reported
     -
   * - rd_clk
     - slow
     - 88
     - 0.010
     - 0.704
     - reported
     -

At the slow corner the skew lies between the levels rather than inside them.
Nominal arrivals (ns):

.. list-table::
   :header-rows: 1

   * - Clock pins of smp_clk
     - Slow
     - Fast
   * - the top's registers (5,896)
     - 1.944 to 2.290
     - 0.846 to 0.988
   * - memories (13)
     - 1.850 to 2.077
     - 0.791 to 0.922
   * - ``u_chan0`` registers (3,705)
     - 2.420 to 2.479
     - 1.046 to 1.072
   * - ``u_chan2`` registers (3,705)
     - 2.706 to 2.764
     - 1.151 to 1.177

Each partition's own spread is under 0.06 ns. The partitions' registers see the
clock 0.4 to 0.8 ns after the top's, because the top's tree does not allow
for the partition's own insertion delay behind its clock pin. ``u_chan0``
also sees it 0.29 ns before ``u_chan2``.

Trunks
------

The trunks were found as the top's clock tree stage defines them, every clock
net that reaches no flop: 409 nets, which reach all four partition clock pins
and all 13 memory clock pins. Wires that lie wholly within 2 um of a terminal
are taken as its pin access. The rest, 137,935 um, must be on Metal4 or Metal5
at twice the layer's minimum width. 38 wire pieces miss::

    fail trunk nets 409 wire 137934.7 um misses 38
      smp_clk Metal4 width 0.200 length 12.715 at 0.72 1219.66
      axi_clk Metal5 width 0.200 length 10.500 at 2382.48 2.00
      clknet_3_1_0__01332_ TopMetal1 width 1.640 length 5.420 at 2611.72 1761.49
      clknet_0__01327_ Metal3 width 0.200 length 2.635 at 3290.07 1517.36

Of the misses, 36 are single-width pieces on Metal4 and Metal5 (two port stubs
of 12.7 and 10.5 um, the rest jogs of 0.2 to 2.3 um), one is on TopMetal1 and
one on Metal3. The full list is in ``build/checks/clock/trunks.txt``.

Second run, on the rerouted top
-------------------------------

On the top rebuilt with the flow of commit 6dcf39a (see
``runs/checks-flat-timing.rst``) the figures moved little:

.. list-table::
   :header-rows: 1

   * - Figure
     - First
     - Second
   * - smp_clk skew, slow (ns)
     - 0.821
     - 0.799
   * - smp_clk insertion, slow (ns)
     - 3.061
     - 3.043
   * - smp_clk skew, fast (ns)
     - 0.331
     - 0.322
   * - axi_clk skew, slow (ns)
     - 0.175
     - 0.468
   * - trunk nets
     - 409
     - 368
   * - trunk pieces that miss
     - 38
     - 51

The top's registers now see the clock at 1.955 to 2.317 ns and the partitions'
at 2.397 to 2.754 ns. Of the 51 trunk misses none is off Metal4 and Metal5,
and all are single width. The longest is the stub from the ``smp_clk`` port,
72.9 um on Metal4. Three more run 3 to 10 um (``axi_clk`` 10.1 um on Metal5
at its port, ``rd_clk`` 3.9 um and ``clknet_leaf_10_smp_clk`` 3.1 um), and the
rest are jogs under 2.1 um.

Third run, on the top of commit 92b0b84
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Result
   * - smp_clk skew, slow (ns)
     - 0.659
     - pass
   * - smp_clk insertion, slow (ns)
     - 3.047
     - pass
   * - smp_clk skew, fast (ns)
     - 0.306
     - pass
   * - smp_clk insertion, fast (ns)
     - 1.378
     - pass
   * - trunk nets
     - 379
     -
   * - trunk pieces that miss
     - 131
     - fail

The top's registers now see the clock at 2.099 to 2.415 ns and the partitions'
at 2.407 to 2.758 ns, so skew passes with 0.041 ns to spare. The memories'
clock pins see it at 1.485 to 1.970 ns. All 131 trunk misses are single-width
pieces on Metal5 (106) and Metal4 (25). Several run about 20 um, on
``clknet_1_0__f_smp_clk``, ``clknet_2_1_0_smp_clk`` and
``clknet_0__01332_``, the rest under 14 um. The bank rows' branch
(``_01332_``) holds 39 of them.

The top's sixth run (commit 414aa38) gave a skew of 0.658 ns and an insertion
delay of 3.047 ns at the slow corner, and 122 single-width trunk pieces.
