RTL freeze and the changes around it
====================================

The RTL was frozen at commit 770a060. From then on an RTL change needs a reason from a report, a review or a
failing test, and is listed here. The outline was fixed from the synthesized areas at the freeze and has not
moved since (BURGAS-DDC Specification, section Outlines).

Last changes before the freeze
------------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ae74754
     - Every clock gate in front of reset flops opens while its reset is asserted.
     - Bench run ``regs``: staging registers read 0 after reset in a two-state start.
   * - 5cf1f4b
     - The read mapped ahead of an index error is issued.
     - Bench run ``ring``: the valid index before an error was dropped with its slot release.
   * - 7419776
     - A program's first words are held until the FIFO holds four.
     - Bench run ``workload``: a one-cycle gap at a program's start gave 999 of 1000 words per kcycle.
   * - 7162e2f
     - An apply that enables a channel with unreleased slots is refused.
     - Finding S3 of the BURGAS-DDC Design Review: the new ring would overwrite listed segments.
   * - 1738d26
     - A readout start is ignored while busy, in the read side's reset or beside an abort.
     - The interface's rule, seen broken in a scratch test.

Changes after the freeze
------------------------

Each change after the freeze comes from the second review of the plan (V1 to V6 in the BURGAS-DDC Design
Review). Its cases were first run as tests on the frozen design.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - e10d542
     - Release by a named loop level (``RD_RELEASE``), release on abort, error, abandon and the new discard
       command. Every reset synchronized for assertion as well as release, and the readout FIFO reset by a
       sequence.
     - V1: a segment read twice was overwritten between passes, and a strided program never released its
       slots. V4: resets cleared flops between the edges at which another domain or the bridge sampled them.
   * - b19f83a
     - Apply refused for a range or slot change over held segments. Trigger disarmed in the action cycle of an
       apply that changes the channel set.
     - V6: another channel's ring overwrote listed segments. V2: a forced trigger written with the enabling
       apply decided.
   * - b630ef7
     - Declarations ahead of their use.
     - A synthesis warning on e10d542.
   * - a575609
     - A channel's drop count cleared when it starts.
     - Bench run ``release``: the count of an earlier enable still stood, against the register map.
   * - 2a3c1fb
     - The held-segment refusal registered from the next used count.
     - Trial synthesis: the refusal had put the latest path through the trigger's holdoff count.

These changes took the top from 25,903 synthesized cells at the freeze to 26,421 at 2a3c1fb. Because the outline
stays as fixed at the freeze, the top's starting utilization rose from 52.07% to 52.14% (utilization check on run
top-21).

Changes for release 2.1
-----------------------

Each change comes from a fault of release 2.0 (1bab991) that a test shows at its ports or a check shows in its
structure. The rules bench and the reset crossing check were run on release 2.0 first, and failed there.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 96e2a80
     - The trigger arms in every cycle in which capture is ready; readiness is formed in the cycle that it
       describes and counts only the channels that receive a decision. Each trigger rule keeps its own state
       bit. A waiting directory close keeps its place ahead of later ones. The outputs of flops that a reset
       clears are ignored by flops outside that reset from the edge at which the clear starts, or the edge
       before; a disabled channel's reset falls an edge after its words stop.
     - Rules bench runs ``rearm_idle``, ``rearm_apply``, ``mode_change`` and ``close_order``: a rearm delay of
       two cycles refused pairs with capture ready, a mode change decided on no event, and closes were written
       lowest channel first. Reset crossing check: 245 open paths, among them the readout path into the
       directory's release target and window arbitration and the sample reset into the AXI write response.
   * - 480da02
     - The holds take each synchronizer's second flop as data, not the domain reset.
     - Trial placement: synthesis had merged the scan-mode selection of ``axi_rst_n``'s pin into a data path,
       -4.0 ns from that pin.

The top went from 26,455 synthesized cells on release 2.0 to 26,601 (+146), and its starting utilization within
the fixed outline from 52.15% to 52.18% (utilization script on the netlist with scan flops, against the band's
52%).

Change for release 2.2
----------------------

Release 2.2 is an ECO on release 2.1's routed top, so the change is a patch (eco/eco3/rtl.patch) that make applies
to a copy of the frozen file, and the frozen RTL still builds release 2.1.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - eadf4b0
     - A read issued in the action cycle of a stop (``rd_abort``, a discard or a mapping error) reaches the
       crossbar without its last flag.
     - Rules bench runs ``stop_last_abort`` and ``stop_last_discard``: on release 2.1, a program stopped in the
       cycle of its last read reported a stop in ``RD_STATUS`` and sent ``rd_last`` on its last word.

Synthesized as the frozen RTL is, the patched RTL gives 26,663 cells against 26,601. The change itself needs a few
gates, and the rest comes from synthesis mapping other logic differently. The layout is not synthesized again: the
ECO stage adds five cells (56.2 um2, 0.0005% of the core) to release 2.1's routed top, so the starting utilization
in the fixed outline stays at 52.18% against the band's 52%.
