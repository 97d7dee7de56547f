Cause table of the top's own cells and power, release 1.2
=========================================================

Release 1.2's top (commit 14d0c69, routed database ``eco2``) holds 59,751
standard cells of its own and 938,017.6 um2 of standard-cell area, against
26,421 cells and 503,007.9 um2 in its synthesized netlist (599,519.5 um2 once
the scan flops replace the plain ones). The 59,750 cells of the ``eco``
database are the same top before the reset-timing change's one delay cell.
The table below says where the difference went and what the top's own cells
draw. It was made by::

    make reports-causes CAUSES_BUILD=/var/cache/burgas/release3/build \
        CAUSES_STAGES="pins place cts route eco eco1 eco2" CAUSES_NAME=release-1.2

which writes ``build/reports/causes/release-1.2/causes.csv`` and
``summary.txt`` with ``scripts/cause_table.tcl`` and
``scripts/cause_table.py``. Without the variables the target reads the
current tree's top in ``build/burgas_ddc`` (stages ``pins`` to ``eco``).

Method
------

A cell is added when its name is not in the synthesized netlist. The first
stage database that holds it, its name prefix and its net tell its cause. Port
buffers, tie cells, clock tree cells, hold cells and antenna diodes are known
by prefix or cell. Every other added cell belongs to a buffer tree, traced
from its first driver that is not a buffer or delay cell down to the loads,
and the tree's class follows from that driver and those loads (partition and
memory pins, reset and clock-gate enable pins, ports, named registers), or
else from the nets that the loads drive, two levels of logic on. A
``rebuffer`` cell numbered below the first electrical repair cell of its
stage was made by timing-driven global placement, which runs before the
stage's ``repair_design``; the others come from setup repair. A hold cell is
classed by the loads below it and by the clocks of its launching and
capturing registers, found by tracing their clock pins up to a port.

Power is the power check's replay of the testbench's port dumps through the
flat netlist at the typical corner (``tools/power_activity.tcl``), with the
idle run cut to the window that the bench prints, summed over the top's own
cells by class. The synthesized cells removed or resized have no power row
of their own: their power is in the synthesized cells' row.

Results
-------

