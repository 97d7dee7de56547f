=================================
BURGAS-DDC Integration Notes
=================================

BURGAS-DDC is delivered as a hard block for the acquisition ASIC, which carries two instances, one per ADC input
pair. Each instance is a complete down-converter with its own configuration port, interrupt and readout stream,
and the two share nothing inside the block. The chip connects each instance's ADC ports to its deserializer on the
west, its readout stream to the host-link bridge on the east, and its AXI4-Lite port to the configuration
interconnect on the south. The ports and registers are given in the BURGAS-DDC Interface.

Placement
=========

Each instance is placed unrotated, so that its ADC ports face the adjacent deserializer and its readout ports face
the bridge. Rotating the block would turn its Metal4 and Metal5 clock trunks and straps across their preferred
directions. The block uses every layer from Metal1 to TopMetal2 and has its supply pins on its TopMetal2 straps, so
chip routing must go around it.

Each instance has a 4 KiB window in the chip's configuration map (12-bit byte address). Both return the same
``ID`` value, so software tells them apart by their base addresses.

Clocks
======

.. csv-table::
   :header: "Pin", "Frequency", "Source and relation"
   :widths: 14, 16, 70

   ``smp_clk``, "120 MHz", "Sample clock of the ADC deserializer, on the west edge."
   ``axi_clk``, "60 MHz", "``smp_clk`` divided by 2 outside the block, rising edges aligned at the pins within the window below, duty cycle near 50%."
   ``rd_clk``, "100 MHz", "Readout clock of the bridge side, with no phase relation to the other two."

The two instances can share all three clocks. The phase window applies at the pins of each instance separately.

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

   "``axi_clk`` to ``smp_clk`` (staging to shadow, command strobes)", "8.333 ns, to the next sample edge", "same edge", "setup slack falls by d, hold slack rises by d"
   "``smp_clk`` to ``axi_clk`` (status, counters, directory window, events)", "8.333 ns, from the sample edge half-way through the AXI cycle", "same edge", "setup slack rises by d, hold slack falls by d"

Since d can take either sign, each crossing loses up to 0.3 ns of setup or hold slack in one direction or the
other. The block's constraints therefore add 0.3 ns to the clock uncertainty of every path between the two
clocks, in both directions and for setup and hold alike. Those paths are timed with 0.55 ns of setup and 0.35 ns
of hold uncertainty, while paths inside one clock keep 0.25 and 0.05 ns. The routed top of run top-15 missed hold
under these constraints by 0.169 ns at the fast corner on 437 crossing endpoints in ``func``. The routed top of run
top-21, laid out with them, meets them: its sign-off gives a worst hold slack of +0.077 ns at the fast corner.

Note that the divider's own clock-to-output delay counts in d. The divider must be balanced against the
``smp_clk`` branch that feeds the block, not only against its own input.

Port timing
===========

.. csv-table::
   :header: "Ports", "Edge", "Clock", "Budget outside the block"
   :widths: 30, 10, 14, 46

   "``adc0_data``, ``adc1_data``", west, ``smp_clk``, "3.3 ns input delay"
   "``rd_data``, ``rd_valid``, ``rd_last``", east, ``rd_clk``, "4.5 ns output delay"
   "``rd_ready``", east, ``rd_clk``, "4.5 ns input delay"
   "``s_axi_*`` inputs", south, ``axi_clk``, "7.5 ns input delay"
   "``s_axi_*`` outputs, ``irq``", south, ``axi_clk``, "7.5 ns output delay"
   "``scan_in``, ``scan_out``", south, "every clock in shift", "10 ns in and out"

Every budget counts from the mean arrival of the clock at the block's port registers, and every minimum delay is
0 ns. The chip must balance its own clock tree against the block's insertion delay, which the timing views carry,
so that an upstream register and the block's port registers see the same edge. Each input is timed as driven by
``sg13g2_buf_4`` and each output with a 10 fF load. The readout outputs cross the die to the bridge, so the chip
must buffer them next to the pins and keep the route within the 4.5 ns left to it. The reset ports are
sampled by synchronizers inside the block and have no timing budget of their own.

Resets
======

