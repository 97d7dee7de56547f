==========================
BURGAS-DDC Specification
==========================

Design
======

BURGAS-DDC is a four-channel digital down-converter with a segmented capture memory, built in IHP SG13G2 for two
speed grades at the slow corner (1.08 V, 125 C) with an aging derate, 120 MHz for the long-life grade and 133.3 MHz
for the faster one. It sits between the ADC deserializer and the host-link bridge of an oscilloscope acquisition
ASIC, which carries two instances, one per input pair.

Two 8-bit ADC streams arrive as two samples per sample clock, 240 MS/s at the long-life grade and 266.7 MS/s at the
faster one. Each of the four channels selects one stream, mixes it to baseband with its own NCO, decimates it by R
(4 to 64) in a four-stage CIC filter and by 2 in a half-band FIR filter, and packs 16-bit I and Q into 64-bit
words. A trigger watches either stream for an edge or a window event. Each decision is stamped with a 48-bit sample
count and closes one segment in every enabled channel at the same sample instant. The segments are kept as rings in
twelve 512 x 64 SRAM banks, and a 64-entry directory records where each one starts and when it was triggered. A
readout engine with five nested loop counters turns a program of bounds and strides into segment words and sends
them to acquisition DRAM as a 64-bit valid/ready stream on its own clock. The host configures the block through a
32-bit AXI4-Lite port.

::

   adc0_data, adc1_data
        |
        +--> ADC input register --+--> trigger --> decision, timestamp
                                  |
                                  +--> u_chan0..u_chan3: select, NCO and mixer, CIC, half-band, packer
                                                |
                                                v  64-bit word and mark per channel
                                  capture control, crossbar --> 12 segment banks, directory
                                                                     |
                                  readout loop generator, mapping ---+--> read return, FIFO --> rd_data

The ports, registers and the outcome of concurrent requests are given in the BURGAS-DDC Interface. This document
gives the arithmetic, the behaviour behind the registers, the floorplan and clocking, and the derivation of the
main sizes and margins.


Levels and partitions
=====================

.. csv-table::
   :header: "Level", "Module", "Instances", "Planned cells", "Outline", "Starting utilization", "Layers"
   :widths: 10, 14, 18, 14, 9, 14, 21

   "Partition", ``ddc_channel``, "``u_chan0`` to ``u_chan3``", "20,000", "3:2", "58%", "Metal1 to Metal5"
   "Top", ``burgas_ddc``, "one", "about 26,000 of its own", "2:1", "52%", "Metal1 to TopMetal2"

The channel partition is hardened once and placed four times, unmirrored. Because it takes no parameter override,
its channel number arrives on the tied port ``chan_id``. Utilization is the area of every instance, partitions
and SRAMs included, over the core area. The starting figure is taken on the netlist with its scan flops, before
the clock tree and repair.

The requirement first estimated 14,000 cells for the top. Synthesis at the RTL freeze gave 25,903, so the top is
planned at about 26,000 cells of its own (see Cells of the top). The partition's count is set by ``HB_TAPS`` (see
Half-band filter). The limits of this specification cap the synthesized count at 40,000 cells for the partition
and 28,000 for the top, twice the requirement's estimates, because synthesis settings alone can move a count by
half.

Inside the top, the module ``seg_store`` holds the four capture controllers, the bank crossbar, the twelve banks,
the directory and its controller, the readout loop generator and mapping, the read return path and the readout
FIFO. The rest of the top holds the ADC input register, the trigger, the timestamp, the AXI4-Lite slave with the
staging and shadow registers, channel enable and reset sequencing, the root clock gates and the reset
synchronizers.

SRAMs, clock gates and synchronizers sit behind wrappers, so no kit cell is named outside them.

.. csv-table::
   :header: "Wrapper", "Contents"
   :widths: 14, 86

   ``clk_gate``, "``sg13g2_slgcp_1``, with ``test_mode`` on its scan enable so that every gate is open in shift mode."
   ``sync_2ff``, "Two flops, reset to 0."
   ``rst_sync``, "Two flops without asynchronous clear that sample the reset on the clock, so the reset is both asserted and released just after an edge. With ``test_mode`` at 1 the reset input passes straight through."
   ``seg_bank``, "``RM_IHPSG13_1P_512x64_c2_bm_bist``. Read enable is memory enable without write, all mask bits set, BIST pins tied off, ``A_DLY`` tied to 1."
   ``dir_ram``, "``RM_IHPSG13_1P_64x64_c2_bm_bist``, tied off the same way."

SRAM read data must go straight from ``A_DOUT`` into a flop, with no logic between (see Bank and directory read
access).

Cells of the top
----------------

The synthesized top of RTL 2a3c1fb has 26,421 cells of its own, the count that sign-off records for run top-21.
Synthesis flattens the top and keeps a unit's path only in the names of its registers and clock gates. Every
other gate is counted with the unit whose registers, memories or partition pins it feeds through other gates, so
the register read multiplexer counts with the AXI4-Lite slave, whose read data flops it feeds. A gate that feeds
several units (1,476 gates, most of them between the capture controllers, the crossbar and the shadow registers)
is shared evenly among them. Buffers and inverters are counted in the same way. A gate that reaches only
partition pins counts with the unit that drives it.

.. csv-table::
   :header: "Unit", "Instance", "Cells", "Flops"
   :widths: 44, 32, 12, 12

   "Crossbar and bank interface flops", ``u_seg_store.u_xbar``, "7,999", "2,061"
   "Capture controllers, four", ``u_seg_store.g_capture``, "4,652", "964"
   "Readout loop generator", ``u_seg_store.u_generator``, "2,841", "468"
   "Readout mapping", ``u_seg_store.u_map``, "1,009", "163"
   "Readout control", ``u_seg_store.u_control``, "293", "55"
   "Readout FIFO and its reset sequence", "``u_seg_store.u_fifo`` and its synchronizers", "2,410", "1,165"
   "Directory controller", ``u_seg_store.u_dir``, "1,234", "370"
   "Trigger time latch, segment close, bank read enables", "rest of ``u_seg_store``", "338", "58"
   "Segment store in all", ``u_seg_store``, "20,776", "5,304"
   "Staging and status registers", ``u_config_regs``, "1,886", "493"
   "Shadow configuration", ``u_shadow_config``, "871", "301"
   "AXI4-Lite slave and register read multiplexer", ``u_axi_slave``, "1,414", "96"
   "Trigger", ``u_trigger``, "1,031", "214"
   "Timestamp", ``u_timestamp``, "106", "32"
   "ADC input register", ``u_adc_input``, "32", "32"
   "Channel enable and reset, four", "``u_chan_control0`` to ``u_chan_control3``", "213", "144"
   "Command and event bridge", ``u_command_bridge``, "69", "26"
   "Reset synchronizers, bank-row clock gate", "``u_reset_control``, ``u_bank_gate``", "12", "7"
   "Tie cells and constant outputs", "", "11", "0"
   "Top in all", "", "26,421", "6,649"

The readout (generator, mapping, control and FIFO) takes 6,553 cells, and the registers (staging, shadow and the
AXI4-Lite slave) 4,171. The crossbar is the largest unit because it steers four 64-bit write buses and the read
path into twelve banks and registers every bank pin.


Clocks, resets and modes
========================

One layout of each level serves two speed grades. The long-life grade is the one that the fifteen-year product
at 85 C ambient needs. The faster grade shortens the sample clock to 7.5 ns and ``axi_clk`` with it, and leaves
``rd_clk`` as it is. Every other target is the same at both grades, the aging derate, the port budgets of the
block and the limits on skew, insertion delay and slew included.

.. csv-table::
   :header: "Clock", "Long-life grade", "Faster grade", "Relation", "Contents"
   :widths: 10, 14, 14, 26, 36

   ``smp_clk``, "120 MHz (8.333 ns)", "133.3 MHz (7.5 ns)", "Master", "Partitions, trigger, timestamp, capture, banks, directory, readout engine, FIFO write side"
   ``axi_clk``, "60 MHz (16.666 ns)", "66.7 MHz (15.0 ns)", "``smp_clk`` divided by 2 outside the block, rising edges aligned", "AXI4-Lite slave, staging registers"
   ``rd_clk``, "100 MHz (10.0 ns)", "100 MHz (10.0 ns)", "Asynchronous to both", "FIFO read side, readout output register"

