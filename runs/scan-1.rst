Scan shift and reset simulation, first runs
===========================================

These are the first runs of ``make scan`` and ``make xcheck`` on the routed
netlists. The partition is run chan-2 (commit 67df593). The top is the routed
database of the top's third run, built from a clean clone at commit 1e69452 on
the partition views of run chan-2. It was read from that clone's build folder
with ``SCAN_TOP_DB`` pointing to it, because the top had not yet been routed
in the main build folder. Both runs used two threads.

Scan shift
----------

The chains are traced from each scan input through buffers, inverters and scan
flops to a scan output, and every flop's clock is traced back to a clock port.
At the top the four partition netlists are linked in, so chains 0 to 3 run
through all four partitions. The simulation then runs with ``test_mode`` and
``scan_en`` at 1 and every clock port on one 25 MHz clock. It shifts a
pseudo-random pattern into every chain for the longest chain's length plus 128
cycles. The output must stay unknown for exactly the chain's length and then
give the pattern back for 128 cycles. One capture cycle with ``scan_en`` at 0
follows, and a second pattern shifts the captured values out. Every captured
bit must be known, some must differ from a plain shift, and the second pattern
must come out after exactly the chain's length again.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Length
     - Clock
     - Unknown before the first bit
     - Mismatches
     - Captured bits changed
     - Result
   * - ddc_channel
     - 0, 1, 2
     - 926
     - smp_clk
     - 926
     - 0
     - 453, 456, 453
     - pass
   * - ddc_channel
     - 3
     - 927
     - smp_clk
     - 927
     - 0
     - 464
     - pass
   * - burgas_ddc
     - 0, 1, 2
     - 3,704
     - smp_clk
     - 3,704
     - 0
     - 1,782, 1,752, 1,841
     - pass
   * - burgas_ddc
     - 3
     - 3,708
     - smp_clk
     - 3,708
     - 0
     - 1,798
     - pass
   * - burgas_ddc
     - 4, 5
     - 2,948
     - smp_clk
     - 2,948
     - 0
     - 1,452, 1,504
     - pass
   * - burgas_ddc
     - 6
     - 596
     - axi_clk
     - 596
     - 0
     - 303
     - pass
   * - burgas_ddc
     - 7
     - 88
     - rd_clk
     - 88
     - 0
     - 47
     - pass

The partition has 3,705 scan flops and the top 21,400 with its four partitions,
every one on a chain, and neither has another flop or latch outside the clock
gates. Chains 0 to 3 of the top are four times the partition's chains, so the
top adds no flop to them. No chain inverts.

.. list-table::
   :header-rows: 1

   * - Step
     - ddc_channel
     - burgas_ddc
   * - netlist written from the routed database
     - (written by the routing stage)
     - about 1 s
   * - chain trace
     - 2 s
     - 10 s
   * - shift simulation (2,111 and 7,673 shift clock cycles)
     - 0.5 s
     - 5.8 s

The first top run failed its capture check on chain 5 with 320 unknown bits::

    chain 5: captured bit 107 from the output end is x
        5    2948     2948          0     320 X     1649     FAIL

These were the read data flops of five banks (``u_seg_store.u_xbar.pins``). The
banks' enables come from flops that hold the shifted pattern, so the memories
read words that nothing had written while the chains shifted, and the memory
models return X for those. The chains reach neither the memories' words nor
their read registers, so the testbench now starts both at zero before the
shift. A bit captured as X therefore comes from the logic, not from a memory
that no test sets.

Reset simulation
----------------

The top starts from X with its three resets unknown for three sample clocks.
All three resets are then asserted for 12 sample clocks and released, and the
design runs for 400 sample clocks with idle inputs and ``test_mode`` at 0. From
the eighth sample clock of reset on, every control output is read at each
falling edge of the three clocks (943 samples).

.. list-table::
   :header-rows: 1

   * - View
     - Control outputs unknown before reset
     - Control outputs unknown after reset
     - Result
   * - RTL
     - 7 of 11
     - 0
     - pass
   * - routed netlist with the partitions
     - 9 of 11
     - 0
     - pass

Before reset, the responses (``s_axi_bresp`` and ``s_axi_rresp``) were known
in both views. The RTL also showed ``scan_out``, which it ties low, and
``rd_valid`` as known. ``rd_data`` and ``s_axi_rdata`` were known at the end of
both runs, although they are not checked.

Runs on faulty inputs
---------------------

``make scan-cases`` writes copies of the routed partition's netlist with one
fault each, and ``make xcheck-cases`` patches a copy of the RTL. Every copy was
rejected with the expected line.

.. list-table::
   :header-rows: 1

   * - Fault
     - Rejected by
     - Line
   * - scan data pin of a flop in chain 1 tied low
     - trace
     - chain 1: broken after u_halfband.even_line[1][5][7]...
   * - ``scan_in[2]`` connected to nothing
     - trace
     - chain 2: scan_in[2] is connected to nothing
   * - ``scan_in[3]`` wired to the last buffer of chain 3
     - trace
     - chain 3: scan_in[3] reaches scan_out[3] through no flop
   * - one flop of chain 0 clocked from ``rst_n``
     - trace
     - chain 0: mixes clock domains rst_n (1), smp_clk (925)
   * - scan enable of one flop in chain 2 tied low
     - simulation
     - 256 mismatches on chain 2
   * - data pin of one flop in chain 1 left open
     - simulation
     - chain 1: captured bit 617 from the output end is x
   * - chain 0 given as 927 flops
     - simulation
     - 121 mismatches on chain 0
   * - ``s_axi_bvalid`` without reset in the RTL
     - reset simulation
     - s_axi_bvalid unknown after reset

What is not checked
-------------------

- All clocks shift on one clock, so a chain that mixes domains is found by the
  trace alone, not by the simulation.
- The cells run without delays, so the simulation shows connectivity and
  function, not shift timing, which the shift mode of the timing sign-off
  covers.
- Captured values are checked to be known, not compared with the logic's
  expected response.
- The memories' contents and read registers start at zero in the shift
  simulation, as described above.
- The top's main build had no routed database yet. ``make scan`` and ``make
  xcheck`` take it from there once it exists.
