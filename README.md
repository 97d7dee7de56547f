# BURGAS-DDC

BURGAS-DDC is a four-channel digital down-converter with a segmented capture memory, in IHP SG13G2 at 120 MHz
under an aging derate. Two 8-bit ADC streams arrive at 240 MS/s, two samples per clock. Each of four hardened
`ddc_channel` partitions selects a stream, mixes it with its own NCO, decimates it by 4 to 64 in a four-stage CIC
and by 2 in a half-band FIR, and packs 16-bit I/Q into 64-bit words. The `burgas_ddc` top holds the edge and window
trigger, a 48-bit timestamp, capture into twelve 512x64 SRAM banks with a 64-entry directory, a five-level loop
readout toward acquisition DRAM on its own clock, and a 32-bit AXI4-Lite register port.

![Routed top: four partitions in a row, the twelve banks in three rows along the north edge](doc/images/burgas_ddc.png)

The picture is written by the top's picture stage (`flow/burgas_ddc/picture.tcl`) from the routed database.

**The design is not signed off.** The table below gives each target against the latest measured figure and the run
that gave it; signoff/pending lists every open item with its figure.

## Targets and results

Partition figures are from its whole sign-off run with the bench of bee17b0 on the routed partition of run chan-2 (layout
of commit 67df593), which the second review's changes leave alone. Top figures are from the whole sign-off run of
the routed top of run top-21 (layout of commit 8a536f6, sign-off at 2356072), which times the partitions by their
views, and from the project's own checks on the same layouts at 2356072 (flat timing across the hierarchy, clock
tree, trunks, power, utilization, scan, reset structure), which read both levels' netlists and parasitics.
runs/runs.csv has every run, and runs/burgas_ddc-16.rst the runs of the second review.

| target | limit | `ddc_channel` | `burgas_ddc` | status |
|---|---|---|---|---|
| setup, func (6% aging derate, 5% OCV), slow corner | >= 0 ns at 8.333 ns | +0.762 ns | +0.035 ns | met |
| hold at the fast corner, func and func_bol, 0.3 ns window between axi_clk and smp_clk | >= 0 ns | +0.049 ns | +0.077 ns | met |
| flat timing across the hierarchy, every mode, slow and fast | >= 0 ns | | setup -0.643 ns at one endpoint (func, slow), hold +0.102 ns | open |
| maximum transition, data / clock | 0.6 / 0.35 ns | met | met | met |
| clock skew through the hierarchy | < 0.7 ns | 0.060 ns (alone) | 0.654 ns (slow), 0.285 ns (fast) | met |
| clock insertion delay through the hierarchy | < 5.1 ns | 0.99 ns (alone) | 3.242 ns (slow) | met |
| clock trunks on Metal4 or Metal5 at double width | every piece | | 3 pieces of 2.09 um at single width | open |
| starting utilization (with scan flops) | 58% / 52% | 57.99% | 52.14% | met |
| static IR drop per rail, fed at every supply pin shape | 1.5% per level | 0.06% | 0.22% | met |
| idle standard-cell power against sustained capture | <= 15% | | 5.1% (7.29 of 142.15 mW) | met |
| flops behind clock gates | >= 90% | | 96.1% (20,622 of 21,469, both levels) | met |
| capture rate, four channels at R = 4 | >= 500 words per kcycle | 500 | 500 | met |
| readout rate | >= 1000 words per kcycle of rd_clk | 1000 | 1000 | met |
| dropped words | 0 | 0 | 0 | met |
| DRC (kit deck, main rules) and LVS | clean | clean (extra rules too) | clean (main rules; sign-off leaves the extra rules out above 10,000 cells) | met |
| bench on the synthesized and final netlists, three random starts and all ones | every run | every run | every run | met |
| lines and branches covered | >= 90% | 100% / 100% | 100% / 99.0% | met |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 23 / 18 | 26 / 19 | open at the partition |
| scan shift through every chain, four-state reset, reset structure | pass | pass | pass | met |
| synthesized cells | 20,000 / 14,000 estimated | 20,395 | 26,421 of its own | see below |

Every sign-off check of the partition passes in its whole run except the mutant bar, so its verdict is OPEN and
the top's check of the levels cannot pass. The top's flat timing misses on one path, which sign-off's timing
through the partition's views does not see: u_chan0's out_valid through the capture controller into the apply
refusal's held-segment flop, whose D pin also carries about 1.2 ns of hold delay for the staging registers' paths
from the earlier axi_clk tree (runs/burgas_ddc-16.rst). The top's cell count is 1.89 times the
requirement's estimate of 14,000: the bank interface flops, the 16-entry readout FIFO, the staging and shadow
copies of the configuration and the crossbar's multiplexers hold most of it. The locked limits plan 40,000 cells
for the partition and 28,000 for the top, twice the requirement's estimates, so sign-off's size check is looser
than the requirement there.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | the design, the channel arithmetic, trigger, capture and readout, floorplan and clocking, derived sizes and margins |
| doc/interface.rst | ports and registers of both levels, and the outcome wherever requests meet |
| doc/design_review.rst | the review findings R1 to R13 and how each is covered |
| doc/integration.rst | integration notes: clock phase window, resets, tie-offs, scan, hand-off views |
| runs/ | the table of runs (runs.csv) and a record of each run that decided something |
| tools/README.rst | the synthesis, layout, simulation and equivalence tools, their versions and the steps each runs |

