burgas_ddc runs top-3 to top-5
==============================

These runs took the top through routing and put the routed database to
sign-off's timing, electrical and constraint checks (``--only
slack,electrical,clocks,sdc,constrained,exceptions``, with a private copy of the
design description naming every file of ``rtl/``). Each was built from a clean
clone with ``make burgas_ddc`` on the same RTL as top-1 and the partition's
views of run chan-2 (abstract 1,045.92 x 695.52 um). The partitions are timed
by those views, so the figures leave out the paths inside them.

.. list-table::
   :header-rows: 1

   * - Run, commit
     - Placed WNS (ns)
     - Routed WNS / hold, flow (ns)
     - Sign-off setup / hold (ns)
     - Sign-off slew limit misses, slow corner
     - Ports without a buffer
   * - top-3, 1e69452
     - -0.116
     - +0.152 / +0.068
     - -0.313 / -1.084
     - 64
     - 65
   * - top-4, 6dcf39a
     - +0.240
     - +0.086 / -0.014
     - +0.009 / +0.023
     - 131
     - 63
   * - top-5, 92b0b84
     - +0.188
     - +0.733 / +0.076
     - +0.719 / +0.027
     - 70
     - 0
   * - top-6, 414aa38, with the repair on routed wires
     - +0.188
     - +0.758 / +0.132
     - +0.719 / +0.125
     - 57
     - 0

Every routed database had no router violation and no antenna violation by the
technology LEF's rules. Top-5 routed 5,468,050 um of wire and holds 50,211
cells of 825,913 um2 besides fill; the clock tree has 379 trunk nets.

Top-3
-----

Sign-off failed three kinds of paths that the flow had passed:

- setup, func, slow: ``u_adc_input.adc0_data[13]`` to ``u_chan3/adc0_data[13]``,
  -0.313 ns, a 4 mm wire through a chain of single-strength buffers from the
  adc register to the east partition, where the flow had read +0.152 ns;
- hold, func, fast: ``u_seg_store.u_xbar.bank_addr[85]`` to bank 9's
  ``A_ADDR[4]``, -0.024 ns, with the flow's 0.1 ns margin;
- hold, shift, all corners: ``u_seg_store.u_fifo.read_gray[*]`` to the first
  stages of the pointer synchronizers in the sample domain, -1.084 ns at slow.
  While shifting the three clocks come from one tester, so the fifo's crossings
  were timed as synchronous paths between trees of 0.63 and 2.25 ns.

The flow had priced vias at a tenth of the technology LEF's 20 ohms a cut, with
which sign-off extracts, and its last extraction left out couplings.

Top-4
-----

The flow now prices vias as the LEF does, extracts couplings after routing and
repairs hold with 0.15 ns in hand, and the shift constraints bound the fifo's
crossings and drop their hold checks as the functional ones do. Sign-off's slack
check then passed all 69 items (setup +0.009 ns, hold +0.023 ns), and its clocks
check all 33. The electrical check still failed on slews and on 63 ports that
met logic without a buffer.

Top-5
-----

Ports are buffered before placement and repair keeps a fifth of the slew limit
in hand at the tree and routing stages. The layout scripts now keep to
OpenROAD's commands: the die is given as boxes with the core's corner on the
routing grid, and the repair effort and the trunks' layer range come from hooks
of the tools' make include. The port check passed and slack passed again in every mode and corner. Sign-off still
counts 70 slews over 0.6 ns at the slow corner (12 at typical, 4 at fast),
the worst 2.538 ns at ``rebuffer28293/A``, on nets whose drivers the repair on
global routes chose and whose extracted wires are heavier. Repair on the
extracted, routed design is the next step.

Top-6
-----

Repair on the extracted, routed design (the router's own, called from the
routing stage's hook with 0.1 ns of hold margin and a fifth of the slew limit in
hand) left the flow's own count at 2 slews over the limit, but sign-off still
counts 57 at the slow corner, 11 at typical and 4 at fast, the worst again
2.539 ns at ``rebuffer28293/A``. That net (``net215``, from a buffer of the
``test_mode`` tree to ``u_config_regs.u_misc_gate.u_cell/SCE``) climbs to
TopMetal1 and runs 726 um north over ``u_chan1``, whose abstract covers Metal1
to Metal5 with obstructions. Sign-off's extraction reads far more load on such
wires than the flow's; that this is the cause of all 57 was not checked. The
next step is to keep long nets off the partitions or to drive them before they
cross, and to compare both extractions on one of these nets.

Not run: flat timing (a separate record covers top-3), IR drop, the GDS merge,
DRC and LVS, and the full sign-off.
