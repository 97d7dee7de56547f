burgas_ddc run top-1
====================

The top was built from a clean clone at commit b1b89c1 with ``make burgas_ddc``,
from synthesis through placement, in 42 s of wall time on 4 threads. The design
description had no file list yet, so every file of ``rtl/`` was given on the
command line (``TOP_RTL``, the coefficient package first). The partition stood as
its abstract and slow timing view from the partition's routed database
(1,045.92 x 695.52 um). Every figure below rests on that abstract, so it is an
estimate of the top alone: paths inside the partitions are not in it.

Die size
--------

Synthesis gave 25,508 cells with 6,580 flops, the partition a black box. The
floorplan stage counts every flop at the area of its scan twin and every macro
at its LEF outline.

.. list-table::
   :header-rows: 1

   * - Instances
     - Area (um2)
   * - four partitions, 1,045.92 x 695.52 um
     - 2,909,833
   * - twelve banks, 784.48 x 191.34 um
     - 1,801,229
   * - directory, 784.48 x 64.36 um
     - 50,489
   * - the top's own cells with scan flops
     - 589,482
   * - total
     - 5,351,033

At 52% the core needs 10,290,448 um2. A die of height H and width 2H with a
10 um margin has a core of (2H - 20)(H - 20), which gives H = 2,283.3 um. Rounded
up to whole rows of 3.78 um (599 rows) and whole sites of 0.48 um (9,475 sites),
the core is 4,548.00 x 2,264.22 um in a die of 4,568.44 x 2,284.22 um, and the
starting utilization is 52.0%. The partition row takes 4,303.68 um of the core's
width with its three 40 um channels, which leaves 122 um at each end.

From south to north the core holds the south band (249.5 um), the partition row
(695.52 um), the middle band (464.9 um) with the directory at its north-east,
and three bank rows with 60 um channels for the banks' pins and interface flops.

Placement
---------

The 6,580 flops were swapped for scan flops and stitched after global placement
into chains 4 and 5 of 2,948 flops each (smp_clk), chain 6 of 596 (axi_clk) and
chain 7 of 88 (rd_clk). Placement, repair and legalization left 55,802 standard
cells of 974,841 um2, most of the growth being buffers on the long wires of a
4.6 mm die and tie cells at the banks' test pins. With the macros the core is at
56%.

.. list-table::
   :header-rows: 1

   * - Step, slow corner, ideal clocks
     - Worst setup slack (ns)
     - Total negative slack (ns)
   * - after electrical repair
     - -1.004
     - -46.29
   * - after timing repair at high effort
     - -0.116
     - -0.268

Setup is at the slow corner with the aging derate (late cell delays 1.11, early
0.95, nets 1.05 late), 0.25 ns of uncertainty and scan flops in place. Worst
hold at this stage is -0.58 ns, at the slow corner with ideal clocks; hold is
repaired after the clock tree. Seventeen slew limits are still missed, on cells
that timing repair rebuilt, and a second electrical repair did not clear them.

Worst paths
-----------

After repair every failing path runs from ``u_shadow_config.cfg_holdoff[22]`` to
``u_trigger.holdoff_left[20]`` to ``[31]``, through 23 gates and 11 buffers::

    -0.116  u_shadow_config.cfg_holdoff[22] -> u_trigger.holdoff_left[29]
    -0.053  u_shadow_config.cfg_holdoff[22] -> u_trigger.holdoff_left[28]
    -0.047  u_shadow_config.cfg_holdoff[22] -> u_trigger.holdoff_left[31]

The holdoff counter loads ``holdoff - 1`` or ``holdoff - 2`` and the three
``holdoff <= 1, 2, 3`` flags from the shadow register in the decision cycle,
beside its own decrement: two 32-bit subtractions and compares in one stage. The
shadow register sits in the south band and the counter in the middle band, so
the path also crosses the partition row. The shadow value changes only on an
apply, so the subtractions and flags can be registered from it a cycle ahead.

Before timing repair the list also held the sample reset's release, from
``u_reset_control.u_smp_rst_sync.synced`` to the shadow registers (-1.004 ns,
4 gates and 46 buffers, a recovery check), and the readout generator's index
sum, ``u_seg_store.u_generator.level_stride[4][1]`` to ``level_sum[2][20]``
(-0.810 ns, 31 gates). One synchronizer's output reaches every sample-domain
flop across the die, which the clock tree stage must buffer as a tree.

Changes this run decided
------------------------

The kit's memory views give the read data pins a load limit of 6.4e-14 in a
library whose unit is the picofarad. Repair then put a buffer on every
``A_DOUT`` pin, 0.29 ns on the bank read path, whose flop already has only
about 0.5 ns left. The flow now reads copies with the limit as 0.064 pF. On an
earlier, uncommitted state of the RTL the placed worst slack went from +0.115 ns
to +0.580 ns, and from -0.913 to -0.391 ns before timing repair.

Timing repair at normal effort left -0.908 ns on the holdoff path of this RTL
(the commit before b1b89c1); high effort, with about the same run time, left
-0.116 ns.

Placement regions were tried on the same earlier RTL state, each as an
inclusive region holding the named units' registers, and all were dropped:

.. list-table::
   :header-rows: 1

   * - Regions
     - Before repair (ns)
     - After repair (ns)
   * - none
     - -0.93
     - +0.12
   * - register file in the south band, adc input and trigger at the west end,
       fifo and mapping at the east end
     - -3.63
     - -1.37
   * - adc input and trigger at the west end, fifo at the east end
     - -4.01
     - -5.31
   * - adc input and trigger at the west end
     - -1.33
     - -1.41

The fifo words come from all twelve banks and the trigger's settings from the
register file, so each region stretched paths that the free placement keeps
short. The placer puts the top's logic in the middle band between the second and
third partitions and in the gaps between bank columns, the banks' interface
flops in the channel under each bank row, and the register file in the south
band under the same partitions.

Checks
------

The flow's own checks after placement passed: no untimed path or port other than
the three asynchronous resets, every supply pin connected, VDD and VSS each in
one piece, the 17 macros fixed inside the core and apart. A second ``make``
redid nothing. Sign-off's early run on the placed DEF passed sdc, constrained and
exceptions in all three modes (func, func_bol, shift), with a private copy of the
design description. Its crossings check on the synthesized netlist passed all
eight items.

Not run: the clock tree, routing and everything after them; flat timing with the
partitions' own paths; static IR drop; the floorplan and scan check script, which
is written for the partition (one die corner at the origin, chains of equal
length, no hardened block).
