Release 1.0: run release-1
==========================

Release 1.0 was built and signed off from a clean clone of commit 569ebeb, with an empty build folder, by::

   make -k -j3 signoff SIGNOFF_ARGS=--record

The command rebuilt both levels from RTL to GDS, ran the whole sign-off of each level, the project's own
checks with their failing cases, the hand-off views with their checks, the trigger latency bench, and the derated
timing and idle-power reports. It took 71 minutes. ``-k`` let every target run after the two that failed (the
trunk check and the views check, below), so make ended with exit 2. The recorded figures were copied from the
clone into runs/signoff.csv. The layout picture was drawn afterwards in the same clone by ``make
burgas_ddc-picture``. CI (``.ci/run`` with an empty HOME, in another clean clone of 569ebeb) gave 13 passed and
0 failed in 861 s.

Release 1.0 is commit 569ebeb. The commits after it add this run's records, the README's
table and picture, documents, and a clean-up of the partition's bench that changes no stimulus or check.

The layouts repeat those of runs chan-4 and top-27 exactly: the same flow figures (top ECO stage WNS +0.193 ns,
hold +0.104 ns) and the same check results.

Sign-off
--------

::

   figures: bench_cycles=6000 synth_cells=20395 ... power_mw=38.713 period_ns=8.333 setup_slack_ns=0.79007 hold_slack_ns=0.059628 ...
   SIGNOFF PASS ddc_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

   figures: bench_capture_words_per_kcycle=500 bench_readout_words_per_kcycle=1000 bench_dropped_words=0 ...
            synth_cells=26421 ... power_mw=191.25 period_ns=8.333 setup_slack_ns=0.072334 hold_slack_ns=0.091784 ...
   SIGNOFF PASS burgas_ddc: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check is not applicable because ``--record`` wrote the figures rather than compared them. The
partition's DRC ran the kit's main and extra rules (862 rules), the top's the main rules (590), since the sign-off
command leaves the extra rules out above 10,000 cells. Density was checked at neither level.

The mutant checks passed at both levels, with these survivors::

   ddc_channel, all (26 of 30):  u_halfband.odd_line[11] inverted; g_slot[1].u_sine_table.quadrant_product and
                                 base_mirror_product never reset; a stuck bit of the packer's negative clamp compare
   burgas_ddc, all (26 of 30):   u_chan1.u_packer.word_count bit 1 inverted; a capture gate's test enable stuck at 0;
                                 u_timestamp.high bit 13 stuck at 0; u_adc_input.adc0_data never reset
   burgas_ddc, control (19 of 20): 'release_chan != 0' stuck at 0 in u_seg_store.u_dir.release_busy

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, every mode at slow and fast
     - pass: func slow setup +0.193 ns, func fast hold +0.104 ns, func_bol +0.647 / +0.125 ns, shift +5.875 / +0.125 ns
   * - clock skew and insertion delay
     - pass: smp_clk skew 0.537 ns (slow) and 0.285 ns (fast), insertion 3.488 ns (slow)
   * - clock trunks
     - FAIL: 478 trunk nets, 162,168 um of wire, 6 pieces at single width at three partitions' clock entries
   * - idle power and clock gating
     - pass: idle 7.590 mW, 5.3% of sustained capture at 143.151 mW; 20,622 of 21,469 flops gated (96.1%)
   * - utilization at the start
     - pass: 57.99% (partition), 52.14% (top)
   * - scan shift through every chain
     - pass: partition 4 chains of 926 to 927 flops, top 8 chains of 90 to 3,708 flops, no unknown bit, no mismatch
   * - four-state reset simulation, RTL and netlist
     - pass
   * - reset structure
     - pass: 6,653 flops, 14 tied inactive, none failing
   * - trigger latency
     - pass: 4 cycles in all 16 cases, against 5
   * - views against their layouts
     - FAIL at the top's reset pins (model 4.230 ns optimistic at slow, 1.773 ns at fast); every other port group of
       both levels within 0.044 ns; every LEF pin matches the GDS (162 and 232 pins)

Each check's failing case was run too and rejected its bad input.

The two failures stand in signoff/pending. The trunk pieces are the router's narrowing of three short nets near
the partitions' clock pins (runs/burgas_ddc-22.rst). The views check fails because the timing model format cannot
hold the ``set_max_delay -ignore_clock_latency`` bound on the reset pins (runs/views-1.rst), and the integration
notes give the bound that chip-level timing must apply.

Not run: the kit's extra DRC rules at the top, density and fill, and the reports of the clock crossings and of
the partition boundary, which are made on demand (runs/burgas_ddc-22.rst has them for the same layout).
