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
   * - top-19, bab0751 (route stage)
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

Top-20 and top-21
-----------------

Top-20 (bab0751) built the committed flow from scratch and gave the same layout as top-19 with the ECO stage, so
the flow repeats exactly at its pinned thread counts. Its whole sign-off passed every check but two rows of
signoff/pending that nothing failed under any more (the slew of top-15 and the seed-dependent r64 case), the
record of figures, and the levels check, which waits for the partition's own verdict. The project's checks then
failed three times on the same layout:

::

   flat: FAIL func slow setup -0.536 tns -0.536 ends 1 hold 0.287 ends 0
   clock: FAIL smp_clk slow registers 20779 skew 0.717 insertion 3.419 nominal 2.375 to 3.092
   trunks: FAIL trunk nets 406 wire 154468.8 um misses 11

The skew came from the tree builder, which reported 505 ps of its own at the registers and left the partitions'
flops, behind their clock entries, later still. Top-21 (8a536f6) gives the builder a skew limit of 0.45 ns:

.. list-table::
   :header-rows: 1

   * - Check
     - top-20
     - top-21
   * - flat setup, func / func_bol, slow
     - -0.536 / -0.014 ns, one endpoint each
     - -0.643 / -0.109 ns, the same endpoint
   * - smp_clk skew, slow / fast
     - 0.717 / 0.275 ns
     - 0.654 / 0.285 ns
   * - insertion delay, slow
     - 3.419 ns
     - 3.242 ns
   * - trunk pieces off double width
     - 11, up to 21.6 um
     - 3, each 2.09 um

The flat miss is one path, from u_chan0's out_valid through the capture controller's next used count into
u_shadow_config.refuse_held_q. That flop also takes the staging registers' bank ranges from axi_clk, whose
registers are clocked at 1.60 to 1.78 ns against smp_clk's 2.28 to 2.93 ns at the slow corner, so hold repair put about 1.2 ns of delay
cells at its D pin, on the long path as well. Sign-off's timing, which reads the partitions through their views,
does not see the path fail. A fix needs the hold delay moved onto the staging side of that logic or the two trees
brought closer; neither was tried.

The scan shift check failed on both layouts with 58 unknown bits captured in chain 5, from bank 7's read data.
In the first cycles of the load the chains still hold X, and the memories then take X addresses and data. The
check now sets the memories to zero again once every chain holds its pattern (2356072), and passes on top-21.

Sign-off of top-21
------------------

The whole sign-off of top-21 (at 2356072, with ``--record``) passed 29 checks, DRC with the kit's main rules and
LVS among them, and left only the check of the levels open, since the partition's own run is OPEN on its mutant
bar::

   figures: ... synth_cells=26421 ... power_mw=178.35 period_ns=8.333 setup_slack_ns=0.035357 hold_slack_ns=0.076665 ...
   SIGNOFF OPEN burgas_ddc (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

Hold with the 0.3 ns window is +0.077 ns at the fast corner in ``func`` and +0.100 ns in ``func_bol``. An earlier
whole run of the same layout gave an error in LVS because the partition's own run, started beside it, had emptied
the folder that LVS reads the partition's verdict from; it was run again after the partition's run had ended.
Not run: the kit's extra DRC rules at the top (sign-off leaves them out above 10,000 cells), density and fill.
