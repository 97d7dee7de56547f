Release 1.3: runs release-4 to release-7
========================================

Release 1.3 is a new implementation of the top, from release 1.2's RTL, which it does not change, and with the
partition of release 1.2, byte for byte. It was built and signed off from a clean clone of commit c36403d, with
an empty build folder, by::

   make -k -j3 signoff SIGNOFF_ARGS=--record
   make views

This is run release-7. The first command rebuilt both levels from RTL to GDS, ran the whole sign-off of the
partition and of the top, the project's own checks with their failing cases, the trunk case, the apply race report
and its failing cases, the hand-off views with their checks, the trigger latency bench, and the derated timing and
idle-power reports. It took 79 minutes and ended with exit 0. ``make views`` then found every view up
to date. The recorded figures were copied from the clone into runs/signoff.csv, and the layout picture was drawn
there.

Release 1.3 is commit c36403d. The commits after it add this run's records, the README's tables, the documents'
figures and the layout pictures. The partition's GDS is the same byte for byte as release 1.2's (run release-3).
CI (``.ci/run`` with an empty HOME, in another clean clone of c36403d) gave 17 passed and 0 failed in 789 s.

Release runs that stopped
-------------------------

Three release runs before it found faults that no layout run had shown, each fixed at its cause before the next.

.. list-table::
   :header-rows: 1

   * - Run, commit
     - Found
     - Fix
   * - release-4, 0050ae9
     - The apply race report's no-delay case could not bypass the delay cells after the ``axi_clk`` reset
       synchronizer, which are held against repair. The flat check in ``shift`` failed hold by 0.112 ns on 82
       endpoints, all at shadow registers: the shift constraints still checked the staging-to-shadow hold that
       the functional ones drop, and release 1.2's delay cells had covered it.
     - The case clears the cells' hold first, and on the new top then fails as it must (-0.139 ns). The shift
       constraints drop the same hold check, since the shadow flops take their scan inputs while shifting
       (commit 8b89cc5). Stopped.
   * - release-5, 8b89cc5
     - A first sign-off of the top beside it stopped its netlist checks (rtl, structure, equiv, crossings,
       power, ir) on the written netlist: the tree and tie cells had nets of their own names, and a partition's
       tied ``chan_id`` bus read ``{shared_tie_122, shared_tie_122}``, which sign-off's reader could not size.
     - New nets take names apart from their cells' (commit 5aececc). Stopped.
   * - release-6, 5aececc
     - Sign-off failed two checks of the top and passed the other 28. Electrical: the directory's ``A_DOUT[45]``
       drove 66.5 fF against 64, since sign-off scales the extracted capacitance by 1.12 at the slow corner.
       Clocks: three read return registers of the crossbar saw 161.76 ps of clock slew at the typical corner
       against 150, behind a leaf buffer at 0.198 ns at the slow corner in the flow.
     - The ECO stage holds the memories' read data pins to 57 fF and makes leaf buffers one size larger where
       their registers see over 0.17 ns (commit c36403d). Sign-off's electrical and clocks checks then passed on
       that ECO stage run alone on release-6's route database. The run went on to its end.

Release-6's top, which differs from release-7's only by that stage, gave setup +0.202 ns, hold +0.120 ns,
793,216 um2 of cells and 189.62 mW in sign-off, with DRC, LVS, IR drop, goals and the levels check passing.

Sign-off
--------

::

   PASS  lvs          8 of 8 items passed, 936 s
   PASS  electrical   28 of 28 items passed, 999 s
   PASS  slack        63 of 63 items passed, 1003 s
   PASS  clocks       15 of 15 items passed, 1462 s
   PASS  drc          3 of 3 items passed, 2436 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS ddc_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   PASS  electrical   28 of 28 items passed, 388 s
   PASS  slack        69 of 69 items passed, 405 s
   PASS  clocks       33 of 33 items passed, 562 s
   PASS  lvs          12 of 12 items passed, 2127 s
   PASS  drc          3 of 3 items passed, 2240 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_capture_words_per_kcycle=500 bench_readout_words_per_kcycle=1000 bench_dropped_words=0 bench_idle_from_ns=2440 bench_idle_to_ns=35775 synth_cells=26438 die_area_um2=1.0437e+07 core_area_um2=1.0282e+07 cell_area_um2=7.9328e+05 wire_length_um=5.9245e+06 power_mw=189.65 period_ns=8.333 setup_slack_ns=0.20225 hold_slack_ns=0.11959 timed_endpoints=64117 exceptions=16 excepted_endpoints=1 ...
   SIGNOFF PASS burgas_ddc: 30 passed; not applicable: frozen, rebuilt, faults, record

Before and after
----------------