.. list-table::
   :header-rows: 1

   * - Cause
     - Class
     - Cells
     - Area (um2)
     - Capture (mW)
     - Idle (mW)
   * - synthesis
     - synthesized cells
     - 26,421
     - 503,008
     - 11.840
     - 2.470
   * - synthesis
     - scan flops in place of plain flops
     - 0
     - 96,512
     - 0.000
     - 0.000
   * - synthesized cells removed
     - buffers removed (last seen in place)
     - -1
     - -9
     - 0.000
     - 0.000
   * - synthesized cells removed
     - logic rebuilt by setup repair (last seen in pins)
     - -643
     - -6,011
     - 0.000
     - 0.000
   * - synthesized cells removed
     - buffers removed (last seen in pins)
     - -1,357
     - -12,088
     - 0.000
     - 0.000
   * - synthesized cells removed
     - logic rebuilt by setup repair (last seen in place)
     - -3,533
     - -33,078
     - 0.000
     - 0.000
   * - synthesized cells resized
     - area change by sizing
     - 0
     - 3,854
     - 0.000
     - 0.000
   * - port buffers and tie cells
     - tie cells at memories' BIST and delay pins
     - 2,687
     - 19,501
     - 0.000
     - 0.000
   * - port buffers and tie cells
     - port buffers
     - 136
     - 1,190
     - 0.017
     - 0.037
   * - port buffers and tie cells
     - tie cells at logic and flops
     - 21
     - 152
     - 0.000
     - 0.000
   * - port buffers and tie cells
     - tie cells at partitions' pins
     - 8
     - 58
     - 0.000
     - 0.000
   * - electrical repair
     - banks and directory: data, address, controls
     - 11,240
     - 103,359
     - 2.202
     - 0.055
   * - electrical repair
     - resets
     - 2,685
     - 25,019
     - 0.003
     - 0.000
   * - electrical repair
     - configuration registers and AXI slave
     - 2,059
     - 23,143
     - 0.094
     - 0.022
   * - electrical repair
     - scan_en and test_mode
     - 1,754
     - 14,481
     - 0.000
     - 0.000
   * - electrical repair
     - configuration and controls into the partitions
     - 1,286
     - 13,292
     - 0.005
     - 0.000
   * - electrical repair
     - partition words into the crossbar
     - 1,434
     - 12,710
     - 0.391
     - 0.000
   * - electrical repair
     - readout toward the east edge
     - 675
     - 6,717
     - 0.086
     - 0.000
   * - electrical repair
     - capture control
     - 769
     - 6,274
     - 0.135
     - 0.000
   * - electrical repair
     - ADC data
     - 427
     - 4,995
     - 0.432
     - 1.170
   * - electrical repair
     - readout generator and mapping
     - 523
     - 4,434
     - 0.019
     - 0.000
   * - electrical repair
     - clock-gate enables
     - 186
     - 2,079
     - 0.025
     - 0.000
   * - electrical repair
     - trigger, timestamp and channel control
     - 198
     - 1,687
     - 0.003
     - 0.001
   * - electrical repair
     - other: logic with no named end (1442), scan chains (35), AXI4-Lite ports (6), u_seg_store.ready_q (2), u_seg_store.seg_closed (1)
     - 1,486
     - 15,167
     - 0.154
     - 0.000
   * - setup repair
     - banks and directory: data, address, controls
     - 2,001
     - 18,229
     - 0.149
     - 0.005
   * - setup repair
     - capture control
     - 805
     - 8,085
     - 0.009
     - 0.000
   * - setup repair
     - configuration registers and AXI slave
     - 462
     - 4,585
     - 0.003
     - 0.019
   * - setup repair
     - readout generator and mapping
     - 333
     - 2,907
     - 0.008
     - 0.000
   * - setup repair
     - partition words into the crossbar
     - 238
     - 2,536
     - 0.019
     - 0.000
   * - setup repair
     - trigger, timestamp and channel control
     - 169
     - 1,519
     - 0.001
     - 0.000
   * - setup repair
     - readout toward the east edge
     - 77
     - 680
     - 0.004
     - 0.000
   * - setup repair
     - configuration and controls into the partitions
     - 16
     - 136
     - 0.000
     - 0.000
   * - setup repair
     - clock-gate enables
     - 10
     - 94
     - 0.002
     - 0.000
   * - setup repair
     - ADC data
     - 6
     - 65
     - 0.001
     - 0.005
   * - setup repair
     - scan_en and test_mode
     - 3
     - 24
     - 0.000
     - 0.000
   * - setup repair
     - other: logic with no named end (523), scan chains (7), AXI4-Lite ports (3)
     - 533
     - 5,040
     - 0.008
     - 0.011
   * - clock trees
     - smp_clk, bank rows gate
     - 444
     - 7,693
     - 5.817
     - 0.000
   * - clock trees
     - smp_clk, directory, generator, capture and trigger gates
     - 319
     - 5,969
     - 2.537
     - 0.000
   * - clock trees
     - smp_clk, FIFO storage gates
     - 222
     - 4,278
     - 0.077
     - 0.000
   * - clock trees
     - smp_clk, ungated
     - 187
     - 3,458
     - 2.693
     - 2.693
   * - clock trees
     - axi_clk, configuration register gates
     - 121
     - 2,869
     - 0.002
     - 0.000
   * - clock trees
     - smp_clk, configuration register gates
     - 65
     - 1,110
     - 0.000
     - 0.000
   * - clock trees
     - axi_clk, ungated
     - 40
     - 972
     - 0.327
     - 0.327
   * - clock trees
     - rd_clk, ungated
     - 20
     - 602
     - 0.320
     - 0.320
   * - clock trees
     - smp_clk, channel start gates
     - 23
     - 521
     - 0.000
     - 0.000
   * - clock trees
     - axi_clk, ungated, balance at the pin
     - 15
     - 354
     - 0.081
     - 0.081
   * - hold repair
     - axi_clk to smp_clk
     - 1,374
     - 19,722
     - 0.006
     - 0.005
   * - hold repair
     - scan chains (scan data pins)
     - 1,758
     - 17,326
     - 0.043
     - 0.002
   * - hold repair
     - the rest
     - 726
     - 8,488
     - 0.051
     - 0.038
   * - hold repair
     - memories
     - 577
     - 7,811
     - 0.035
     - 0.000
   * - hold repair
     - partition pins
     - 220
     - 3,059
     - 0.018
     - 0.042
   * - hold repair
     - smp_clk to axi_clk
     - 59
     - 894
     - 0.002
     - 0.000
   * - antenna diodes
     - beside the partitions' inputs
     - 352
     - 1,916
     - 0.000
     - 0.000
   * - antenna diodes
     - router's repair
     - 115
     - 626
     - 0.000
     - 0.000
   * - unexplained
     - routed less the rows above
     - 0
     - 0
     - 0.000
     - 0.000
   * - routed top
     - own cells
     - 59,751
     - 938,018
     - 27.620
     - 7.308

The rows add up exactly: the unexplained row is 0 cells and 0.0 um2. Of the
added cells in the routed top, the placement stage made 27,688 (timing-driven
global placement 17,893 of them, 158,428 um2, and ``repair_design`` 5,608,
54,109 um2), the tree stage 8,340, routing 2,775 and the ECO stages 61.

