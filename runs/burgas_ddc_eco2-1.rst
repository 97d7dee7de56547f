burgas_ddc_eco2 run eco2-1: each reset pin's release timed on its own clock
=============================================================================

Up to release 1.1, the constraints bounded the wire from each reset pin to its synchronizers by
``set_max_delay 5.0 -ignore_clock_latency`` and dropped its hold check, which the top's timing model could not
hold. Release 1.2 times each pin's release as an input on its own clock, with the budget of its edge, and mends
what then misses on release 1.1's routed top. The new constraints are a patch on a copy of the frozen ones
(``eco/eco2/constraints.patch``). This run is ``make burgas_ddc-eco2 burgas_ddc-eco2-report`` at commit ae002c0
on the build of release 1.1 (run release-2's databases), judged with ``make views-check checks-flat-timing
checks-clock`` and a whole ``signoff run signoff/burgas_ddc_eco2.toml`` without the reset bench, which followed
at commit 95d251c and was judged by sign-off's coverage and mutants.

Timing as it stands
-------------------

The stage first timed the 1.1 database under the new constraints. The reports of the reset paths load one mode
at one corner in each session, on the stage's extracted wires (``make burgas_ddc-eco2-report``). Each pin reaches
one timed endpoint in the functional modes, the D pin of the first flop of its domain's synchronizer, since
``test_mode`` at 0 shuts the synchronizers' bypass. Only ``axi_rst_n`` misses, on hold, at both corners:

::

    Startpoint: axi_rst_n (input port clocked by axi_clk)
    Endpoint: u_reset_control.u_axi_rst_sync.meta$_DFF_P_
                                2.605    2.605   clock network delay (propagated)
                                0.000    2.605 v input external delay
         2    0.010    0.031    0.103    2.720 v input33/X (sg13g2_buf_8)
                                3.024    3.024   clock network delay (propagated)
                               -0.226    2.848   library hold time
                                        -0.127   slack (VIOLATED)

The pin is on the south edge at x = 2,265 um, its input buffer 18 um inside, and the synchronizer's first flop
27 um west and 34 um north of the pin, so the release reaches the flop through the buffer alone, in 0.115 ns. The
flop is not clocked late: its clock arrives at 2.809 ns at the slow corner against a mean of 2.823 ns over the
registers, midway between early and late. The miss comes from the 0 ns minimum counted from the mean arrival.
The launch counts from the reference register's early arrival (2.605 ns with the 0.95 derate), the capture from
the flop's late arrival (3.024 ns with the 1.05 and aging derates), and their 0.42 ns of spread, with the flop's
hold time, is more than the path holds. The two other pins reach their flops through long buffered wires
(``smp_rst_n`` 2.2 ns from the west edge, ``rd_rst_n`` 0.85 ns from the east edge), which cover the spread.

Fix
---

The stage (``flow/burgas_ddc/eco2.tcl``) finds each pin's endpoint by query and changes only a path that misses
hold with less than 0.1 ns of margin. It puts a delay cell between the net and the flop's D pin, so that the
synchronizer's bypass keeps its timing, and keeps the smallest cell that gives the margin at both corners. The
new net has no extracted wire, so each cell is judged by the hold that it adds with every wire estimated:

::

    eco2: axi_rst_n needs 0.239 ns of hold at slow, sg13g2_dlygate4sd2_1 at u_reset_control.u_axi_rst_sync.meta$_DFF_P_/D adds 0.273
    eco2: axi_rst_n needs 0.163 ns of hold at fast, sg13g2_dlygate4sd2_1 at u_reset_control.u_axi_rst_sync.meta$_DFF_P_/D adds 0.118
    eco2: axi_rst_n needs 0.239 ns of hold at slow, sg13g2_dlygate4sd3_1 at u_reset_control.u_axi_rst_sync.meta$_DFF_P_/D adds 0.547
    eco2: axi_rst_n needs 0.163 ns of hold at fast, sg13g2_dlygate4sd3_1 at u_reset_control.u_axi_rst_sync.meta$_DFF_P_/D adds 0.237
    eco2: reset_hold54252 (sg13g2_dlygate4sd3_1) at 2240.640 49.140, fillers removed: FILLER_10_4646 FILLER_10_4654, added:

The cell (``sg13g2_dlygate4sd3_1``, 8 sites) takes the place of the nearest run of filler cells that it fills
exactly, 15 um from the flop's D pin, so no other cell moved and no filler was added. No flop moved, and the
clock tree is untouched. Only the two nets of the cell were routed again, by an incremental global route and a
detailed route that keeps every other wire, on Metal2 and Metal3. The router's checker then found 0 violations on
the whole die, and check_antennas none.

Reset paths before and after
----------------------------

Worst slack in ns from ``make burgas_ddc-eco2-report``, release 1.1's database (stage ``eco1``) and release
1.2's (stage ``eco2``) under the new constraints. In ``shift`` the pins are bounded by the shift constraints'
20 ns from the pin to every flop's reset, with hold unchecked, as before.

.. list-table::
   :header-rows: 1

   * - Pin
     - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``smp_rst_n``
     - func, slow / fast
     - 1.301 / 3.288
     - 1.301 / 3.288
     - 1.946 / 0.822
     - 1.946 / 0.822
   * - ``smp_rst_n``
     - func_bol, slow / fast
     - 1.606 / 3.414
     - 1.606 / 3.414
     - 2.109 / 0.887
     - 2.109 / 0.887
   * - ``axi_rst_n``
     - func, slow / fast
     - 8.002 / 8.504
     - 7.322 / 8.221
     - **-0.127 / -0.059**
     - 0.437 / 0.185
   * - ``axi_rst_n``
     - func_bol, slow / fast
     - 8.161 / 8.574
     - 7.518 / 8.305
     - 0.036 / 0.008
     - 0.601 / 0.251
   * - ``rd_rst_n``
     - func, slow / fast
     - 3.214 / 4.400
     - 3.214 / 4.400
     - 1.342 / 0.535
     - 1.342 / 0.535
   * - ``rd_rst_n``
     - func_bol, slow / fast
     - 3.333 / 4.449
     - 3.333 / 4.449
     - 1.377 / 0.549
     - 1.377 / 0.549
   * - every pin (bound)
     - shift, slow / fast
     - 10.669 / 16.007
     - 10.669 / 16.007
     - unchecked
     - unchecked

Sign-off
--------

The reset pins' budgets as sign-off read them. ``smp_rst_n`` and ``axi_rst_n`` take theirs from the entries
that the change's configuration adds, and ``rd_rst_n`` from the locked ``rd_*`` entry. Each entry binds: with
the configuration's own budgets raised to 3.4 and 7.6 ns, and in a second case the locked ``rd_*`` entry raised
to 4.6 ns in a copy of the limits, sign-off's constraint check fails on exactly those pins
(``build/burgas_ddc/eco2_cases``):

::

    fail input_delay/func: axi_rst_n: [0, 7.5] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 7.6); smp_rst_n: [0, 3.3] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 3.4)
    fail input_delay/func: rd_ready, rd_rst_n: [0, 4.5] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 4.6)

