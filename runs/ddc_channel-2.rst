ddc_channel run chan-2
======================

The first sign-off of the routed partition, on run chan-1's layout, failed two
checks that the flow had not looked at. ``electrical`` found 59 ports that met
logic with no buffer between, because only the ports that repair happened to
buffer had one::

    fail port_buffers: 59 ports meet logic with no buffer or pad between:
    cfg_stream_sel, out_data[0], out_data[10], out_data[11], out_data[12] and 54 more

``parasitics`` found two nets without parasitics, ``scan_out[0]`` and the Q net
of the first chain's last flop. The buffer that ends each chain was named after
its port (``scan_out[0]_buffer``), and the DEF reader took the brackets for a bus
bit, so the connection was lost. ``structure`` also failed on ``test_mode``,
which the partition never reads.

Placement now puts a buffer on every switching port before global placement,
the chain buffers are named ``scan_out_buffer_0`` to ``_3``, and ``test_mode``
is listed as an unread input with its reason. This run rebuilt the partition
from a clean clone at commit 67df593 in 85 s, on a new revision of the channel
RTL with 20,395 cells and 3,705 flops after synthesis. The floorplan came to a
core of 1,022.88 x 672.84 um in a die of 1,045.92 x 695.52 um, and the chains to
926 and 927 flops.

.. list-table::
   :header-rows: 1

   * - Check
     - chan-1 (f61c57a)
     - chan-2 (67df593)
   * - electrical
     - 27 of 28
     - 28 of 28
   * - parasitics
     - 0 of 3
     - 3 of 3
   * - structure
     - 5 of 6
     - 7 of 7
   * - setup slack, func at slow (ns)
     - not reached
     - 0.762
   * - hold slack, func at fast (ns)
     - not reached
     - 0.049
   * - flow's routed setup and hold (ns)
     - 0.502 and 0.061
     - 0.570 and 0.044

Sign-off was run with ``--only timing,layout,logic`` in 6 minutes. Timing passed
in all three modes at the three corners: setup 0.762 ns in ``func`` and
0.999 ns in ``func_bol`` at the slow corner, hold 0.049 ns at the fast one, clock
skew 0.060 ns, insertion delay 0.99 ns and port skew 0.036 ns. Routing,
antennas, grid, placement, crossings and equivalence passed, and the RTL check
passed with 168 of 11,191 compare points in the mixer's products resting on
random runs. The worst path after routing runs from
``u_comb.comb_last[1][3][1]`` to ``u_comb.comb_out[1][3][37]`` through 37 gates
of the last comb stage.

A second run with ``--only decks`` on the same GDS passed LVS (8 of 8 items, in
11 minutes) and DRC (3 of 3 items, in 22 minutes of wall time), with every rule
deck finding no marker. Density was not checked, and the layout has no metal
fill yet.

``power`` and ``ir`` could not run, since the partition's bench is not in its
design description yet, so static IR drop is unchecked.