The constraints of each mode serve both grades. They take the sample period from the variable ``SMP_PERIOD_NS``,
which each grade's sign-off modes set, and time ``axi_clk`` at twice that period. Without the variable the
partition's constraints take 7.5 ns and the top's 8.333 ns, the periods at which each level is laid out. The
partition closes at 7.5 ns. The top is laid out at the long-life period, because its cell area goal of
800,000 um2 binds the shared layout, and three layouts of the top at 7.5 ns ended between 803,088 and 818,392 um2
(runs top-45, top-48 and top-49). Release 2.0 therefore misses the faster grade at the top. The misses are listed
in the README and in signoff/pending.

``axi_clk`` has its own port, so the AXI4-Lite port is timed against the clock that the host side uses. Paths
between ``axi_clk`` and ``smp_clk`` are timed as synchronous, and the two clock trees are balanced. The phase
window that chip integration must hold between the two pins is derived in the BURGAS-DDC Integration Notes.

Commands and events between axi_clk and smp_clk
-----------------------------------------------

A toggle flop on ``axi_clk``, sampled on ``smp_clk``, gives the flag ``axi_phase``, which marks each ``smp_clk``
edge that coincides with an ``axi_clk`` edge. A command from the AXI side acts in one ``smp_clk`` cycle that
ends on such an edge, so it is neither lost nor repeated. An event from the sample domain (a segment closed, a
readout done, an error) is held until the AXI side has taken it. Without this, a one-cycle event on
``smp_clk`` is missed by the AXI flops at half of all phases, and a command strobe of one ``axi_clk`` period is
seen on two ``smp_clk`` edges.

Configuration
-------------

The host writes the configuration into staging registers on ``axi_clk``. One apply command copies all of them
into shadow registers on ``smp_clk`` at one edge. The running logic and every clock-gate enable read only the
shadow copy, so a 32-bit frequency word or a gate enable never changes half-way. The bank range of an enabled
channel or of a channel whose segments are still listed in the directory cannot be changed, nor can the slot size
and pre-trigger length while a channel is enabled or any segment is listed. An apply that tries is refused as a
whole and sets an error bit (see Capture). The readout program is the exception to the shadow rule, because it is
latched from the staging registers when a readout starts.

Resets
------

Each domain has its own active-low reset pin (``smp_rst_n``, ``axi_rst_n``, ``rd_rst_n``). Every domain that a
reset reaches takes it through a two-flop synchronizer on its own clock, for assertion as well as release, so every
functional flop's reset changes only just after an edge of that flop's clock. The flops of a domain that keeps
running and the receivers outside the block sample these flops at their own edges. A reset that cleared a flop
between two edges could change a bit inside such a sampling window. With ``test_mode`` at 1 the synchronizers are
bypassed and each reset passes straight from its pin. No port accepts a transfer while the logic behind it is in
reset.

A clear still spreads through the reset tree and can land late in the cycle. Wherever a reset clears flops that
feed flops outside it, the receiving side therefore ignores them from the edge at which the clear starts, or from
the edge before:

* the readout path's outputs into the directory, the readout control, the banks, the bank clock request and the
  FIFO's write side, from the edge at which the readout reset reaches the sample side, an edge before the path is
  cleared;
* a channel's words and mark, from the edge before its ``rst_n`` falls;
* the sample side's status, counts and events, which the register side takes as 0, their reset value, and the
  FIFO's write side's inputs, from the edge at which the sample domain enters reset;
* the register side's commands and event hand-back, from the edge at which the AXI domain enters reset; the
  apply's refusal verdicts hold then.

The reset crossing check shows on the synthesized top that no flop, clock gate, partition or memory takes a path
from a flop whose clear can assert while its own does not, with those holds in place. The block's outputs are not
covered by it.

A reset pin may be asserted at any time, but its release is a synchronous input on its own domain's clock. Each
pin takes the budget of the edge and source that it shares: ``smp_rst_n`` comes from the west edge with the ADC
data and gets their 3.3 ns, ``rd_rst_n`` from the east edge with the readout port and gets 4.5 ns, and
``axi_rst_n`` from the south edge with the AXI4-Lite port and gets 7.5 ns. Each counts from the clock's mean
arrival at the registers with a minimum of 0 ns, and setup and hold are checked into the first flop of the
domain's synchronizer. A release that a flop of the chip launches on that clock within the budget is therefore
taken at a known edge, which sets the timestamp origin. A release from another clock is still taken, up to one
edge later. The budgets hold with ``test_mode`` at 0. In scan shift the pins drive every flop's reset through the
synchronizers' bypass, and the tester holds them released while it shifts, so the shift constraints bound that
path to half a shift cycle (20 ns) and check no hold on it.

* ``axi_rst_n`` alone resets the AXI slave, the staging registers and the interrupt registers. The shadow
  configuration, capture and readout go on. The staging registers, the AXI command flops and the event handshake
  enter reset at one ``axi_clk`` edge, which is also an action edge, so an apply copies all of a configuration or
  none of it (BURGAS-DDC Interface, section Requests that meet).
* ``smp_rst_n`` resets every ``smp_clk`` flop, the shadow copy included, and with it the FIFO write side. The
  sample domain enters reset at an ``smp_clk`` edge, so the AXI side samples its status and events either from
  before the reset or from after it. Events not yet taken by the AXI side are lost.
* The two sides of the readout FIFO are reset together. The side in the other domain enters reset through its own
  two-flop synchronizer of the first side's reset. A side's Gray pointer is cleared only while the other side is
  also held in reset, and a side leaves reset only after the other side's pointer has been cleared. Neither side
  therefore sees the other's pointer move except forward by one step, and no stale or repeated word appears on
  ``rd_data`` with ``rd_valid`` high. ``rd_valid`` is low while the read side is in reset, whichever reset caused
  it, and until both sides are out of reset. A readout program in progress when ``rd_rst_n`` is asserted is
  abandoned and reported, and releases what it had read (see Release).
* A disabled channel is held in reset. Its reset is released two cycles after its clock gate opens, and the top
  ignores the channel's outputs for two more, so no word or mark from before the disable reaches the memory.

The edges at which each domain enters and leaves reset, and the full effect of each reset alone, are given in the
BURGAS-DDC Interface, section Resets of one domain.

Modes
-----

.. csv-table::
   :header: "Mode", "Purpose", "Clocks"
   :widths: 12, 58, 30

   ``func``, "Function at end of life: 5% OCV early and late, and the late cell derate raised to 1.11 for aging", "The three clocks above"
   ``func_bol``, "Function at beginning of life: 5% OCV only, so that hold is also met without aging", "The three clocks above"
   ``shift``, "Scan shift, ``test_mode`` and ``scan_en`` held at 1", "Every clock port at 25 MHz (40 ns)"

Clock uncertainty is 0.25 ns for setup and 0.05 ns for hold in every mode. The maximum transition is 0.6 ns on
data nets and 0.35 ns on clock nets, tighter than the PDK's limits. Setup is timed at the slow corner, and hold at
both the slow and the fast corner.


Channel chain
=============

.. csv-table::
   :header: "Unit", "Function", "Rate per clock"
   :widths: 14, 66, 20

   "Input select", "Registers both streams at the pins and selects one", "2 samples"
   "NCO", "32-bit phase, two phases per clock, quarter-wave sine table with linear interpolation", "2 sine and cosine pairs"
   "Mixer", "Sample times cosine and minus sine, rounded and saturated to 14 bits", "2 complex samples"
   "CIC", "Four 38-bit integrators taking two samples per clock, decimation by R, four combs, shift and saturation to 18 bits", "2 in, 2/R out"
   "Half-band", "Symmetric FIR of ``HB_TAPS`` taps decimating by 2", "at most 0.5 in per rail"
   "Packer", "Rounding and saturation to 16 bits, two complex samples per 64-bit word", "at most 0.125 words"

The chain is defined below sample by sample, and the model and RTL must agree bit for bit. The channel's local
sample index *m* counts the samples it processes, from 0 for the earlier sample of its first pair after its reset
ends. Local sample *m* has the timestamp n0 + *m*, where n0 is recorded in ``CHk_START``.

All quantities are two's complement. ``>>>`` is an arithmetic right shift, ``floor`` rounds toward minus
infinity, and ``satN`` clamps to the N-bit signed range.

NCO
---

