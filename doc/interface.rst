=========================
BURGAS-DDC Interface
=========================

BURGAS-DDC is seen from outside through five groups of ports: two ADC sample streams and the sample clock on the
west edge, the readout stream and its clock on the east edge, and the AXI4-Lite configuration port, the interrupt
and the test ports on the south edge. This document gives every port of the top level (``burgas_ddc``) and of the
channel partition (``ddc_channel``), every register, and the outcome wherever two requests can meet on one
address or resource. The arithmetic behind the data words is given in the BURGAS-DDC Specification, section
Channel chain.

All resets are active low. Bit 0 is the least significant bit. A cycle means a cycle of the clock named in the
same sentence, and an edge is a rising edge.


Top-level ports
===============

.. csv-table:: Ports of burgas_ddc
   :header: "Port", "Dir", "Width", "Edge", "Clock", "Function"
   :widths: 16, 5, 6, 6, 10, 57

   ``smp_clk``, in, 1, west, , "Sample clock, 120 MHz."
   ``smp_rst_n``, in, 1, west, ``smp_clk``, "Sample-domain reset. Asserted at any time, released on ``smp_clk``."
   ``adc0_data``, in, 16, west, ``smp_clk``, "Stream 0, two 8-bit two's complement samples per cycle. Bits 7:0 hold the earlier sample."
   ``adc1_data``, in, 16, west, ``smp_clk``, "Stream 1, same format."
   ``rd_clk``, in, 1, east, , "Readout clock, 100 MHz, asynchronous to the other two."
   ``rd_rst_n``, in, 1, east, ``rd_clk``, "Readout-domain reset. Asserted at any time, released on ``rd_clk``."
   ``rd_data``, out, 64, east, ``rd_clk``, "Readout word."
   ``rd_valid``, out, 1, east, ``rd_clk``, "``rd_data`` and ``rd_last`` are valid."
   ``rd_last``, out, 1, east, ``rd_clk``, "Last word of a completed readout program."
   ``rd_ready``, in, 1, east, ``rd_clk``, "The receiver takes the word in this cycle."
   ``axi_clk``, in, 1, south, , "AXI4-Lite clock, 60 MHz, ``smp_clk`` divided by 2 with rising edges aligned."
   ``axi_rst_n``, in, 1, south, ``axi_clk``, "AXI-domain reset. Asserted at any time, released on ``axi_clk``."
   ``s_axi_awaddr``, in, 12, south, ``axi_clk``, "Write address (byte address, bits 1:0 ignored)."
   ``s_axi_awvalid``, in, 1, south, ``axi_clk``, ""
   ``s_axi_awready``, out, 1, south, ``axi_clk``, ""
   ``s_axi_wdata``, in, 32, south, ``axi_clk``, ""
   ``s_axi_wstrb``, in, 4, south, ``axi_clk``, "Byte lanes to write."
   ``s_axi_wvalid``, in, 1, south, ``axi_clk``, ""
   ``s_axi_wready``, out, 1, south, ``axi_clk``, ""
   ``s_axi_bresp``, out, 2, south, ``axi_clk``, "Always OKAY (0)."
   ``s_axi_bvalid``, out, 1, south, ``axi_clk``, ""
   ``s_axi_bready``, in, 1, south, ``axi_clk``, ""
   ``s_axi_araddr``, in, 12, south, ``axi_clk``, "Read address (byte address, bits 1:0 ignored)."
   ``s_axi_arvalid``, in, 1, south, ``axi_clk``, ""
   ``s_axi_arready``, out, 1, south, ``axi_clk``, ""
   ``s_axi_rdata``, out, 32, south, ``axi_clk``, ""
   ``s_axi_rresp``, out, 2, south, ``axi_clk``, "Always OKAY (0)."
   ``s_axi_rvalid``, out, 1, south, ``axi_clk``, ""
   ``s_axi_rready``, in, 1, south, ``axi_clk``, ""
   ``irq``, out, 1, south, ``axi_clk``, "Interrupt, active high, from a flop."
   ``test_mode``, in, 1, south, static, "Tied to 0 in function. At 1 it opens every clock gate and bypasses the reset synchronizers."
   ``scan_en``, in, 1, south, ``shift``, "Scan shift enable."
   ``scan_in``, in, 8, south, ``shift``, "Scan chain inputs."
   ``scan_out``, out, 8, south, ``shift``, "Scan chain outputs."

The AXI4-Lite port has no ``AxPROT`` signals. The port budgets are the specification's: 3.3 ns of input delay
on the ADC ports against ``smp_clk``, 4.5 ns in and out on the readout ports against ``rd_clk``, 7.5 ns in and
out on the AXI4-Lite ports and ``irq`` against ``axi_clk``, and 10 ns in and out on the scan ports in shift mode.
Each reset pin has the input budget of its edge against its own clock while ``test_mode`` is 0: 3.3 ns on
``smp_rst_n``, 4.5 ns on ``rd_rst_n`` and 7.5 ns on ``axi_rst_n``. Every budget counts from the clock's mean
arrival at the block's registers, and every minimum delay is 0 ns.

