Release 2.0: runs release-8 to release-10
========================================

The candidate for release 2.0 keeps release 1.3's RTL and lays out both levels again for two speed grades from one
layout: the long-life grade at 120 MHz (``smp_clk`` 8.333 ns) and the faster grade at 133.3 MHz (7.5 ns). It was
built and signed off at both grades from a clean clone of commit 15b7fc2, with an empty build folder, by::

   make -k -j3 signoff SIGNOFF_ARGS=--record
   make views

This is run release-10. The first command rebuilt both levels from RTL to GDS, ran the sign-off of the partition at
both grades and then of the top at both grades, the project's own checks at each grade with their failing cases,
the trunk case, the apply race report and its failing cases at both grades, the hand-off views with their checks
at both grades, the trigger latency bench at both grades, and the derated timing and idle-power reports. The
partition passed sign-off at both grades and the top failed at both, so release 2.0 is not released and release
1.3 stays the signed-off release. The run took 81 minutes and ended with exit 2; ``make views`` then built every
view with exit 0.

Verdicts
--------

::

   SIGNOFF PASS ddc_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   figures: synth_cells=20739 die_area_um2=7.2746e+05 cell_area_um2=4.2235e+05 power_mw=38.698 period_ns=8.333
            setup_slack_ns=0.59378 hold_slack_ns=0.063337
   SIGNOFF PASS ddc_channel_133mhz: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   figures: power_mw=43 period_ns=7.5 setup_slack_ns=0.59378 hold_slack_ns=0.063337

   SIGNOFF FAIL burgas_ddc (not signed off): 29 passed; failed: clocks
   figures: synth_cells=26438 placed_cells=43226 cell_area_um2=7.7911e+05 power_mw=190.11 ir_drop_pct=0.242
            setup_slack_ns=0.018683 hold_slack_ns=0.12216 all_levels_cells=105654
   SIGNOFF FAIL burgas_ddc_133mhz (not signed off): 27 passed; failed: gatesim, slack, clocks
   figures: cell_area_um2=7.7911e+05 power_mw=211.42 ir_drop_pct=0.269 setup_slack_ns=-0.81432 hold_slack_ns=0.12216
            max_delays_ns=27.5

Both tops passed DRC (main rules), LVS, IR drop, the goals (cell area 779,109 um2 against 800,000 and, at the
long-life grade, power 190.11 mW against 191.25) and the levels check, each naming its own grade's partition
report. The longest set_max_delay that sign-off records is 27.5 ns at the faster grade and 28.333 ns at the
long-life one, which is not one of the smp_clk and rd_clk bounds (those are 7.5 and 8.333 ns in the SDC); its
source was not traced. The top's sign-off at both grades failed its clock check on four register clock pins::

   FAIL  clocks       30 of 33 items passed
           fail slew/func/typ_1p20V_25C: 189.1 ps (at most 150), u_seg_store.u_xbar.column[1][29]$_DFF_PP0_/CLK;
                4 of 6649 pins over

The leaf buffer of these four crossbar column registers drives registers on both sides of a bank row, 216 um from
some of them. The tree stage's move of far leaf buffers puts a leaf at the middle of its registers, which here is
under the bank, so the legal site stays on one side; the ECO stage upsizes a leaf only above 0.17 ns of slew at the
slow corner. A leaf that straddles a memory must be split instead. At the faster grade the top's sign-off also
failed::

   FAIL  slack        65 of 69 items passed
           fail recovery/func/slow_1p08V_125C: -0.81432 ns, u_reset_control.u_smp_rst_sync.synced$_DFF_P_/Q to
                u_shadow_config.cfg_fcw[10]$_DFF_PP0_/RESET_B; 94 of 6635 endpoints miss
           fail recovery/func_bol/slow_1p08V_125C: -0.32226 ns, the same path
           fail setup/func/slow_1p08V_125C: -0.66259 ns, u_config_regs.u_slot_cfg.gen_bit[21].gen_flop.bit_q$_DFFE_PP0P_/Q
                to u_shadow_config.refuse_static_q$_DFF_PP0_/D; 19 of 14623 endpoints miss [open]
           fail setup/func_bol/slow_1p08V_125C: -0.12966 ns, the same path [open]
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=r64: fails from seed3: BENCH FAIL at 206030.8 ns: CH0_STATUS 00010000, expected used 0
           fail final/test=r64: fails from seed3, the same