.. list-table::
   :header-rows: 1

   * - Figure
     - This table
     - Elsewhere
   * - top's own standard cells, capture
     - 27.620 mW
     - 143.151 mW both levels (power check); sign-off 191.25 mW whole hierarchy, of which 155.75 mW macros
   * - top's own standard cells, idle
     - 7.308 mW
     - 7.590 mW both levels (power check)
   * - routed wire, signal nets
     - 5,710,099 um
     -
   * - routed wire, clock nets
     - 269,635 um
     - 5,963,133 um all nets in sign-off
   * - nets over 1 mm
     - 454 nets, 670,151 um
     -

The wire lengths are the routed shapes' lengths, which come out 0.3% above
sign-off's total. Of the nets over 1 mm, 41.8% of the length lies on Metal5,
20.9% on TopMetal1, 13.3% on TopMetal2, 16.8% on Metal4 and 7.2% on Metal2
and Metal3. The longest run about 3.0 mm (net41433, 3,074 um).

Causes
------

Electrical repair (24,722 cells, 233,357 um2) is the largest cause, and a
flow setting more than a requirement. Global placement with
``-timing_driven`` keeps its own buffering (``GPL-1013`` total delta area
421,332.72 um2, +61.89%; the first row of the later ``repair_design`` counts
52,618 against 26,649 instances before placement), and 17,893 of those cells reach
the routed top. The stage's ``repair_design -max_wire_length 800`` adds
5,608 more, below the 1,472 um that the repair itself names as the shortest
length without extra delay (``RSZ-0065``). Both price every wire at the
platform's average 2.07 ohm/um and 0.173 fF/um, while the long nets route
76% on Metal5 (0.68 ohm/um) and the thick metals, whose resistance is lower
still, so the estimate asks for repeaters that the routed wire does not
need. Most of these trees are short chains on long point-to-point wires:
4,202 of the 4,363 bank and directory trees hold 1 to 9 buffers (11,220
buffers). Placement without the timing-driven buffering, or with estimates by
layer, and no wire length limit below 1,472 um would remove most of them.

The bank and directory class (11,229 electrical and 2,000 setup cells,
121,487 um2) is also a floorplan cost. The crossbar's interface flops and the
capture control sit in the middle band, and the banks' pins face south from
rows along the north edge, so every address, write data and read return
crosses up to a bank row and back. Its 2,927 mm of tree wire, cut every
1,472 um, needs about 2,000 repeaters, a sixth of the cells it holds.

Resets (2,685 cells) and scan_en with test_mode (1,757) are the cost of the
requirements, in part. The sample reset leaves one synchronizer through one
mux and reaches 4,188 reset pins (1,733 buffers, where a fanout-8 tree needs
599), and all reset trees reach 6,774 loads (2,700 buffers, bound 968).
scan_en reaches 6,660 pins (1,687 buffers, bound 952). The rest above the
bounds is the wire across the die at the placement's resistance.

Hold repair (4,714 cells, 57,301 um2) follows from constraints and margins.
The axi_clk to smp_clk crossings take 1,374 cells (19,723 um2), of which
482 are the launch delays that the tree stage places, because the 0.3 ns
phase window sits in the uncertainty of every crossing path and the flow
repairs to a 0.15 ns margin. 1,758 cells (17,326 um2) sit on nets that reach
only scan data pins, 577 before the memories' pins, 220 before the
partitions' pins (the 0.45 ns hold uncertainty there) and 59 on the
smp_clk to axi_clk crossings.

Setup repair adds 4,653 cells (43,901 um2), most of them logic rebuilt by
the repair (``remap``), which replaced 4,176 synthesized cells (39,089 um2),
so its net cost is about 4,800 um2. The worst setup path of the ``eco``
database starts at ``u_reset_control.u_smp_rst_sync.synced`` with 0.193 ns
of slack.

The clock trees (1,456 cells, 27,828 um2) are mostly the cost of the
requirement that a tree reach every flop: 6,706 clock pins need about 958
buffers at fanout 8. They draw 11.854 mW of the top's 27.620 mW at capture
(the bank rows branch alone 5.817 mW) and 3.421 mW of its 7.308 mW at idle,
where only the ungated smp_clk, axi_clk and rd_clk trees run. At idle the
top's own cells draw 96% of the standard-cell power of both levels, so the
idle figure is the top's.

Tie cells (2,716, 19,712 um2) come from the placement's repair, which gives
each constant pin a tie of its own (``RSZ-9912``, 2,708 added): 2,687 sit at
the memories' BIST and delay pins, 207 for each bank. One tie for each
memory would serve. The scan flops add 96,512 um2, a requirement, and the
sizing of the synthesized cells 3,854 um2.

Not measured
------------

Power at sign-off's activity was not split, since sign-off's run is not
repeated here. The hold classes are traced through the netlist, not taken
from timed paths, and which mode's check asked for the cells on the scan data
pins was not traced. 1,965 repair cells (19,608 um2) on logic whose ends are
all unnamed stay under other, as listed. The layout picture and the setup
paths beyond the first were not read for this record, and the current
tree's top was not run, since its stage databases are being rebuilt.
