burgas_ddc runs top-7 to top-11
===============================

These runs closed the three misses that top-6 left: slews over the limit at
sign-off, clock trunk pieces at single width, and hold at the partitions' input
flops when the hierarchy is timed flat. Each run was built with ``make
burgas_ddc`` in a clean export of the commit named below, with the flow files of
the run laid over it, on the partition's views of run chan-2. Figures from
sign-off come from ``--only slack,electrical,clocks`` on the routed database.
Flat timing and the trunk check are the project's own scripts of the hierarchy
and clock checks, run on each routed database with the partition of run chan-2.

.. list-table::
   :header-rows: 1

   * - Run, commit
     - Flow WNS / hold (ns)
     - Sign-off setup / hold (ns)
     - Sign-off slews over 0.6 ns, slow
     - Flat hold, func fast / slow (ns)
     - Trunk pieces at single width
   * - top-6, 414aa38
     - +0.758 / +0.132
     - +0.719 / +0.125
     - 57
     - -0.019 / -0.006
     - 122
   * - top-8, de11d7c
     - +0.760 / +0.119
     - +0.665 / +0.081
     - 8
     - +0.119 / +0.340
     - 60
   * - top-9, de11d7c
     - +0.754 / +0.120
     - not run
     - not run
     - not run
     - 4
   * - top-11, 5a0d96c
     - +0.759 / +0.119
     - +0.650 / +0.129
     - 18
     - +0.119 / +0.318
     - 6

Slews
-----

Of top-6's 57 pins over the limit, 34 were on the trees of ``test_mode`` and
``scan_en`` and 7 on a tree of buffers and inverters behind a tie cell. The
constraints hold both enables by case analysis, and the flow's timing then sees
no slew anywhere on a constant net, so no repair touched those trees. Sign-off
reads their slews all the same::

    rebuffer28293/A      0.600000    2.539034   -1.939034 (VIOLATED)   net215, buf_1, 2,470 um
    rebuffer1247/A       0.600000    0.932009   -0.332009 (VIOLATED)   behind tie cell _39056_
    u_chan3/scan_en      0.600000    0.681249   -0.081250 (VIOLATED)   inv_1, 719 um on TopMetal1

Timed in the flow with sign-off's own parasitics, ``rebuffer28293/A`` read
0.346 ns with the enables held at the ports and 2.535 ns with them free, against
2.539 ns at sign-off. Extraction was not the cause. The remaining 16 were data
nets that the flow already read between 0.60 and 0.70 ns, where sign-off reads
about a tenth more (``u_seg_store.u_xbar.ret_data[8]``: 0.646 ns in the flow's
extraction, 0.705 ns in sign-off's).

The flow now holds the enables at the pins of the cells that they control, so
the buffer trees from the ports stay live and every repair sees their slews,
while the functional paths stay as the constraints give them (setup and hold
equal with the enables held either way, +0.61 and +0.29 ns on top-10 at the
slow corner). Top-7 tried to free the enables for the repair on routed wires
instead: that opened the test mode's paths, with setup at -4.6 ns, and the
repair undid its own rounds. The buffers that
synthesis put behind the two tie cells are removed after global placement, and
the repair gives each load its own tie. Placement and clock tree repair cut
wires at 600 um and routing at 500 um, and the repair on routed wires keeps 30%
of the slew limit in hand. Top-8 had the tie and enable repair at placement,
tree and global routing only, and left 8 pins at sign-off (worst 0.6945 ns at
``load_slew34907/A``, 1.1 mm of 2-pin net behind a ``buf_2``). Top-10 left the
enables' trees to the last repair and missed there again (0.90 ns at
``load_slew49384/A``), and its tree drove 2.6 mm of trunk from one
``buf_8`` to 0.41 ns against the clock path limit of 0.35 ns; the tree now has
a buffer every 800 um at most.

Top-11 still left 18 pins over the limit at sign-off, the worst 0.659 ns at
``load_slew36074/A``, which the flow read at 0.598 ns: nets behind the buffers
that the 500 um cut on global routes had put in, each just under the limit in
the flow's view. Its setup repair had also taken out the port buffer of
``rd_ready``, which sign-off's port check fails. The next record follows both.

Clock trunks
------------

The check counts wire of each clock net above the registers that lies more than
2 um from a terminal and is not on Metal4 or Metal5 at 0.4 um. The trunks had a
non-default rule of double width and double spacing. Where double spacing did
not fit, the router drew the piece at the layer's own width. Top-6 ended with
122 such pieces from 0.2 to 27 um long, 65 of them there already when its
routing stage was run again up to detailed routing. Top-7's tree, routed with
the rule at double width and the layers' own spacing, gave 11 pieces, and top-9
and top-11 end with 4 and 6, against 60 for top-8 with double spacing. Each of these is a pin access at a
memory's ``A_CLK`` or a buffer's pin, 2.09 um of Metal4 at 0.2 um that starts
0.74 um from the pin, where the router narrows a wide wire to meet a narrow pin.
One of top-11's is 2.465 um on Metal3 next to a buffer::

    FAIL trunk nets 428 wire 147465.9 um misses 6
      clknet_leaf_5__01332_ Metal4 width 0.200 length 2.090 at 1735.91 1819.13
      clknet_0__01317_ Metal3 width 0.200 length 2.465 at 3510.03 1325.00

These stay as misses of the check. They are pin access by their place and
length, which the check allows only within 2 um of the pin.

Flat hold
---------

Flat timing of top-6 failed hold in func at the partitions' configuration
inputs (``u_chan2/decim[2]``, -0.019 ns at fast). Timed by the partition's
view, the same path had +0.278 ns: the view asks at its inputs for about
0.3 ns less hold than the partition's flops need behind its own clock tree
(view: clock at ``u_chan2/smp_clk`` 0.793 ns and a hold of 0.027 ns; flat: the
flop's clock at 1.362 ns and a hold of -0.098 ns). The flow now gives the
partitions' clock pins a hold uncertainty of 0.45 ns in place of the
constraints' 0.05 ns, which the repairs meet with delay cells on the paths into
the partitions. Flat hold then passes in every mode and corner, with +0.119 ns
at worst (func, fast).

Not run on these layouts: the full sign-off (see the next record), IR drop and
the views of the partition, which are unchanged.