Sign-off's timing of the long-life top (its reports, before the run's end) gives setup +0.170 ns on
``u_config_regs.u_slot_cfg.gen_bit[21]`` into ``u_shadow_config.refuse_static_q`` (release 1.3: +0.202 ns), recovery
+0.019 ns on the sample reset into ``u_shadow_config.cfg_fcw[10]``, and hold +0.122 ns at bank 5's data pins (release
1.3: +0.120 ns). The recovery path runs from the reset synchronizer through the reset tree and the buffers that
repair strung along its wires, some 40 cells, to shadow registers along the partitions' south edges. The setup path
is a staging register of ``axi_clk`` into the apply's refusal check on ``smp_clk``, across the die. Both could be
better with a rebuilt reset distribution and with the refusal check placed by the staging registers, neither of
which was tried. The partition's reset recovery is +0.594 ns from ``rst_n`` into the combs (release 1.3: +0.982
ns), since its reset budget is now all of the cycle but 3.3 ns (5.033 ns at 8.333 ns, where release 1.3 gave 5.0 ns)
and its reset buffering differs on this placement.

The faster top's recovery miss was listed in signoff/pending after run top-51, taken out after run top-53 met it,
and is listed again after this run, with the clock slew and test r64's gate-level failure at 7.5 ns, so that a
rebuild of the current tree reads OPEN at both levels' faster grade and the long-life top's single miss is open too.

Project checks
--------------

Every project check passed at the long-life grade, and every failing case was rejected as it must be. At the
faster grade, flat timing failed as signoff/pending lists it::

   flat: pass func slow setup 0.221 tns 0.000 ends 0 hold 0.321 ends 0 smp_clk 8.333
   flat: pass func fast setup 3.232 tns 0.000 ends 0 hold 0.097 ends 0 smp_clk 8.333
   flat: FAIL func slow setup -0.612 tns -11.988 ends 71 hold 0.321 ends 0 smp_clk 7.500
   flat: FAIL func_bol slow setup -0.129 tns -0.129 ends 1 hold 0.418 ends 0 smp_clk 7.500
   clock: pass smp_clk slow registers 20779 skew 0.648 insertion 3.566 nominal 2.585 to 3.233
   clock: pass smp_clk fast registers 20779 skew 0.326 insertion 1.579 nominal 1.113 to 1.439
   trunks: pass trunk nets 437 wire 142659.1 um misses 0
   utilization: pass ddc_channel start utilization 58.41% of 688235 um2 core, 20739 instances against 58%
   utilization: pass burgas_ddc start utilization 52.15% of 10281566 um2 core, 26455 instances against 52%
   pass idle 7.476 mW is 5.3% of sustained capture 142.155 mW     (8.333 ns)
   pass idle 8.240 mW is 5.2% of sustained capture 158.059 mW     (7.5 ns)
   apply race: func fast reset-clear hold margin 0.546 ns, func_bol 0.611 ns
   FIGURE trigger_latency_cycles 4                                (both grades)

The banks' clock lead, from ``make reports-bank-lead`` on this run's build at 7.5 ns::

   bank  clock late  flops early    lead  credit  read setup  inputs setup  inputs hold  hold cells
      2      2.4882       2.6641   0.176   0.311       0.242         3.925        0.203           5
      5      2.4728       2.7715   0.299   0.311       0.359         4.644        0.122          53
     10      2.2661       2.7072   0.441   0.283       0.473         4.325        0.283           3
   summary at 7.500 ns: lead 0.176 to 0.441 ns (least at bank 2), read setup 0.242 ns (bank 2), credit 0.311 ns
   there, inputs setup 3.724 ns (bank 11), inputs hold 0.122 ns (bank 5), 134 hold cells at the banks' inputs

Release 1.3 at 7.5 ns had its banks 0.047 to 0.230 ns behind their read flops, the worst read at -0.172 ns, and 873
hold cells at the banks' inputs (run grade-table-1 and the same report on release-7's build).

Before and after
----------------

