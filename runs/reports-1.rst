Derated timing and idle power reports, first run
================================================

``make reports`` writes the derated timing reports and the idle-power report into ``build/reports/``.
They are reports, not checks: sign-off judges the same slack, and the power check its two limits.

The layouts are the partition routed at 11:08 and the top's ECO database of 11:22 on 2026-12-20,
built from the flow that was then committed as d339bab, with the views of ``runs/views-1.rst``. The
top was laid out on the partition's views with wires.

Timing
------

A whole sign-off run leaves in ``build/signoff/NAME/timing/MODE/CORNER/`` the five worst paths of each
path group and a table of every endpoint's slack, but no path of a port budget unless it is among
those five, so the reports are written from the hand-off views instead: each level's netlist with
the SPEF of the corner, which equals sign-off's extraction, the top with its partitions and memories
by their views, and the mode's constraints as sign-off reads them (5% OCV, the 6% aging derate on
late cell delays in ``func``, port drivers and loads), with propagated clocks, on-chip variation and
recovery, removal and clock gating checks. Each report holds the three worst paths of every path
group and the worst path of every port budget of the sign-off configuration for that mode. Setup is
reported at the slow corner in ``func`` and ``shift``, hold at the fast corner in ``func``,
``func_bol`` and ``shift``.

``signoff run --only slack`` on the same layouts (the top's from a copy of its DEF and of the
partition's views, named by ``-D build=... -D partition=...``) gave the same worst slacks to the
picosecond in every mode and corner that both report:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode, corner
     - Check
     - Report (ns)
     - Sign-off (ns)
   * - ``ddc_channel``
     - func, slow
     - setup, ``smp_clk``
     - 0.790
     - 0.79007
   * - ``ddc_channel``
     - func, slow
     - recovery
     - 0.982
     - 0.98204
   * - ``ddc_channel``
     - func, fast
     - hold
     - 0.060
     - 0.059628
   * - ``ddc_channel``
     - func_bol, fast
     - hold
     - 0.079
     - 0.078538
   * - ``ddc_channel``
     - shift, slow
     - setup
     - 28.716
     - 28.716
   * - ``burgas_ddc``
     - func, slow
     - setup, ``smp_clk``
     - 0.113
     - 0.11293
   * - ``burgas_ddc``
     - func, slow
     - recovery
     - 0.072
     - 0.072334
   * - ``burgas_ddc``
     - func, fast
     - hold
     - 0.092
     - 0.091784
   * - ``burgas_ddc``
     - func_bol, fast
     - hold
     - 0.097
     - 0.096936
   * - ``burgas_ddc``
     - shift, slow
     - setup (path delay)
     - 5.857
     - 5.8567
   * - ``burgas_ddc``
     - shift, fast
     - hold
     - 0.097
     - 0.096941

Worst slack of each port budget of the top, from ``build/reports/timing_summary.txt``:

.. list-table::
   :header-rows: 1

   * - Budget
     - func, slow, setup (ns)
     - func, fast, hold (ns)
     - func_bol, fast, hold (ns)
   * - ADC inputs, 3.3 ns
     - 2.891
     - 0.194
     - 0.254
   * - readout input, 4.5 ns
     - 2.225
     - 0.298
     - 0.312
   * - readout outputs, 4.5 ns
     - 3.564
     - 0.287
     - 0.287
   * - AXI4-Lite inputs, 7.5 ns
     - 6.716
     - 0.194
     - 0.259
   * - AXI4-Lite outputs and ``irq``, 7.5 ns
     - 6.598
     - 0.375
     - 0.375
   * - scan inputs, 3.3 ns
     - 2.056
     - 0.419
     - 0.480
   * - scan outputs, 3.3 ns
     - 1.704
     - 0.645
     - 0.644

The top's least setup slack in ``func`` is the recovery check of a crossbar register from the sample
domain's reset synchronizer (+0.072 ns), and then the clock gating check of channel 0's start gate
(+0.113 ns)::

    burgas_ddc  func     slow  setup  group asynchronous      0.072  to u_seg_store.u_xbar.pins[4][37]$_DFF_PP0_/RESET_B
    burgas_ddc  func     slow  setup  group smp_clk           0.113  to u_chan_control0.u_start_gate.u_cell/GATE
    burgas_ddc  func     fast  hold   group smp_clk           0.092  to u_seg_store.g_bank[7].u_bank.u_macro/A_DIN[21]

The partition's least slacks are +0.790 ns of setup in its sine table and +0.060 ns of hold on a scan
data pin at the fast corner.

Idle power
----------

The report extends the power check (``scripts/power_check.tcl``): the bench's ``idle`` and
``workload`` runs on the RTL (both ``BENCH PASS``) are replayed through the routed netlists of both
levels at the typical corner with their extracted parasitics, every pin annotated. The idle figure
is the window in which the bench holds the design idle, channels disabled and the trigger armed
(2,473 to 35,808 ns); the sustained figure is the whole workload run at minimum decimation.

.. list-table::
   :header-rows: 1

   * - Standard cells
     - Idle (mW)
     - Capture (mW)
     - Idle share
   * - top, own cells
     - 7.308
     - 27.620
     - 26.5%
   * - each partition
     - 0.071
     - 25.608 to 30.767
     - 0.2 to 0.3%
   * - both levels
     - 7.590
     - 143.151
     - 5.3%
   * - ``smp_clk`` registers, tree and logic
     - 6.113
     - 141.322
     - 4.3%
   * - ``axi_clk``
     - 0.565
     - 0.721
     - 78.4%
   * - ``rd_clk``
     - 0.513
     - 0.669
     - 76.7%

Idle is 5.3% of sustained capture, against the specification's 15%, and 20,622 of 21,469 flops
(96.1%) are behind clock gates. Every partition flop is gated; 5,802 of the top's own 6,649 (87.3%)
are, and the other 847 are clocked straight from the clock ports. Most idle power is the top's: the ``smp_clk`` tree
up to the root gates (2.760 mW) and the ungated ``smp_clk`` registers (2.167 mW), while ``axi_clk`` and
``rd_clk`` draw about three quarters of their sustained figure when idle.

The memories' 0.056 mW idle and 0.849 mW sustained are an estimate: they rest on the kit's memory
models at the typical corner with read data that the replay does not simulate, and are left out of
the figures above. The partitions' timing views carry no power and are not used; the partitions are
replayed as their netlists. Each cell is counted once by clock (registers by their clock, the tree
from their clock pins back through buffers, inverters and clock gates, the logic in the fan-in of
their data pins), and summed one by one the cells give 7.592 and 143.195 mW, within 0.03% of the
totals.

Not covered
-----------

The timing reports do not cover the typical corner, setup at the fast corner or hold at the slow
one, although sign-off times them. The power figures are means over whole runs or windows at the
typical corner, without glitches, and the clock split puts a cell in front of registers of two
clocks under shared logic (0.008 mW).