## Building and testing

The flow needs the installed sign-off command `signoff` (the project's sign-off), OpenROAD, Verilator, KLayout,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools that
tools/README.rst names. `build/` may be a link to a folder outside the checkout.

| command | what it does |
|---|---|
| `make` | both levels from RTL to GDS and views |
| `make ci` (called by `.ci/run`) | the test command: sign-off's lock, design, bench, coverage and mutant checks on both levels, the partition through placement with the equivalence proof and the floorplan and scan check, the constraint checks of every level, and the reset check on the top's synthesized netlist with its bad inputs |
| `make sim` | every testbench run in Verilator (tools/sim.mk also runs them in the four-state simulator) |
| `make signoff` | every level rebuilt and signed off, with the project's own checks: flat timing, clock tree and trunks, idle power and gating, utilization, scan shift and the four-state reset simulation |

## RTL freeze

The RTL is frozen at commit 770a060, the last change to rtl/. From here on an RTL change needs a reason from a
report, a review or a failing test, and is recorded in runs/.

The last changes before freeze, and their reasons:

| commit | change | reason |
|---|---|---|
| ae74754 | every clock gate in front of reset flops opens while its reset is asserted | bench run `regs`: staging registers read 0 after reset in a two-state start |
| 5cf1f4b | the read mapped ahead of an index error is issued | bench run `ring`: the valid index before an error was dropped with its slot release |
| 7419776 | a program's first words are held until the FIFO holds four | bench run `workload`: a one-cycle gap at a program's start gave 999 of 1000 words per kcycle |
| 7162e2f | an apply that enables a channel with unreleased slots is refused | review of the specification (S3 in the design review): the new ring would overwrite listed segments |
| 1738d26 | a readout start is ignored while busy, in the read side's reset or beside an abort | the interface's rule, seen broken in a scratch test |

Changes after the freeze, each from the second review of the plan (V1 to V6 in the design review), whose cases
were first run as tests on the frozen design:

| commit | change | reason |
|---|---|---|
| e10d542 | release by a named loop level (`RD_RELEASE`), release on abort, error, abandon and the new discard command; every reset synchronized for assertion as well as release, and the readout FIFO reset by a sequence | V1: a segment read twice was overwritten between passes and a strided program never released its slots; V4: resets cleared flops between the edges at which another domain or the bridge sampled them |
| b19f83a | apply refused for a range or slot change over held segments; trigger disarmed in the action cycle of an apply that changes the channel set | V6: another channel's ring overwrote listed segments; V2: a forced trigger written with the enabling apply decided |
| b630ef7 | declarations ahead of their use | a synthesis warning on e10d542 |
| a575609 | a channel's drop count cleared when it starts | bench run `release`: the count of an earlier enable still stood, against the register map |
| 2a3c1fb | the held-segment refusal registered from the next used count | trial synthesis: the refusal had put the latest path through the trigger's holdoff count |

The outline stays as fixed at the freeze (below), so these changes raise the top's starting utilization to the
52.14% of the netlist at 2a3c1fb (utilization check on run top-21).

Synthesized areas at the freeze and the outlines they give, with every flop counted as its scan twin:

| level | synthesized cells | synthesized area | area with scan flops | target | core | die |
|---|---|---|---|---|---|---|
| `ddc_channel` | 20,395 | 345,236 um2 | 399,105 um2 | 58%, 3:2 | 1,022.88 x 672.84 um (688,235 um2, 57.99%) | 1,045.92 x 695.52 um |
| `burgas_ddc` | 25,903 of its own, 12 banks, directory | 2,348,157 um2 with the memories | 5,353,780 um2 with the four partitions | 52%, 2:1 | 4,548.48 x 2,260.44 um (10,281,566 um2, 52.07%) | 4,568.76 x 2,284.38 um |

The partition needs 399,105 / 0.58 = 688,112 um2 of core. At 3:2 that is 1,016 x 677 um, which the placement grid
(0.48 um sites, 3.78 um rows) rounds to 2,131 sites by 178 rows. An 11.52 um margin on each side gives the die.
The top needs 5,353,780 / 0.52 = 10,295,731 um2 of core. A die of H x 2H with a 10.08 um margin gives
H = 2,283.3 um, rounded up to whole rows, which leaves a core of 10,281,566 um2. The top's die is larger than the plan's 4,440 x 2,220 um because its own
cells take 0.50 mm2 before scan against the plan's 0.33 mm2.
