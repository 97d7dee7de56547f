Release 2.1: runs release-13 and release-14
===========================================

Release 2.1 mends four faults of release 2.0's RTL (the trigger's rearm, a trigger mode change, the directory's
close order and reset clears into running logic), adds the rules bench and the reset crossing check, and gives the
top's core grid its Metal5 level, in one new layout of the top (run top-74, runs/burgas_ddc-70.rst). The partition
is release 2.0's: its RTL, flow and figures are unchanged. Both runs were clean clones with an empty build folder,
under /work beside the project, each running::

   make -k -j3 signoff SIGNOFF_ARGS=--record
   make views

Run release-13 (commit 6277979) took 43.6 minutes for the first command, exit 2, and ``make views`` exit 0. Its
layouts are those of runs chan-19 and top-74. The top at 120 MHz failed one check, the mutant bar: 25 of the 30
mutants drawn were caught, against 26. Among the survivors was one that inverts ``smp_in_reset`` in the write
release and so answers a DIR_INDEX write at once; the rules bench now checks that response's time (commit
38a1684). The faster top failed on a pending row that no longer failed (setup at 7.5 ns is met), besides its listed
misses. Flat timing at 7.5 ns failed as listed. Commit 58b8bbf updates signoff/pending, and run release-14 repeated
both commands on it.

Run release-14 (commit 58b8bbf) took 42.6 minutes for the first command and ended with exit 2, from the one
target that is listed (flat timing at 7.5 ns), and ``make views`` ended with exit 0. Its layouts equal release-13's
DEF for DEF (top and partition), and the partition's DEF and GDS equal those that commit 1bab991 builds, byte for
byte.

Verdicts
--------

::

   SIGNOFF PASS ddc_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   figures: synth_cells=20739 cell_area_um2=4.2303e+05 power_mw=38.687 period_ns=8.333 setup_slack_ns=0.80761
            hold_slack_ns=0.085743
   SIGNOFF PASS ddc_channel_133mhz: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   figures: power_mw=42.989 period_ns=7.5 setup_slack_ns=0.69207 hold_slack_ns=0.085743

   SIGNOFF PASS burgas_ddc: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: synth_cells=26584 cell_area_um2=7.9816e+05 power_mw=189.86 period_ns=8.333 setup_slack_ns=0.29424
            hold_slack_ns=0.10038
   SIGNOFF OPEN burgas_ddc_133mhz (not signed off): 28 passed; open: gatesim, slack; not applicable: frozen,
            rebuilt, faults, record
   figures: power_mw=211.14 period_ns=7.5 setup_slack_ns=-0.53876 hold_slack_ns=0.10038

The long-life top passed every check: DRC (main rules, 0 markers), LVS, IR drop (VSS 0.242%, 2.91 mV at u_chan0;
VDD 0.228%), the goals (798,158 um2 against 800,000 and 189.86 mW against 191.25), the mutants (26 of 30, control
19 of 20) and the levels check. Its worst recovery is the sample reset into the readout loop generator's
registers (+0.294 ns), its worst setup a capture write register into the crossbar's bank address (+0.915 ns), and
its worst hold the input port ``adc1_data[10]`` into its register (+0.100 ns). The faster top's open items are
those that signoff/pending lists::

   fail recovery/func/slow_1p08V_125C: -0.53876 ns, u_reset_control.u_smp_rst_sync.synced$_DFF_P_/Q to
        u_seg_store.u_generator.level_sum[2][29]$_DFFE_PN0P_/RESET_B; 18 of 6656 endpoints miss [open]
   fail recovery/func_bol/slow_1p08V_125C: -0.079091 ns, the same path; 2 of 6656 endpoints miss [open]
   fail synth/test=r64 and final/test=r64: fail from seed3 [open]

Setup at 7.5 ns passes (+0.082 ns), where release 2.0 missed it by 0.427 ns.

Project checks
--------------

