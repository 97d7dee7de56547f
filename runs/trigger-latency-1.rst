Trigger latency from the ADC pins to the registered decision
============================================================

The BURGAS-DDC Specification (section Trigger latency) allows at most 5
``smp_clk`` cycles from the ADC pins to the registered trigger decision and
plans 4: the ADC input register, the compare, the qualification against armed
and holdoff, and the decision register. ``make trigger-latency`` measures it on
the RTL of commit 2cfcb4e with the testbench ``tb/trigger_latency_tb.sv``. The
bench holds one ``burgas_ddc`` built from the design's own file list, with the
SRAM models of the kit and the clock-gate model that the top-level testbench
uses, and it configures the block only through the AXI4-Lite port. The
top-level testbench is not involved.

Method
------

The trigger is set through ``TRIG_LEVEL`` to a level of 10 with a hysteresis of
5 and a window from -20 to 20, with a holdoff of 0. No channel is enabled, so
capture is always ready and the trigger arms again after each apply and each
decision.
Each case disables the trigger with an apply, puts a baseline on both streams,
enables the trigger in the case's mode and source with a second apply, and
reads ``STATUS`` until ``armed`` is set. The other stream then steps eight
pairs ahead of the judged one, so that a trigger judging the wrong stream
decides before the measured step. The judged stream then steps from its
baseline to its target value.

.. list-table::
   :header-rows: 1

   * - Mode
     - Baseline
     - Target
   * - Rising edge
     - -50
     - 60
   * - Falling edge
     - 60
     - -50
   * - Window enter
     - -100
     - 0
   * - Window leave
     - 0
     - 100

For the earlier sample the step pair carries the target in both samples. For
the later sample it carries the baseline in bits 7:0 and the target in bits
15:8. The pins change 1 ns after a rising edge, and the bench checks that the
ADC input register (``u_adc_input``) holds the step pair after the next edge,
which is the sampling edge.

The registered decision is ``u_trigger.decision_q``. It is the first flop that
holds the outcome after the qualification against enable, armed and holdoff,
and the decision timestamp and ``TRIG_COUNT`` are taken from it.
``trig_valid`` repeats it one cycle later to align the mark with the
partitions' pins. The bench reads ``decision_q`` and ``position_q`` by
hierarchical path at every falling edge. The latency counts the edges from the
sampling edge to the edge that sets ``decision_q``, both included. This is the
count of the specification's pipeline table, where the ADC pins reach the input
register in 1 edge. A pair that stands on the pins in cycle *c* therefore
gives a decision that is high in cycle *c* + 4.

Each case also checks these points:

* exactly one decision follows the step, and none comes before the sampling
  edge;
* ``position_q`` names the stepped sample;
* ``TRIG_COUNT`` rises by 1;
* ``TRIG_TS`` equals the stepped sample's timestamp, counted from the pair that
  the input register takes at the third edge after ``smp_rst_n`` rises.

A case without a decision within 16 edges fails, and ``FIGURE
trigger_latency_cycles`` is printed only when all 16 cases gave a decision after
their step.

Results
-------

All 16 cases take 4 cycles, in the simulator (``make trigger-latency``) and in
Verilator (``make trigger-latency-verilator``), which print the same lines::

   LATENCY stream 0 rise earlier: pins taken at edge 119, decision at edge 122, 4 cycles
   LATENCY stream 0 rise later: pins taken at edge 235, decision at edge 238, 4 cycles
   LATENCY stream 0 enter earlier: pins taken at edge 583, decision at edge 586, 4 cycles
   LATENCY stream 1 leave later: pins taken at edge 1859, decision at edge 1862, 4 cycles
   FIGURE trigger_latency_cycles 4
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Stream
     - Sample
     - Rising
     - Falling
     - Window enter
     - Window leave
   * - 0
     - earlier
     - 4
     - 4
     - 4
     - 4
   * - 0
     - later
     - 4
     - 4
     - 4
     - 4
   * - 1
     - earlier
     - 4
     - 4
     - 4
     - 4
   * - 1
     - later
     - 4
     - 4
     - 4
     - 4

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Planned
     - Measured
   * - ADC pins to registered decision (``smp_clk`` cycles)
     - 5
     - 4
     - 4

The simulator's run takes about 1 s, and the Verilator build about 21 s.

Failing input
-------------

``make trigger-latency-cases`` runs the same bench with ``+latency_limit=3``. It
passes only if the bench exits non-zero, reports a case over the limit and ends
with ``BENCH FAIL``, which it does::

   ERROR at 15626.2 ns: stream 1 leave later: 4 cycles, limit 3
   FIGURE trigger_latency_cycles 4
   BENCH FAIL (16 errors in 16 cases)

Two more bad inputs were run once on scratch copies of the bench and were not
kept. With the source bit of ``TRIG_CFG`` inverted, every case failed with a
decision 5 edges before its step and no figure was printed. With the level
set to 100, the eight rising and falling cases failed with no decision, and no
figure was printed.

Not measured
------------

* The figure is the RTL's cycle count. The routed netlists were not simulated,
  and the timing of each stage within its cycle rests on the sign-off timing
  checks, not on this bench.
* Only a holdoff of 0 with every channel disabled was run. Enabled channels,
  a running holdoff, forced triggers and a step in the action cycle of an apply
  change whether a decision is made, not its stage count, and none of them was
  measured here.
* ``trig_valid`` and ``trig_pos`` at the partitions' pins, one cycle after the
  decision, were not observed.
* Each mode was run with one level, hysteresis and window, with a full step
  and no sample exactly on a threshold.