Release 1.3 is run release-7. Its figures at 7.5 ns come from sign-off of its layout at the faster grade (slack,
clocks, power and IR drop, with the partition's own report), from the timing table of run grade-table-1 and from
the project's checks at 7.5 ns on its build; its top's sign-off power at 7.5 ns was not run with its partitions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, 120 MHz
     - Candidate, 120 MHz
     - Release 1.3, 133.3 MHz
     - Candidate, 133.3 MHz
   * - Top setup / hold in sign-off
     - +0.202 / +0.120 ns
     - +0.019 (recovery), +0.170 (setup) / +0.122 ns
     - -0.631 / +0.120 ns
     - -0.814 (recovery), -0.663 (setup) / +0.122 ns
   * - Partition setup / hold in sign-off
     - +0.790 / +0.060 ns
     - +0.594 (recovery), +0.848 (setup) / +0.063 ns
     - -0.043 / +0.060 ns
     - +0.594 (recovery), +0.691 (setup) / +0.063 ns
   * - Flat timing, setup / hold
     - +0.347 / +0.129 ns
     - +0.221 / +0.097 ns
     - -0.486 ns / not recorded
     - -0.612 / +0.097 ns
   * - Partition cells and area
     - 22,761, 419,691 um2
     - 23,113, 422,345 um2
     - the same layout
     - the same layout
   * - Partition power (sign-off)
     - 38.71 mW
     - 38.70 mW
     - 43.02 mW
     - 43.00 mW
   * - Standard cells at capture / idle (power check)
     - 142.15 / 7.32 mW (5.1%)
     - 142.16 / 7.48 mW (5.3%)
     - 157.05 / 8.05 mW (5.1%)
     - 158.06 / 8.24 mW (5.2%)
   * - Skew / insertion through the hierarchy
     - 0.611 / 3.395 ns
     - 0.648 / 3.566 ns
     - the same
     - the same
   * - Partition IR drop
     - 0.070%
     - 0.081%
     - 0.078%
     - 0.090%

The layout pictures are doc/images/burgas_ddc_release_1_3.png (release 1.3) and doc/images/burgas_ddc.png (this
run), drawn by the top's picture stage. runs/images/ddc_channel_units.png and runs/images/burgas_ddc_units.png
show the placement of each level of this run with the cells coloured by unit, drawn by ``make pictures-units`` on
this run's build.
The long-life top's levels check read build/signoff/ddc_channel/report.json and the faster top's read
build/signoff/ddc_channel_133mhz/report.json, each its own grade's partition report (design review B2).

The faster grade's top failed setup in ``func`` and ``func_bol``, which signoff/pending lists, and recovery of the
sample reset into the shadow registers, which it does not: run top-53 had met that recovery at 7.5 ns, and its row
was taken out before this run. With the partition's outline fixed at release 1.3's, the top placed differently and
the recovery missed again. The row is listed again after the release, so that a rebuild of this commit reads FAIL
and later ones OPEN.

Release runs that stopped
-------------------------

.. list-table::
   :header-rows: 1

   * - Run, commit
     - Found
     - Fix
   * - release-8, 9d0b115
     - A trial sign-off of the same layout beside it (run top-52) read 256 ps of clock slew at the typical corner
       on three crossbar read flops, behind a leaf buffer that the tree builder had left 204 um away, across the
       channel under a bank row.
     - The tree stage moves every leaf buffer that stands over 40 um from the middle of its registers there
       before repair (commit ca806fd). Stopped.
   * - release-9, 3330c27
     - The partition's sign-off failed its die area goal (732,750 um2 against 727,500): the floorplan sized the
       core from the synthesized area at 58%, and synthesis at 7.5 ns added 2,900 um2. The clock check's trunk
       rule failed on a 1 um jog of a leaf trunk on Metal3, 3.6 um from its pin, which the route stage's own
       trunk check did not count. The failing scan case that empties chain 3 looked for a buffer at
       ``scan_out[3]``, where repair now leaves an inverter.
     - The partition's outline is release 1.3's core of 1022.88 x 672.84 um; trunks taken below Metal4 away from
       their pins are routed again and counted by the route and ECO stages' checks; the case takes a buffer or an
       inverter (commit 15b7fc2). Stopped.
