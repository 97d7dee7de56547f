Reset structure of the top, before and after synchronized assertion
===================================================================

The specification (section Resets) requires every reset to be synchronized
for assertion as well as release, so that no flop is cleared between two edges
of its own clock. ``make checks-reset`` holds the top's synthesized netlist to
that rule. Every asynchronous reset or set pin of a kit flop, and the ``rst_n``
pin of each ``ddc_channel`` instance, must be driven only by flops of the same
clock as the flop or partition. The path may pass through buffers, inverters
and other gates, with ``test_mode`` held at 0 so that the bypass multiplexer of
each reset synchronizer selects the synchronized reset. Clocks are traced from
each clock pin through buffers, inverters and clock gates to ``smp_clk``,
``axi_clk`` or ``rd_clk``. The partitions are black boxes clocked at their
``smp_clk`` pin. A flop whose reset pin is tied inactive has no asynchronous
input and is counted apart. A pin reached from a port, from a flop of another
clock, from a cell without a Liberty function, from a loop or from an undriven
net fails. So does a flop whose reset passes through a failing flop, because
its reset also asserts off its own clock.

Before
------

The netlist synthesized from the RTL of commit 770a060 fails. Each reset
synchronizer was cleared directly by its reset pin, so its two flops fail and
every flop behind them asserts reset off the clock edge::

   reset: FAIL u_reset_control.u_smp_rst_sync.meta (1, smp_clk) RESET_B <- port smp_rst_n
   reset: FAIL u_seg_store.u_fifo_read_reset.meta (1, rd_clk) RESET_B <- flop u_reset_control.u_smp_rst_sync.synced on smp_clk; RESET_B <- port rd_rst_n
   reset: FAIL u_seg_store.u_rd_reset_smp.meta (1, smp_clk) RESET_B <- port rd_rst_n
   reset: FAIL 594 on axi_clk asserted through u_reset_control.u_axi_rst_sync.synced
   reset: FAIL 4142 on smp_clk asserted through u_reset_control.u_smp_rst_sync.synced
   reset: FAIL 6590 subjects, 0 pass, 8 fail in 8 groups, 6582 behind them, 0 tied inactive, 0 unparsed items

The eight failing flops are the two stages of the synchronizers
``u_reset_control.u_smp_rst_sync``, ``u_reset_control.u_axi_rst_sync``,
``u_seg_store.u_rd_reset_smp`` and ``u_seg_store.u_fifo_read_reset``. The last
one also took the sample-domain reset straight into the ``rd_clk`` domain.

After
-----

The RTL of commit b19f83a samples each reset pin with two flops that have no
asynchronous clear, and brings each FIFO side's reset into the other domain
through a synchronizer. Its netlist, synthesized in a separate checkout with
4 threads, passes::

   reset: pass 598 on axi_clk from u_reset_control.u_axi_rst_sync.synced
   reset: pass 66 on rd_clk from u_seg_store.u_hold_sync.q, u_seg_store.u_rd_reset.synced
   reset: pass 4183 on smp_clk from u_reset_control.u_smp_rst_sync.synced
   reset: pass 704 on smp_clk from u_reset_control.u_smp_rst_sync.synced, u_seg_store.path_hold
   reset: pass 1071 on smp_clk from u_seg_store.write_clear
   reset: PASS 6660 subjects, 6646 pass, 0 fail in 0 groups, 0 behind them, 14 tied inactive, 0 unparsed items

The 14 flops tied inactive are the stages of the four reset synchronizers
(``u_smp_rst_sync``, ``u_axi_rst_sync``, ``u_rd_reset``, ``u_rd_reset_smp``),
the two FIFO handshake synchronizers (``u_hold_sync``, ``u_ack_sync``) and the
flops ``path_hold`` and ``write_clear`` of ``u_seg_store``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Subjects
     - Pass
     - Fail
     - Behind a failing flop
     - Tied inactive
     - Result
   * - 770a060
     - 6,590
     - 0
     - 8
     - 6,582
     - 0
     - fail
   * - b19f83a
     - 6,660
     - 6,646
     - 0
     - 0
     - 14
     - pass

Test inputs
-----------

``make checks-reset-cases``, which ``make checks-cases`` runs, gives the check
eight small netlists from ``tests/cases/reset_check``. It rejects a reset taken
straight from a port, a reset taken from a flop of another clock, flops behind
a synchronizer cleared by its pin, a partition reset taken from a port, a
bypass multiplexer with its inputs swapped, a cell without a Liberty model and
a reset loop. It passes a reset synchronized on its own clock that drives
flops on a gated branch and a partition.

Not checked
-----------

A gate that combines two flops of one clock can pulse when both change at the
same edge, and the check does not judge that. In the passing netlist 704
``smp_clk`` flops and 66 ``rd_clk`` flops take their reset from such a gate.
In the RTL both are an AND of active-low terms, so a pulse would be a short
release, not an assertion. This was read from the RTL and was not simulated.
Clock pins are traced without regard to polarity. The check runs on the
synthesized netlist only, not on the netlists with scan flops or after layout,
and the partition's own flops are not checked because the partition is a black
box here.