::

   phase(m) = (m * fcw) mod 2^32
   q = phase[31:30]     r = phase[29:16]     a = r[13:8]     f = r[7:0]

   S[j] = min(32767, round(32768 * sin(pi/2 * j/64)))     j = 0 .. 64, halves rounded away from zero
   interp(r) = S[a] + (((S[a+1] - S[a]) * f) >>> 8)

   sin(phase) = +interp(r)   for q = 0        cos(phase) = sin((phase + 2^30) mod 2^32)
                +interp(~r)  for q = 1
                -interp(r)   for q = 2        ~r is the 14-bit complement of r
                -interp(~r)  for q = 3

The phase starts at 0 for local sample 0. The accumulator advances by 2 * ``fcw`` per clock and gives
``p0 = acc`` and ``p1 = acc + fcw`` for the two samples of the pair, so its loop holds one 32-bit adder. The tuned
frequency is ``fcw`` times the ADC sample rate over 2^32, a step of about 0.056 Hz at 240 MS/s and 0.062 Hz at
266.7 MS/s.

Mixer
-----

With *x* the selected stream's 8-bit sample:

::

   I = sat14(floor((x * cos + 256) / 512))
   Q = sat14(floor((-(x * sin) + 256) / 512))

This multiplies by exp(-j phase), so an input tone at the tuned frequency moves to 0 Hz. Saturation is reached
only for x = -128 at full-scale sine or cosine.

CIC
---

::

   i1[m] = i1[m-1] + I[m]     i2[m] = i2[m-1] + i1[m]     i3, i4 likewise      all start at 0
   v[k]  = i4[k*R + R - 1]                                                    k = 0, 1, 2, ...
   c1[k] = v[k] - v[k-1]      c2[k] = c1[k] - c1[k-1]     c3, c4 likewise      v[-1] = c1..c3[-1] = 0
   y[k]  = c4[k]
   u[k]  = sat18(y[k] >>> s)     s = min(cic_shift, 20)

Integrators and combs are 38 bits wide and wrap. The Q rail is the same. The width is 14 + 4 * log2(64) = 38
bits, so the comb output is exact for every R up to 64 even though the integrators wrap. The CIC gain is R^4, and
a 14-bit input fits 18 bits after the shift when s >= ceil(4 * log2(R)) - 4, which is 4 at R = 4 and 20 at R = 64.

Each integrator takes two samples per clock as ``acc <= acc + (x0 + x1)``, with the pair sum formed one stage
earlier and the value after ``x0`` passed on to the next stage. Only one 38-bit adder sits in each loop, which
pipelining cannot open. The decimation instant can fall on either sample of a pair when R is odd.

Half-band filter
----------------

::

   N = HB_TAPS = 4K - 1          centre c = (N - 1) / 2
   h[i] = h[N-1-i]               h[c] = 65536          h[c +- 2j] = 0 for j >= 1, all other taps nonzero
   z[j] = sum over i = 0 .. N-1 of h[i] * u[2j + 1 - i]       u[negative] = 0,   j = 0, 1, 2, ...

``z`` is kept at full precision. Because the centre tap is 2^16 and the other taps add up to about the same, the
DC gain is about 2^17. Of the N taps, K distinct nonzero values remain besides the centre, so the filter needs K
multipliers per rail when symmetric inputs are added first. Its input runs at 2/R samples per clock per rail,
at most 0.5, so products can be shared over two clocks or more.

