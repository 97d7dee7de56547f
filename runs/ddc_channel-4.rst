ddc_channel, the partition's own testbench
==========================================

Until this run the partition was tested in the top-level testbench, on instance ``u_chan0``. That bench sees a
channel only through captured segments, so nothing that the channel emits before the earliest word a segment can
hold was observed, and nothing at all between strobes. The sign-off's mutant check counts every output in every
cycle, valid or not, and it caught 23 of 30 mutants with that bench against a bar of 26 in the whole sign-off of
run chan-2.

The partition now has its own testbench, ``tb/ddc_channel_tb.sv``, with ``ddc_channel`` as the design under test
and the package ``channel_cycle_model_pkg`` beside the channel model. The design file names it as the partition's
bench, and the two SRAM models left the partition's sign-off configuration, which only the top's bench had
needed. The figures below come from::

   signoff run signoff/ddc_channel.toml --only lock,design,bench,coverage,mutants -j 8

on the tree of commit 46ddba1 with this record's clean-up of the bench (an unused variable and an unused model
function, no change of stimulus or check).

What the bench compares
-----------------------

From the reset at 1 ns to the end of each run, ``out_data``, ``out_valid``, ``out_mark`` and ``out_mark_pos`` are
compared with the model once in every cycle, a quarter period after the edge. A monitor fails the run when any of
them changes at a time that is neither a partition clock edge nor the fall of ``rst_n``. ``scan_out`` is not
compared. It is tied low in the RTL, and in the stitched netlist, which runs with ``scan_en`` at 0, it follows the
last flop of each chain.

The partition's clock passes a gate that opens and closes just after an edge of a free-running clock, as the
top's root gate does. A disable follows the BURGAS-DDC Interface (section Channel start): ``rst_n`` falls after
the action edge, one more edge passes and the clock stops. An enable opens the gate and releases ``rst_n`` after
the second edge. The runs also hold ``rst_n`` low for no edge at all (it falls and rises with the clock stopped),
for one edge, for three to eight edges, and for 1 to 30 edges with the clock running, as in a reset of the sample
domain. ``rst_n`` also falls between two edges, with the clock high or low, and is released between edges too.
The ADC inputs carry full-scale signals while the clock is stopped, and the configuration changes only while
``rst_n`` is low.

The cycle model takes the pair on the pins at every edge after the release, places the mark of a decision seen
at edge *k* on the pair taken at edge *k* - 4, and raises ``out_valid`` for word *w* at edge (2 *w* + 2) R + D
after the release. The words and the marked word come from the channel model, which is unchanged, and the top's
bench passes all 12 runs with it (``--only design,bench``, 42 s). The BURGAS-DDC Specification (section Pipeline
and latencies) fixes the latency for a given R but leaves it out of the interface, so D is taken from the first
word at each R, which must come 1 to 64 edges after its last pair, and every later word and release at that R is
held to it. The RTL gives D = 29 at every R from 4 to 64. The interface did not say what the outputs hold between
strobes and in reset. Its section Partition timing now does (the last strobe's values are held, ``out_mark_pos``
is 0 on an unmarked word, every output is 0 while ``rst_n`` is low and until the first strobe), and the model
follows it.

A copy of the packer that delays ``out_valid`` by 1 ns fails the edge monitor in the workload run, and each of
the 26 caught mutants fails a run.

Runs
----

Wall times are Verilator's, from the sign-off's bench logs. The eleven runs take 0.84 s together, and the
sign-off's own total for the RTL runs is 0.551 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Simulated
     - Wall time
   * - ``workload``
     - R = 4, a full-scale tone on the selected stream, random marks, 6,000 cycles after the first words (750
       words, ``FIGURE cycles 6000``)
     - 50 us
     - 0.082 s
   * - ``decim``
     - ``cfg_decim`` 0 to 63, every reset flavour in turn, shifts around the usual one and above 20, three words
       each
     - 124 us
     - 0.135 s
   * - ``shift``
     - ``cfg_cic_shift`` 0 to 31 at R = 4, 14 to 31 at R = 33 and 64, and the constant inputs of survivor 16 below
     - 61 us
     - 0.060 s
   * - ``clamp``
     - CIC and packer saturation of both signs at R = 4 and 9 to 12, and the mixer's at x = -128 against a
       full-scale cosine and sine
     - 46 us
     - 0.063 s
   * - ``marks``
     - a mark on every sample of a word period at R = 4 and 5, then random marks at twelve settings from R = 4
       to 64 (225 marks)
     - 181 us
     - 0.192 s
   * - ``stream``
     - both streams, ten frequency words from 0 to 0xffffffff
     - 45 us
     - 0.086 s
   * - ``pattern``
     - test-pattern words on every ``chan_id``, 600 words in one release, with marks
     - 69 us
     - 0.080 s
   * - ``reenable``
     - disable after full-scale signals with a mark in flight at R = 4 to 64, then the first words of the next
       enable
     - 27 us
     - 0.031 s
   * - ``reset``
     - ``rst_n`` falling in mid-traffic after an edge and between edges, 28 releases
     - 12 us
     - 0.026 s
   * - ``random``, seeds 1 and 2
     - 30 random configurations, signals and reset flavours each, with random trigger inputs while in reset
     - 50 and 34 us
     - 0.055 and 0.030 s

