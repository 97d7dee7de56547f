=================================
BURGAS-DDC Integration Notes
=================================

BURGAS-DDC is delivered as a hard block, ``burgas_ddc``, of 4,568.76 x 2,284.38 um. The acquisition ASIC carries
two instances, one per ADC input pair. Each instance is a complete down-converter with its own configuration port,
interrupt and readout stream, and the two share nothing inside the block. The chip connects each instance's ADC
ports to its deserializer on the west, its readout stream to the host-link bridge on the east, and its AXI4-Lite
port to the configuration interconnect on the south. One layout serves two speed grades, which differ only in the
clocks' periods and in the constraints handed off for each. The ports and registers are given in the BURGAS-DDC
Interface, and the sizes and margins quoted here are derived in the BURGAS-DDC Specification, section Sizes and
margins.

Placement
=========

Both instances are placed in orientation R0. Their ADC ports then face the deserializer and their readout ports
face the bridge. Mirroring would move the ADC or the AXI4-Lite pins to the opposite edge. Rotation is not
allowed, because the pins leave the west and east edges on Metal3 and Metal5 and the south edge on Metal4, the
layers whose preferred direction crosses each edge.

The block routes on every layer from Metal1 to TopMetal2, so chip wiring must go around it. Each instance has a
4 KiB window in the chip's configuration map (12-bit byte address). Both return the same ``ID`` value, so
software tells them apart by their base addresses.

Pins
====

The pins are placed by the top's pin stage (``flow/burgas_ddc/pins.tcl``): the ADC and readout pins within the
band between the partitions and the banks, and the rest anywhere along the south edge. The table was read by
``scripts/pin_table.py`` from the routed database of run top-74, the layout of release 2.1, whose pins release 2.2 keeps, and gives each pin's
layer, its shape (along the edge by into the block) and the position of its centre from the block's lower-left
corner. The clock pins are wider than the rest, and ``smp_clk`` and ``rd_clk`` leave on Metal5. The LEF abstract
is the reference for each pin's exact shape.

.. csv-table::
   :header: "Edge", "Pins", "Layer", "Shape", "Position along the edge"
   :widths: 8, 44, 9, 15, 24

   "West", "``adc0_data[15:0]``", "Metal3", "0.20 by 0.72 um", "y = 944.58 to 969.78 um"
   "West", "``adc1_data[15:0]``", "Metal3", "0.20 by 0.72 um", "y = 971.46 to 996.66 um"
   "West", "``smp_rst_n``", "Metal3", "0.20 by 0.72 um", "y = 1,104.18 um"
   "West", "``smp_clk``", "Metal5", "0.40 by 0.80 um", "y = 1,210.02 um"
   "East", "``rd_rst_n``", "Metal3", "0.20 by 0.72 um", "y = 1,178.10 um"
   "East", "``rd_clk``", "Metal5", "0.40 by 0.80 um", "y = 1,406.58 um"
   "East", "``rd_ready``, ``rd_valid``, ``rd_last``", "Metal3", "0.20 by 0.72 um", "y = 1,408.26 to 1,411.62 um"
   "East", "``rd_data[63:0]``", "Metal3", "0.20 by 0.72 um", "y = 1,413.30 to 1,519.14 um"
   "South", "``scan_in[3:0]``", "Metal4", "0.20 by 0.72 um", "x = 1,032.48 to 1,086.24 um"
   "South", "``scan_in[7:4]``", "Metal4", "0.20 by 0.72 um", "x = 4,542.24 to 4,548.00 um"
   "South", "``scan_out[3:0]``", "Metal4", "0.20 by 0.72 um", "x = 4,361.76 to 4,415.52 um"
   "South", "``axi_clk``", "Metal4", "0.40 by 0.80 um", "x = 2,363.04 um"
   "South", "``s_axi_araddr[1:0]`` (unread)", "Metal4", "0.20 by 0.72 um", "x = 20.64 to 22.56 um"
   "South", "``s_axi_awaddr[1:0]`` (unread)", "Metal4", "0.20 by 0.72 um", "x = 4,538.40 to 4,540.32 um"
   "South", "``s_axi_*``, ``axi_rst_n``, ``irq``, ``test_mode``, ``scan_en``, ``scan_out[7:4]``", "Metal4", "0.20 by 0.72 um", "x = 2,197.92 to 2,551.20 um"

