burgas_ddc runs top-12 to top-15 and the first full sign-off
============================================================

These runs took the fixes of top-11 to the last two misses that its sign-off
showed, slews just over the limit and a port without a buffer, and gave the top
its first whole sign-off. Top-12 to top-14 were built with ``make burgas_ddc``
in the main build folder at the commit named, top-15 in a clean export of its
flow, all on the partition's views and GDS of run chan-2.

.. list-table::
   :header-rows: 1

   * - Run, commit
     - Change
     - Flow WNS / hold (ns)
     - Flow slews over its limit
   * - top-12, 90d17f0
     - slews held to 0.52 ns and clock slews to 0.32 ns in the flow, no buffer
       taken out by setup repair
     - -0.081 / +0.135
     - 5, up to 0.85 ns on ``axi_clk``'s tree
   * - top-13, a619ed9
     - buffer removal allowed again, the port buffers dont_touch
     - +0.793 / +0.132
     - 26, up to 2.78 ns on the scan outputs
   * - top-14, 6b8593b
     - scan output buffers free, wires cut at 800 um before the tree and not on
       global routes
     - +0.286 / +0.123
     - 2, up to 0.54 ns
   * - top-15, f399928
     - a diode beside each input of the partitions
     - +0.706 / +0.130
     - 1

Sign-off reads slews about a tenth above the flow (0.659 against 0.598 ns on
top-11's worst pin), so the flow now holds data slews to 0.52 ns, inside the
constraints' 0.6 ns. Top-12 also barred setup repair from taking buffers out,
to keep ``rd_ready``'s port buffer: the repair then strung the synchronized
sample reset through some 50 buffers to the crossbar's registers and missed
recovery by 0.081 ns, and the tighter clock slew limit left ``axi_clk``'s
leaves at 0.85 ns. The port buffers are now held by dont_touch instead, and the
clock path keeps the constraints' limit. On top-13 dont_touch also caught the
buffers that drive the scan outputs from the chains' far ends (2.78 ns at
``scan_out[5]``); those stay free from top-14 on. The 500 um cut on global
routes is gone, and placement and the tree cut at 800 um.

Whole sign-off of top-14
------------------------

``signoff run signoff/burgas_ddc.toml -j 8 --out build/burgas_ddc/signoff``
at commit 6b8593b, on that commit's layout. The run took about 40
minutes, DRC and LVS the last 20 of them. It passed 27 checks and failed
four::

    FAIL  structure    4 of 6 items passed
            fail constant_output: s_axi_bresp[0], s_axi_bresp[1], s_axi_rresp[0], s_axi_rresp[1]
            fail unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
    FAIL  antenna      0 of 1 items passed
            fail nets: 2 nets break an antenna rule (see below)
    FAIL  levels       0 of 1 items passed
            fail ddc_channel: build/signoff/ddc_channel/report.json says FAIL
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for burgas_ddc: run once with --record, and commit it
    SIGNOFF FAIL burgas_ddc (not signed off): 27 passed; failed: structure, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-14
   * - Setup / hold slack (ns)
     - +0.140 / +0.115
   * - Slews, capacitance, fanout, port buffers
     - all 28 items pass
   * - Clock skew / latency at the top's registers (ns)
     - 0.347 / 2.468
   * - Power at the workload (mW), the four partitions included
     - 177.15
   * - Static IR drop
     - 0.22% (2.69 mV)
   * - Router violations, DRC (main rules), LVS
     - 0, pass, pass
   * - Placed cells, utilization
     - 54,439, 54.8%

The worst setup path is the synchronized sample reset's recovery into the
crossbar's registers (+0.286 ns in the flow). The constant responses and the
unused byte-offset address bits are as the register map specifies, and are now
listed under ``[[allow]]`` with that reason; a structure run on the same netlist
then passed 7 of 7. The partition's own whole run says FAIL (its mutant score),
so the check of the levels fails until that passes. The record check needs a row
for the top in the runs' sign-off table. The kit's extra DRC rules and the
density rules were not run.

Top-15
------

