Idle power and clock gating, first run
======================================

``make checks-power`` ran on the same layouts as ``runs/checks-flat-timing.rst``:
the partition of run chan-2 and the routed top of run top-3 (commit 1e69452).
The testbench's idle and workload runs were simulated on the RTL and bench of
a clean export of commit 058e070, with the block's ports dumped. The layout tool then replayed each dump
through the flat netlist of both levels, at the typical corner with extracted
parasitics, so every pin's activity comes from the netlist itself, clock gates
included. Both bench runs passed, and both gave activity on every pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Result
   * - standard-cell power, idle run
     - 7.100 mW
     -
     -
   * - standard-cell power, workload run
     - 140.153 mW
     -
     -
   * - idle against sustained capture
     - 5.1%
     - at most 15%
     - pass
   * - flops behind clock gates
     - 20,615 of 21,400 (96.3%)
     - at least 90%
     - pass

A flop counts as gated when the clock reaches it from the root through buffers
and inverters only after a clock gate's output. The 785 flops without a gate
are the top's own: 469 in the segment store (the readout fifo's read side,
synchronizers and bank interface), 102 in the trigger, 96 in the AXI4-Lite
slave, 32 each in the timestamp and the ADC input register, and the rest in
the command bridge, reset synchronizers, configuration registers and channel
controls.

Limits: each figure is the mean over the whole bench run, so the idle figure
includes about 360 cycles of register writes before the idle wait, and the
workload figure includes its setup and drain. The memories' read data are not
simulated in the replay, and their 832 outputs are taken to change 0.1 times a
cycle in both runs. Glitches are not counted. A clock gate that is always
enabled would still count as gated in the share, which only the idle figure
would show.

On the top rebuilt with the flow of commit 6dcf39a (see
``runs/checks-flat-timing.rst``), with the bench dumps of the same clean export, the idle figure
was 6.649 mW against 139.152 mW sustained (4.8%), and the gated share was
unchanged at 96.3%.

Third run, on the top of commit 92b0b84
---------------------------------------

The bench now prints the window in which it holds the design idle (2,473 to
35,808 ns), and the check judges only that window. The idle run's replay is
cut at both ends and the energy up to the start is taken from that up to the
end. Each cut may be off by part of a clock cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Result
   * - standard-cell power, idle window
     - 6.986 mW
     -
   * - standard-cell power, workload run
     - 140.160 mW
     -
   * - idle against sustained capture
     - 5.0%
     - pass
   * - flops behind clock gates
     - 96.3%
     - pass

The first 2.47 us of the idle run, reset and configuration, drew 6.33 mW with the memories.

The top's sixth run (commit 414aa38), with the bench of that commit, gave the
same figures: 6.986 mW idle, 140.160 mW sustained, 5.0%, and 96.3% gated.