Buses run with the highest bit lowest on the west and east edges. ``scan_in[3:0]`` stands below ``u_chan0`` and
``scan_out[3:0]`` below ``u_chan3``.

Pins on one edge stand at least four tracks apart. Within the south group the pin stage places each AXI4-Lite pin
near the logic that it connects to, so the bits do not stand in order.

Clocks
======

.. csv-table::
   :header: "Pin", "Long-life grade", "Faster grade", "Source and relation"
   :widths: 12, 16, 16, 56

   ``smp_clk``, "120 MHz (8.333 ns)", "133.3 MHz (7.5 ns)", "Sample clock of the ADC deserializer, on the west edge."
   ``axi_clk``, "60 MHz (16.666 ns)", "66.7 MHz (15.0 ns)", "``smp_clk`` divided by 2 outside the block, rising edges aligned at the pins within the window below, duty cycle near 50%."
   ``rd_clk``, "100 MHz (10.0 ns)", "100 MHz (10.0 ns)", "Readout clock of the bridge side, asynchronous to the other two."

The long-life grade takes ADC samples at 240 MS/s and the faster grade at 266.7 MS/s. Release 2.2 is signed off
at the long-life grade only. At the faster grade its partition passes, but its top misses the sample reset's
recovery at 7.5 ns (README, table of targets), so a chip must not run release 2.2 at 133.3 MHz. Chip-level
timing reads the constraints of the grade at which the chip runs the block (see Hand-off views). The two instances can share all
three clocks. The phase window applies at the pins of each instance separately. Nothing crosses between ``rd_clk``
and the other two clocks except the readout FIFO's synchronized pointers and the reset handshake, so ``rd_clk``
needs no phase or frequency relation to them.

The axi_clk and smp_clk phase window
------------------------------------

Paths between ``axi_clk`` and ``smp_clk`` are timed inside the block as synchronous, with the two trees balanced
to each other, so any difference in arrival at the two clock pins adds straight to those paths. Each rising edge
of ``axi_clk`` at its pin must lie within 0.3 ns of the matching rising edge of ``smp_clk`` at its pin, early or
late.

Let d be the arrival of an ``axi_clk`` rising edge at its pin minus the arrival of the matching ``smp_clk`` edge at
its pin. A positive d delays every ``axi_clk`` register against every ``smp_clk`` register by d.

.. csv-table::
   :header: "Crossing", "Setup", "Hold", "Effect of d"
   :widths: 22, 26, 26, 26

   "``axi_clk`` to ``smp_clk`` (staging to shadow, command strobes)", "One sample period, to the next sample edge", "same edge", "setup slack falls by d, hold slack rises by d"
   "``smp_clk`` to ``axi_clk`` (status, counters, directory window, events)", "One sample period, from the sample edge half-way through the AXI cycle", "same edge", "setup slack rises by d, hold slack falls by d"

Since d can take either sign, each crossing loses up to 0.3 ns of setup or hold slack in one direction or the
other. The block's constraints therefore add 0.3 ns to the clock uncertainty of every path between the two clocks,
in both directions and for setup and hold alike, so those paths are timed with 0.55 ns of setup and 0.35 ns of hold
uncertainty. A crossing then has 7.783 ns of its 8.333 ns at the long-life grade and 6.95 ns of 7.5 ns at the
faster one. With this window the routed top of release 1.3 meets hold at the fast corner by +0.120 ns in ``func``
and +0.139 ns in ``func_bol`` (sign-off of run release-7), and that of release 2.1 by +0.100 ns and +0.143 ns
(sign-off of run release-14). Hold does not depend on the period, and the same top
timed at 7.5 ns keeps the same hold slack (run grade-table-1). The same window on an early layout of run top-15
failed hold by 0.169 ns on 437 endpoints.

