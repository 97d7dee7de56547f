ddc_channel run chan-1
======================

The partition was built from a clean clone at commit f61c57a with
``make ddc_channel ddc_channel-equiv ddc_channel-check``, from synthesis to GDS
and the views, in 99 s of wall time on 6 threads. It is the first run on the
channel RTL with all its stages and decided that no RTL change is needed for
placed timing.

Synthesis gave 27,424 cells with 5,062 flops and 472,510 um2. With every flop
counted at the area of its scan twin the cells take 546,102 um2, so the
floorplan set a core of 1,191.84 x 790.02 um (58.0%) in a die of
1,214.88 x 812.70 um, an outline of 1.495:1. The 5,062 flops were swapped for
scan flops and stitched into four chains of 1,265 and 1,266 flops.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack (ns)
     - Total negative slack (ns)
     - Worst hold slack (ns)
     - Cells
     - Cell area (um2)
   * - placement, ideal clock, slow corner
     - 0.585
     - 0
     - 0.196
     - 30,165
     - 567,798
   * - clock tree, slow and fast corners
     - 0.415
     - 0
     - 0.053
     - 31,118
     - 576,230
   * - routed, extracted, slow and fast corners
     - 0.502
     - 0
     - 0.061
     - 31,123
     - 576,257

Setup is at the slow corner (1.08 V, 125 C) with the aging derate (late cell
delays 1.11, early 0.95, nets 1.05 late), 0.25 ns of uncertainty and scan flops
in place. Repair leaves many paths near 0.5 ns, so the worst ones are spread
over several units. After routing the worst path runs from
``u_halfband.pair_sum[0][7][4]`` to ``u_halfband.product[0][7][35]`` through 33
gates of the half-band's coefficient product. The next are other half-band
products, the last comb stage (``u_comb.comb_out[1][2][0]`` to
``u_comb.comb_out[1][3][36]``, 40 gates) and, at placement, the NCO accumulator
and the integrator loop (``g_integrator[2].u_quadrature.out_odd[0]`` to
``out_odd[37]``, 0.598 ns)::

    0.990   clock network delay (propagated)
    8.128   data arrival time
    8.631   data required time
    0.502   slack (MET)

Global routing ended without overflow (it stops with an error on any), and
detailed routing started from 160 spacing markers on Metal2 and Metal3 and ended
with none. Antenna repair added 4 diodes and 39 jumpers, and the antenna check
found no violation. Routing used 970,845 um of wire: 323,036 on Metal2, 424,724
on Metal3, 123,361 on Metal4 and 99,723 on Metal5.

The placed netlist, with the scan enable held at 0 and the scan outputs removed,
was proved equivalent to the RTL. The floorplan check passed all 19 targets, and
its three cases with a missed target (clock pin on the south edge, a square die,
a flop off its chain) were each rejected. The constraints passed sign-off's
early run on the placed DEF (sdc, constrained and exceptions in all three modes),
after the port budgets were added to the partition's configuration.

Not run: the full sign-off of the routed partition (the bench for the partition
is not in place yet), KLayout DRC and LVS of the GDS, and static IR drop. The
hold figures rest on the flow's own extraction, and the views were written from
this layout without derates or port drivers.