Every functional output changes only just after a rising edge of its own clock, in reset as in operation. The
AXI4-Lite outputs and ``irq`` change after ``axi_clk`` edges, and ``rd_data``, ``rd_valid`` and ``rd_last`` after
``rd_clk`` edges.

Scan chains
-----------

Chains 0 to 3 each pass through the four partitions in series: ``scan_in[k]`` enters ``u_chan0`` on its
``scan_in[k]``, each partition's ``scan_out[k]`` feeds the next partition's ``scan_in[k]``, and ``u_chan3``
drives ``scan_out[k]``. Chains 4 and 5 hold the top's own ``smp_clk`` flops, chain 6 its ``axi_clk`` flops and
chain 7 its ``rd_clk`` flops. Every chain stays in one clock domain, and no chain ends on the first stage of a
synchronizer. The scan flops are swapped in after the floorplan and stitched after placement, so in the RTL the
top's ``scan_out[7:4]`` are tied low and ``scan_in[7:4]`` are unread.


Partition ports
===============

The partition ``ddc_channel`` is placed four times (``u_chan0`` to ``u_chan3``) with no parameter override. Its
channel number arrives on the tied port ``chan_id``.

.. csv-table:: Ports of ddc_channel
   :header: "Port", "Dir", "Width", "Edge", "Function"
   :widths: 16, 5, 6, 6, 67

   ``smp_clk``, in, 1, north, "Gated branch of the sample clock from the channel's root gate."
   ``rst_n``, in, 1, north, "Channel reset, asynchronous. Low while the sample domain is in reset or the channel is disabled."
   ``adc0_data``, in, 16, north, "Stream 0 from the top's ADC input register."
   ``adc1_data``, in, 16, north, "Stream 1 from the top's ADC input register."
   ``trig_valid``, in, 1, north, "Trigger decision for the pair named below."
   ``trig_pos``, in, 1, north, "0 for the earlier sample of that pair, 1 for the later."
   ``out_data``, out, 64, north, "Packed word."
   ``out_valid``, out, 1, north, "One-cycle strobe, once per word."
   ``out_mark``, out, 1, north, "The word holds the marked sample."
   ``out_mark_pos``, out, 1, north, "0 if the marked sample is in bits 31:0 (sample 2w), 1 if in bits 63:32 (sample 2w+1)."
   ``chan_id``, in, 2, south, "Channel number, tied to 0 to 3 at the top."
   ``cfg_stream_sel``, in, 1, south, "0 selects stream 0, 1 selects stream 1."
   ``cfg_fcw``, in, 32, south, "NCO frequency control word."
   ``cfg_decim``, in, 6, south, "R - 1, for a CIC decimation R from 4 to 64. Values below 3 act as 3."
   ``cfg_cic_shift``, in, 5, south, "CIC output shift, 0 to 20. Values above 20 act as 20."
   ``cfg_pattern``, in, 1, south, "1 replaces the I/Q words by test-pattern words."
   ``test_mode``, in, 1, south, "Test mode."
   ``scan_en``, in, 1, south, "Scan shift enable."
   ``scan_in``, in, 4, south, "Scan chain inputs."
   ``scan_out``, out, 4, south, "Scan chain outputs, tied low in the RTL and stitched in layout."

Every data input (``adc*``, ``trig_*``, ``chan_id``, ``cfg_*``) goes straight into a flop at the pin, and every
data output comes straight from a flop. Clocks, ``rst_n``, ``test_mode``, ``scan_en`` and the scan data are
exempt because registering them would delay a clock, a reset or the shift enable. The ``cfg_*`` inputs come from
the top's shadow registers and change only when a configuration is applied.

Partition timing
----------------

Every partition flop is reset by ``rst_n``. The first pair that the partition's input register takes after
``rst_n`` rises is the channel's local pair 0, whose earlier sample is local sample 0. Before it, the pipeline
carries zeros.

``trig_valid`` and ``trig_pos`` seen at the partition's pins in cycle *c* refer to the pair that stood on the
partition's ``adc0_data`` and ``adc1_data`` pins in cycle *c* - 4. The partition delays the mark by its filters'
group delay and raises ``out_mark`` on the word given in the specification, section Trigger mark. At most one mark
is in flight in a partition.

Once the pipeline is full, ``out_valid`` pulses once every 2R cycles, so two strobes of one channel are never
closer than 8 cycles. ``out_data``, ``out_mark`` and ``out_mark_pos`` are valid in the cycle of ``out_valid``.
With ``cfg_pattern`` at 1 the word cadence, ``out_mark`` and ``out_mark_pos`` are unchanged.

Between strobes ``out_data``, ``out_mark`` and ``out_mark_pos`` hold the values of the last strobe, and
``out_mark_pos`` is 0 on a word without a mark. ``rst_n`` acts at once, whether ``smp_clk`` runs or not. While it
is low every output is 0, and the outputs stay 0 until the first strobe after its release. Every output therefore
changes only just after a rising edge of ``smp_clk`` or when ``rst_n`` falls.


