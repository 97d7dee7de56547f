Release 2.0: runs release-11 and release-12
===========================================

Release 2.0 keeps release 1.3's RTL and lays out both levels again, one layout of each level for two speed grades:
the long-life grade at 120 MHz (``smp_clk`` 8.333 ns) and the faster grade at 133.3 MHz (7.5 ns). It was built and
signed off at both grades from a clean clone of commit a29b280, with an empty build folder, by::

   make -k -j3 signoff SIGNOFF_ARGS=--record
   make views

This is run release-11. The first command took 53 minutes and ended with exit 2, and ``make views`` then found
every view built, with exit 0. The one target that failed and must not is the apply race report's failing case
(below), which commit 1bab991 mends. Run release-12 then repeated both commands in a clean clone of commit 1bab991
with an empty build folder: ``make signoff`` took 56 minutes and ended with exit 2 (flat timing at 7.5 ns, as
listed), ``make views`` with exit 0, and its verdicts, figures and layouts are those of release-11. Both runs'
layouts are the same, DEF for DEF, as those of runs chan-19 and top-69 (runs/burgas_ddc-56.rst). An earlier start
of commit a29b280 in a clone outside the project's folder was stopped after the partition's sign-off, since
sign-off found no lock folder beside that clone and read its lock check as not applicable.

Verdicts
--------

::

   SIGNOFF PASS ddc_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   figures: synth_cells=20739 cell_area_um2=4.2303e+05 power_mw=38.687 period_ns=8.333 setup_slack_ns=0.80761
            hold_slack_ns=0.085743
   SIGNOFF PASS ddc_channel_133mhz: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   figures: power_mw=42.989 period_ns=7.5 setup_slack_ns=0.69207 hold_slack_ns=0.085743

   SIGNOFF PASS burgas_ddc: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: synth_cells=26438 cell_area_um2=7.9235e+05 power_mw=189.88 period_ns=8.333 setup_slack_ns=0.30468
            hold_slack_ns=0.16601 max_delays_ns=28.333
   SIGNOFF OPEN burgas_ddc_133mhz (not signed off): 28 passed; open: gatesim, slack; not applicable: frozen,
            rebuilt, faults, record
   figures: power_mw=211.16 period_ns=7.5 setup_slack_ns=-0.52833 hold_slack_ns=0.16601 max_delays_ns=27.5

The long-life top passed every check, DRC (main rules), LVS, IR drop (0.242%), the goals (792,350 um2 against
800,000 and 189.88 mW against 191.25) and the levels check, which read the partition's long-life report. Its
worst setup path in sign-off is a configuration register of channel 3 into the apply's refusal check (+0.406 ns),
its worst recovery the sample reset into the crossbar's bank select register 0 (+0.305 ns), and its worst hold a
crossbar write data register into bank 4's data pins (+0.166 ns). The faster top's open items are those that
signoff/pending lists::

   fail recovery/func/slow_1p08V_125C: -0.52833 ns, u_reset_control.u_smp_rst_sync.synced$_DFF_P_/Q to
        u_seg_store.u_xbar.select_if[0]$_DFF_PN0_/RESET_B; 57 of 6635 endpoints miss [open]
   fail recovery/func_bol/slow_1p08V_125C: -0.11723 ns, the same path; 1 of 6635 endpoints misses [open]
   fail setup/func/slow_1p08V_125C: -0.42668 ns, u_config_regs.gen_chan[3].u_banks.gen_bit[2].gen_flop.bit_q
        to u_shadow_config.refuse_static_q; 8 of 14623 endpoints miss [open]
   fail synth/test=r64 and final/test=r64: fail from seed3 [open]

Test r64's failure at 7.5 ns is a race in the locked bench. With the third random start's stimulus, its
saturation step's service wait ends one clock after an accepted trigger edge, and its quiet-state check reads
CH0_STATUS without polling the trigger, so the decision that the bench never read shows as a used segment. The RTL
fails in the same way from the same start (``+verilator+seed+3``, which also draws the bench's own random
choices), and the synthesized netlist matched the RTL at every probed register from 3,023.5 ns on. The bench is
locked, so the case stays in as a listed miss.

The sign-off record's ``max_delays_ns`` is 28.333 and 27.5 ns. The bounds that sign-off read from the SDC are the
crossings' 8.333 and 7.5 ns in every mode, and the shift mode's 20 ns on the reset pins, so the figure is the sum
of the crossing bound and the 20 ns and not the longest bound (design review B6).

Project checks
--------------

Every project check passed at the long-life grade. At the faster grade flat timing failed in ``func``, as listed.
One target failed that must not: the apply race report's failing case ``no_delay`` passed (0.385 ns of margin),
because the reset tree's buffers, now kept through repair, delay the staging flops' clear enough on their own. The
case was strengthened in commit 1bab991, which clocks the shadow copy behind four delay cells on each of its
leaves, and run again on this run's build with ``make reports-apply-race-cases``::

   no_delay: fails as it must: apply race: FAIL, the clear reaches the shadow copy 0.797 ns before its hold ends
   no_parasitics: fails as it must: apply race: launch_hold114861/X drives a net without parasitics
   no_spef: fails as it must: apply race: missing build/apply/race_cases/no_spef/burgas_ddc.spef

