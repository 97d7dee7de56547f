Release 2.2: the ECO runs eco3-1 to eco3-3 and release run release-15
=====================================================================

Release 2.1 stopped a readout program whose ``rd_abort`` or discard acted in the cycle of its last read, as
``RD_STATUS`` reports, but sent ``rd_last`` on that read's word: rd_control ended the program as stopped while
seg_store passed the read's last flag to the crossbar whatever the stop. The rules bench's new runs
``stop_last_abort`` and ``stop_last_discard`` sweep the stop across the end of programs of 62, 63 and 64 reads and
fail on release 2.1 (19 and 21 trials, ``rd_last on word N of a program stopped after N of N reads``). The mend
gates the crossbar's ``rd_last`` input with ``program_stop`` (eco/eco3/rtl.patch), and the runs pass on it.

Release 2.2 is an ECO on release 2.1's routed top. The stage ``flow/burgas_ddc/eco3.tcl`` adds the patched logic
to the tag register ``u_seg_store.u_xbar.tag_if[9]`` in the place of filler cells and routes only the touched nets
again; the frozen RTL and scripts still build release 2.1's database, which is the [frozen] start.

ECO runs
--------

- First trials with four gates stopped on the stage's own checks: the command gate drove 0.6 mm of wire at
  1.0 ns of slew, and with a buffer the ``axi_run`` input missed hold by 0.083 ns at the fast corner. A buffer and
  a delay cell cured both.
- eco3-1 (six cells) met every limit but took 4 ps from the faster grade's listed miss. A wire from rd_run_smp's
  hold buffer ran up Metal4 0.8 um beside the root net of the readout path's reset tree for 142 um (7.2 fF of
  coupling): flat setup at 7.5 ns -0.367 ns against -0.363.
- eco3-2 put a gate beside path_hold and rd_run_smp: -0.6 ps on its short input wire.
- eco3-3 takes !path_quiet from the inverter that the readout path already has, whose net runs west: five cells
  (56.2 um2), 17 nets routed again, flow slack +0.4700 ns against +0.4702 ns at the start, hold +0.150 ns as
  before, the change's paths +5.170 / +0.176 ns.
- A first sign-off of eco3-3 failed because the new nets carried their cells' names, which sign-off's netlist
  reader and timer mixed up (parasitics missing, hold -0.059 ns into the tag register). The nets now take a
  ``_net`` suffix (a962b76), and sign-off's parasitics and slack pass.

Release run
-----------

Run release-15 was a clean clone of a962b76 under /work with an empty build folder, running
``make -k -j3 signoff SIGNOFF_ARGS=--record`` (70 minutes, exit 2, from the listed flat timing at 7.5 ns alone) and
then ``make views`` (exit 0)::

   SIGNOFF PASS ddc_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS ddc_channel_133mhz: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS burgas_ddc_eco3: 31 passed; not applicable: rebuilt, faults, record
   figures: synth_cells=26646 cell_area_um2=798214 power_mw=189.86 setup_slack_ns=0.29398 hold_slack_ns=0.10039
            cells_added=5 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=17
   SIGNOFF OPEN burgas_ddc_eco3_133mhz (not signed off): 29 passed; open: gatesim, slack
   figures: power_mw=211.14 period_ns=7.5 setup_slack_ns=-0.53902 hold_slack_ns=0.10039

   fail recovery/func/slow_1p08V_125C: -0.53902 ns ... level_sum[2][29]$_DFFE_PN0P_/RESET_B [open]
   fail recovery/func_bol/slow_1p08V_125C: -0.079334 ns, the same path [open]
   fail synth/test=r64: fails from seed3 [open]

Project checks of the run::

   flat: pass func slow setup 0.470 tns 0.000 ends 0 hold 0.158 ends 0 smp_clk 8.333
   flat: pass func fast setup 3.433 tns 0.000 ends 0 hold 0.072 ends 0 smp_clk 8.333
   flat: FAIL func slow setup -0.363 tns -2.101 ends 10 hold 0.158 ends 0 smp_clk 7.500
   flat: pass func_bol slow setup 0.090 tns 0.000 ends 0 hold 0.290 ends 0 smp_clk 7.500
   clock: pass smp_clk slow registers 20800 skew 0.407 insertion 2.883 nominal 2.206 to 2.613
   trunks: pass trunk nets 426 wire 147097.6 um misses 0
   utilization: pass burgas_ddc start utilization 52.18% of 10281566 um2 core, 26601 instances against 52%
   power: pass idle 7.470 mW is 5.3% of sustained capture 142.152 mW
   apply race: func fast reset-clear hold margin 0.754 ns (func_bol 0.810 ns)
   crossing: PASS 10750 receivers, 8558 cases checked, 258 paths held, 0 open, 0 unparsed items
   view: pass slow largest difference -0.0465 ns at scan_out[3] setup (scan), limit 0.050 ns

Every failing case failed as it must. The stop runs' failing case (``make bench-rules-cases``) runs them on
release 2.1's frozen RTL.

Before and after
----------------

Release 2.1 is run release-14.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Setup / recovery / hold in sign-off, 120 MHz
     - +0.915 / +0.294 / +0.100 ns
     - +0.915 / +0.294 / +0.100 ns
   * - Recovery at 133.3 MHz, func / func_bol
     - -0.53876 / -0.07909 ns
     - -0.53902 / -0.07933 ns
   * - Flat setup at 7.5 ns, func
     - -0.363 ns (tns -2.099)
     - -0.363 ns (tns -2.101)
   * - Flat setup / hold at 120 MHz
     - +0.470 / +0.071 ns
     - +0.470 / +0.072 ns
   * - Top cell area
     - 798,158 um2
     - 798,214 um2
   * - Power at 120 MHz
     - 189.86 mW
     - 189.86 mW
   * - Clock skew / insertion, slow corner
     - 0.407 / 2.883 ns
     - 0.407 / 2.883 ns
   * - Apply race, func / func_bol
     - +0.747 / +0.803 ns
     - +0.754 / +0.810 ns
   * - Synthesized cells (sign-off's count)
     - 26,584
     - 26,646 (the patched RTL)

Weaknesses and what was not run
-------------------------------

- The faster grade's recovery reads 0.26 ps worse than release 2.1's (-0.53902 against -0.53876 ns, func_bol
  -0.07933 against -0.07909), equal at the precision of the listed figures; the flat check's total negative slack
  at 7.5 ns rose by 2 ps. The new wires' neighbours change the extraction of nets near them.
- Release 2.1's weaknesses stand (runs/release-13.rst): hold +0.100 ns, the Metal4 joiners, the same-edge reset
  holds, the crossing check's output ports, 19 buffers that drive nothing, and the kit's extra DRC rules, density
  and fill not run at the top. The area goal now leaves 1,786 um2.
