burgas_ddc runs top-28 to top-40: the top implemented again for area and power
===============================================================================

These runs built release 1.3's top from the cause table of release 1.2 (run record causes-1), which put 233,357
um2 of the 435,010 um2 that layout added to the synthesized top into electrical repair, 158,428 um2 of it kept
by timing-driven global placement, and 57,301 um2 into hold repair. RTL and the partition are release 1.2's.
Each run is ``make build/burgas_ddc/eco/burgas_ddc.odb`` on eight threads in the main build folder, or the stage
script named, run alone on a stage database of the run before. The figures are the flow's own (its summary
files and the stage logs); sign-off judged only the release run.

Placement (top-28)
------------------

Release 1.2's placement stage was run again from its pins database under the new reset constraints, once with
each change, and judged at placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Wire estimate
     - Placement's own repair
     - Longest wire
     - Cells
     - Area (um2)
     - Setup (ns)
   * - x0 (release 1.2)
     - platform average, 2.07 ohm/um
     - kept
     - 800 um
     - 57,463
     - 951,617
     - +0.314
   * - x1
     - Metal4 and Metal5, 0.66 ohm/um
     - kept
     - 800 um
     - 45,079
     - 822,067
     - +0.453
   * - x2
     - Metal4 and Metal5
     - kept
     - 2,000 um
     - 44,964
     - 820,005
     - +0.453
   * - x3
     - Metal4 and Metal5
     - none
     - 2,000 um
     - 37,626
     - 692,546
     - +0.608
   * - x5
     - platform average
     - none
     - 800 um
     - 55,829
     - 928,831
     - -0.322
   * - x6
     - Metal4 and Metal5
     - none
     - no limit
     - 37,520
     - 691,350
     - +0.608

The estimate decides most: at the platform's average the placement without its own repair misses setup and
repair after it inserts 17,818 buffers (x5). On Metal4 and Metal5 the router's figure for the length beyond
which a repeater gains rose from 1,472 um to 3,128 um, and 2,000 um, derived in the specification (section Long
wires), changed little against no limit (x3, x6). The placement stage now has all three changes, with the
reset and ``scan_en`` trees, the delay after the ``axi_clk`` reset synchronizer and the shared tie cells added
in top-29 and top-30. The placed top of top-32 holds 35,338 cells and 683,294 um2 at +0.607 ns.

Runs to a routed top
--------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - top-29
     - estimate, no placement repair, 2,000 um, reset and ``scan_en`` trees
     - route stage stopped: the redraw met trunks into the memories' clock pins, which are narrower than the
       trunk
   * - top-30
     - shared ties, two delay cells after the ``axi_clk`` reset synchronizer, scan chains stitched again after
       the tree (hold cells after the tree 2,023, from 3,259)
     - route stage stopped: a partition diode could not join a shared tie net held against repair
   * - top-31
     - memory trunks widened where they lie; diodes join held nets
     - route stage stopped: no clear route at the trunk width from ``u_chan_control2``'s root gate, whose via has
       no room beside a signal wire
   * - top-32
     - the redraw starts where the router's wide run ends
     - routed: 44,652 cells, 798,663 um2, setup +0.182 ns, hold +0.101 ns; five clock pins at 0.36 to 0.40 ns
       against 0.35
   * - top-33
     - every ``axi_clk`` register held below the partition row by a region
     - global routing overflowed: 1,878 nets across the band's edge, 25% of the die over capacity
   * - top-34
     - only the 297 staging registers in the region
     - placed 37,074 cells and 707,986 um2, global routing overflowed (7% of the die)
   * - top-35
     - the minority of every gated branch split by the row moved beside the rest (164 registers)
     - placed 771,251 um2 after 13,000 cells were sized up, stopped
   * - top-36
     - only branches whose minority is under a quarter (36 registers)
     - placed 35,467 cells and 684,717 um2; route stage stopped: a bank-row trunk widened in a crowded channel
       broke spacing 7 times
   * - top-37
     - trunks widened into a neighbour's spacing are mended by routing the neighbour or the trunk again
     - routed, mended in one round: 43,829 cells, 791,697 um2, setup +0.187 ns, hold +0.144 ns; one clock pin of
       the shadow registers' branch at 0.40 ns
   * - top-38
     - a copy of the global and shadow gates beside their northern registers
     - ``axi_clk``'s own tree now crossed the row, at 0.76 ns of slew; dropped
   * - top-39
     - half of Metal2 to Metal5 in the channels held back from global routing
     - routed: 44,074 cells, 793,216 um2, setup +0.347 ns, hold +0.145 ns; one data net at 0.65 ns against the
       flow's 0.52, routed 2.8 mm round by the west channel for 0.7 mm of distance
   * - top-40
     - the ECO stage routes again the nets that its repair leaves over a limit (stage script on top-39's route)
     - no limit broken, setup +0.347 ns, hold +0.145 ns; released as commit 0050ae9 (run release-4)

Top-32's five clock slew misses were on three branches of the per-channel staging registers: each gate's root
buffer stood below the partition row and two of its level buffers above it, and the router took the wire round
by the next channel, 3.3 mm of wire for 0.8 mm of distance::

    clkbuf_2_2__f__01337_/A                 0.35    0.40   -0.05 (VIOLATED)
    L clknet_0__01337_ Metal5/0.4 2156.09 Metal4/0.4 1137.94

A region for the registers moved the placement as a whole and crowded the channels further (top-33, top-34).
Moving only the few registers of a branch that stood across the row (top-36) kept the placement and cleared the
per-channel branches, and holding half of the channels back from data (top-39) cleared the shadow registers'
branch, whose northern part is too large to move.

Trials that were not kept
-------------------------

* The clock tree stage with the memories' clock pins asked 0.45 ns early (``set_clock_latency`` with the tree
  builder's option that builds pin latency as skew) took hold cells after the tree from 2,023 to 1,697, those at
  the memories' inputs from 913 to 578, but setup after the tree from +0.671 to +0.486 ns.
* The route stage with a slew margin of 10% in place of 30% and a hold margin of 0.1 ns in place of 0.15 ns
  inserted 1,875 buffers in place of 2,348 and the same 1,064 to 1,140 hold cells; both trials stopped at a
  bank-row trunk that top-37's mending later handled, and neither setting was kept.

Hold cells of top-32 by the pin that they feed: 1,454 at flop data pins (614 of them at the crossbar's write
data registers, from the capture controllers' branches), 947 at the memories' inputs, 366 at scan data pins and
279 at the partitions' pins. The memories' hold time is 0.386 ns at the fast corner, and their clock pins stand
on the same tree level as the interface registers, so each data and address bit takes a delay cell.

Not done
--------

No sign-off ran on these layouts, only on the release run's. The trials above ran no view or check. The
causes of the crossbar's write-data hold cells were not traced beyond their endpoints.