Timing reference points
=======================

Sample numbering and the timestamp
----------------------------------

Each reset pin is sampled by a two-flop synchronizer in its own domain, for assertion as well as release (see
Resets of one domain). After ``smp_rst_n`` rises, the first two ``smp_clk`` edges at which it is high shift the
release through the synchronizer, and the sample domain runs from the third. A release that a flop of the chip
launches on ``smp_clk`` edge *E* within the pin's budget is first high at edge *E* + 1, so the sample domain runs
from edge *E* + 3. A release from another clock can be taken one edge later.

The ADC input register takes the pins at every edge. The pair that it takes at the third edge carries timestamp 0
for its earlier sample and 1 for its later sample, and each following pair adds 2. The timestamp is 48 bits wide
and wraps.

Channel start
-------------

An apply that enables a channel opens the channel's root clock gate on the action edge (see Commands below), and
the channel's ``rst_n`` rises at the second ``smp_clk`` edge after it. If ``rst_n`` rises at edge *E*, the
partition's input register takes local pair 0 at edge *E* + 1, and that pair is the one the top's ADC input
register took at edge *E*. Its earlier sample has the timestamp n0, which the top records in ``CHk_START``. A
channel's local sample *m* has the timestamp n0 + *m*. The top ignores the channel's ``out_valid`` for two cycles
after it releases ``rst_n``.

An apply that disables a channel stops taking its words on the action edge and pulls its ``rst_n`` low on the next
edge, the last that its clock gate passes. No word or mark from before a disable reaches the memory.

Trigger latency
---------------

The trigger decision is registered at most 5 ``smp_clk`` cycles after the pair stood on the ADC pins. The
decision reaches every partition with the alignment given under Partition timing.


AXI4-Lite slave
===============

The slave takes one write and one read at a time. A write address and its data may arrive in either order. The
slave waits until both are valid and then asserts ``s_axi_awready`` and ``s_axi_wready`` together for one cycle.
``s_axi_bvalid`` rises after the register has been written and stays high until ``s_axi_bready``. No new write is
taken while a write response is waiting. A read raises ``s_axi_arready`` for one cycle, then holds
``s_axi_rvalid`` and ``s_axi_rdata`` until ``s_axi_rready``. The number of cycles between these steps is not part
of this interface, so a master must follow the handshakes.

Every response is OKAY. Reads of an unmapped address return 0, and writes to an unmapped address or a read-only
register are ignored. A byte lane whose ``s_axi_wstrb`` bit is 0 is not written. While the AXI domain is in reset
(see Resets of one domain), every ready and valid output of the slave is low.

Staging, shadow and apply
-------------------------

Registers of the access type *staging* are written and read back on ``axi_clk``. The running logic never reads
them. An apply command copies all staging registers except the readout program at one ``smp_clk`` edge into the
shadow copy, which is what the channels, the trigger and the capture use. The readout program (``RD_START``,
``RD_RELEASE``, ``RD_BOUNDl``, ``RD_STRIDEl``) is copied from the staging registers by the readout start command
instead. An apply copies the values of every write whose response was sent before the ``CTRL`` write was accepted.

An apply is refused as a whole when any of the following holds. Nothing is then copied, and ``STATUS.apply_error``
and ``IRQ_STATUS.apply_error`` are set.

* A channel that is enabled before and after the apply would change ``bank_first`` or ``bank_count``.
* A channel that holds unreleased segments, enabled or not, would change ``bank_first`` or ``bank_count``.
* ``slot_log2`` or ``pre_len`` would change while any channel is enabled before the apply or any channel holds
  unreleased segments.
* A channel enabled after the apply has a bank range that ends beyond bank 11, or that overlaps the range of
  another channel enabled after the apply or of another channel that holds unreleased segments, enabled or not.
* ``slot_log2`` is outside 4 to 9, ``pre_len`` is not below the slot size S, or a channel enabled after the
  apply has a ``bank_count`` of 0.
* A channel that is disabled before the apply and enabled after it holds unreleased segments.

A channel holds unreleased segments while its used count, which ``CHk_STATUS.used`` shows while the channel is
enabled, is not 0. The reasons are given in the BURGAS-DDC Specification, section Capture. The discard command
releases every entry, after which such an apply is accepted. An accepted apply clears ``STATUS.apply_error``.

Commands
--------

A write of 1 to a bit of ``CTRL`` issues a command. A command acts in exactly one ``smp_clk`` cycle, called the
action cycle, which ends at an ``smp_clk`` edge that coincides with an ``axi_clk`` edge (the action edge). The
command takes effect at the action edge. A read whose address is accepted after the command's write response sees
the command's effect in the status registers, except for releases. Those of a program show in ``DIR_STATE`` once
``RD_STATUS.busy`` has cleared, and those of a discard with no program running follow one entry per cycle, as
given in the BURGAS-DDC Specification, section End of a program. Commands written while ``STATUS.smp_in_reset``
reads 1 may be dropped.