An entry ``rd_rst_n`` added after the locked ones with 4.6 ns failed nothing in the first case, since the locked
``rd_*`` entry binds that key first. The SDC as sign-off read it gives each pin its delays against the mean
arrival (``timing/func/slow_1p08V_125C/audit.tsv``)::

    sdc	set_input_delay	7.500000	-clock	clocks:axi_clk	-max	-add_delay	-reference_pin	pins:u_axi_slave.s_axi_rdata[13]$_DFFE_PP0P_/CLK	ports:axi_rst_n
    sdc	set_input_delay	4.500000	-clock	clocks:rd_clk	-max	-add_delay	-reference_pin	pins:u_seg_store.u_fifo.rd_data[36]$_DFFE_PN0P_/CLK	ports:rd_rst_n
    sdc	set_input_delay	3.300000	-clock	clocks:smp_clk	-max	-add_delay	-reference_pin	pins:u_shadow_config.cfg_holdoff[5]$_DFF_PP0_/CLK	ports:smp_rst_n

The whole run of ``signoff/burgas_ddc_eco2.toml`` on this database passed every check but the record, since
runs/signoff.csv had no row for the new configuration yet (the release run records it):

::

    PASS  frozen       14 of 14 items passed, 720 s
    PASS  sdc          34 of 34 items passed, 855 s
    PASS  lvs          12 of 12 items passed, 2520 s
    PASS  drc          3 of 3 items passed, 2613 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for burgas_ddc_eco2: run once with --record, and commit it
    SIGNOFF FAIL burgas_ddc_eco2 (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

Its goals measured 1 cell added, 0 removed, resized or moved, and 2 nets routed again.

The frozen check compares the database with release 1.1's DEF. Logic, placement, the clock tree, the pins, their
order and the outline are unchanged, and so are the layers from Via3 up. The new Via1 cuts of the two nets stand
on Metal1, so Metal1 is not among the frozen layers. Sign-off does not count the two removed filler cells as
cells.

Views
-----

The top's timing models are written from the change's constraints on its database. The views check, whose
definition is unchanged, now finds the reset group within 0.001 ns of the netlist at both corners, where release
1.1's models were 4.23 ns optimistic at the slow corner and 1.77 ns at the fast one:

::

    view: slow reset ports 3 setup_netlist 2.042 setup_model 2.041 hold_netlist 0.880 hold_model 0.880 largest +0.0010 at smp_rst_n hold
    view: fast reset ports 3 setup_netlist 3.619 setup_model 3.620 hold_netlist 0.379 hold_model 0.379 largest +0.0003 at smp_rst_n setup
    view: pass slow largest difference -0.0351 ns at s_axi_bready hold (axi), limit 0.050 ns
    view: pass fast largest difference -0.0153 ns at s_axi_bready hold (axi), limit 0.050 ns

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run release-2)
     - This run
   * - Sign-off setup / hold of the top
     - +0.072 / +0.092 ns
     - +0.072 / +0.092 ns
   * - Flat timing, worst setup / hold over every mode
     - +0.193 / +0.104 ns
     - +0.193 / +0.104 ns
   * - Clock skew, slow / fast
     - 0.540 / 0.286 ns
     - 0.540 / 0.286 ns
   * - Insertion delay, slow
     - 3.488 ns
     - 3.488 ns
   * - Trunk check
     - 478 nets, 0 misses
     - 478 nets, 0 misses
   * - IR drop
     - 0.242%
     - 0.242%
   * - Views check, reset group
     - 4.23 ns optimistic (slow), 1.77 ns (fast)
     - within 0.001 ns
   * - Cells added / removed / resized / moved, nets routed again
     - 0 / 0 / 0 / 0, 3
     - 1 / 0 / 0 / 0, 2

