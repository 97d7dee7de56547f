Flat timing across the hierarchy, first run
===========================================

``make checks-flat-timing`` times the whole design flat. The partition is run
chan-2 (commit 67df593). The top is the routed database of the top's third run
(top-3), built from a clean clone at commit 1e69452 on the partition views of
run chan-2, read with ``CHECK_TOP_DB`` pointing to it because the top had not
yet been routed in the main build folder. The RTL and constraints are the same
at both commits and at this run. Each level's netlist and parasitics were
written from its routed database, the top's netlist was linked to the
partition's netlist, and each partition's parasitics were read under its
instance. Every one of the 143,096 nets was annotated. Each mode and corner ran
in a session of its own with the committed constraints of the top, on four
threads. The same figures came again from a clean export of commit 058e070.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Hold endpoints failing
   * - func
     - slow
     - +0.393
     - -0.111
     - 13
   * - func
     - fast
     - +3.413
     - -0.070
     - 57
   * - func_bol
     - slow
     - +0.831
     - -0.003
     - 1
   * - func_bol
     - fast
     - +3.497
     - -0.027
     - 1
   * - shift
     - slow
     - +10.316
     - -1.036
     - 6
   * - shift
     - fast
     - +15.992
     - -0.472
     - 6

Setup is met everywhere and the check fails on hold. In the functional modes
every failing endpoint is a configuration input flop of a partition (``fcw``
and ``decim`` of ``u_chan1`` and ``u_chan2``), fed from the top's shadow
registers through one input buffer::

    u_shadow_config.cfg_fcw[95]$_DFF_PP0_/CLK   clock network delay 1.992
    u_chan2/fcw[31]$_DFF_PN0_/D                 arrival 2.623
    u_chan2/fcw[31]$_DFF_PN0_/CLK               clock network delay 3.040
    -0.111   slack (VIOLATED)

The capturing flop sees the clock about 1 ns after the launching one. The
top's repair timed these paths against the partition's timing view and saw no
miss, which suggests that the view does not carry the partition's own tree
latency into the hold check at its inputs. The view itself was not read. Clocking the partitions earlier, or giving the top's
repair the flat latency, would close them. ``runs/checks-clock.rst`` shows the
same 1 ns between the top's registers and the partitions' registers.

In shift mode the worst endpoints are the functional data pins of the readout
fifo's read pointer synchronizers, launched on ``rd_clk`` and captured on
``smp_clk`` (-1.036 ns). The shift constraints time these crossings, which the
functional constraints bound with ``set_max_delay`` and release from hold.
Whether the shift mode needs the same exception is a question for its
constraints. The seventh shift endpoint is ``u_chan2/fcw[31]`` again.

Not covered: one extraction rules model exists for the kit, so the same
parasitics serve the slow and the fast corner. The check does not judge slew,
capacitance or fanout.

Second run, on the rerouted top
-------------------------------

The top was then rebuilt through the clock tree and routing in the same clone
with the flow and shift constraints of commit 6dcf39a (hold margin 0.15 ns, the
fifo crossings bounded while shifting). The checks ran again at commit 082ec39
on that database, with the partition of run chan-2.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, first (ns)
     - Setup, second (ns)
     - Hold, first (ns)
     - Hold, second (ns)
   * - func, slow
     - +0.393
     - +0.155
     - -0.111 (13)
     - -0.193 (44)
   * - func, fast
     - +3.413
     - +3.033
     - -0.070 (57)
     - -0.092 (53)
   * - func_bol, slow
     - +0.831
     - +0.497
     - -0.003 (1)
     - -0.059 (15)
   * - func_bol, fast
     - +3.497
     - +3.136
     - -0.027 (1)
     - -0.039 (32)
   * - shift, slow
     - +10.316
     - +6.315
     - -1.036 (6)
     - -0.059 (15)
   * - shift, fast
     - +15.992
     - +7.516
     - -0.472 (6)
     - -0.039 (32)

The failing hold endpoints are given in brackets. The shift mode's crossing
misses are gone. What remains are the partitions' input flops: the
configuration inputs of ``u_chan1`` as before, and now the first flop of scan
chain 1 in ``u_chan0``, reached from ``scan_in[1]`` through one delay cell::

    scan_in[1] (in)                                  2.017
    u_chan0/u_halfband.odd_line[0][2][0]$_DFFE_PN0P_/SCD   2.339
    clock network delay at its CLK                   2.688
    -0.193   slack (VIOLATED)

The input delay counts from the mean clock arrival, which the top's own
registers hold near 2.0 ns, while the partition's flops see the clock at
2.4 to 2.8 ns. The cause is the same latency step between the levels.

Third run, on the top of commit 92b0b84
---------------------------------------

The top's fifth run, a clean clone at commit 92b0b84 (its layout scripts kept
to OpenROAD's commands and every switching port buffered), was checked from a
clean export of commit 604b909 with the partition of run chan-2.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Hold endpoints failing
   * - func
     - slow
     - +0.758
     - -0.006
     - 1
   * - func
     - fast
     - +3.451
     - -0.019
     - 18
   * - func_bol
     - slow
     - +1.171
     - +0.103
     - 0
   * - func_bol
     - fast
     - +3.544
     - +0.021
     - 0
   * - shift
     - slow
     - +6.492
     - +0.103
     - 0
   * - shift
     - fast
     - +7.592
     - +0.021
     - 0

func_bol and shift pass. The func misses are the aging derate's share of the
same partition inputs as before (``fcw`` and ``decim`` of ``u_chan2``, one
``fcw`` bit of ``u_chan1``, one comb flop of ``u_chan0``), whose capture clock
the 6% late derate delays.

The top's sixth run (commit 414aa38, repair on the extracted, routed top) gave
the same figures within 0.001 ns, checked from a clean export of that commit.
