Runs chan-17 to chan-19 and top-54 to top-69: the long-life grade closed at the top
=====================================================================================

Release run release-10 failed the top's clock check at the long-life grade: four crossbar column registers read
189 ps of clock slew at the typical corner against 150 ps. It also left the top's setup slack below release
1.3's (+0.170 ns on a staging register into the apply's refusal check, +0.019 ns of recovery on the sample reset
into the shadow registers) and the partition's reset recovery at +0.594 ns (release 1.3: +0.982 ns). These runs
find the causes and fix them. The partition is laid out once more (chan-19) and the top sixteen times; run top-69
is the layout of the release. Every layout is at 8.333 ns, as for release-10.

Causes and fixes
----------------

**The ECO stage timed placement estimates.** Its leaf repair and its reroute of nets over a limit called the
extraction without ``-for_timing``, so the timer kept the placement's estimates. It found 0 leaves over its
slew limit and 0 nets over a limit on release-10's top, where sign-off read leaves of 1,397 and 1,668 um of
wire. Both now time the routed wires.

**Leaves that span far registers.** The tree builder groups a gated branch's registers by count as well as by
place, so some leaves drive one to three registers hundreds of micrometres from the rest, across a bank row or
the partition row. The tree stage now groups each leaf's registers by place. A group over 150 um from the
largest moves to a nearby leaf of the same source with room, or gets a leaf buffer of its own at the group, on
the nearest net with room that drives leaves of the same source. On run top-59 the tree stage found 52 such
groups, moved 20 and gave 31 their own buffer. The worst register clock pin at the typical corner reads 91 ps
in sign-off (release-10: 189 ps). Two other placements of the new buffer failed: fed from the old leaf's parent
across a bank row, the trunk kept a narrow TopMetal1 piece (run top-54); standing beside the old leaf, its own
wire went round a bank row, 971 um for 280 um, to 0.235 ns of slew at the slow corner (run top-57).

**The partition's reset.** ``rst_n`` reaches about 1,900 registers, and repair had strung chains of buffers along
it, 2.1 ns from the port buffer to the combs. A tree of at most 8 loads per buffer is now built after scan
stitching. Recovery in sign-off rose from +0.594 to +0.865 ns and setup is +0.808 ns (run chan-19). Route-stage
hold repair aims at 0.13 ns, since 0.1 ns left ``chan_id[1]`` at +0.057 ns in sign-off (run chan-17); hold is
+0.086 ns.

**The top's sample reset.** The place stage builds the reset and scan enable trees, but the tree stage's setup
repair removed and rebuffered their buffers, and the sample reset reached the shadow registers through about
40 buffers, with level buffers of the tree in series (-0.123 ns after routing on run top-56). The trees' buffers
now keep their size and loads. The route stage's slew repair at a margin of 30% then strung slew buffers along
the trees' routed wires, and put some 2,400 buffers, 36,000 um2, on the global routes of run top-56, whose cell
area of 806,810 um2 missed the goal of 800,000. The route stage and both routed repairs now keep slews a fifth
inside the flow's limit of 0.52 ns. The ECO repair aims at 0.45 ns of setup, in place of 0.2 ns, which with area
given back had taken release-10's recovery from 0.96 ns after routing to +0.019 ns in sign-off. On run top-69
the worst recovery in sign-off is +0.305 ns, into the crossbar's bank select registers.