When one write sets several bits, all of them act in the same action cycle. The apply then takes effect at the end
of that cycle, so a forced trigger in the same write is judged against the configuration from before the apply.
An accepted apply that changes the set of enabled channels is the exception. It disarms the trigger in its own
action cycle, so the forced trigger is refused and counted in ``TRIG_REFUSED``. ``rd_abort`` and ``discard`` each
win over ``rd_start`` in the same write, and no program starts.

Events from the sample domain toward the AXI side (segment closed, readout done, error or abandoned, refused
apply) are held until the AXI side has taken them, so none is lost or counted twice. An event that occurs while
``axi_rst_n`` is asserted is posted to ``IRQ_STATUS`` after the AXI side leaves reset.


Register map
============

Registers are 32 bits wide and word aligned. Reserved bits read 0 and ignore writes.

.. csv-table:: Register summary
   :header: "Offset", "Name", "Access", "Reset", "Content"
   :widths: 14, 16, 10, 14, 46

   0x000, ``ID``, RO, 0x42444443, "Block identifier"
   0x004, ``CTRL``, WO, 0x00000000, "Commands, read as 0"
   0x008, ``STATUS``, RO, 0x00000002, "Trigger, capture, readout and reset status"
   0x00C, ``IRQ_STATUS``, RW1C, 0x00000000, "Interrupt events"
   0x010, ``IRQ_ENABLE``, RW, 0x00000000, "Interrupt enables"
   0x014, ``TRIG_COUNT``, RO, 0x00000000, "Trigger decisions"
   0x018, ``TRIG_REFUSED``, RO, 0x00000000, "Refused trigger pairs"
   0x01C, ``TRIG_TS_LO``, RO, 0x00000000, "Timestamp of the last decision, bits 31:0"
   0x020, ``TRIG_TS_HI``, RO, 0x00000000, "Timestamp of the last decision, bits 47:32"
   0x024, ``DIR_STATE``, RO, 0x00000000, "Directory head and count"
   0x040, ``CHAN_ENABLE``, staging, 0x00000000, "Channel enables"
   0x044, ``SLOT_CFG``, staging, 0x00000009, "Slot size and pre-trigger length"
   0x048, ``TRIG_CFG``, staging, 0x00000000, "Trigger enable, source and mode"
   0x04C, ``TRIG_LEVEL``, staging, 0x00000000, "Level, hysteresis and window"
   0x050, ``TRIG_HOLDOFF``, staging, 0x00000000, "Holdoff in samples"
   0x080 + 0x10k, ``CHk_CFG``, staging, 0x00000300, "Channel k settings"
   0x084 + 0x10k, ``CHk_FCW``, staging, 0x00000000, "Channel k NCO frequency control word"
   0x088 + 0x10k, ``CHk_BANKS``, staging, 0x00000300 + 3k, "Channel k bank range"
   0x08C + 0x10k, ``CHk_START``, RO, 0x00000000, "Channel k start timestamp n0, bits 31:0"
   0x0C0 + 0x4k, ``CHk_STATUS``, RO, 0x00000000, "Channel k capture state"
   0x100, ``RD_START``, staging, 0x00000000, "Readout start index"
   0x104, ``RD_RELEASE``, staging, 0x00000000, "Readout release level"
   0x108 + 0x8l, ``RD_BOUNDl``, staging, 0x00000000, "Readout bound of level l"
   0x10C + 0x8l, ``RD_STRIDEl``, staging, 0x00000000, "Readout stride of level l"
   0x130, ``RD_STATUS``, RO, 0x00000000, "Readout status"
   0x180, ``DIR_INDEX``, RW, 0x00000000, "Directory window index"
   0x184, ``DIR_LO``, RO, 0x00000000, "Directory window, entry bits 31:0"
   0x188, ``DIR_HI``, RO, 0x00000000, "Directory window, entry bits 63:32"

The channel index k runs from 0 to 3 and the readout level l from 0 (outer) to 4 (inner). The ``CHk_BANKS``
reset values are 0x00000300, 0x00000303, 0x00000306 and 0x00000309, so each channel owns three banks. The shadow
copy resets to the same values as the staging registers. ``STATUS`` resets to 0x00000002 because capture is ready
when no channel is enabled.

Control and status
------------------