The coefficients are data of this specification. The project's half-band design script writes them into the
generated package ``hb_coeff_pkg``, which gives ``HB_TAPS_DEFAULT`` (the chosen length, the partition's parameter
default) and the constant function ``hb_coeff(taps, i)`` for every length of the form 4K - 1 from 23 to 47. Each
length is an ideal half-band response (cut-off at a quarter of the filter's input rate) under a Kaiser window,
quantized with the centre tap at 65536. The design rule is a passband up to 0.20 and a stopband from 0.30 of the
filter's input rate, and the script prints the stopband attenuation reached for each length. At R = 4 the
passband is therefore +-12 MHz of a 30 MS/s complex output at the long-life grade, and +-13.3 MHz of 33.3 MS/s at
the faster one.

``HB_TAPS`` is the partition's sizing parameter. Throughput does not depend on it. It is set after the first
synthesis to the length that brings the partition nearest 20,000 cells. With 31 taps planned, the first syntheses
of the partition at the slow corner gave the counts below, so ``HB_TAPS`` is 23. Note that 27 taps would cost
about 500 cells more and give 4.9 dB more stopband attenuation.

.. csv-table::
   :header: "HB_TAPS", "Cells", "Flops", "Cells without buffers"
   :widths: 14, 14, 14, 20

   23, "19,820", "3,702", "19,289"
   27, "20,313", "3,828", "19,670"
   31, "21,331", "3,971", "20,710"
   47, "24,427", "4,509", "23,515"

These counts come from synthesis with an 8.333 ns clock and no derates, before the flow's constraints existed. The
flow's own synthesis of the partition, with its constraints and registers kept by name, gives 20,395 cells and
3,705 flops (run chan-2 in the run table).

.. csv-table::
   :header: "HB_TAPS", "K", "Multipliers per rail", "Group delay (filter inputs)", "Stopband (dB)", "Passband ripple (dB)"
   :widths: 14, 10, 18, 20, 18, 20

   23, 6, 6, 11, 41.9, 0.137
   27, 7, 7, 13, 46.8, 0.078
   31, 8, 8, 15, 51.6, 0.045
   35, 9, 9, 17, 56.4, 0.026
   39, 10, 10, 19, 61.5, 0.015
   43, 11, 11, 21, 66.9, 0.007
   47, 12, 12, 23, 73.1, 0.004

The attenuation and ripple figures are those that the design script reports for the quantized coefficients, as
recorded in the generated package.

Packer
------

::

   p = sat16(floor((z + 2^18) / 2^19))          for I and Q

   word w:  [15:0]  = I of p[2w]       [31:16] = Q of p[2w]
            [47:32] = I of p[2w+1]     [63:48] = Q of p[2w+1]

The half-band gain of 2^17 and the division by 2^19 take the 18-bit CIC output to 16 bits. With ``cfg_pattern``
at 1 the word is ``{chan_id[1:0], 30'd0, w[31:0]}``, where w counts the words since the channel's reset ended,
from 0. The word cadence and the mark are the same as without the pattern.

Trigger mark
------------

The trigger decision names a global sample t. The channel marks the half-band output whose filter centre is the
first at or after that sample, so every channel marks the same instant whatever its decimation. With
mt = t - n0:

::

   centre(j) = (2j + 2) * R - 1 - 2(R - 1) - R * (N - 1) / 2
   j_mark    = the first j with centre(j) >= mt
   out_mark  = 1 on word floor(j_mark / 2),   out_mark_pos = j_mark mod 2

The term 2(R - 1) is the CIC's group delay and R(N - 1)/2 the half-band's, both in ADC samples. At N = 31 they
add to 66 samples (33 clocks) at R = 4 and 1,086 samples (543 clocks) at R = 64. Carrying the mark beside its
sample instead would place it that many samples early, which at R = 4 and R = 64 puts two channels' marks over
1,000 samples apart. The mark travels as a countdown, and at most one is in flight in a channel because the
trigger rearms only after every channel has closed its segment.

The partition sees the decision on ``trig_valid`` and ``trig_pos`` four cycles after the pair stood on its ADC
pins (BURGAS-DDC Interface, section Partition timing).


Trigger
=======

The trigger judges both samples of each pair of its source stream in every clock, the earlier first, and makes at
most one decision per pair, holdoff and rearm included. It uses the shadow settings ``enable``, ``source``,
``mode``, the level L (signed), hysteresis H (unsigned), window bounds Wl and Wh (signed) and the holdoff HO.

::

   rising:   below[n]  = 1 if x[n] <= L - H,  0 if x[n] >= L,  else below[n-1]
             event[n]  = below[n-1] and x[n] >= L
   falling:  above[n]  = 1 if x[n] >= L + H,  0 if x[n] <= L,  else above[n-1]
             event[n]  = above[n-1] and x[n] <= L
   enter:    inside[n] = Wl <= x[n] <= Wh
             event[n]  = not inside[n-1] and inside[n]
   leave:    event[n]  = inside[n-1] and not inside[n]

L - H and L + H are formed in 10-bit signed arithmetic, so they never wrap. Where both clauses hold (H = 0 and
x[n] = L), the first applies. The state bits are held at 0 while the trigger is disabled, start from 0 when an
apply enables it, and run whether the trigger is armed or not. An apply that keeps the trigger enabled leaves them
running. A forced trigger acts as an event on the earlier sample of the pair that the trigger judges in the
command's action cycle.

A decision is made at sample n when ``event[n]`` holds, the trigger is enabled and armed, and at least HO samples
have passed since the sample of the previous decision. The holdoff is counted, not compared with the timestamp,
so it is unaffected when the timestamp wraps. No holdoff is pending after reset or when the trigger is enabled. If
both samples of a pair qualify, the earlier one decides. A decision disarms the trigger, adds 1 to
``TRIG_COUNT`` and latches the timestamp of sample n in ``TRIG_TS``.

A pair that has at least one event while the trigger is enabled and disarmed adds 1 to ``TRIG_REFUSED``. Events
that an armed trigger ignores during holdoff are not counted.

Capture readiness and rearm
---------------------------

The trigger is armed in every cycle in which it is enabled and capture is ready, from the first such cycle after
an apply or a decision. Capture is ready when all of the following hold.

* No decision is outstanding. A decision is outstanding until every channel that received it, that is every
  channel whose ``rst_n`` was high when the decision reached its pins, has closed its segment of it or has been
  disabled.
* Every enabled channel is in RING with at least P words in its current slot.
* No enabled channel is in POST.
* The directory has at least one free entry for each enabled channel.

With no channel enabled, capture is ready and decisions only latch the timestamp and count. Because the trigger
waits for capture, one decision always gives one segment in every channel that received it, all with one
timestamp. When the last of those channels that is still enabled closes its segment, ``IRQ_STATUS.seg_closed`` is
set. A decision that ends with a disable sets no ``seg_closed``.

An accepted apply that changes the set of enabled channels disarms the trigger in its own action cycle. An event or a
forced trigger judged in that cycle is refused and counted in ``TRIG_REFUSED``, and the trigger arms again only
once capture is ready for the new set of channels. A decision is thus made only in a cycle in which the trigger is
armed, and the trigger is armed only while capture is ready for the channels that are enabled. Without this, a
decision in the action cycle would be judged ready for a channel set that is being replaced.

The rule on outstanding decisions matters because a mark spends up to 543 clocks inside the filters at R = 64.
During that time every channel is still in RING with its ring full, so without the rule the trigger could rearm
and a second mark could enter a channel before the first has left it.

Trigger latency
---------------

The ADC pins reach the registered decision in at most 5 clocks, so that all four channels close their segments on
the same sample. The planned pipeline uses 4: the ADC input register, the compare, the qualification against armed
and holdoff, and the decision register. The compare of an 8-bit sample with two 10-bit thresholds and the 32-bit
holdoff count each fit one stage. The top delays the decision further so that each partition receives it with the
four-cycle alignment above.


Timestamp
=========

The timestamp is a 48-bit count of ADC samples that wraps. The pair taken by the ADC input register on the first
edge at which the sample domain runs has timestamps 0 and 1, and each following pair adds 2 (BURGAS-DDC Interface,
section Sample numbering and the timestamp). At 240 MS/s it wraps after about 13.6 days, and at 266.7 MS/s after
about 12.2 days, which only the holdoff and software that compares timestamps need to allow for.


Capture
=======

Each enabled channel owns a contiguous range of whole banks, set by ``bank_first`` and ``bank_count``. A word
address is 13 bits wide, with the bank in bits 12:9 and the row in bits 8:0, and channel k's range runs from
``bank_first`` * 512 to (``bank_first`` + ``bank_count``) * 512 - 1. The range is divided into slots of
S = 2^``slot_log2`` words (16 to 512), so no slot straddles a bank. Slot i starts at ``bank_first`` * 512 + i * S,
and there are ``bank_count`` * 512 / S slots. A segment is one slot's content: P pre-trigger words, the mark word
and S - P - 1 post-trigger words, in time order.

Each channel has one capture controller with three states.

.. csv-table::
   :header: "State", "Word from the channel", "Leaves when"
   :widths: 10, 50, 40

   "RING", "Written at slot base + wo. wo advances modulo S, and fill counts up to S.", "A word with ``out_mark`` arrives. It is written, its offset is kept, and the controller goes to POST with S - P - 1 words remaining, or closes at once if that is 0."
   "POST", "Written as in RING. The remaining count falls by 1.", "The word that brings the count to 0 has been written. The segment closes."
   "WAIT", "Not written. Counted in the channel's drop count.", "A slot of the channel is released. The controller goes to RING."

When a channel starts, its controller begins in RING in slot 0 with no slot used, fill 0 and wo 0. On a close the
controller writes the directory entry, counts one more used slot and moves to the next slot modulo the number of
slots. It goes to RING with fill 0 and wo 0 if a slot is left, or to WAIT if all are used. The entry holds:

::

   start     = slot base + ((mark offset - P) mod S)      the oldest word of the segment
   timestamp = timestamp of the decision's sample
   channel   = k
   mark_pos  = out_mark_pos of the mark word

Capture readiness guarantees at least P words before the mark, so every word of a closed segment is fresh. A
capture write is never refused or delayed. It reaches its bank a fixed number of cycles after the channel's word,
because a bank is written only by the channel that owns it and capture goes ahead of readout at the bank.

A channel starts in slot 0 with no slot used each time it is enabled, and the readout maps every listed entry with
the slot size in force and finds its mark at offset P. A segment listed in the directory therefore needs its slot
to stay where it is, with the same slot size and pre-trigger length, until it is released. An apply is refused as
a whole when it would:

* enable a channel that holds unreleased segments, whose new ring would overwrite them;
* change the bank range of a channel that holds unreleased segments, enabled or not;
* enable a channel whose bank range overlaps that of another channel holding unreleased segments;
* change ``slot_log2`` or ``pre_len`` while any channel holds unreleased segments.

These add to the refusals for enabled channels and for invalid values. The complete list is in the BURGAS-DDC
Interface, section Staging, shadow and apply. A disabled channel's used count still falls as its entries are
released, although ``CHk_STATUS`` shows 0. Unwanted segments are dropped with the discard command (see End of a
program), after which such an apply is accepted.


Directory
=========

The directory is a 64-entry ring in one ``dir_ram`` with a head (the oldest unreleased entry) and a count of 0 to
64. Closes write entries at head + count in the order in which the segments close. Closes in the same cycle are
written in channel order, one per cycle. Since a decision is never followed by another until its segments have
closed, the entries of one trigger stand together, in close order rather than channel order, and the channel
field tells them apart.

The RAM is shared by three requesters with a fixed priority: capture writes, then readout mapping reads, then
reads for the AXI directory window. A request that loses waits one cycle. Only the window can tell the order,
and a window read of an entry written in the same cycle returns the new entry.


Readout
=======

Program and indices
-------------------

A readout program has a start index ``RD_START`` (16-bit signed), a release level r (``RD_RELEASE``, 0 to 7)
and, for each level l from 0 (outer) to 4 (inner), a bound B_l (16 bits, the iteration count minus 1) and a stride
D_l (16-bit signed). It is latched from the staging registers when ``rd_start`` acts, so the staging registers
can be rewritten while it runs. The loop counters follow the programmable loop engine of Talla, John and Burger,
*Hardware Support to Reduce Overhead in Fine-Grain Media Codes* (Laboratory for Computer Architecture, The
University of Texas at Austin), section 3.1, Loop support and Address generation, with bounds held as count minus
1, so that every value is a valid count and the loops always end, and with signed strides.

::

   counters c_l = 0 .. B_l, level 4 fastest
   i = RD_START + sum over l of c_l * D_l
   words in the program = product over l of (B_l + 1)

The index is formed exactly. Because the program stops at the first index outside the memory, each new index is
the last valid one plus one stride minus the span of the inner levels just completed, and both of those lie within
2^15 of zero. Every index formed is therefore within 2^17 of zero, and 24-bit signed arithmetic holds it, even
where the sum of the products B_l * D_l would need 35 bits.

The indices are logical. The bits of i above ``slot_log2`` select a directory entry k, counted from the head at
the time the program started, and the bits below are the offset o in time order within that segment.

::

   k = i >> slot_log2          o = i & (S - 1)
   e = (head at start + k) mod 64,  with start address A0
   address = (A0 & ~(S - 1)) + ((A0 + o) mod S)

So each segment is read from its oldest word and wraps inside its own slot, whatever its rotation.

.. csv-table::
   :header: "Index", "Action"
   :widths: 30, 70

   "i < 0, k >= 64, or entry k released at an earlier release point of the same program", "Error. The program stops without reading this index and sends no ``rd_last``. ``RD_STATUS.error`` and ``IRQ_STATUS.rd_error`` are set."
   "Entry k not yet written", "The generator waits until that entry is written."
   "Otherwise", "The word at the mapped address is read and sent to the FIFO."

The mapping prefetches the next directory entry, so crossing from one segment to the next costs no issue cycle
in the common case. The generator issues up to one read per ``smp_clk`` while the FIFO has credit for it.

Release
-------

A closed segment holds its slot until a readout program releases it, and a channel whose slots are all held stops
in WAIT. Segments are released in directory order at the release points that the program's release level r
selects.

.. csv-table::
   :header: "r", "Release points"
   :widths: 10, 90

   "0 to 4", "Every index at which the counters of levels r to 4 all stand at their bounds, which is the last index of each pass of level r's loop. At r = 0 this is only the program's last index, and at r = 4 the end of every pass of the innermost loop."
   "5 to 7", "None. The program releases nothing, even when it stops early."

At a release point, once the read of that index has left its bank, every entry from the head up to the highest
relative entry that the program has read a word from is released. A word counts as read once its read has been
issued to a bank. Entries below that one that the program skipped are released as well. The release travels with
the read, so every earlier read of the program has left its bank by then. Released entries leave the directory one
per cycle from the head. The head advances, the count falls, and each entry's channel has one slot fewer in use,
whether the channel is enabled or not. A released slot can be overwritten by capture at once, which is why an index
whose entry was released at an earlier release point of the same program is an error.

A program that stops early releases too, unless r is 5 to 7. When it stops on ``rd_abort``, on an index error, on
the discard command or because ``rd_rst_n`` abandons it, every entry up to the highest one that it has read a word
from is released, once the reads already issued have left the banks. A reset of the sample domain empties the
directory instead.

End of a program
----------------

``RD_STATUS.busy`` is set when ``rd_start`` acts. It stays set until the program has stopped, its reads have left
the banks and its releases have reached the directory, and a new ``rd_start`` is ignored until then. A program that
completes raises ``rd_done`` (``RD_STATUS.done`` and ``IRQ_STATUS.rd_done``) at that same point, so
``DIR_STATE`` already shows its releases when software sees ``done`` set or ``busy`` clear. ``rd_last`` travels
through the FIFO with the word of the last index.

``rd_abort`` stops the program. Words already read are still delivered, but ``rd_last`` is not sent.

The discard command stops a running program as ``rd_abort`` does, with that program's own release. It also
releases every entry written into the directory before the command's action cycle, once the reads in flight have
left the banks. An entry written in the action cycle or later stays. With no program running and an empty
directory it does nothing. A discard with no program running does not set ``busy``. Its entries leave the
directory one per cycle from the third ``smp_clk`` edge after the action edge, so n entries are gone n + 2 edges
after it.

Examples
--------

With E channels enabled, each trigger leaves E consecutive entries. The programs below assume slot size S and a
start at the directory head. ``RD_START``, bounds and strides that are not named are 0.

.. csv-table::
   :header: "Purpose", "Program", "Words"
   :widths: 34, 46, 20

   "Every word of n segments, each released once it is read", "B4 = S - 1, D4 = 1, B3 = n - 1, D3 = S, r = 4", "n * S"
   "One segment read twice, released at the end", "B4 = S - 1, D4 = 1, B0 = 1, D0 = 0, r = 0", "2 * S"
   "64 words of each of 3 segments at stride 8 (S = 512), each released after its pass", "B4 = 63, D4 = 8, B3 = 2, D3 = S, r = 4", "192"
   "2W + 1 words around each mark of n segments, which stay held (W <= P < S - W)", "``RD_START`` = P - W, B4 = 2W, D4 = 1, B3 = n - 1, D3 = S, r = 7", "n * (2W + 1)"
   "Release n segments, reading one word of each", "B4 = n - 1, D4 = S, r = 0", "n"

The stride-8 program never reads offset S - 1, and its segments are released all the same at the end of each
pass. In the read-twice program a release level of 4 would release the segment after the first pass, so the
second pass would stop at its first index with an index error.

Readout FIFO
------------

The read return path writes each word into a 16-entry asynchronous FIFO. Its pointers cross between ``smp_clk``
and ``rd_clk`` in Gray code through two-flop synchronizers, and nothing else crosses to ``rd_clk`` apart from the
resets. The FIFO storage sits behind clock gates enabled by its writes. Reads in flight hold credit, so the FIFO
never overflows. The readout sustains one word per ``rd_clk`` cycle while data are available and ``rd_ready`` is
high.

At the start of a program the write pointer is shown to the read side only once four words of the program are in
the FIFO, or once every read issued has returned, and it then advances by one word per ``smp_clk`` cycle. The read
side thus starts with enough words to cover a read that is delayed early in the program, by a bank cycle taken
by capture or by the first directory fetch, and ``rd_valid`` shows no gap after the program's first words.


Pipeline and latencies
======================

.. csv-table::
   :header: "From", "To", "Latency"
   :widths: 35, 35, 30

   "ADC pins", "ADC input register", "1 edge"
   "ADC pins", "Registered trigger decision", "at most 5 clocks, 4 planned"
   "Pair at a partition's ADC pins", "Its decision at the partition's trigger pins", "4 clocks"
   "Action edge of an enabling apply", "Channel clock gate open", "0"
   "Action edge of an enabling apply", "Channel ``rst_n`` high", "2 clocks"
   "Channel ``rst_n`` high", "Top accepts the channel's words", "2 clocks"
   "Trigger sample", "Its filter centre at the packer", "2(R - 1) + R(N - 1)/2 ADC samples"
   "One word", "The next word of the same channel", "2R clocks"
   "Readout read issue", "Word in the return register", "5 clocks"
   "Readout read issue at a release point", "First entry released (``DIR_STATE.head`` advances)", "5 clocks, then one entry per clock"
   "Entry released", "Its channel's used count falls", "1 clock"
   "Last entry released by a program", "``RD_STATUS.busy`` clear, ``rd_done``", "2 clocks"
   "Response of the ``CTRL`` write with ``rd_start``", "First ``rd_valid``", "186 ns at 120 MHz, 164 ns at 133.3 MHz, ``rd_clk`` at 100 MHz (rules bench, run ``readout_latency``, on the RTL of 480da02)"
   "``IRQ_STATUS`` change", "``irq``", "1 ``axi_clk`` cycle"

The latency from a partition's ADC pins to its first output word and from a channel word to its bank are fixed
for a given R but are not part of the interface. The bench and the model align words by their content and order.


Floorplan and clocking
======================

Partition
---------

The partition's clock entry, ADC inputs, trigger inputs and write bus are on its north edge, toward the top's
middle band and the banks. Its configuration, ``chan_id`` and scan ports are on its south edge. The north edge
carries 103 signal pins and the south edge 57, so neither edge is crowded at a width near 1,050 um. Every data
port meets a flop at the pin.

The partition's constraints give the top all of each sample cycle but a fixed share, which stays inside the
partition for the wire between its pins and its flops and for hold delay on the port paths. That share is the
same at both grades. The reset keeps 1.0 ns more, because it spreads over every flop of the partition. Each
budget counts from the mean clock arrival at the registers.

.. csv-table::
   :header: "Ports", "Partition's share", "Top's share at 8.333 ns", "Top's share at 7.5 ns"
   :widths: 46, 18, 18, 18

   "``adc0_data``, ``adc1_data``, ``trig_valid``, ``trig_pos``, ``chan_id``, ``cfg_*``, ``out_*``, scan ports", "2.3 ns", "6.033 ns", "5.2 ns"
   ``rst_n``, "3.3 ns", "5.033 ns", "4.2 ns"

Release 1.3 gave the top a fixed 6.0 ns, which leaves only 1.5 ns inside at a 7.5 ns period. Hold repair on the
port paths then ran into their setup, and the partition's input ports kept only +0.045 ns of hold in sign-off at
7.5 ns (run chan-10).

The partition routes on Metal1 to Metal5. Its grid has Metal1 rails and Metal4 and Metal5 straps, and its supply
pins are its Metal5 straps.

Top
---

The top follows the data flow from west to east and from south to north.

* A south band holds the AXI4-Lite slave and the registers, under the AXI4-Lite pins.
* The four partitions stand in a row above it, ``u_chan0`` at the west to ``u_chan3`` at the east, with plain
  channels of at most 40 um between them.
* A middle band above the partitions holds the ADC input registers and the trigger at its west end, the crossbar
  and capture control along its length, and the readout with its FIFO at its east end beside the ``rd_*`` pins.
* The banks stand in three rows of four along the north edge, one column over each partition, so that channel k's
  default banks 3k to 3k + 2 sit above it. Their pins face south, and each bank's interface flops sit in the
  80 um channel below it, which also takes the repeaters of the upper banks' nets where they come down between the
  rows. The directory sits under the east column, beside the readout.
* The gaps between bank columns carry the vertical buses, because the banks block Metal1 to Metal4.

The ADC ports and ``smp_clk`` are on the west edge, where the deserializer is adjacent. The readout ports and
``rd_clk`` are on the east edge, toward the bridge. The AXI4-Lite ports, ``irq``, ``axi_clk`` and the test ports
are on the south edge. The top routes on Metal1 to TopMetal2.

Clock distribution
------------------

``smp_clk`` enters on the west edge. Its trunk runs on Metal5 at double width to the die centre and branches
symmetrically to each partition's clock entry and up the gaps between bank columns, with Metal4 drops and Metal5
runs along the bank rows, all at double width. Each partition branch and the bank-row branch has its own clock gate
at the root. The routed database must show every trunk on Metal4 or Metal5 at double width. The limits on skew
and insertion delay are given under Clock tree.

The short trunk from each partition's root clock gate to the partition's clock pin runs on Metal4 alone. It drops
from the gate's via stack, or from the end of the router's wide run where the via has no room, crosses to the
pin's column and enters the 0.4 um pin along its middle, all at double width. Metal5 above the partition row is
taken by signal wires on most tracks, and a double-width wire there would break spacing to them. A memory's clock
pin is narrower than the trunk and lies inside the macro, so its trunk is widened where the router left it, up to
the 2 um of the pin's access. The route stage draws these trunks, and any other run that the router left at
single width, after detailed routing. Where a widened run breaks spacing, the neighbour, or the trunk itself next
to a supply, is routed again, and the stage stops if a rule is still broken or a piece is still narrow. The ECO
stage routes again any net that its repair leaves over a limit, which can be a trunk, and draws the trunks again
after it.

Each bank takes its clock from a buffer of its own (``sg13g2_buf_4``), placed 5 um below the bank's clock pin in
the channel that holds its interface flops. The buffer is driven from a net higher up the bank-row branch than the
leaves that clock the crossbar's read pin flops, so the bank's clock arrives ahead of theirs (see Bank and directory
read access). It stays behind the bank-row clock gate. The net from the buffer to the bank's clock pin carries no
register, so it is a trunk like the rest of the bank row and is widened at the pin as above.

A clock wire crosses the partition row only through the channels between the partitions. The placement stage
keeps each gated branch on one side of the row where only a few of its registers stood on the other, and global
routing holds half of Metal2 to Metal5 in the channels back from data, which can cross the row on TopMetal1.

Power grid and IR drop
----------------------

The top grid has Metal1 rails, Metal5 straps along them, TopMetal1 straps up the die and TopMetal2 straps across it.
The TopMetal1 and TopMetal2 straps are 5 um wide at a 60 um pitch, the Metal5 straps 1.0 um wide at a 60.48 um
pitch, VDD and VSS 30.24 um apart. Since Metal5 runs parallel to the rails, Metal4 joiners 0.8 um wide at a 60 um
pitch take the rails up to it, each under the TopMetal1 strap of the other net, so a cell's current runs along
Metal5 between its joiner and TopMetal1. Joiners and straps take three tracks each, about 5% of Metal2, Metal4 and
Metal5. The core grid keeps its Metal4 and Metal5 out of the partition row, whose channels carry the clock trunks.
The grid joins each partition's Metal5 supply pins from TopMetal1, and crosses the banks' Metal4 supply pins with
Metal5 straps that stand 4.67 um inside each memory's edges, so that a clock trunk along a bank row can reach
Metal4, and that TopMetal1 picks up. The top's TopMetal1 and TopMetal2 straps are its supply pins.

The static IR drop must stay within 3% of the supply on each rail, shared between the levels as derived under IR
drop.


Sizes and margins
=================

Each size and margin is derived once here. A measured figure names the run that made it, as listed in the run
table. A figure that rests on Liberty alone or on planned counts is marked as an estimate.

Capture and readout rates
-------------------------

The heaviest capture is four channels at R = 4. Each channel takes 2 samples per clock and decimates by 8 in all,
and a word holds two complex samples, so it writes 2 / 8 / 2 = 0.125 words per clock. The four channels write 0.5
words per ``smp_clk`` cycle. Readout drains one word per ``rd_clk`` cycle at both grades, since ``rd_clk`` keeps its
period.

.. csv-table::
   :header: "Rate", "Long-life grade", "Faster grade"
   :widths: 50, 25, 25

   "Capture, four channels at R = 4", "60 M words/s", "66.7 M words/s"
   "Readout", "100 M words/s", "100 M words/s"
   "Readout per ``smp_clk`` cycle", "0.833 words", "0.75 words"

Capture never outruns readout at either grade. The sustained bench run must show at least 500 captured words per
1000 ``smp_clk`` cycles, at least 1000 words per 1000 ``rd_clk`` cycles while closed segments are pending and
``rd_ready`` is high, and no dropped word. These counts are per cycle, so the same goals bind both grades'
configurations. The run shows 500, 1000 and 0 at the long-life grade in the sign-off of run release-1.

Bank service
------------

A bank is written only by its own channel, which delivers at most one word every 8 clocks. Readout reads,
which yield to capture, therefore get at least 7 of every 8 cycles of any bank. That is 0.875 reads per clock,
105 M words/s at the long-life grade and 116.7 M words/s at the faster one, above the 100 M words/s that readout
needs.

Readout FIFO depth
------------------

A FIFO entry freed on ``rd_clk`` can be refilled only after its read pointer has crossed to ``smp_clk``, a new
read has passed through the memory, and the write pointer has crossed back.

.. csv-table::
   :header: "Step", "Shortest at 8.333 ns", "Longest at 8.333 ns", "Shortest at 7.5 ns", "Longest at 7.5 ns"
   :widths: 40, 15, 15, 15, 15

   "Read issue, bank interface flop, SRAM, pin flop, return register (5 ``smp_clk``)", "41.7 ns", "41.7 ns", "37.5 ns", "37.5 ns"
   "Write pointer through two flops on ``rd_clk``", "10 ns", "20 ns", "10 ns", "20 ns"
   "Pop into the output register (1 ``rd_clk``)", "10 ns", "10 ns", "10 ns", "10 ns"
   "Read pointer through two flops on ``smp_clk``", "8.3 ns", "16.7 ns", "7.5 ns", "15 ns"
   "Wait for the next issue edge", "0 ns", "8.3 ns", "0 ns", "7.5 ns"
   "Credit loop", "70 ns", "97 ns", "65 ns", "90 ns"

At 100 M words/s up to 9.7 words are in flight, so at least 10 entries are needed. The faster grade shortens the
loop, so the long-life grade sets the depth. Eight entries would fall short of 100 M words/s whenever the loop is
longer than 80 ns. Sixteen entries carry 165 M words/s over the longest loop, which also covers bank cycles lost
to capture. The sustained run reaches 1000 words per 1000 ``rd_clk`` cycles
with 16 entries (sign-off of run release-1).

Long wires
----------

The nets of the top that are longer than 1 mm run on Metal5, TopMetal1 and TopMetal2 for three quarters of their
length and on Metal4 for most of the rest (release 1.2's routed top, run record causes-1). Repair before routing
therefore prices every signal wire at the mean of Metal4 and Metal5 in the PDK's layer values, 0.658 ohm/um and
0.126 fF/um, where the platform's average of all layers would be 2.07 ohm/um and 0.173 fF/um. The thick metals
are faster still, so the estimate errs on the safe side for the longest nets.

The repeater is ``sg13g2_buf_8``: at the slow corner it drives with about 0.545 kohm, loads its input with 8.0 fF,
and has 0.161 ns of delay of its own at an input transition of 0.174 ns. A line of such repeaters spaced L apart
has the least delay per length where 0.38 r c L^2 equals the repeater's own delay with its input load
(0.165 ns), so L = (0.165 ns / (0.38 x 0.658 ohm/um x 0.126 fF/um))^(1/2) = 2.3 mm. At 2.0 mm the transition at
the far end stays near 0.42 ns, within the flow's 0.52 ns and the limit's 0.6 ns, so the repair cuts no wire
shorter than 2.0 mm for its length alone. Release 1.2 cut every wire at 800 um and priced it at the platform's
average, which put about 12,000 more buffers on the placed top.

Buffer trees for resets and scan enable
---------------------------------------

Each reset pin has one synchronizer, whose second flop drives every flop of its domain, and ``scan_en`` reaches
every scan flop. The placement stage buffers each of these nets as a tree: the loads are split at the median of
their longer extent into groups of at most eight, the PDK's fanout limit, each group gets a buffer at its centre,
and the buffers are grouped in the same way until one buffer drives the rest. The sample reset's 4,188 loads take
602 buffers in five levels and ``scan_en``'s 6,653 loads take 952. Release 1.2's repair strung the sample reset
along the die as a chain of up to 49 buffers, 1,733 in all, which set its least setup slack of 0.072 ns on a
recovery check. The domain still enters and leaves reset at one edge, since one first stage and one second stage
drive the tree.

Two delay cells follow the ``axi_clk`` reset synchronizer. When ``axi_rst_n``'s synchronized reset falls at the
action edge at which an apply copies the staging registers, the staging flops clear just after that edge, and the
apply copies the configuration from before the reset only if the clear reaches the shadow flops after their hold
window (BURGAS-DDC Interface, section Requests that meet). The hold exception on the staging-to-shadow paths
(BURGAS-DDC Integration Notes) leaves that margin to the reset tree, which the delay cells lengthen by about
0.6 ns at the fast corner. The apply race report times the clear with the clear-to-output arcs on and fails
below 0 ns.

Tie cells are shared by up to eight nearby loads, which leaves 344 of them in place of 2,708, most of them at the
memories' test pins.

Bank and directory read access
------------------------------

The usable cycle is the period less 0.25 ns of setup uncertainty, 8.083 ns at the long-life grade and 7.25 ns at
the faster one. The SRAM Liberty at the slow corner gives the clock-to-``A_DOUT`` delay below for clock
transitions up to the 0.35 ns limit and a load of 10 fF. The late cell derate of ``func`` (1.11) applies to it.

.. csv-table::
   :header: "Macro", "Liberty", "Derated", "Left of 8.083 ns", "Left of 7.25 ns"
   :widths: 20, 16, 16, 24, 24

   "512 x 64 bank", "6.53 ns", "7.25 ns", "0.83 ns", "0.00 ns"
   "64 x 64 directory", "5.29 ns", "5.87 ns", "2.21 ns", "1.38 ns"

The setup of the kit's scan flop at the slow corner is about 0.3 ns for these slews, so a bank read keeps about
0.5 ns at the long-life grade and misses by about 0.3 ns at the faster one, while a directory read keeps about
1.9 and 1.1 ns. The table's largest entries (6.73 ns and 5.46 ns, at a 0.6 ns clock transition) would leave 0.61
and 2.02 ns of 8.083 ns before setup. With about 0.5 ns left, ``A_DOUT`` of a bank must go straight into a flop at
the macro's pins, and the bank's clock must arrive with little skew to that flop. The table's figures are
estimates from the Liberty.

Timed on the routed top of run top-21 at the slow corner in ``func``, with the flow's parasitics, the worst bank
read path keeps 0.664 ns: 7.264 ns from the bank's clock to ``A_DOUT[61]``, 0.339 ns of setup at the pin flop
``u_seg_store.u_xbar.pins[4][61]``, and 0.203 ns back from the clock path that the two share. The directory's
worst read path keeps 1.328 ns. Sign-off's setup check of the same layout passes every path, these included.

Banks' clock lead
^^^^^^^^^^^^^^^^^

No logic lies on the bank read path, so at the faster grade neither a faster circuit nor a register after the pin
flop can shorten it. The bank's clock must reach the bank ahead of the pin flop's clock instead. The setup slack
of a bank read is

::

   slack = T - 0.25 ns - tA - tsu + L + C

where T is the period, tA the bank's clock to ``A_DOUT``, tsu the pin flop's setup, L the lead of the pin flop's
early clock arrival over the bank's late one under the derates of ``func``, and C the credit for the clock path
that the two share. Release 1.3's routed top, timed at 7.5 ns with sign-off's parasitics (run grade-table-1),
gives these terms for its worst bank read, into ``u_seg_store.u_xbar.pins[4][1]``.

.. csv-table::
   :header: "Term", "Release 1.3 at 7.5 ns"
   :widths: 60, 40

   "Bank's clock to ``A_DOUT`` (tA)", "7.198 ns"
   "Pin flop's setup (tsu)", "0.316 ns"
   "Lead (L), negative where the bank's clock arrives later", "-0.154 ns"
   "Shared clock path credit (C)", "0.247 ns"
   "Slack", "-0.172 ns"

The terms are rounded to the picosecond and add to -0.171 ns. On that top 309 bank read endpoints fail, in nine
of the twelve banks. With these tA and tsu, a read meets a 7.5 ns period when L + C is at least
0.25 + 7.198 + 0.316 - 7.5 = 0.264 ns. Release 1.3 has 0.093 ns, which is 0.171 ns short. A bank clock taken from
higher up the tree shares less of its path with the pin flops' clock and keeps less credit, so the lead must also
make up the credit that it gives away. With no shared path left, L alone must reach 0.264 ns after sign-off's
derates. At 8.333 ns the same reads need only L + C of -0.569 ns or more.

The tree stage therefore gives each of the twelve banks a clock buffer of its own (see Clock distribution). For
each bank it takes the deepest net of the bank-row branch that brings the bank's reads to 0.45 ns of setup slack
at 7.5 ns as the stage times them (0.45 ns plus the difference of the periods when the top is laid out at
8.333 ns), drives the new buffer from it, and removes the bank's old leaf buffer once that drives nothing. The
search climbs no higher than the nets that buffers drive, so the bank gate's own output keeps its load, and only
onto nets with room for one more load under the fanout limit of 8. The margin over zero is kept for routing and for sign-off's extraction and derates, which the tree
stage does not see. The stage prints each bank's read slack before and after its buffer.

The lead moves each bank's capture of its address, data and enables earlier against the interface flops that launch
them, so those paths lose as much setup as the bank's clock is brought forward. On release 1.3 they had 3.83 ns of
setup to spare at 7.5 ns (run grade-table-1). Hold repair after the tree adds no delay to a path whose setup slack
would fall below 0.3 ns (0.1 ns at the route stage), because hold cells on a capture controller's write select into
the banks' address flops cost 0.195 ns of setup (run top-43).

The bank lead report (``make reports-bank-lead``) times the routed top at 7.5 ns with sign-off's parasitics and
gives, for each bank, the lead, the worst read slack and its shared credit, the inputs' worst setup slack and
worst hold slack at the fast corner in ``func``, and the hold delay cells between the interface flops and the
bank's pins. This derivation rests on release 1.3's figures. No figure of release 2.0's layout is quoted here.

Clock tree
----------

The limits are 0.7 ns of skew and 5.1 ns of insertion delay for ``smp_clk``, both measured flat through the
hierarchy at every register clock pin. The clock check counts insertion as the latest arrival under the late
derates of ``func``, aging included, and skew as the spread of the arrivals with the derates taken off, since
on-chip variation is already charged to every path by the timing check. Memories and clock gates are not counted
as registers.

.. csv-table::
   :header: "Segment", "Planned insertion delay"
   :widths: 70, 30

   "Root buffer and root clock gate", "0.3 ns"
   "Trunk, about 3.9 mm of double-width Metal5 from the west edge to the farthest partition entry, repeated", "1.3 ns"
   "Tree inside a partition, about 3,700 sinks", "1.2 to 1.8 ns"
   "Total, against 5.1 ns", "2.8 to 3.4 ns"

.. csv-table::
   :header: "Figure (run release-7)", "Slow corner", "Fast corner", "Limit"
   :widths: 40, 20, 20, 20

   "Insertion delay", "3.395 ns", "1.577 ns", "5.1 ns"
   "Skew", "0.611 ns", "0.337 ns", "0.7 ns"

The partitions' registers see the clock behind their own tree of about 1 ns (0.99 ns in the partition of run
chan-2), so the top's tree must deliver the clock to the partitions' clock pins earlier than to its own registers.
The tree builder's skew limit of 0.45 ns at the top brought the flat skew from 0.717 ns on run top-20 to
0.654 ns on run top-21. A buffer at each partition's clock pin, which drives the 680 um of wire to the
partition's root, brought it to 0.537 ns (run release-1). Release 1.3's top, whose placement and tree are new,
gives 0.611 ns (run release-7), which leaves 0.089 ns. Release 2.0's top gives 0.696 ns at the slow corner and
3.734 ns of insertion delay (run release-11), which leaves 0.004 ns. The leaves that its tree stage adds for far
registers (below) load the nets that feed them, and the tree reached u_chan0's clock pin, the nearest to the port,
about 0.14 ns before the others, which gave 0.744 ns (run top-59). The tree stage therefore balances the four
partitions' clock pins with buffers at their root gates. Release 2.1's top, laid out again with the grid's Metal5
level, gives 0.407 ns of skew and 2.883 ns of insertion delay at the slow corner (run release-14). ``axi_clk`` is delayed at its pin until its mean arrival
at the registers of the crossings meets that of ``smp_clk``.

From release 2.0 the banks' clock pins lead the read pin flops on purpose (see Bank and directory read access).
Memories stay outside both clock figures, so the lead counts against neither the skew nor the insertion limit. Each
lead buffer is an ``sg13g2_buf_4``, because a bank's clock pin takes about 4 fF and up to six lead buffers can
share one net high in the tree. Buffers of size 16 there overloaded that net, and routing it again narrowed its
trunk (run top-43).

The ECO stage moves any clock leaf buffer that stands more than 40 um from the middle of its registers to that
middle. A leaf 208 um from the three address registers that it clocked under a bank gave them 222 ps of clock slew
at the typical corner, against the 150 ps that sign-off allows there (run top-45).

The tree builder groups a gated branch's registers by count as well as by place, so a leaf can hold a few registers
hundreds of micrometres from the rest, across a bank row. Four crossbar registers behind such a leaf read 189 ps at
the typical corner (run release-10). The tree stage groups each leaf's registers by place, and a group over 150 um
from the largest moves to a nearby leaf of the same source with room, or gets a leaf buffer of its own at the
group, on the nearest net with room that drives leaves of the same source. Release 2.0's worst register clock pin
reads 91 ps at the typical corner (run release-11), release 2.1's 86 ps (run release-14).

Clock gating
------------

At least 90% of the flops must sit behind clock gates. The counts below are those of the synthesized top of RTL
2a3c1fb and the partition of run chan-2. A flop counts as gated when its clock comes from a clock gate's output.

.. csv-table::
   :header: "Flop group", "Flops", "Gated", "Gate"
   :widths: 42, 14, 14, 30

   "Four partitions", "14,820", "14,820", "Root gate per partition"
   "Crossbar and bank interface", "2,061", "1,988", "Bank-row root gate"
   "Capture controllers", "964", "964", "A gate in each controller"
   "Readout FIFO", "1,157", "1,040", "A gate on each entry, enabled by its write"
   "Staging and shadow configuration", "794", "784", "Gates enabled by the writes and the apply"
   "Readout loop generator", "468", "466", "Program and step gates"
   "Directory controller", "370", "320", "Read, write and window gates"
   "Trigger", "214", "112", "Decision and refused-count gates"
   "Channel controls", "144", "128", "Start-sample gates"
   "ADC input, timestamp, AXI4-Lite slave, mapping, readout control, command bridge, synchronizers", "477", "0", "None"
   "Total", "21,469", "20,622 (96.1%)", ""

The root gates on the partitions and the bank rows alone would cover 78% of the flops, which is why the FIFO
storage, the configuration registers and the control units are gated too. The gating check of run release-1
counts the same 20,622 of 21,469 on the routed netlists.

Idle power
----------

Idle means every channel disabled and the trigger armed. The partition and bank-row gates are then closed, the
FIFO and configuration gates stay closed, and only the 847 flops of the top that sit behind no gate are
clocked. Of those, only the ADC input register, the trigger compare and the timestamp switch every cycle. Idle
standard-cell power must be at most 15% of the sustained-capture figure. The idle-power check of run release-7
replays the bench's idle window and workload through the routed netlists at the typical corner and gives
7.32 mW against 142.15 mW, 5.1% (release 1.2: 7.59 mW against 143.15 mW).

Outlines
--------

The outlines were set from the synthesized areas at the RTL freeze and stay fixed, so later changes keep the die,
the macro rows and the power grid as laid out. Every flop is counted at the area of its scan twin.

.. csv-table::
   :header: "Level", "Instance area with scan flops", "Target", "Core", "Die"
   :widths: 12, 34, 10, 24, 20

   ``ddc_channel``, "399,105 um2 (20,395 cells, 345,236 um2 before scan)", "58%, 3:2", "1,022.88 x 672.84 um (688,235 um2, 57.99%)", "1,045.92 x 695.52 um"
   ``burgas_ddc``, "5,353,780 um2 (25,903 cells of its own, 13 memories, four partition dies)", "52%, 2:1", "4,548.48 x 2,260.44 um (10,281,566 um2, 52.07%)", "4,568.76 x 2,284.38 um"

The partition needs 399,105 / 0.58 = 688,112 um2 of core. A 3:2 die with margins of 11.52 um at the sides and
11.34 um at the top and bottom gives a core of 1,021.5 x 673.7 um for that area. The core height is rounded to
178 rows of 3.78 um, and its width then to the 2,131 sites of 0.48 um that hold the area.

The top needs 5,353,780 / 0.52 = 10,295,731 um2 of core. A 2:1 die of H x 2H with a margin of 10.08 um gives
H = 2,284.0 um, rounded up to whole rows (2,284.38 um). The rows and sites then snap to the placement grid from
the core's corner at (10.56, 11.34) um, which leaves 9,476 sites by 598 rows, a core of 10,281,566 um2. The top's
own cells took 0.50 mm2 before scan at the freeze, against the plan's 0.33 mm2, so its die is larger than the
planned 4,440 x 2,220 um. The four bank columns of 784.48 um over the partitions leave about 300 um between
columns, and the partition row with its three 40 um channels takes 4,303.68 um of the core's 4,548.48 um.

The RTL changes after the freeze raised the top to 26,421 cells and its starting utilization on the fixed core
to 52.14% (utilization check of run top-21). Release 1.3 changes no RTL, but synthesis under its constraints, in
which each reset pin is timed on its own clock and the staging-to-shadow paths have no hold check, gives 26,455
cells and 52.15% (run release-7). Release 2.1's RTL changes give 26,601 cells and 52.18% (run top-74). The
partition is at 57.99% (run chan-2).

IR drop
-------

A cell in a partition sees the drop of the top grid down to the partition's supply pins plus the drop of the
partition's own grid. Of the 3% per rail, 1.5% (about 18 mV at the 1.2 V nominal supply) is the block's and the
rest is the chip's grid up to the block's straps. Sign-off holds each level to 1.5% from its own supply pins,
all fed, and the two levels together must stay within the block's 1.5%.

.. csv-table::
   :header: "Level", "Measured from", "Static IR drop", "Run"
   :widths: 16, 40, 24, 20

   ``burgas_ddc``, "its TopMetal1 and TopMetal2 straps", "0.242% (2.91 mV, at a partition's supply pins)", "sign-off of release-14"
   ``ddc_channel``, "its Metal5 straps", "0.080% (0.96 mV)", "sign-off of release-14"

The two add to 0.32%, within the block's 1.5%. The top's own cells see at most 2.55 mV of the top grid's drop
(run grid-4, on release 2.0's RTL), against 0.42 mV with the grid of release 2.0, whose rails reached TopMetal1
straight; the partitions' supply pins set the level's figure either way.

Verification
============

A bit-exact model of the channel chain, the trigger, capture, the directory and readout is written from this
specification. The self-checking top-level testbench checks the design at its ports against that model, and
checks each partition where it stands in the top. Its runs are the sustained workload, idle, each reset alone in
mid-traffic followed by an access in the first cycle after the reset ends, and one case for each serious and
moderate finding of the design review. The review's table names the run that covers each finding.

A second bench checks the trigger's rearm after a decision and after an apply, a mode change with the trigger
enabled, the directory's close order across cycles, the time to a readout's first word, and an abort or a discard
in each cycle around a program's last read.

The project's own scripts measure what the sign-off command does not: flat timing through the hierarchy, clock
skew and insertion delay, utilization, trunk layers and widths, idle power and clock-gate coverage, the scan
shift through every chain, and reset clears into logic that keeps running.