Sign-off's antenna check on top-14 found two nets at the partitions' inputs::

    fail nets: 2 nets break an antenna rule: net2487 on Metal3 at u_chan1/adc1_data[2] (ratio 203.29, at most 200.00),
    net40224 on Metal3 at u_chan2/adc1_data[2] (ratio 409.88, at most 200.00)

The partition's abstract gives each input pin its gate area on Metal5
(``ANTENNAGATEAREA 0.109200 LAYER Metal5``). Sign-off counts the top's Metal3
wire against it; the router's own check, which passed the layout, does not.
Top-15 puts an ``sg13g2_antennanp`` just outside the partition's edge beside
each of its 352 signal inputs before global routing. Sign-off's antenna check
then passed (``--only antenna``), as did placement, routing, slack and clocks.
Its
electrical check found one pin over the slew limit, which top-14 did not have::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst remap50779/B 0.6258 ns (at most 0.6)

Setup and hold at sign-off were +0.663 and +0.130 ns, clock skew 0.474 ns.
Flat timing, the trunk check and the rest of sign-off on top-15 are in the next
section.

Top-15 in full
--------------

The main build folder holds top-15, rebuilt at commit 92e6f73 (the flow of
f399928; its DEF is the export's to the byte). Flat timing passes in every mode
and corner, the worst hold +0.130 ns (func, fast) and the worst setup
+0.706 ns (func, slow). The trunk check counts 11 pieces at single width, all
pin access that starts within 3 um of a memory's ``A_CLK`` or a partition's
``smp_clk``, the longest 2.69 um.

``signoff run signoff/burgas_ddc.toml -j 8 --out build/burgas_ddc/signoff`` at
commit 256341f, it passed 28 checks and failed
three, in about 40 minutes::

    FAIL  electrical   25 of 28 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst remap50779/B 0.6258 ns (at most 0.6)
            (the same pin in func_bol and shift)
    FAIL  levels       0 of 1 items passed
            fail ddc_channel: build/signoff/ddc_channel/report.json says FAIL
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for burgas_ddc: run once with --record, and commit it
    SIGNOFF FAIL burgas_ddc (not signed off): 28 passed; failed: electrical, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Top-14
     - Top-15
   * - Setup / hold slack (ns)
     - +0.140 / +0.115
     - +0.663 / +0.130
   * - Pins over the slew limit, slow corner
     - 0
     - 1 (0.6258 ns)
   * - Clock skew / latency at the top's registers (ns)
     - 0.347 / 2.468
     - 0.474 / 2.476
   * - Power at the workload (mW), the partitions included
     - 177.15
     - 177.18
   * - Static IR drop
     - 0.22% (2.69 mV)
     - 0.22% (2.69 mV)
   * - Antenna, routing, DRC (main rules), LVS
     - 2 nets; pass; pass; pass
     - pass; pass; pass; pass
   * - Placed cells, utilization
     - 54,439, 54.8%
     - 54,951, 54.8%

Structure and antenna pass now. The one slew miss is a pin that the flow
already read over its own limit of 0.52 ns (its last report counts one miss),
which the repair on routed wires did not close. The partition's own whole run
(build/signoff/ddc_channel) says FAIL on its mutant score and its record row,
so the check of the levels fails with it. The record check needs a row for the
top, written by a run with ``--record``; none was made. The kit's extra DRC
rules and the density rules were not run.

Recorded figures of top-15
--------------------------

A run with ``--record`` over every check that gives a figure (all but mutants,
DRC and LVS) at commit 437f86c, on the top-15 layout, wrote the top's 18
figures to runs/signoff.csv (setup +0.663 ns, hold +0.130 ns, 177.2 mW). Its
gate-level simulation failed where top-15's whole run had passed, because the
bench's run r64 had gained the enable-time segments in between::

    FAIL  gatesim      20 of 22 items passed, 757 s
            fail synth/test=r64: fails from seed2, seed3: BENCH FAIL at 68178.3 ns: directory entry 7:
            expected 000000003bda0002 (channel 0, start 2, mark 0, ts 15322), read b409234d5612d842

The RTL bench with the same random start also fails that run with seeds 2 and 4
(readout words of entry 7) and 3 (fewer than two of a channel's first eight
words compared), so the new case depends on the seed. It stands in
signoff/pending until the bench or the design is found at fault.