.. csv-table:: CTRL, STATUS, IRQ_STATUS and IRQ_ENABLE
   :header: "Register", "Bits", "Field", "Meaning"
   :widths: 14, 8, 18, 60

   ``CTRL``, 0, ``apply``, "Copy the staging registers into the shadow copy, or refuse."
   ``CTRL``, 1, ``rd_start``, "Latch the readout program and start it. Ignored while ``RD_STATUS.busy`` or ``STATUS.rd_in_reset`` is set."
   ``CTRL``, 2, ``rd_abort``, "Stop the running program, which releases what it has read. No effect when none runs."
   ``CTRL``, 3, ``force_trig``, "An event on the earlier sample of the pair that the trigger judges in the action cycle."
   ``CTRL``, 4, ``discard``, "Stop the running program as ``rd_abort`` does, and release every directory entry written before the action cycle."
   ``STATUS``, 0, ``armed``, "The trigger is armed."
   ``STATUS``, 1, ``capture_ready``, "Capture is ready, as defined in the specification, section Capture readiness and rearm."
   ``STATUS``, 2, ``rd_busy``, "Copy of ``RD_STATUS.busy``."
   ``STATUS``, 3, ``apply_error``, "The last apply was refused."
   ``STATUS``, 4, ``smp_in_reset``, "The sample domain is in reset, or the readout FIFO's reset sequence that its reset started has not ended."
   ``STATUS``, 5, ``rd_in_reset``, "The readout path is held for the readout FIFO's reset sequence."
   ``IRQ_STATUS``, 0, ``seg_closed``, "The last channel that received a trigger decision and is still enabled has closed its segment of it."
   ``IRQ_STATUS``, 1, ``rd_done``, "A readout program has completed, as ``RD_STATUS.done``."
   ``IRQ_STATUS``, 2, ``rd_error``, "A readout program stopped on an index error."
   ``IRQ_STATUS``, 3, ``apply_error``, "An apply was refused."
   ``IRQ_STATUS``, 4, ``rd_abandoned``, "A readout-domain reset abandoned a program."
   ``IRQ_ENABLE``, 4:0, "", "Enables for the ``IRQ_STATUS`` bits of the same position."

``STATUS`` bits 0 to 3 are sample-domain flops and read 0 while the sample domain is in reset. Bit 5 is a
sample-domain flop too. After ``smp_rst_n`` it reads 1 from the edge after the one at which the sample domain
enters reset until the readout FIFO's reset sequence has ended (see Resets of one domain). Bit 4 comes from the
sample domain through a two-flop synchronizer on ``axi_clk``. It sets at the 2nd ``axi_clk`` edge after the
``smp_clk`` edge at which the sample domain enters reset, and clears at the 2nd ``axi_clk`` edge after the
``smp_clk`` edge that follows step 6 of the sequence.
``IRQ_STATUS`` bits are set by their events and cleared by writing 1. ``irq`` is the OR of ``IRQ_STATUS`` and
``IRQ_ENABLE`` bit by bit, registered on ``axi_clk``, so it follows a change one cycle later.

Trigger
-------

.. csv-table:: Trigger registers
   :header: "Register", "Bits", "Field", "Meaning"
   :widths: 14, 8, 18, 60

   ``TRIG_CFG``, 0, ``enable``, "Trigger enable."
   ``TRIG_CFG``, 1, ``source``, "0 judges stream 0, 1 judges stream 1."
   ``TRIG_CFG``, 3:2, ``mode``, "0 rising edge, 1 falling edge, 2 window enter, 3 window leave."
   ``TRIG_LEVEL``, 7:0, ``L``, "Level, signed."
   ``TRIG_LEVEL``, 15:8, ``H``, "Hysteresis, unsigned."
   ``TRIG_LEVEL``, 23:16, ``Wl``, "Window low bound, signed."
   ``TRIG_LEVEL``, 31:24, ``Wh``, "Window high bound, signed."
   ``TRIG_HOLDOFF``, 31:0, ``HO``, "Least distance in samples from a decision's sample to the next decision's sample."
   ``TRIG_COUNT``, 31:0, "", "Decisions since reset, wrapping."
   ``TRIG_REFUSED``, 31:0, "", "Pairs with an event while enabled and disarmed, wrapping."
   ``TRIG_TS_LO``, 31:0, "", "Timestamp of the last decision's sample, bits 31:0."
   ``TRIG_TS_HI``, 15:0, "", "Timestamp of the last decision's sample, bits 47:32."

The two halves of the timestamp are separate reads. A decision between them can tear the value, so software
should read them while the trigger is disarmed, or read ``TRIG_COUNT`` before and after and repeat on a change.

Channels
--------

.. csv-table:: Channel registers
   :header: "Register", "Bits", "Field", "Meaning"
   :widths: 14, 8, 18, 60

   ``CHAN_ENABLE``, 3:0, "", "Bit k enables channel k."
   ``CHk_CFG``, 0, ``stream_sel``, "0 selects stream 0, 1 selects stream 1."
   ``CHk_CFG``, 1, ``pattern``, "Test-pattern words instead of I/Q."
   ``CHk_CFG``, 13:8, ``decim``, "R - 1. Values below 3 act as 3."
   ``CHk_CFG``, 20:16, ``cic_shift``, "CIC output shift. Values above 20 act as 20."
   ``CHk_FCW``, 31:0, "", "NCO frequency control word."
   ``CHk_BANKS``, 3:0, ``bank_first``, "First bank of the channel's range, 0 to 11."
   ``CHk_BANKS``, 11:8, ``bank_count``, "Number of banks, 1 to 12."
   ``CHk_START``, 31:0, "", "Bits 31:0 of n0, the timestamp of the channel's local sample 0, from its last start."
   ``CHk_STATUS``, 9:0, ``used``, "Closed slots not yet released."
   ``CHk_STATUS``, 17:16, ``state``, "0 RING, 1 POST, 2 WAIT."
   ``CHk_STATUS``, 31:20, ``drop``, "Words dropped in WAIT since the channel's last enable, saturating at 4095."