Reset bench
-----------

The reset bench (``tb/burgas_ddc_reset_tb.sv`` in the patched copy, from ``eco/eco2/reset_bench.patch``) was
written from the interface. Each pin is driven by a flop of the bench on its own clock, in zero-delay simulation.
Its first version failed ``smp_edges`` in 8 checks: ``STATUS.smp_in_reset`` set and cleared about four
``smp_clk`` edges after the sample domain's entry and exit, and a ``STATUS`` read showed ``rd_in_reset`` set with
``smp_in_reset`` not yet set::

    BENCH FAIL at 5939.263 ns: smp_edges trial 1: STATUS.smp_in_reset set: a read taken at smp_clk edge 682 still shows the old value, expected the change at edge 680 to 680
    BENCH FAIL at 5939.263 ns: smp_edges trial 1: STATUS 00000020, taken at smp_clk edge 682 with the entry at 680, mixes the status from before and after the entry

The interface gave that bit no latency and said that the AXI side sees the sample domain's status from before
or after the entry edge. The design takes the bit through a two-flop synchronizer on ``axi_clk``, so that a
readout start is not lost while the FIFO's reset sequence runs, and sets ``rd_in_reset`` one edge after the
entry. The interface now states both, and the bench checks them at those edges. All four runs pass in the
simulator and in Verilator, and each fails with every expected edge moved one edge later (``make
poppy-reset-cases``). With the reset bench added, sign-off's coverage is 100% of lines and 99.0% of branches,
and its mutants 26 of 30 and 19 of 20, as before: the reset bench catches no mutant that the top's bench missed.

Not run, and weaknesses
-----------------------

- The reset bench sees the sample domain's entry only through ``rd_valid`` across ``rd_clk`` and through
  ``STATUS`` reads, and the readout domain's exit only through ``STATUS.rd_in_reset``. A ``STATUS`` read bounds
  a change only to the edges between its address and its data, so these checks cannot catch a bit that changes
  up to one ``axi_clk`` cycle later than stated, and they fail only for an expectation moved later, not earlier.
- The AXI domain's exit is checked as an access taken with an idle slave's latency, which reads "accepted
  normally" as that latency. The interface gives no cycle counts.
- Sign-off runs the reset bench only in coverage and mutants. Its gate-level runs are not made.
- The stage judged the delay cells with both corners loaded in one session, which read the reset paths up to
  0.115 ns apart from the one-corner reports (``smp_rst_n``'s setup at slow, 1.186 against 1.301 ns). The
  reports and sign-off, one corner to a session, decided.
- The kit's extra DRC rules and its density rules were not run at the top, as for release 1.1.