The other lines of the run::

   flat: pass func slow setup 0.481 tns 0.000 ends 0 hold 0.442 ends 0 smp_clk 8.333
   flat: pass func fast setup 3.187 tns 0.000 ends 0 hold 0.152 ends 0 smp_clk 8.333
   flat: FAIL func slow setup -0.352 tns -4.076 ends 24 hold 0.442 ends 0 smp_clk 7.500
   flat: pass func_bol slow setup 0.051 tns 0.000 ends 0 hold 0.467 ends 0 smp_clk 7.500
   clock: pass smp_clk slow registers 20779 skew 0.696 insertion 3.734 nominal 2.685 to 3.381
   clock: pass smp_clk fast registers 20779 skew 0.362 insertion 1.670 nominal 1.161 to 1.523
   trunks: pass trunk nets 414 wire 148090.6 um misses 0
   utilization: pass ddc_channel start utilization 58.41% of 688235 um2 core, 20739 instances against 58%
   utilization: pass burgas_ddc start utilization 52.15% of 10281566 um2 core, 26455 instances against 52%
   pass idle 7.130 mW is 5.0% of sustained capture 142.151 mW     (8.333 ns)
   pass idle 7.853 mW is 5.0% of sustained capture 158.055 mW     (7.5 ns)
   pass gating flops 21469 gated 20622 share 96.1%
   apply race: func fast reset-clear hold margin 0.911 ns, func_bol 0.979 ns   (both grades)
   view: pass slow largest difference -0.0465 ns at scan_out[3] setup (scan), limit 0.050 ns
   FIGURE trigger_latency_cycles 4                                             (both grades)

``make reports-bank-lead`` stopped on this run's build: 48 of 44,903 drivers have no parasitics in sign-off's
SPEF, over the report's bound of 0.1%. They are four unused address ports and 44 buffers whose outputs drive
nothing, left by the repairs after the tree stage, so the banks' clock lead was not measured on this layout.

Before and after
----------------

Release 1.3 is run release-7, with its figures at 7.5 ns as recorded for release-10 (runs/release-8.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, 120 MHz
     - Release 2.0, 120 MHz
     - Release 1.3, 133.3 MHz
     - Release 2.0, 133.3 MHz
   * - Top setup / hold in sign-off
     - +0.202 / +0.120 ns
     - +0.305 (recovery), +0.406 (setup) / +0.166 ns
     - -0.631 / +0.120 ns
     - -0.528 (recovery), -0.427 (setup) / +0.166 ns
   * - Partition setup / hold in sign-off
     - +0.790 / +0.060 ns
     - +0.808 (recovery +0.865) / +0.086 ns
     - -0.043 / +0.060 ns
     - +0.692 / +0.086 ns
   * - Flat timing, setup / hold
     - +0.347 / +0.129 ns
     - +0.481 / +0.152 ns
     - -0.486 ns / not recorded
     - -0.352 / +0.152 ns
   * - Top cells and area
     - 44,076, 793,283 um2
     - 44,208, 792,350 um2
     - the same layout
     - the same layout
   * - Partition cells and area
     - 22,761, 419,691 um2
     - 23,284, 423,026 um2
     - the same layout
     - the same layout
   * - Power, top with partitions (sign-off)
     - 189.65 mW
     - 189.88 mW
     - not run
     - 211.16 mW
   * - Standard cells at capture / idle (power check)
     - 142.15 / 7.32 mW (5.1%)
     - 142.15 / 7.13 mW (5.0%)
     - 157.05 / 8.05 mW (5.1%)
     - 158.06 / 7.85 mW (5.0%)
   * - Skew / insertion through the hierarchy
     - 0.611 / 3.395 ns
     - 0.696 / 3.734 ns
     - the same
     - the same
   * - IR drop, partition / top
     - 0.070% / 0.242%
     - 0.080% / 0.242%
     - 0.078% / not run
     - 0.088% / 0.269%

The layout pictures are doc/images/burgas_ddc_release_1_3.png (release 1.3) and doc/images/burgas_ddc.png (this
run), drawn by the top's picture stage. runs/images/ddc_channel_units.png and runs/images/burgas_ddc_units.png
show the placement of each level of this run with the cells coloured by unit, drawn by ``make pictures-units`` on
this run's build. The long-life top's levels check read build/signoff/ddc_channel/report.json and the faster top's
read build/signoff/ddc_channel_133mhz/report.json (design review B2).

What failed or went unchecked
-----------------------------

- The faster grade at the top, as listed in signoff/pending, after the three layouts at 7.5 ns of release 2.0's
  first runs.
- The clock skew through the hierarchy passes by 0.004 ns.
- 44 buffers of the top drive nothing, and the banks' clock lead report could not run on this layout.
- A change to the top's clock tree can stop the route or ECO stage on a TopMetal1 piece of a trunk that crosses
  bank row 1 (runs/burgas_ddc-56.rst).
- Not run: the kit's extra DRC rules at the top, density and fill, as before.