While a channel is disabled its ``used`` and ``state`` fields read 0, and ``drop`` keeps its value until the next
enable. ``CHk_START`` keeps its value until the next start.

Slot configuration
------------------

.. csv-table:: SLOT_CFG
   :header: "Register", "Bits", "Field", "Meaning"
   :widths: 14, 8, 18, 60

   ``SLOT_CFG``, 3:0, ``slot_log2``, "Slot size S = 2^slot_log2 words, 4 to 9."
   ``SLOT_CFG``, 24:16, ``pre_len``, "Pre-trigger length P in words, below S."

Readout and directory
---------------------

.. csv-table:: Readout and directory registers
   :header: "Register", "Bits", "Field", "Meaning"
   :widths: 14, 8, 18, 60

   ``RD_START``, 15:0, "", "Start index, signed."
   ``RD_RELEASE``, 2:0, ``level``, "Release level r. 0 to 4 releases at the last index of each pass of level r, 5 to 7 releases nothing."
   ``RD_BOUNDl``, 15:0, "", "Iteration count of level l, minus 1."
   ``RD_STRIDEl``, 15:0, "", "Stride of level l, signed."
   ``RD_STATUS``, 0, ``busy``, "A program runs, or its reads have not all left the banks, or its releases have not all reached the directory."
   ``RD_STATUS``, 1, ``done``, "The last program completed. Its reads have left the banks and its releases are in ``DIR_STATE``."
   ``RD_STATUS``, 2, ``error``, "The last program stopped on an index error."
   ``RD_STATUS``, 3, ``abandoned``, "The last program was abandoned by a readout-domain reset."
   ``RD_STATUS``, 31:16, ``words``, "Reads issued by the current or last program, bits 15:0."
   ``DIR_STATE``, 5:0, ``head``, "Oldest unreleased directory entry."
   ``DIR_STATE``, 14:8, ``count``, "Unreleased entries, 0 to 64."
   ``DIR_INDEX``, 5:0, "", "Absolute entry for the window. A write loads that entry into ``DIR_LO`` and ``DIR_HI`` before its response."
   ``DIR_LO``, 31:0, "", "Entry bits 31:0."
   ``DIR_HI``, 31:0, "", "Entry bits 63:32."

``RD_STATUS`` bits 1 to 3 are sticky and are cleared, together with ``words``, by the next accepted
``rd_start``. The release rules behind ``RD_RELEASE``, ``busy`` and ``done`` are given in the BURGAS-DDC
Specification, sections Release and End of a program. A write to ``DIR_INDEX`` while the sample domain is in
reset updates the index, leaves ``DIR_LO`` and ``DIR_HI`` unchanged and is answered at once.

.. csv-table:: Directory entry
   :header: "Bits", "Field", "Meaning"
   :widths: 10, 18, 72

   12:0, ``start``, "Absolute word address of the segment's oldest word (bank in bits 12:9, row in bits 8:0)."
   14:13, ``channel``, "Channel that wrote the segment."
   15, ``mark_pos``, "Half of the mark word that holds the marked sample."
   63:16, ``timestamp``, "Timestamp of the trigger decision's sample."


Readout stream
==============

``rd_data``, ``rd_valid`` and ``rd_last`` come from flops on ``rd_clk``. A word is transferred in a cycle in
which ``rd_valid`` and ``rd_ready`` are both high. While ``rd_valid`` is high and ``rd_ready`` is low, the three
outputs hold. Words leave in the order of the program's indices, and each is the 64-bit word that the channel
wrote. ``rd_last`` is high on the word of the last index of a program that completes, and never after an abort,
a discard or an error. While data are available and ``rd_ready`` is high, one word leaves in every ``rd_clk``
cycle.


Requests that meet
==================

