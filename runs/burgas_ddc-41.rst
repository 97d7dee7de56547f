Runs chan-10 to chan-15 and top-41 to top-53: both levels at the faster grade
=============================================================================

These runs took release 1.3's design to the faster grade (``smp_clk`` 7.5 ns, ``axi_clk`` 15.0 ns) from the timing
table of run grade-table-1. RTL is release 1.3's. Each run is ``make`` of the level's last stage on the pinned
thread counts (six for the partition, eight for the top) in the main build folder, except top-41 to top-43, which
ran in a scratch clone on release 1.3's partition views. The figures are the flow's own summaries unless a line
says sign-off, where they come from ``signoff run ... --only slack,electrical,clocks`` at the named grade into a
folder of its own. Runs that were stopped or replaced are named with their cause.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off at 7.5 ns, setup / hold
     - Sign-off at 8.333 ns, setup / hold
     - Found
   * - chan-10
     - release 1.3's flow at 7.5 ns, port budgets 6.0 ns
     - +0.386 / +0.045 ns
     - +1.219 / +0.045 ns
     - input-port hold below release 1.3's +0.060 ns; the port paths keep only 1.5 ns of each cycle
   * - chan-11
     - hold repaired to 0.08 ns
     - +0.080 / +0.054 ns
     - +0.913 / +0.054 ns
     - hold repair on the port paths blocked by their setup
   * - chan-12
     - budgets the period less 2.3 ns (reset 3.3 ns)
     - +0.710 / +0.061 ns
     - +0.875 / +0.061 ns
     - full sign-off at 7.5 ns: nine scan enable pins of the half-band FIR at 0.667 ns of slew against 0.6
   * - chan-13
     - slews repaired with a margin of 15%
     - +0.747 / +0.058 ns
     -
     - the same pins at 0.619 ns, behind a size-1 inverter that setup repair put on the scan enable
   * - chan-14
     - margin 30%, hold to 0.1 ns at the tree
     - +0.612 / +0.055 ns
     -
     - the same pins at 0.660 ns; hold lost on the routes
   * - chan-15
     - slews repaired again after setup repair and after the tree, hold again on the global routes
     - +0.630 / +0.082 ns
     -
     - limits pass; this is the partition of release 2.0

chan-15 synthesizes to 20,739 cells and 348,141 um2 (release 1.3: 20,395 and 345,236 um2), a starting
utilization of 57.98% against the specification's 58%, and routes to 23,412 cells and 424,190 um2.

Top
---