The shadow copy takes the staging registers only at an apply's action edge, and no staging write lands at that
edge, which a formal proof of the AXI4-Lite slave, the staging registers, the command bridge and the shadow copy
shows (``make proof-apply``). The hold check of the paths from the staging registers' clock pins to the shadow
registers' data pins is therefore dropped, and these paths keep their setup check. The command and refusal flops
sample their crossings at every ``smp_clk`` edge and keep their hold checks with the window. A reset of
``axi_rst_n`` at an apply's edge clears the staging registers just after it, and that clear keeps a timed margin
of its own against the shadow registers' hold, which the apply race report measures with the registers'
clear-to-output arcs.

Note that the divider's own clock-to-output delay counts in d. The divider must be balanced against the
``smp_clk`` branch that feeds the block, not only against its own input.

Port budgets
============

.. csv-table::
   :header: "Ports", "Edge", "Clock", "Budget outside the block"
   :widths: 30, 10, 20, 40

   "``adc0_data``, ``adc1_data``", west, ``smp_clk``, "3.3 ns input delay"
   "``rd_data``, ``rd_valid``, ``rd_last``", east, ``rd_clk``, "4.5 ns output delay"
   "``rd_ready``", east, ``rd_clk``, "4.5 ns input delay"
   "``s_axi_*`` inputs", south, ``axi_clk``, "7.5 ns input delay"
   "``s_axi_*`` outputs, ``irq``", south, ``axi_clk``, "7.5 ns output delay"
   "``scan_in``, ``scan_out`` in ``shift``", south, "every clock at 25 MHz", "10 ns in and out"
   "``scan_in``, ``scan_out`` in ``func`` and ``func_bol``", south, "chains 0 to 5 ``smp_clk``, 6 ``axi_clk``, 7 ``rd_clk``", "3.3 ns in and out"
   "``smp_rst_n``", west, ``smp_clk``, "3.3 ns input delay"
   "``rd_rst_n``", east, ``rd_clk``, "4.5 ns input delay"
   "``axi_rst_n``", south, ``axi_clk``, "7.5 ns input delay"

