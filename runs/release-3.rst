Release 1.2: run release-3
==========================

Release 1.2 is release 1.1 with the reset-timing ECO on the top (run eco2-1): each reset pin's release is timed
on its own clock, and one delay cell at ``axi_rst_n``'s first synchronizer flop mends the one hold miss that this
showed. It was built and signed off from a clean clone of commit 14d0c69, with an empty build folder, by::

   make -k -j3 signoff SIGNOFF_ARGS=--record
   make views

The first command rebuilt both levels from RTL to GDS, release 1.0's routed top, release 1.1's trunk ECO on it
and release 1.2's ECO on that, ran the whole sign-off of the partition and of the three top databases, the
project's own checks with their failing cases, the reports of the reset paths before and after the ECO, the
hand-off views of release 1.2's top with their checks, the trigger latency bench, and the derated timing and
idle-power reports. It took 141 minutes and ended with exit 0. The partition's sign-off took 46 minutes, much of it
in the kit's extra DRC rules on one or two cores, and the three tops wait for it, since their levels check reads
its verdict. The sign-offs of release 1.0's and 1.1's tops then ran side by side in 46 and 50 minutes (8 and 6
threads, with about 22 GB of the machine's 47 GB in use when sampled), and release 1.2's, which ``make`` orders
after release 1.0's, took 48 minutes, overlapping release 1.1's by 4. ``make views`` then found every view up to
date. The
recorded figures were copied from the clone into runs/signoff.csv, and the layout picture was drawn there by
``make burgas_ddc-picture``. CI (``.ci/run`` with an empty HOME, in another clean clone of 14d0c69) gave 15 passed
and 0 failed in 793 s, alongside this run.

Release 1.2 is commit 14d0c69. The commits after it add this run's records, the README's tables and the layout
picture.

The layouts repeat those of release-2 and eco2-1 exactly: the routed DEFs of the partition, of release 1.0's top,
of release 1.1's top and of release 1.2's top are the same byte for byte, and so are the flow figures and the
reports of the reset paths.

Sign-off
--------

::

   figures: bench_cycles=6000 synth_cells=20395 ... power_mw=38.713 period_ns=8.333 setup_slack_ns=0.79007 hold_slack_ns=0.059628 ...
   SIGNOFF PASS ddc_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

   figures: ... synth_cells=26421 ... power_mw=191.25 period_ns=8.333 setup_slack_ns=0.072334 hold_slack_ns=0.091784 ... exceptions=16 ...
   SIGNOFF PASS burgas_ddc: 30 passed; not applicable: frozen, rebuilt, faults, record

   figures: ... synth_cells=26421 ... power_mw=191.25 period_ns=8.333 setup_slack_ns=0.072334 hold_slack_ns=0.091784 ... exceptions=16 ...
   SIGNOFF PASS burgas_ddc_eco1: 31 passed; not applicable: rebuilt, faults, record

   PASS  frozen       14 of 14 items passed
   PASS  sdc          34 of 34 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        9 of 9 items passed
   figures: ... synth_cells=26421 ... power_mw=191.25 period_ns=8.333 setup_slack_ns=0.072334 hold_slack_ns=0.091784
            timed_endpoints=64115 exceptions=14 excepted_endpoints=14000 max_delays_ns=28.333
   SIGNOFF PASS burgas_ddc_eco2: 31 passed; not applicable: rebuilt, faults, record

Every configuration passes every check. The record check is not applicable because ``--record`` wrote the
figures rather than compared them; release 1.2's configuration has its first row in runs/signoff.csv from this
run. Its frozen check found one cell added, none removed, resized or moved, two nets routed again, and the wires
and vias from Via3 up unchanged. Its timing counts two exceptions fewer than release 1.1's, the reset pins'
bound and their dropped hold check, and 20 timed endpoints fewer: the inputs of the ten reset bypass multiplexers
that the old bound ended on, in each functional mode. Its coverage and mutants ran the reset bench beside the
top's, with the same result as the top's bench alone (26 of 30 and 19 of 20 mutants caught).

Reset paths
-----------

``make burgas_ddc-eco2-report`` in this run repeated run eco2-1's figures exactly. Worst slack in ns, release
1.1's top and release 1.2's under release 1.2's constraints, each mode at each corner in a session of its own:

.. list-table::
   :header-rows: 1

   * - Pin
     - Mode
     - Setup, slow / fast
     - Hold before, slow / fast
     - Hold after, slow / fast
   * - ``smp_rst_n``
     - func
     - 1.301 / 3.288
     - 1.946 / 0.822
     - 1.946 / 0.822
   * - ``smp_rst_n``
     - func_bol
     - 1.606 / 3.414
     - 2.109 / 0.887
     - 2.109 / 0.887
   * - ``axi_rst_n``
     - func
     - 8.002 / 8.504 before, 7.322 / 8.221 after
     - -0.127 / -0.059
     - 0.437 / 0.185
   * - ``axi_rst_n``
     - func_bol
     - 8.161 / 8.574 before, 7.518 / 8.305 after
     - 0.036 / 0.008
     - 0.601 / 0.251
   * - ``rd_rst_n``
     - func
     - 3.214 / 4.400
     - 1.342 / 0.535
     - 1.342 / 0.535
   * - ``rd_rst_n``
     - func_bol
     - 3.333 / 4.449
     - 1.377 / 0.549
     - 1.377 / 0.549

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, every mode at slow and fast, under release 1.2's constraints
     - pass: func slow setup +0.193 ns, func fast hold +0.104 ns, func_bol +0.647 / +0.125 ns, shift +5.875 / +0.125 ns
   * - clock skew and insertion delay
     - pass: smp_clk skew 0.540 ns (slow) and 0.286 ns (fast), insertion 3.488 ns (slow)
   * - clock trunks
     - pass: 478 trunk nets, 162,166 um of wire, no piece at single width
   * - idle power and clock gating
     - pass: idle 7.590 mW, 5.3% of sustained capture at 143.151 mW; 20,622 of 21,469 flops gated (96.1%)
   * - utilization at the start
     - pass: 57.99% (partition), 52.14% (top)
   * - scan shift through every chain
     - pass
   * - four-state reset simulation, RTL and netlist
     - pass
   * - reset structure
     - pass: 6,653 flops, 14 tied inactive, none failing
   * - trigger latency
     - pass: 4 cycles in all 16 cases, against 5
   * - trunk ECO's rule check, failing case
     - the narrow pieces widened in place are rejected on all 3 nets
   * - views against their layouts
     - pass: every port group of both levels within 0.044 ns (the top's reset pins within 0.001 ns); every LEF pin
       matches the GDS (162 and 232 pins)

Each check's failing case was run too and rejected its bad input. The reset bench and its failing cases run in
CI (``make poppy-reset poppy-reset-cases``), not in this run.

Against release 1.1 (run release-2): setup +0.072 ns and hold +0.092 ns at sign-off, flat timing, skew,
insertion delay, trunks, IR drop (0.242%) and power (191.25 mW) are unchanged. The views check, which failed at
the top's reset pins in release-2, passes.

Not run: the kit's extra DRC rules at the top, density and fill, and the reports of the clock crossings and of
the partition boundary, which are made on demand.
