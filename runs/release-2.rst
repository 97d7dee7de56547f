Release 1.1: run release-2
==========================

Release 1.1 is release 1.0 with the trunk ECO on the top (run eco1-1). It was built and signed off from a clean
clone of commit f20ef68, with an empty build folder, by::

   make -k -j3 signoff SIGNOFF_ARGS=--record

The command rebuilt both levels from RTL to GDS, release 1.0's routed top and the trunk ECO on it, ran the whole
sign-off of the partition, of release 1.0's top and of the ECO's top, the project's own checks with their failing
cases (the ECO's rule check among them), the hand-off views of the ECO's top with their checks, the trigger latency
bench, and the derated timing and idle-power reports. It took 91 minutes, of which the two whole sign-offs of the
top, one after the other, took about 64. ``-k`` let every target run after the one that failed (the views check,
below), so make ended with exit 2. ``make views`` in the same clone afterwards found every view up to date. The
recorded figures were copied from the clone into runs/signoff.csv, and the layout picture was drawn there by ``make
burgas_ddc-picture``. CI (``.ci/run`` with an empty HOME, in another clean clone of ec08d8e, which differs from
f20ef68 only in run records) gave 14 passed and 0 failed in 673 s.

Release 1.1 is commit f20ef68. The commits after it add this run's records, the README's table,
the layout picture and the run table's rows.

The layouts repeat those of release-1 and eco1-1 exactly: the routed DEFs of the partition, of release 1.0's top
and of the ECO's top are the same byte for byte, and so are the flow figures (top ECO stage WNS +0.193 ns, hold
+0.104 ns, before and after the trunk ECO) and the check results.

Sign-off
--------

::

   figures: bench_cycles=6000 synth_cells=20395 ... power_mw=38.713 period_ns=8.333 setup_slack_ns=0.79007 hold_slack_ns=0.059628 ...
   SIGNOFF PASS ddc_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

   figures: bench_capture_words_per_kcycle=500 bench_readout_words_per_kcycle=1000 bench_dropped_words=0 ...
            synth_cells=26421 ... power_mw=191.25 period_ns=8.333 setup_slack_ns=0.072334 hold_slack_ns=0.091784 ...
   SIGNOFF PASS burgas_ddc: 30 passed; not applicable: frozen, rebuilt, faults, record

   PASS  frozen       15 of 15 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        9 of 9 items passed
   figures: bench_capture_words_per_kcycle=500 bench_readout_words_per_kcycle=1000 bench_dropped_words=0 ...
            synth_cells=26421 ... power_mw=191.25 period_ns=8.333 setup_slack_ns=0.072334 hold_slack_ns=0.091784 ...
   SIGNOFF PASS burgas_ddc_eco1: 31 passed; not applicable: rebuilt, faults, record

Both top configurations pass every check. The record check is not applicable because ``--record`` wrote the
figures rather than compared them; the ECO's configuration has its first row in runs/signoff.csv from this run.
The ECO's frozen check found no cell added, removed, resized or moved, three nets rerouted, and the wires and vias
of Metal1 to Metal3 and of the two top metals unchanged. Its DRC ran the kit's main rules, as the top's does.

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, every mode at slow and fast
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
     - pass: partition 4 chains of 926 to 927 flops, top 8 chains of 90 to 3,708 flops, every captured bit known,
       no mismatch
   * - four-state reset simulation, RTL and netlist
     - pass
   * - reset structure
     - pass: 6,653 flops, 14 tied inactive, none failing
   * - trigger latency
     - pass: 4 cycles in all 16 cases, against 5
   * - trunk ECO's rule check, failing case
     - the narrow pieces widened in place are rejected on all 3 nets
   * - views against their layouts
     - FAIL at the top's reset pins (model 4.230 ns optimistic at slow, 1.773 ns at fast); every other port group of
       both levels within 0.044 ns; every LEF pin matches the GDS (162 and 232 pins)

Each check's failing case was run too and rejected its bad input. The views check's failure stands in
signoff/pending, as in release 1.0 (runs/views-1.rst).

Not run: the kit's extra DRC rules at the top, density and fill, and the reports of the clock crossings and of
the partition boundary, which are made on demand.
