Runs grid-1 to grid-5 and top-70 to top-74: release 2.1, the RTL's four faults and the grid's Metal5 level
===========================================================================================================

Release 2.0 (1bab991) showed four faults of its RTL at its ports or in its structure, and its top grid had no
Metal5 level, which the requirements give the top. These runs find and mend them. Every layout is at 8.333 ns,
as for release 2.0; the partition is not laid out again.

The faults and their tests
--------------------------

Each fault was first shown on release 2.0's RTL by a test of the project's own: the rules bench
(tb/burgas_ddc_rules_tb.sv, written from the Specification and the Interface) and the reset crossing check
(scripts/reset_crossing.py on the synthesized top). The figures below are those runs on 1bab991, in Verilator
and in the four-state simulator alike, at 8.333 and 7.5 ns.

**The trigger stayed disarmed for three pairs after each decision and each apply.** After every decision and
disarm the trigger ignored ``capture_ready`` for two cycles (``REARM_DELAY``) and armed an edge later. The wait
stood in for the lag of a registered readiness, which saw a decision two stages late (``trigger_open`` set from
``trig_valid``) and a newly enabled channel only once it was active.

- ``rearm_idle``: with no channel enabled and a rising event every k-th pair, k = 1 gave TRIG_COUNT +10 and
  TRIG_REFUSED +30 for 40 events, k = 2 and 3 gave +20 and +20; +40 and +0 are expected.
- ``rearm_apply``: an event on the pair at the pins in the cycle ending at edge A + d of an enabling apply was
  refused for d = -3 to 0; only d = -3 must be. After a decision at d = -4, which no channel receives, the new
  channels' bits stayed outstanding and a later event was refused as well.

Mend: readiness is formed in the cycle that it describes. A channel enabled but not yet started counts as in
RING with fill 0, the directory's room counts against the new channel set, and a decision holds readiness from
the cycle after it only if some channel will receive it, that is, if some channel's reset is released while
``trig_valid`` stands on its pins, which is known a cycle ahead. The trigger is armed in every cycle in which it
is enabled and capture is ready, except the action cycle of an apply that changes the channel set.

**A mode change decided on no event.** One state bit was set and cleared by the current mode's rule, so after a
mode change the new mode read the old one's bit. ``mode_change``: each of the six changes listed in the bench
gave TRIG_COUNT N + 1 within 40 cycles, with no event of the new mode. Mend: below, above and inside each run by
their own rule on every sample while the trigger is enabled, and the event is judged with the current mode's bit.

**The directory was not written in close order.** Each cycle the lowest-numbered waiting close was written.
``close_order``: channels 1, 2 and 3 closing in one cycle and channel 0 two cycles later were listed 1, 2, 0, 3.
Mend: an age matrix over the four channels keeps a waiting close ahead of every later one.

**Reset clears reached running flops on paths that no check timed.** ``path_rst_n`` cleared the loop generator,
the mapping and the crossbar's read tracking at the edge at which the sample side held the readout path, and
their outputs fed flops that only ``smp_rst_n`` resets: the directory's release target, the window arbitration
and the readout control's highest entry read. The sample reset cleared ``event_hold``, which the write release
carries to the AXI slave's ``state`` and ``s_axi_bvalid``. The reset crossing check on release 2.0's netlist:

::

   crossing: FAIL 10729 receivers, 7286 cases checked, 19 paths held, 245 open, 0 unparsed items
   crossing: OPEN u_seg_store.u_xbar.stage_valid[*] -> flop u_seg_store.u_dir.release_target[*]/D
            when u_reset_control.u_smp_rst_sync.synced=1, u_seg_store.path_hold=1
   crossing: OPEN u_seg_store.u_map.fetch_want[*] -> flop u_seg_store.u_dir.win_pending/D when ...
   crossing: OPEN u_seg_store.u_map.rd_tag[*] -> flop u_seg_store.u_control.read_entry[*]/D when ...
   crossing: OPEN u_command_bridge.event_hold[*] -> flop u_axi_slave.s_axi_bvalid/D
            when u_reset_control.u_axi_rst_sync.synced=1, u_reset_control.u_smp_rst_sync.synced=0

Mend: wherever a reset clears flops that feed flops outside it, the receiving side ignores them from the edge at
which the clear starts or the edge before, taking each synchronizer's second flop as data. The readout path's
outputs are held from the edge at which the readout reset reaches the sample side, an edge before ``path_hold``
clears the path; a disabled channel's reset falls an edge after its words stop; the register side takes the
sample side's status, counts and events as 0 from the sample reset's edge, and the sample side takes nothing from
the register side while the AXI reset is low. On the new RTL the check passes (10,750 receivers, 258 held paths,
0 open), and its three failing cases, each a copy of the RTL with one hold taken away, fail with open paths.

The locked bench (12 runs), the reset bench (4 runs and its late-edge cases), the trigger latency bench and the
apply proof pass on the new RTL, and the rules bench passes all five runs.

The grid's Metal5 level
-----------------------