.. csv-table:: Outcome of concurrent requests
   :header: "Resource", "Requests", "Outcome"
   :widths: 16, 30, 54

   "Segment bank", "Capture write and readout read in one cycle", "The write is done. The read waits and is retried in a later cycle. A capture write is never refused or delayed. The two never address one word while its segment is held in the directory."
   "Segment bank", "Two capture writes", "Cannot occur, because enabled channels own disjoint bank ranges."
   "Directory", "Close write and readout mapping read", "The write goes first and the read waits a cycle. The outcome does not depend on the order."
   "Directory", "Close write and window read", "The write goes first and the window read waits a cycle. A window read of the entry written in that cycle returns the new entry."
   "Directory", "Readout mapping read and window read", "The readout goes first."
   "Directory", "Closes of several channels in one cycle", "Written one per cycle in channel order."
   "Directory state", "Close and release in one cycle", "Both take effect. The count changes by one minus the entries released, and each channel's ``used`` likewise."
   "Directory state", "Discard and closes", "Entries written before the action cycle are released. An entry written in the action cycle or later stays."
   "Register", "AXI write and read pending in one cycle", "The write goes first and the read returns the value after the write, unless the read's ``s_axi_arready`` was high no later than the first cycle in which the write's address and data were both valid. That read returns the value before the write."
   "AXI write channels", "Address before data or data before address", "The order is free."
   "Staging registers", "Staging write and apply", "An apply copies the writes answered before the ``CTRL`` write was accepted."
   "Staging registers", "Apply and ``axi_rst_n``", "An apply that acts at or before the edge at which the AXI domain enters reset copies the complete staging values from before the reset. No apply acts after that edge until a new ``CTRL`` write."
   "Shadow copy", "Apply while channels run", "Refused for the cases under Staging, shadow and apply. Otherwise accepted, see the note below."
   "Shadow copy", "Apply with ``discard`` in one write", "The apply is judged against the segments held before the discard's releases, so a refusal for held segments still applies."
   "Trigger", "Event while enabled and disarmed", "No decision. ``TRIG_REFUSED`` increments once for the pair, whether one or both samples have events."
   "Trigger", "Event while armed and within holdoff", "No decision and no count."
   "Trigger", "Event while disabled", "No decision and no count."
   "Trigger", "Forced event while disarmed", "Counted as refused, like any event."
   "Trigger", "Event or forced event in the action cycle of an accepted apply that changes the set of enabled channels", "Refused and counted in ``TRIG_REFUSED``. The trigger arms again once capture is ready for the new set."
   "Trigger", "Events on both samples of a pair", "The earlier sample decides."
   "Readout", "Start while ``RD_STATUS.busy`` is set", "The start is ignored."
   "Readout", "``rd_start`` with ``rd_abort`` or ``discard`` in one write", "No program starts."
   "Readout", "Index of an entry not yet closed", "The generator waits until the entry is written."
   "Readout", "Index of an entry released at an earlier release point of the same program", "Index error. The program stops without reading it, sets ``RD_STATUS.error`` and ``IRQ_STATUS.rd_error``, and sends no ``rd_last``."
   "IRQ_STATUS", "Event and clearing write on one bit in one cycle", "The bit stays set."

An apply that changes ``stream_sel``, ``pattern``, ``decim``, ``cic_shift`` or ``fcw`` of a running channel is
accepted. The new values reach the partition one cycle after the action edge, and the samples then inside the
filters are processed with a mix of the two settings, so the channel's words and mark are defined by the channel
chain only from the channel's next start. The channel still closes one segment for each decision that it
receives, with its mark on an undefined word. To change these settings cleanly, disable the channel with one
apply and enable it with the next.

An apply that keeps the trigger enabled changes its level, window, mode or source from the next pair on, and
keeps its state bits, holdoff and armed state.


Resets of one domain
====================

Each reset pin is sampled for assertion as well as release by a two-flop synchronizer on the clock of every
domain that it reaches. A domain enters reset just after an edge of its own clock and leaves it just after a later
edge, and its flops run again from the edge after that. The counts below hold with ``test_mode`` at 0 and are
rising edges of the named clock, counted from the edge on which the pin changes.

A pin changes on a known edge when a flop of the chip on the pin's own clock drives it within the pin's budget
(see Top-level ports). If that flop is clocked at edge *E*, the pin changes just after *E*, and the 2nd edge
after the change is *E* + 2. For timing, edge *E* is the clock's mean arrival at the block's registers, which is
what the budgets count from. A pin can also be asserted at any time, and released from another clock (for
example, all three pins driven by one reset flop). The count can then be one edge more, so a release timed on the
pin's own clock is needed only where a known edge is wanted: the timestamp origin, or two instances that share
one. Where a step crosses between ``rd_clk`` and ``smp_clk``, the count can be one edge more when edges of the
two clocks nearly coincide.

.. csv-table:: Reset entry and exit
   :header: "Pin", "Logic", "Enters reset", "Leaves reset"
   :widths: 12, 34, 27, 27

   ``axi_rst_n``, "AXI slave, staging and interrupt registers, ``irq``", "2nd ``axi_clk`` edge after the pin falls", "2nd ``axi_clk`` edge after the pin rises"
   ``smp_rst_n``, "Every ``smp_clk`` flop, the partitions included", "2nd ``smp_clk`` edge after the pin falls", "2nd ``smp_clk`` edge after the pin rises"
   ``rd_rst_n``, "Readout output register (``rd_valid``, ``rd_data``, ``rd_last``)", "2nd ``rd_clk`` edge after the pin falls", "At the end of the FIFO's reset sequence"