Each reset pin is sampled inside the block by a two-flop synchronizer on the clock of each domain that it reaches,
for assertion as well as release, so a reset takes effect only at edges of those clocks. Each clock must run while
its reset pin is low, for at least 4 cycles of that clock. A pin held low for fewer cycles, or while its clock is
stopped, may be missed. At power-up hold all three resets low until each clock has run for at least 4 cycles. They
can then be released in any order. After ``smp_rst_n`` or ``rd_rst_n`` the readout FIFO is reset by a handshake
between ``smp_clk`` and ``rd_clk``, so both clocks must run until ``STATUS.smp_in_reset`` and
``STATUS.rd_in_reset`` read 0.

* ``smp_rst_n`` sets the timestamp origin. The pair on the ADC pins at the third ``smp_clk`` edge after its
  release has timestamp 0. Release it from a flop on ``smp_clk`` so that the edge count is exact. If the two
  instances must share one timestamp origin, release both from one flop.
* ``axi_rst_n`` should be released together with, or after, the configuration interconnect. The first AXI
  access can be made in the first ``axi_clk`` cycle after the AXI domain leaves reset.
* ``rd_rst_n`` can be asserted alone to flush the readout path. A running program is then abandoned and
  reported, the segments that it has read from are released unless its release level is 5 to 7, and capture goes
  on.

Before issuing commands, software should see ``STATUS.smp_in_reset`` at 0, because commands written while the
sample domain is in reset are dropped. A reset of the sample domain alone clears the shadow configuration and the
directory. The staging registers keep their values, so one apply restores the configuration.

Tie-offs
========

.. csv-table::
   :header: "Port", "Function", "Scan shift"
   :widths: 20, 40, 40

   ``test_mode``, "Tied to 0", "1"
   ``scan_en``, "Tied to 0", "1 during shift, 0 for capture"
   "``scan_in[7:0]``", "Tied to 0, or to the chip's scan network", "Chain inputs"
   "``scan_out[7:0]``", "Left open, or to the chip's scan network", "Chain outputs"

``test_mode`` at 1 opens every clock gate and passes every reset straight from its pin to the flops, bypassing the
synchronizers. It must never be 1 in function.

Scan
====

The block has eight scan chains, each in one clock domain. Shift runs with ``test_mode`` and ``scan_en`` at 1
and every clock at 25 MHz. For capture ``scan_en`` falls while ``test_mode`` stays at 1, so the gates stay open
and the resets stay under the tester's control.

.. csv-table::
   :header: "Chain", "Contents", "Estimated length"
   :widths: 10, 60, 30

   "0 to 3", "Chain k of each partition, ``u_chan0`` to ``u_chan3`` in series", "about 4,000 flops each"
   "4, 5", "Top flops on ``smp_clk``, bank interface and FIFO storage included", "about 2,300 flops each"
   "6", "Top flops on ``axi_clk``", "about 600 flops"
   "7", "Top flops on ``rd_clk``", "about 100 flops"

The longest chain sets the shift time, about 160 us per load at 25 MHz. The lengths are estimates from the
planned flop counts. The SRAM macros are not in any chain, and their BIST pins are tied off inside the block, so
the memories themselves are not tested through the block's pins.

Power
=====

Static IR drop within the block is held to 1.5% of the supply in each partition and 1.5% at the top level,
measured from the block's supply pins. The chip's own grid must deliver the supply to those pins with its own
drop budgeted outside the block's 3%. Two supply nets are used (``VDD`` and ``VSS``). The SRAMs' array supply is
joined to ``VDD`` inside the block.

Idle operation, with every channel disabled and the trigger armed, closes the clock gates of the partitions, the
banks, the FIFO storage and the configuration registers. Idle standard-cell power is at most 15% of the
sustained-capture figure.

Hand-off views
==============

Each level is delivered with the views below, built by the Makefile from a clean checkout.

.. csv-table::
   :header: "View", "Partition", "Top", "Content"
   :widths: 14, 12, 12, 62

   "GDS", yes, yes, "Routed layout, the partitions and SRAMs merged into the top."
   "LEF", yes, yes, "Abstract with pins, obstructions and supply pins."
   "Liberty", yes, yes, "Timing models at the slow corner with and without the aging derate, and at the fast corner."
   "Netlist", yes, yes, "Routed Verilog netlist with scan."
   "SPEF", yes, yes, "Extracted parasitics at each corner."
   "SDC", yes, yes, "Constraints for ``func``, ``func_bol`` and ``shift``."

Chip-level timing must use the ``func`` views for setup, and both the ``func`` and ``func_bol`` views for hold.

The derated timing and idle-power reports are delivered with the views. Their figures are given in the run records
with the run that made them.