Every run also passes in the four-state simulator (``make poppy-chan-RUN``) and in Verilator through
``make sim-chan-RUN``.

Results
-------

::

   PASS  coverage     3 of 3 items passed, 391 s
   PASS  mutants      2 of 2 items passed, 536 s
   PASS  bench        14 of 14 items passed, 550 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Top's bench (bee17b0)
     - Partition's bench
   * - lines covered
     - 100%
     - 100% (378 of 378)
   * - branches covered
     - 100%
     - 100% (157 of 157)
   * - mutants caught, all
     - 23 of 30
     - 26 of 30
   * - mutants caught, control
     - 18 of 20
     - 20 of 20

The reset mutants of the half-band's odd and even delay lines are now caught by the first words after a release.
Mutant 16, which survived the bench's first version, is bit 3 of the product of the pair sum nearest the centre
tap (``pair_sum[5] * 5159``, before its shift by 3) stuck at 1 in a group sum of ``u_halfband``. It adds 64 to
the half-band sum, which changes a word only when the sum lies within 64 below a rounding step of the packer. Of
all 18-bit values of a constant CIC output, 16 do that, and of those only 423 is reached from a constant input at
fcw = 0, with x = 3 at R = 39 or x = 83 at R = 17 and a shift of 20. The ``shift`` run now ends with those two
cases, and the mutant fails them (word ``0x0000006a0000006a`` against ``0x0000006900000069``).

Survivors
---------

Each survivor passes every run. The repeat commands (``mutants/runs/NUMBER.log.cmd``) run ``+test=marks`` with
``+signoff_mutant=NUMBER``.

11, ``chan_halfband``, ``odd_line[1][11]`` bit 11, Q inverted.
   The quadrature rail's last delay-line tap is read inverted, and since a flop that holds reloads its own Q, the
   stored bit also toggles at every edge at which the odd line does not shift. The tap is read only in the
   quadrature turn of the shared arithmetic, two edges after the line shifted, so exactly one hold edge lies
   between, and the toggle and the inverted read cancel. The bit would show only if the odd line shifted again
   at the next edge, which needs odd-indexed CIC outputs in two successive cycles. The decimation is at least 4,
   since ``cfg_decim`` below 3 acts as 3, so odd CIC outputs are at least 4 cycles apart, and no input reaches
   this mutant.

19 and 29, ``chan_sine_table`` (second sample's table), ``quadrant_product`` and ``base_mirror_product``, reset lost.
   After a release these registers hold values from before the reset until the first edge. That edge loads the
   sine and cosine registers from them, and at the second edge the mixer multiplies those by the sample
   register's reset value of 0, because local pair 0 reaches the mixer only at the sixth edge. By the second edge
   both registers hold values loaded from their reset sources. The stale values therefore only ever multiply
   zero, with no clock edge in reset as with many, and no input reaches them.

31, ``chan_packer``, bit 12 of the in-phase value entering ``value < -32768`` in ``saturate``, stuck at 1.
   Only the compare sees the bit. Any 18-bit value below -32768 (0x38000) with bit 12 at 0 stays below it when
   the bit is set, and a value at or above it cannot fall. The compare therefore gives the same result for all
   2^18 values, which an exhaustive count of both forms confirms, and the mutant cannot change an output.

Not checked
-----------

* The strobe delay D is learned at each R, so a change of the latency that is the same for every word and every
  release at that R would pass. The interface does not give it.
* A configuration change while ``rst_n`` is high, as an apply to a running channel makes it. The interface does
  not say from which sample a new value acts.
* A decision within the first four cycles after a release, which would name a pair before local pair 0, and a
  second decision while a mark is in flight, which the interface excludes.
* The word count of test-pattern words beyond 600, so bits 10 to 31 of the count never change.
* ``test_mode``, ``scan_en`` and ``scan_in`` at any value but 0, and ``scan_out``.
* ``rst_n`` released close to an edge. Every simulation here has zero delay.
* The netlists. This run did not take the bench through the synthesized or final netlist, which the sign-off's
  gate-level check of the release run release-1 did, and passed.