Bank reads were the largest class at 7.5 ns (309 endpoints, worst -0.172 ns). On release 1.3 the bank's clock
pin arrived 0.154 ns after the flops that take its read data, with the aging derate on the bank's own branch.
Without any change, the top at 7.5 ns (top-41) kept +0.009 ns after the tree on bank 2's read, whose bank hung
one buffer below the point it shared with its flops.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - top-41
     - release 1.3's flow at 7.5 ns, release 1.3's partition views
     - tree: +0.009 ns (bank read), hold +0.149 ns, 1,749 hold cells
   * - top-43
     - each bank a buffer of 16 of its own at its clock pin, from the net that gives its read 0.4 ns at the tree
     - tree: +0.298 ns, reads +0.32 to +0.73 ns, 1,352 hold cells; route: -0.195 ns on a capture
       controller's write select into the banks' address flops, with 1.0 ns of hold cells on the path; ECO
       stage stopped on 13 narrow pieces of the net that fed six bank buffers, routed again for a limit and not
       mended
   * - top-45
     - bank buffers of 4; hold repair off paths within 0.3 ns of setup after the tree and 0.1 ns after global
       routing; trunks mended after nets over a limit are routed again
     - sign-off at 7.5 ns: recovery -0.072 ns (the sample reset to four shadow registers), setup -0.026 ns,
       hold +0.078 ns at bank 8's data pins, 222 ps of clock slew at typical on a leaf whose buffer stood 208 um
       from its registers; 818,392 um2 of cells
   * - top-46
     - read goal 0.55 ns, ECO repair aiming at 0.25 ns with area given back, leaf buffers moved to their
       registers
     - ECO stage stopped: a leaf buffer was moved while locked; replaced
   * - top-48
     - as top-46, mended, on partition chan-14
     - sign-off at 7.5 ns: recovery -0.046 ns on nine shadow registers, slew 0.613 ns at a bank buffer's
       input; at 8.333 ns setup +0.787 ns, hold +0.002 ns, since leaf buffers moved after the ECO repair took
       hold from +0.145 to +0.042 ns in the flow; 803,088 um2
   * - top-49
     - bank buffers of 16 beside the driver of their source net; leaf buffers changed before the ECO repair
     - flow: +0.237 / +0.024 ns, nets over a limit routed again after the repair (the root of ``axi_clk``);
       808,210 um2
   * - top-50
     - the top laid out at 8.333 ns, read goal 0.55 ns at 7.5 ns, nets over a limit routed before the repair
     - flow at 8.333 ns: +0.214 / +0.101 ns, 793,800 um2
   * - top-51
     - ECO repair aims at 0.15 ns of hold
     - sign-off at 8.333 ns: setup and hold pass (+0.072 / +0.141 ns), but three banks' buffers hung on the bank
       gate's own output (0.49 ns of slew there in the flow) and the repair took two clock trunks round the
       partition row, 3.4 mm of wire for 1 mm of distance, to 1.03 ns of slew; 794,488 um2
   * - top-52
     - the lead climbs only onto nets that buffers drive and that have room under the fanout limit, read goal
       0.45 ns at 7.5 ns; nets left over a limit after the ECO repair are routed again and repaired once more
     - sign-off at 8.333 ns: limits pass, setup +0.088 ns, hold +0.158 ns, but 256 ps of clock slew at the
       typical corner on a leaf whose buffer stood 204 um from its three registers; 789,865 um2
   * - top-53
     - leaf buffers over 40 um from the middle of their registers moved there at the tree stage (24 moved)
     - sign-off at 8.333 ns: electrical, slack and clocks pass, setup +0.131 ns, hold +0.115 ns; at 7.5 ns setup
       -0.702 ns (func) and -0.190 ns (func_bol), recovery met; 779,894 um2. This is release 2.0's flow.

Release runs release-8 and release-9 then stopped on faults that no layout run had shown (release record of
release 2.0): a clock leaf 204 um from its registers (fixed at the tree stage, run top-53), the partition's die
grown to 732,750 um2 by a core sized from the synthesis at 7.5 ns (the outline is now fixed at release 1.3's),
a 1 um jog of a trunk on Metal3 that the trunk rule of the clock check refused (trunks taken below Metal4 away
from their pins are now routed again), and a failing scan case that looked for a buffer where repair now leaves
an inverter.

The three layouts at 7.5 ns (top-45, top-48 and top-49) each took the top's cell area over the long-life
grade's goal of 800,000 um2: the route stage's setup and electrical repair at 7.5 ns added 60,000 to 90,000 um2
where release 1.3's added 56,000 um2. Each also kept the sample reset's recovery into the shadow registers
short of 7.5 ns in sign-off (-0.072 and -0.046 ns), on a release path of 35 to 40 cells through the reset tree
and the buffers that repair strung along it. The long-life grade's goals bind the shared layout, so the top is
laid out at 8.333 ns and the faster grade is listed as missed (README, signoff/pending).

The banks' clock lead stays: it gives the bank reads their margin at 7.5 ns and takes hold cells off the banks'
inputs at either period.

Not done
--------

No run changed RTL. The sample reset's tree was not rebuilt for recovery at 7.5 ns, and the flow does not time
the slow corner with sign-off's larger capacitance, which read long-wire paths 0.12 to 0.15 ns slower than the
flow on these layouts. top-49 was not signed off.
