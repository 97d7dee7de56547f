Utilization of both levels, first run
=====================================

``make checks-utilization`` takes each level's utilization as the area of
every instance, partitions and memories included and fill left out, over the
core. The starting figure is judged on the scan-stage database, which holds
the netlist with its scan flops before the clock tree and repair, within 0.5
points of the target. The routed figure is reported beside it. The partition
is run chan-2 (commit 67df593). The top is run top-3, rebuilt through routing
with the flow of commit 6dcf39a in its clone.

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um2)
     - Start
     - Target
     - Routed
   * - ``ddc_channel``
     - 688,235
     - 57.99%
     - 58%
     - 60.90%
   * - ``burgas_ddc``
     - 10,297,673
     - 51.96%
     - 52%
     - 54.72%

The top's scan stage in the main build folder, from an earlier floorplan with
a core of 10,332,282 um2, gave 51.90%. Both starting figures pass.

On the top's fifth run (commit 92b0b84) the starting figure was 52.04% of a
10,281,566 um2 core and the routed figure 54.34%.