The budgets are the same at both grades, so the faster grade leaves 0.833 ns less of each cycle inside the block
on the ``smp_clk`` ports (4.2 ns after an ADC input's 3.3 ns, where the long-life grade leaves 5.033 ns) and
1.666 ns less on the AXI4-Lite ports (7.5 ns of 15.0 ns). The readout ports keep their cycle at both grades.

Every budget counts from the mean arrival of the clock at the block's port registers, and every minimum delay is
0 ns. The chip must balance its own clock tree against the block's insertion delay, which the timing views carry,
so that an upstream register and the block's port registers see the same edge. Each input is timed as driven by
``sg13g2_buf_4`` and each output with a 10 fF load. The readout outputs cross the die to the bridge, so the chip
must buffer them next to the pins and keep the route within the 4.5 ns left to it. The scan ports keep a budget
in the functional modes because the kit's scan flops check setup on their scan data pins whatever the scan
enable holds. The reset pins' budgets hold with ``test_mode`` at 0. In scan shift each pin reaches every flop's
reset through the synchronizers' bypass, and the shift constraints bound that path to 20 ns instead.

Budgets inside the block
------------------------

The bounds and budgets below are internal to the block, but they stand in the constraints that are handed off,
and each depends on the grade.

.. csv-table::
   :header: "Path", "Long-life grade", "Faster grade"
   :widths: 56, 22, 22

   "Partition data ports, the top's share of the cycle", "6.033 ns", "5.2 ns"
   "Partition reset ``rst_n``, the top's share of the cycle", "5.033 ns", "4.2 ns"
   "Crossings between ``smp_clk`` and ``rd_clk``, ``set_max_delay -ignore_clock_latency``", "8.333 ns", "7.5 ns"

A partition keeps 2.3 ns of each cycle for its data ports and 3.3 ns for its reset at both grades, and the top
takes the rest. The crossings between ``smp_clk`` and ``rd_clk`` are the readout FIFO's Gray pointers, its words,
the readout reset and the FIFO's reset handshake, each into a two-flop synchronizer or read only once the
synchronized pointer shows it written. Each is bounded to one sample period, so the skew between the Gray pointer
bits stays under one write cycle, and its hold check is dropped. A chip flow that times the block flat must keep
these bounds at the grade's period.

Resets
======

Each reset pin is sampled inside the block by a two-flop synchronizer on the clock of each domain that it
reaches, for assertion as well as release, so a reset takes effect only at edges of those clocks. The edge at
which each domain enters and leaves reset, and the effect of each reset alone, are given in the BURGAS-DDC
Interface, section Resets of one domain.

A reset pin may be asserted at any time. Its release is a synchronous input on the pin's own clock, timed for
setup and hold with the budget given under Port budgets. A release driven by a flop on that clock, within the
budget, is taken at a known edge, which sets the timestamp origin and lets two instances share one. A release
from another clock is allowed, for example all three pins driven by one reset flop, and is then taken up to one
edge later.

Each clock must run while its reset pin is low, for at least 4 cycles of that clock. A pin held low for fewer
cycles, or while its clock is stopped, may be missed. The readout FIFO is reset by a handshake between
``smp_clk`` and ``rd_clk`` after ``smp_rst_n`` or ``rd_rst_n``, so both clocks must run until
``STATUS.smp_in_reset`` and ``STATUS.rd_in_reset`` read 0.

Power-up
--------

#. Start all three clocks, with the phase window between ``axi_clk`` and ``smp_clk`` in force.
#. Hold ``smp_rst_n``, ``axi_rst_n`` and ``rd_rst_n`` low for at least 4 cycles of each clock.
#. Release the resets in any order. Release ``smp_rst_n`` from a flop on ``smp_clk``, within its 3.3 ns budget,
   so that the timestamp origin falls on a known edge. The pair on the ADC pins at the third ``smp_clk`` edge after the release has timestamp 0.
   If the two instances must share one timestamp origin, release both from one flop.
#. Release ``axi_rst_n`` together with, or after, the configuration interconnect. The first AXI access can be made
   in the first ``axi_clk`` cycle after the AXI domain leaves reset.
#. Wait until ``STATUS.smp_in_reset`` and ``STATUS.rd_in_reset`` read 0, then configure and apply. Commands
   written while the sample domain is in reset are dropped.

One domain alone
----------------

* ``axi_rst_n`` alone resets the AXI slave, the staging registers and the interrupt registers. Capture and
  readout go on with the shadow configuration. The staging registers must be written again before the next apply.
* ``smp_rst_n`` alone stops every channel, empties the directory, stops the readout and resets both sides of the
  readout FIFO. The staging registers keep their values, so one apply restores the configuration once
  ``STATUS.smp_in_reset`` reads 0.
* ``rd_rst_n`` alone flushes the readout path. A running program is abandoned and reported, the segments that it
  has read from are released unless its release level is 5 to 7, and capture goes on. ``rd_valid`` stays low
  until ``STATUS.rd_in_reset`` reads 0 and a new program has written a word.

Power
=====

The block has two supply nets, ``VDD`` and ``VSS``. The SRAMs' array supply is joined to ``VDD`` inside the block.
The supply pins are the top grid's straps, each 5 um wide at a 60 um pitch, with ``VDD`` and ``VSS`` 30 um apart.
The chip's grid joins the block on its TopMetal2 straps, which run east to west from x = 10.56 to 4,559.04 um.

.. csv-table::
   :header: "Net", "TopMetal2 straps, centre", "Count"
   :widths: 20, 60, 20

   ``VDD``, "y = 56.34 + 60n um, up to 2,216.34 um", "37"
   ``VSS``, "y = 26.34 + 60n um, up to 2,246.34 um", "38"

The TopMetal1 straps below them run south to north and are pins as well. The LEF abstract gives every TopMetal2
strap of both nets as a pin.

Of the 3% static IR drop allowed on each rail, 1.5% is the block's and 1.5% is left to the chip's grid up to the
block's TopMetal2 straps. Inside the block the drops of the top's grid and of a partition's grid add. Sign-off
holds each level to 1.5% from its own supply pins, and the two together come to 0.32%: 0.242% at the top and
0.080% in a partition (sign-off of run release-14), with every supply pin held at the supply.

Idle operation, with every channel disabled and the trigger armed, closes the clock gates of the partitions, the
banks, the FIFO storage and the configuration registers. Idle standard-cell power is then 5.3% of the
sustained-capture figure (7.47 of 142.15 mW at the typical corner and the long-life grade, run release-14),
against the limit of 15%.

Fill and density
================

Every standard-cell row is filled with the kit's filler cells, without decap cells. No metal fill is inserted,
and the kit's density rules were not run on either level. The block's timing, IR drop, DRC and LVS are signed
off without metal fill. The chip adds fill over the block with the rest of the die and runs the density rules
there.

Memories
========

The twelve ``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks and the ``RM_IHPSG13_1P_64x64_c2_bm_bist`` directory are
tied off inside the block. Their BIST pins (``A_BIST_*``) are tied to 0, ``A_DLY`` to 1 and every mask bit
(``A_BM``) to 1, so the memories are tested through neither the BIST nor the scan chains.

The kit's Liberty for these memories gives the read data pins (``A_DOUT``) a load limit of 6.4e-14 in a library
whose unit is the picofarad, which no wire meets. The value is meant as 64 fF. The layout flow therefore reads
copies of the memories' slow and fast Liberty, written by the Makefile at run time, with the limit as 0.064 pF,
and sign-off excuses those pins' load check with the same reason. Without the correction, repair put a buffer
on every ``A_DOUT`` pin, 0.29 ns on the bank read path, which has only about 0.5 ns to spare at the long-life
grade (run top-1). A chip flow that reads the kit's memory Liberty must make the same correction.

At the faster grade a bank's clock-to-``A_DOUT`` delay under the aging derate takes nearly all of the 7.5 ns
period, so each bank's clock pin is driven by a buffer of its own that brings its clock ahead of the crossbar's
flops at the bank's read data pins. The lead is sized against the block's own derates (5% on-chip variation and
the aging derate of ``func``). Its figures and derivation are in the BURGAS-DDC Specification, section Bank and
directory read access.

Chip-level timing through the block's timing models sees none of this, because the banks' read and write paths lie
wholly inside the block, between its own registers. The models hold only the port paths, and the block's skew
figure counts registers only, so the banks' earlier clock changes neither. A chip flow that times the block flat,
from its netlist and parasitics, sees each bank's clock pin arrive before the clock pins of the flops next to it.
It must leave the memories out of any skew target, as the block does, and must not apply a larger late derate to
the banks' clock branches than the block's constraints do, because the lead was sized against those derates.

Test
====

.. csv-table::
   :header: "Port", "Function", "Scan shift"
   :widths: 20, 40, 40

   ``test_mode``, "Tied to 0", "1"
   ``scan_en``, "Tied to 0", "1 during shift, 0 for capture"
   "``scan_in[7:0]``", "Tied to 0, or to the chip's scan network", "Chain inputs"
   "``scan_out[7:0]``", "Left open, or to the chip's scan network", "Chain outputs"

``test_mode`` at 1 opens every clock gate and passes every reset straight from its pin to the flops, bypassing the
synchronizers. It must never be 1 in function.

The block has eight scan chains, each in one clock domain. Shift runs with ``test_mode`` and ``scan_en`` at 1 and
every clock at 25 MHz. For capture ``scan_en`` falls while ``test_mode`` stays at 1, so the gates stay open and
the resets stay under the tester's control.

.. csv-table::
   :header: "Chain", "Contents", "Clock", "Length"
   :widths: 10, 54, 16, 20

   "0 to 2", "Chain k of each partition, ``u_chan0`` to ``u_chan3`` in series", ``smp_clk``, "3,704 flops each"
   "3", "Chain 3 of each partition, in series", ``smp_clk``, "3,708 flops"
   "4, 5", "Top flops on ``smp_clk``, bank interface and FIFO storage included, split by place", ``smp_clk``, "2,979 and 2,980 flops"
   "6", "Top flops on ``axi_clk``", ``axi_clk``, "600 flops"
   "7", "Top flops on ``rd_clk``", ``rd_clk``, "90 flops"

The lengths are those of the partition of run chan-2 and of the top of run top-21, rebuilt at commit 2cfcb4e. The
longest chain sets the shift time, 148 us per load at 25 MHz. Every flop of both levels is on a chain. The
memories are on no chain.

Hand-off views
==============

``make views`` writes the views of each level from its routed database into the level's own folder,
``build/ddc_channel/views`` and ``build/burgas_ddc/views``. The partition's views come from the partition's routed
database (stage ``route``). The top's views come from the top's routed database after its routed repair (stage
``eco``), and its timing models and mode SDCs from the top's constraints, in which each reset pin's release is
timed on its own clock. The top's GDS is that database merged with the partition's, the memories' and the kit's
cell layouts. Each timing model is written in a session of its own
corner, from the level's constraints without their port drivers and derates, since the chip drives the ports
from its own cells and applies its own derates.

.. csv-table::
   :header: "View", "File (LEVEL is ``ddc_channel`` or ``burgas_ddc``)", "Content", "Corners and modes"
   :widths: 10, 26, 44, 20

   "GDS", "``LEVEL.gds``", "Routed layout. The top's has the partitions, the memories and the kit's cells merged in.", ""
   "LEF", "``LEVEL.lef``", "Abstract with pins, obstructions and supply pins.", ""
   "Liberty", "``LEVEL_slow.lib``, ``LEVEL_fast.lib``", "Timing model. The partition's is also written at the typical corner, which the top's sign-off reads for power.", "slow, fast"
   "Netlist", "``LEVEL.v``, ``LEVEL.pg.v``", "Routed Verilog netlist with scan, without and with supply pins. Filler cells stand only in the netlist with supply pins.", ""
   "SPEF", "``LEVEL_slow.spef``, ``LEVEL_fast.spef``", "Parasitics extracted as sign-off extracts them, with the capacitance scaled by 1.12 for the slow corner and 0.88 for the fast one.", "slow, fast"
   "SDC, long-life grade", "``LEVEL_func.sdc``, ``LEVEL_func_bol.sdc``, ``LEVEL_shift.sdc``", "The level's constraints for each mode with the sample period set to 8.333 ns, as that grade's sign-off reads them.", "``func``, ``func_bol``, ``shift``"
   "SDC, faster grade", "``LEVEL_133mhz_func.sdc``, ``LEVEL_133mhz_func_bol.sdc``, ``LEVEL_133mhz_shift.sdc``", "The level's constraints for each mode with the sample period set to 7.5 ns, as that grade's sign-off reads them.", "``func``, ``func_bol``, ``shift``"

One set of views serves both grades apart from the constraints. Each SDC file sets its grade's sample period
before the constraints that read it, so it stands for that grade alone. The timing models' arcs do not depend on
the period. The views check compares port timing through each level's models with its netlist at each grade
(``make views-check`` and ``make views-check-133mhz``).

The Liberty models carry no derates. Chip-level timing applies its own as the block's ``func`` and ``func_bol``
constraints do: 5% on-chip variation early and late, the late cell derate raised to 1.11 for aging in ``func``
for setup and hold, and hold checked again without the aging derate as in ``func_bol``. The derated timing and
idle-power figures are given in the run records, with the run that made each.

The top's timing model gives each reset pin a setup and a hold check against its own clock, as for every other
input, so chip-level timing of the reset releases can use the model. The mode SDCs source
the sign-off command's helper file ``sdc.tcl`` (``/opt/signoff/sdc.tcl`` here), which counts the port budgets
from the mean clock arrival at the registers. A flow without that command must replace those lines by its own
port delays, counted from the insertion delay that the timing models give.
