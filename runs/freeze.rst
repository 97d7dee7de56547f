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
