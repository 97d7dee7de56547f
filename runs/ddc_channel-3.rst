ddc_channel, whole sign-off of run chan-2
=========================================

The routed partition of run chan-2 (layout of commit 67df593) went through the
whole sign-off at commit 718ad9f with ``signoff run signoff/ddc_channel.toml -j
6``, after the bench's runs all passed. It took about 35 minutes, DRC alone 26.
Every check passed but two::

    FAIL  mutants      1 of 2 items passed, 1107 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ddc_channel: run once with --record, and commit it
    SIGNOFF FAIL ddc_channel (not signed off): 26 passed; failed: mutants, record

A second run with ``--record`` over every check that gives a figure (all but
mutants, DRC and LVS) wrote the partition's 17 figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func, slow (ns)
     - +0.762
   * - hold, func, fast (ns)
     - +0.049
   * - power, workload at typical (mW)
     - 35.6
   * - static IR drop (ideal supplies at the Metal5 pins)
     - 0.06% (0.76 mV)
   * - lines and branches covered
     - 100% and 100%
   * - DRC (main and extra rules), LVS
     - clean
   * - mutants, all and control
     - 23 of 30, 18 of 20

The mutant survivors are all in the partition's datapath: the reset of the
half-band's odd and even delay lines and of two sine-table product registers
dropped, one bit of a half-band delay-line word inverted, and one bit of the
packer's negative clamp compare stuck. The bench then gained segments that hold
each channel's earliest words after an enable, on a first enable and after a
re-enable that follows large signals, compared bit-exact, and a full-scale
square that clamps at -32768 (commits c9fd695 and f789dd1). A faulty copy
of the RTL with the reset taken off the whole odd delay line fails the new case.
The mutant check still gave 23 of 30 at f789dd1. The reasons that analysis gives:
the drawn reset mutants drop the reset of single flops whose values are flushed
before the earliest word that a segment can hold, or reloaded from registers
that are themselves in reset during the two cycles between the gate opening and
the reset's release; and a value that the stuck compare bit would change is
already below -32768, so the clamp cannot change. The inverted delay-line bit is
not explained. The item stands in signoff/pending.