Lines of run release-14::


   flat: pass func slow setup 0.470 tns 0.000 ends 0 hold 0.158 ends 0 smp_clk 8.333
   flat: pass func fast setup 3.432 tns 0.000 ends 0 hold 0.071 ends 0 smp_clk 8.333
   flat: FAIL func slow setup -0.363 tns -2.099 ends 10 hold 0.158 ends 0 smp_clk 7.500
   flat: pass func_bol slow setup 0.090 tns 0.000 ends 0 hold 0.290 ends 0 smp_clk 7.500
   clock: pass smp_clk slow registers 20800 skew 0.407 insertion 2.883 nominal 2.206 to 2.613
   clock: pass smp_clk fast registers 20800 skew 0.263 insertion 1.374 nominal 0.990 to 1.254
   trunks: pass trunk nets 426 wire 147097.6 um misses 0
   utilization: pass ddc_channel start utilization 58.41% of 688235 um2 core, 20739 instances against 58%
   utilization: pass burgas_ddc start utilization 52.18% of 10281566 um2 core, 26601 instances against 52%
   power: pass idle 7.470 mW is 5.3% of sustained capture 142.152 mW     (8.333 ns)
   power: pass idle 8.235 mW is 5.2% of sustained capture 158.056 mW     (7.5 ns)
   power: pass gating flops 21490 gated 20622 share 96.0%
   apply race: func fast reset-clear hold margin 0.747 ns, func_bol 0.803 ns   (both grades)
   no_delay: fails as it must: apply race: FAIL, the clear reaches the shadow copy 0.932 ns before its hold ends
   crossing: PASS 10750 receivers, 8558 cases checked, 258 paths held, 0 open, 0 unparsed items
   fetch_not_held: fails as it must (and channel_words_at_disable, window_release_in_sample_reset)
   view: pass slow largest difference -0.0465 ns at scan_out[3] setup (scan), limit 0.050 ns
   FIGURE trigger_latency_cycles 4                                             (both grades)

Every project check passed at the long-life grade; at the faster grade flat timing failed in ``func``, as listed.

Before and after
----------------

Release 2.0 is run release-12.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, 120 MHz
     - Release 2.1, 120 MHz
     - Release 2.0, 133.3 MHz
     - Release 2.1, 133.3 MHz
   * - Top setup in sign-off
     - +0.406 ns
     - +0.915 ns
     - -0.427 ns
     - +0.082 ns
   * - Top recovery in sign-off, func / func_bol
     - +0.305 ns
     - +0.294 ns
     - -0.528 / -0.117 ns
     - -0.539 / -0.079 ns
   * - Top hold in sign-off
     - +0.166 ns
     - +0.100 ns
     - +0.166 ns
     - +0.100 ns
   * - Flat setup / hold, func
     - +0.481 / +0.152 ns
     - +0.470 / +0.071 ns
     - -0.352 ns
     - -0.363 ns
   * - Clock skew / insertion, slow corner
     - 0.696 / 3.734 ns
     - 0.407 / 2.883 ns
     - the same
     - the same
   * - Worst register clock slew, typical corner
     - 91 ps
     - 86 ps
     - the same
     - the same
   * - Top cell area, placed cells
     - 792,350 um2, 44,208
     - 798,158 um2, 44,067
     - the same
     - the same
   * - Power
     - 189.88 mW
     - 189.86 mW
     - 211.16 mW
     - 211.14 mW
   * - Static IR drop at the top
     - 0.242%
     - 0.242%
     - 0.269%
     - 0.269%
   * - Idle against sustained standard-cell power
     - 5.0%
     - 5.3%
     - 5.0%
     - 5.2%
   * - Reset-clear race at an apply, func / func_bol
     - +0.911 / +0.979 ns
     - +0.747 / +0.803 ns
     - the same
     - the same
   * - Reset crossing check
     - 245 open paths
     - 0 open
     - the same
     - the same
   * - Synthesized cells of the top, starting utilization
     - 26,455, 52.15%
     - 26,601 (26,584 in sign-off), 52.18%
     - the same
     - the same
   * - Mutants caught, all / control
     - 26 / 19
     - 26 / 19
     - 26 / 19
     - 26 / 19

Weaknesses and what was not run
-------------------------------

- The faster grade's recovery is 0.011 ns worse than release 2.0's, and its flat setup 0.011 ns worse; both are
  listed, and the trial that moved the readout path's reset gate made it worse (runs/burgas_ddc-70.rst).
- Hold in sign-off fell from +0.166 to +0.100 ns, now set by ``adc1_data[10]`` into its input register.
- The top's cell area leaves 1,842 um2 of the 800,000 um2 goal.
- The Metal5 level joins the rails through Metal4 joiners, beside the levels that the requirements name. The top's
  own cells see up to 2.55 mV of the top grid's drop, against 0.42 mV before (run grid-4); the level's figure is set
  at the partitions' pins and is unchanged.
- The holds against the sample and AXI resets are taken from each synchronizer's second flop at the edge at which
  the clear starts. The receiving flops' setup on that path is timed; that the clear, through the reset tree and a
  flop's clear-to-output arc, reaches no receiver before its hold window at that same edge ends is not timed. The
  readout path's and a channel's holds come an edge before their clears and need no such margin.
- The reset crossing check covers the top's flops, clock gates, partitions and memories, not the block's output
  ports; its declared facts (synchronizers' first stages, the partitions' scan_in, the memories' content, the
  FIFO's write clear) stand in the Makefile with their reasons.
- 19 buffers drive nothing (release 2.0: 44), so the banks' clock lead was not measured.
- Not run: the kit's extra DRC rules at the top, density and fill.