The core grid had Metal1 rails joined straight to TopMetal1 by via stacks 5 um wide through Metal2 to Metal5
every 30 um, and Metal5 straps only over the memories. Metal5 runs parallel to the rails, so a Metal5 level needs
a vertical layer to join them: with Metal5 straps and a Metal1-to-Metal5 connection alone the grid stage stopped
on PDN-0179 (rails left unjoined). Joining on Metal2 would cover the cells' pins, and keeping the old stacks would
leave Metal5 a layer in parallel that carries no current. Narrow Metal4 joiners take the rails up to Metal5. On
release 2.0's layout, the old stacks caused 1,606 of about 1,680 entries of the first global route's congestion
(Metal2 and Metal4).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - grid-1
     - release 2.0's RTL and flow rebuilt
     - first global route overflow 266 edges; ECO +0.481 / +0.170 ns, 792,350 um2; IR drop 0.242% (the top's own
       cells 0.035%); clock skew 0.696 ns
   * - grid-2
     - Metal5 straps 1.0 um along the rails, Metal4 joiners 1.2 um
     - overflow 207 edges; the tree stage stopped first with RSZ-3003 on a second balance buffer at u_chan0's
       clock pin, then a trunk over a leaf buffer under a joiner kept a 2.2 um Metal3 jog
   * - grid-3
     - joiners 0.8 um
     - overflow 96 edges; the route stage stopped: trunk ``clknet_11_2_0_smp_clk`` took TopMetal1 at x = 1,850,
       y = 1,716 to 1,721 um, over bank 3, with the memory grid's top Metal5 strap 2.34 um from its edge
   * - grid-4
     - the memories' Metal5 straps 4.67 um inside each edge (first on grid-3's placement and tree alone, where
       the trunk then turned down in the column gap, then the full flow)
     - overflow 209 edges; route +0.466 / +0.072 ns, ECO +0.616 / +0.170 ns, 792,447 um2; sign-off checks on
       release 2.0's RTL: IR drop 0.242% (VSS 2.91 mV at u_chan0; the top's own cells 2.55 mV, 0.21%), DRC 0
       markers (main rules), placement, grid, routing and antenna pass; clock skew 0.359 ns
   * - grid-5
     - grid-4 with the directory change of 96e2a80
     - ECO +0.490 / +0.171 ns at 816,270 um2 with six limit misses left; not pursued

The layouts of the top
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, change
     - Result
   * - top-70
     - 96e2a80, the new RTL on release 2.0's flow
     - placement stopped: the ``axi_clk`` reset's delay cells looked for one net after the synchronizer and found
       four, since the synchronizer now also feeds the holds as data; the delay cells now go on the one that
       reaches reset pins
   * - top-71
     - the same, with that fix
     - stopped by hand after placement: the worst path ran from the ``axi_rst_n`` pin into the readout program's
       latch enable at -4.037 ns, where synthesis had merged the scan-mode selection of the pin into the hold;
       480da02 takes each synchronizer's second flop as data
   * - top-72
     - 480da02
     - the tree stage stopped with RSZ-3003: u_chan0's clock pin needed a second balance buffer, on the net that
       the first one drove, which was already held; the buffers are now held once every pin is balanced
   * - top-73
     - 480da02 with that fix and release 2.0's grid
     - route +0.548 / +0.008 ns, ECO repair +0.459 / +0.150 ns after 40 minutes in the ECO stage's reroutes;
       stopped by hand to lay out the grid's Metal5 level
   * - top-74
     - 6277979, the grid of run grid-4
     - the release's layout. Route stage +0.032 / +0.100 ns before its last repair (-0.400 ns in its own report
       after extraction), ECO +0.470 / +0.150 ns with 0 limit misses, 798,142 um2 at the ECO stage; 14.5 minutes
       from synthesis to GDS at 8 threads. Clock check 0.407 ns of skew and 2.883 ns of insertion at the slow
       corner, trunks 426 nets with 0 misses, flat timing +0.470 / +0.071 ns. Sign-off (run release-13): every
       check at 120 MHz but the mutant bar (25 of 30); at 7.5 ns setup +0.082 ns, recovery -0.539 ns
   * - top-75
     - top-74 with the readout path's reset gate hung at the sample reset tree's root
     - route +0.981 / +0.054 ns, ECO +0.486 / +0.151 ns with 14 slew misses left (0.65 ns against the flow's 0.52);
       sign-off trial: slew 0.697 ns over 0.6 at 120 MHz, recovery -0.559 ns and setup -0.458 ns at 7.5 ns, into
       the shadow registers. Not kept.

The recovery at 7.5 ns
----------------------

On top-74 the worst recovery at 7.5 ns runs from the sample reset's synchronizer through its tree (four levels),
an inverter and the readout path's reset gate into the path's own tree, whose wires to the loop generator's
registers carry about fifteen slew buffers: 9.980 ns of arrival against 9.441 ns required, -0.539 ns, 0.011 ns
more than release 2.0's -0.528 ns into the crossbar's bank select registers, which are on the same tree. Run
top-75 moved the path's reset gate to the sample tree's root, which gained the path's endpoints about 1.2 ns at the
route stage, but its placement put the shadow registers' reset behind a longer branch (-0.559 ns) and left slews
over the limit. The faster grade's recovery stays listed; the long-life grade has +0.294 ns.