Between the pin falling and the domain entering reset the logic still runs, so a transfer on its port may still
complete. An AXI transfer in progress at the entry edge is lost, and its write may or may not have taken effect.
A readout word taken with ``rd_valid`` and ``rd_ready`` high before ``rd_valid`` falls is a normal transfer.

Readout FIFO reset sequence
---------------------------

Either ``smp_rst_n`` or ``rd_rst_n`` starts the same sequence. The sample side runs it, and it always runs to its
end, however short the pulse that started it.

#. The sample side holds the readout path (loop generator, mapping and read pipeline) and asks the read side to
   clear. After ``smp_rst_n`` this happens at the edge at which the sample domain enters reset. After
   ``rd_rst_n`` it happens at the 3rd ``smp_clk`` edge after the readout output register entered reset, a running
   program is abandoned, and ``STATUS.rd_in_reset`` is set.
#. At the 2nd ``rd_clk`` edge after step 1 the read side clears its read pointer and holds its output register,
   so ``rd_valid`` is low from that edge on (after ``rd_rst_n`` it is low already).
#. At the 3rd ``smp_clk`` edge after step 2 the write pointer is cleared.
#. The sample side withdraws its request at the first ``smp_clk`` edge after step 3 that is also at least the 3rd
   ``smp_clk`` edge after the reset that started the sequence has ended. That is the 3rd edge after
   ``smp_rst_n`` rises, or the 3rd edge after the readout output register's own synchronizer releases, which
   happens at the 2nd ``rd_clk`` edge after ``rd_rst_n`` rises.
#. At the 2nd ``rd_clk`` edge after step 4 the read side leaves reset.
#. At the 3rd ``smp_clk`` edge after step 5 the write side and the readout path leave reset and
   ``STATUS.rd_in_reset`` clears. After a reset of the sample domain, ``STATUS.smp_in_reset`` clears only after
   this step.

A side's pointer is thus cleared only while the other side is held, and a side leaves reset only after the other
side's pointer is cleared. ``rd_valid`` stays low until both sides are out of reset and a new program has written
a word.

After ``rd_rst_n`` alone, held low for at least 10 ``rd_clk`` cycles so that step 3 has passed, and released at
``rd_clk`` edge *R* while the sample domain runs, step 4 is the 3rd ``smp_clk`` edge after edge *R* + 2, and the
read side leaves reset at the 2nd ``rd_clk`` edge after that. Its exit is therefore a window rather than one edge.
With ``rd_clk`` at 100 MHz and ``smp_clk`` at 120 MHz it is edge *R* + 5 or *R* + 6, and up to *R* + 8 where the
two crossings each take one edge more. ``STATUS.rd_in_reset`` clears at step 6, between 16.7 and 33.3 ns after
that.

.. csv-table:: Effect of each reset alone
   :header: "Reset", "Clears", "Continues", "Ports"
   :widths: 12, 34, 30, 24

   ``axi_rst_n``, "AXI slave, staging registers, ``IRQ_STATUS``, ``IRQ_ENABLE``, ``irq``", "Shadow copy, channels, trigger, capture, directory, readout, FIFO", "AXI ready and valid outputs and ``irq`` low while in reset"
   ``smp_rst_n``, "Every ``smp_clk`` flop, the shadow copy included: channels and trigger disabled, directory emptied, readout stopped. Both sides of the FIFO", "AXI slave, staging registers, ``IRQ_STATUS``", "``rd_valid`` low until both FIFO sides are out of reset. ADC samples ignored"
   ``rd_rst_n``, "Both sides of the FIFO and the output register. A running program is abandoned", "Channels, trigger, capture, directory, AXI slave", "``rd_valid`` low until both FIFO sides are out of reset"

After ``axi_rst_n`` the staging registers hold their reset values while the shadow copy keeps the running
configuration, so the staging registers must be written again before the next apply. The shadow copy receives
all of a configuration or none of it, as given under Requests that meet.

After ``smp_rst_n`` the staging registers still hold what was last written, so one apply restores the
configuration. The AXI side sees the sample domain's events and ``STATUS`` bits 0 to 3 either from before the
entry edge or from after it, while bits 4 and 5 follow later, as given under ``STATUS``. Events held in the sample domain and not yet taken by the AXI side are lost, and the reset raises no
interrupt of its own. ``RD_STATUS`` reads 0 afterwards.

When ``rd_rst_n`` abandons a program, words in the FIFO and reads in flight are discarded. Unless the program's
release level is 5 to 7, every entry up to the highest one that it has read a word from is released, including
entries whose words were discarded. Once that release has reached the directory, ``RD_STATUS.abandoned`` and
``IRQ_STATUS.rd_abandoned`` are set and ``RD_STATUS.busy`` clears. Capture goes on throughout.

In every case the first transfer after the reset ends is accepted normally: an AXI access in the first
``axi_clk`` cycle after the AXI slave leaves reset, and a readout word in the first ``rd_clk`` cycle in which
``rd_valid`` is high again.