**Skew after the far leaves.** The new leaves load the nets that feed them, and run top-59's clock check read
0.744 ns of skew against 0.7 ns, from u_chan0's registers (2.601 ns) to a crossbar register behind a leaf beside
a new one (3.344 ns). The tree had also reached u_chan0's clock pin first, being nearest the ``smp_clk`` port. The
tree stage now balances the four partitions' clock pins with buffers at their root gates. Run top-69 reads
0.696 ns. This is within the limit by 0.004 ns, and is the weakest margin of the release.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - chan-17, chan-18
     - the partition's reset tree; hold repair on the global routes at 0.1 and 0.13 ns
     - sign-off at 8.333 ns: setup +0.859 / +0.808 ns, hold +0.057 / +0.086 ns
   * - chan-19
     - chan-18 committed (7ef1602)
     - route +0.323 / +0.130 ns, 423,025 um2; sign-off +0.808 ns (recovery +0.865 ns) / +0.086 ns at 8.333 ns,
       +0.692 ns at 7.5 ns; the full sign-off passed every check but the record of its changed figures
   * - top-54
     - far registers on a leaf buffer of their own at the group, fed from the old leaf's parent
     - route stage stopped: one narrow TopMetal1 piece on a trunk that crossed a bank row
   * - top-55
     - the new buffer beside the old leaf
     - tree: +0.654 / +0.148 ns; stopped by the machine's restart
   * - top-56
     - top-55 on partition chan-19; ECO aim 0.45 ns; the ECO's leaf repair and reroutes time routed wires
     - sign-off: setup +0.367 ns, hold +0.168 ns, clocks and electrical pass; 806,810 um2 of cells, over the goal
   * - top-56-eco-a to -c
     - the ECO stage alone on top-56's route: setup aim 0.35 or 0.30 ns, or hold aim 0.13 ns
     - 799,809, 806,334 and 803,757 um2: the area follows the aim neither way nor by a margin worth keeping
   * - top-57
     - the reset and scan enable trees keep their buffers
     - flow +0.473 / +0.171 ns, 800,742 um2; two new leaves read 0.235 ns of slew, their wires round a bank row
   * - top-58
     - the new buffer at the group, on the nearest net with room
     - route stage stopped: a leaf moved between two bank rows took its trunk over the bank onto TopMetal1
   * - top-59
     - top-58 with slews repaired a fifth inside the limit after routing
     - sign-off: setup +0.427 ns, recovery +0.716 ns, hold +0.167 ns, clocks (91 ps), electrical, 791,991 um2
       and 189.80 mW pass; the clock check's skew is 0.744 ns
   * - top-60
     - leaves kept where a move takes their trunk over a memory; the new buffer's feed clear of the memories
     - flow +0.499 / +0.151 ns, 795,507 um2; a trunk taken 1,180 um to a new leaf read 0.41 ns against 0.35
   * - top-61 to top-65
     - a 400 um bound on that feed; trunks routed again with TopMetal1 blocked 10 um around the piece, over the
       whole memory, or the trunk layers given priority; the ECO's leaf moves kept off the memories
     - ECO stage stopped on a TopMetal1 piece at bank row 1's north edge in four runs; with the whole memory
       blocked, 1,733 violations were routed again to +0.249 ns and 809,079 um2. None kept
   * - top-66 to top-68
     - top-59 with the drivers of new leaves one size larger (all, or those of size 2 and 4 only), with and
       without the moves kept off the memories
     - route stage stopped on TopMetal1; flow +0.016 ns at 802,079 um2; skew 0.768 ns. None kept
   * - top-69
     - top-59 with the partitions' clock pins balanced (db7b51b)
     - sign-off at 8.333 ns: setup +0.406 ns, recovery +0.305 ns, hold +0.166 ns, clocks, electrical, 792,350
       um2 and 189.88 mW pass; clock check skew 0.696 ns, insertion 3.734 ns; flat +0.481 / +0.152 ns. At 7.5 ns:
       setup -0.427 ns, recovery -0.528 ns (func) and -0.117 ns (func_bol), flat -0.352 ns (func)

Sign-off figures are from trial runs of its slack, clocks, electrical, placement and power checks in folders of
their own. Flow figures are the ECO stage's summary (setup and hold, with the worst register clock slew at the
slow corner). Cell areas of the flow are the standard cells of the ECO database without fill, as sign-off counts
them.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure at 8.333 ns, sign-off
     - Release 1.3
     - release-10
     - top-69
   * - Top setup / recovery / hold
     - +0.202 (both) / +0.120 ns
     - +0.170 / +0.019 / +0.122 ns
     - +0.406 / +0.305 / +0.166 ns
   * - Worst register clock slew, typical corner
     - under 150 ps
     - 189 ps
     - 91 ps
   * - Top cell area / power
     - 793,283 um2 / 189.65 mW
     - 779,109 um2 / 190.11 mW
     - 792,350 um2 / 189.88 mW
   * - Clock check skew / insertion
     - 0.611 / 3.395 ns
     - 0.648 / 3.566 ns
     - 0.696 / 3.734 ns
   * - Partition setup / recovery / hold
     - +0.790 / +0.982 / +0.060 ns
     - +0.848 / +0.594 / +0.063 ns
     - +0.808 / +0.865 / +0.086 ns

What failed or was left
-----------------------

- The router takes a few micrometres of a clock trunk onto TopMetal1 at the north edge of bank row 1 when the
  trunk crosses the row, where Metal4 is the memory's obstruction. It did so in seven of the sixteen runs, each
  time after a change to the tree or to the moves of its buffers. The route and ECO stages stop with an error on
  such a piece, so no layout with one passes, but a change to the tree can stop the flow. The three cures tried
  (blockages around the piece or over the memory, the trunks routed first) did not help or broke the routing.
- The skew margin is 0.004 ns.
- The far-leaf step's new buffer may be fed across a memory; on top-69 its feeds stay within the limits.
- Area and the setup aim do not follow each other run to run (top-56-eco-a to -c), so the area's room of
  7,650 um2 is that of this layout only.
- The sample reset's recovery into the crossbar's bank select registers still runs through slew buffers on the
  routed tree, and misses 7.5 ns.
