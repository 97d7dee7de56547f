burgas_ddc runs top-16 to top-20: the second review's changes
==============================================================

The second review of the plan (V1 to V6 in the design review) changed the top's RTL at 2a3c1fb and earlier
commits, and added a constraint for the phase window between ``axi_clk`` and ``smp_clk`` (V3). These runs laid
the changed top out again on the partition's views and GDS of run chan-2, which the changes leave alone. Every run
was made with ``make burgas_ddc`` in the main build folder at the commit named.

The window first
----------------

Before any layout, sign-off's timing check ran on the routed top of run top-15 with the new constraint
(``signoff run signoff/burgas_ddc.toml --only timing``, at 0fb6f6f). Setup stayed at +0.663 ns, but hold failed::

   fail hold/func/fast_1p32V_m40C: -0.16878 ns (at least 0),
        u_config_regs.u_chan_enable.gen_bit[2].gen_flop.bit_q$_DFFE_PP0P_/Q to u_chan_control2.warm_q$_DFF_PP0_/D;
        437 of 14482 endpoints miss, by 19.44 ns in all
   fail hold/func_bol/fast_1p32V_m40C: -0.11998 ns (at least 0), ... 164 of 14482 endpoints miss

So the crossings had been closed with less hold margin than the window needs, as the review expected.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run, commit
     - Change
     - Flow WNS / hold (ns)
     - Result
   * - top-16, 0fb6f6f
     - review RTL, window in the constraints, die derived from the new netlist
     - +0.357 / +0.054
     - die 4,576.32 x 2,288.16 um; 26 TopVia1 errors on VSS at x = 263.3 um; 15 pins over the flow's 0.52 ns
   * - top-17, 3a5f9bd
     - outline fixed at the RTL freeze's area
     - +0.426 / +0.132
     - clean route, no pin over its limit; sign-off timing +0.406 / +0.114 ns
   * - top-18, 512afb8
     - RTL 2a3c1fb
     - (none)
     - detailed routing left 53 shorts on Metal5 and the thick metals beside bank 7, extraction stopped
   * - top-19, 512afb8 with 80 um channels
     - channels under the bank rows widened from 60 to 80 um
     - +0.603 / +0.040
     - clean route; 47 pins over 0.52 ns, 8 of them over 0.6 ns (worst 0.68 ns)
   * - top-20, bab0751
     - ECO stage with every net extracted
     - see below
     - see below

Top-16 moved the die by 7.6 x 3.8 um, because the floorplan sized it from each new netlist. The banks' Metal5
grid then met the core's TopMetal1 straps at the west edge of bank column 0, and the router could not clear 26
cut errors on VSS there. The outline was meant to be fixed at the RTL freeze, so the floorplan now sizes the core
from the frozen netlist's 5,353,780 um2 at 52% and reports the starting utilization of the netlist that it is
given (52.07% for 2a3c1fb). Top-17 then routed clean, and the window's hold misses were gone: the hold repair at
global routing took 955 buffers on paths from -0.215 ns.

Top-18 took the last RTL commit and failed in detailed routing. Global routing had already warned of 7 gcell edges
with more wires than tracks near (2534.4, 1843.2) um, the channel between banks 6 and 7. That channel held 1,430
cells: 207 of bank 7's interface and 125 of the crossbar, but also 412 timing-repair buffers, 200 slew buffers and
177 wire-length buffers of the nets of banks 7 and 8, which cross the banks below them on the thick metals and come
down between the rows. Their vias could not land beside the banks' Metal5 straps::

   Violations left: 27 Metal Spacing on TopMetal1, 7 Short on Metal5, 7 Short on TopMetal1,
   7 Short on TopMetal2, 3 LoosePatch, 1 Cut Short on TopVia1, 1 Metal Spacing on TopMetal2.
   [ERROR RCX-0577] 29 faults of the layout; no parasitics are kept.

With 80 um channels (top-19) global routing found no edge without free tracks, and detailed routing closed, but
the slews of long nets rose: 47 pins over the flow's 0.52 ns, 8 over 0.6 ns. The routing stage's own repair prices
only the nets near a limit or the worst slack, and saw 3 pins over.

The ECO stage
-------------

Three repairs of top-19's routed database were tried in a scratch folder:

.. list-table::
   :header-rows: 1

   * - Repair
     - Pins over 0.52 ns
     - Flow WNS / hold (ns)
   * - repair_design on the extracted wires, touched nets rewired by hand
     - 24, up to 1.42 ns
     - +0.368 / +0.041
   * - the routing stage's repair again, nets priced selectively
     - 47 (it saw 3)
     - +0.603 / +0.040
   * - the routing stage's repair with every net extracted by the kit's rules
     - 0
     - +0.166 / +0.105

The first detoured the rewired nets round the crowded thick metals, and was dropped. The third became the ECO
stage (flow/burgas_ddc/eco.tcl), which sign-off, the project's checks and the picture now read.