Release 1.2 is run release-3's database (``eco2``), release 1.3 run release-7's (``eco``). The cells, area and
power of the top's own cells come from ``make reports-causes`` on each build, the rest from sign-off and the
project's checks of each release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Top's own placed cells
     - 59,750
     - 44,076
   * - Top's own cell area (sign-off), um2
     - 938,018
     - 793,283
   * - Top's own power at capture / idle, typical corner (cause table), mW
     - 27.62 / 7.31
     - 26.04 / 7.03
   * - Standard cells of both levels at capture / idle (power check), mW
     - 143.15 / 7.59
     - 142.15 / 7.32
   * - Top with its partitions in sign-off, mW
     - 191.25
     - 189.65
   * - Hold cells on the crossing from axi_clk to smp_clk, cells / um2
     - 1,374 / 19,723
     - 836 / 11,367
   * - All hold cells, cells / um2
     - 4,714 / 57,301
     - 3,728 / 44,941
   * - Routed wire of the top (sign-off), m
     - 5.96
     - 5.92
   * - Setup / hold in sign-off, ns
     - +0.072 / +0.092
     - +0.202 / +0.120
   * - Flat timing, worst setup / hold over every mode and corner, ns
     - +0.193 / +0.104
     - +0.347 / +0.129
   * - Clock skew through the hierarchy, slow / fast, ns
     - 0.540 / 0.286
     - 0.611 / 0.337
   * - Clock insertion delay through the hierarchy, slow, ns
     - 3.488
     - 3.395
   * - Static IR drop at the top, % of the supply
     - 0.242
     - 0.242

Cells and area by cause, the top's own cells (``make reports-causes``):

.. list-table::
   :header-rows: 1

   * - Cause
     - Release 1.2 cells
     - Release 1.2 um2
     - Release 1.3 cells
     - Release 1.3 um2
   * - synthesis, scan flops in place
     - 26,421
     - 599,520
     - 26,438
     - 600,334
   * - synthesized cells removed
     - -5,534
     - -51,186
     - -1,399
     - -10,821
   * - synthesized cells resized
     - 0
     - 3,854
     - 0
     - 1,769
   * - port buffers and tie cells
     - 2,852
     - 20,902
     - 549
     - 4,180
   * - reset and scan_en trees of the placement stage
     - 0
     - 0
     - 1,516
     - 12,648
   * - electrical repair
     - 24,722
     - 233,357
     - 8,382
     - 89,925
   * - setup repair
     - 4,653
     - 43,901
     - 3,076
     - 23,622
   * - clock trees
     - 1,456
     - 27,828
     - 1,291
     - 23,990
   * - hold repair
     - 4,714
     - 57,301
     - 3,728
     - 44,941
   * - antenna diodes
     - 467
     - 2,542
     - 495
     - 2,694
   * - routed top, own cells
     - 59,751
     - 938,018
     - 44,076
     - 793,283

Electrical repair fell most, since placement prices wires on the layers that the long nets take and no longer
keeps its own early buffering (run record of top-28 to top-40). The placement stage's trees for the resets and ``scan_en``
take 1,516 buffers and repair adds 1,105 more on those nets, 2,621 in all, where release 1.2's repair had strung
4,439 along the die; shared ties take 344 cells where there were 2,716. Hold
repair at the crossing from ``axi_clk`` to ``smp_clk`` fell from 1,374 to 836 cells: the 297 staging-to-shadow
paths no longer need delay, and the readout program registers, the command and refusal flops and the read-back
keep theirs. Hold at the memories' inputs rose, from 577 to 926 cells, since their clock pins stand on the same
tree level as the interface registers and the shorter wires hold less delay. The clock trees draw most of the
top's own power, and they changed little.

The layout pictures are ``doc/images/burgas_ddc_release_1_2.png`` (release 1.2, run release-3) and
``doc/images/burgas_ddc_release_1_3.png`` (release 1.3, this run), both drawn by the top's picture stage.

Reset-clear race at an apply
----------------------------

``make reports-apply-race`` with the clear-to-output arcs on, worst margin at the fast corner over the 297 shadow
flops:

.. list-table::
   :header-rows: 1

   * - Top
     - func
     - func_bol
   * - Release 1.2 (run release-3's database)
     - +0.692 ns
     - +0.761 ns
   * - Release 1.3 (this run)
     - +0.308 ns
     - +0.373 ns
   * - Release 1.3 without the two delay cells (the report's failing case)
     - -0.139 ns
     -

Release 1.2 is not short there. Release 1.3 keeps its margin with two delay cells after the ``axi_clk`` reset
synchronizer, at the root of that domain's reset tree, which lengthen the clear of every ``axi_clk`` register by
about 0.45 ns at the fast corner.

Not run
-------

The kit's extra DRC rules ran at the partition only, and the density rules at neither level, as for release 1.2.
The memories' and partitions' power at the top rests on abstract models and is an estimate. No RTL changed, so
the benches, coverage and mutants repeat release 1.2's results on the same RTL.
