# BURGAS-DDC

BURGAS-DDC is a four-channel digital down-converter with a segmented capture memory, in IHP SG13G2 at 120 MHz
under an aging derate. Two 8-bit ADC streams arrive at 240 MS/s, two samples per clock. Each of four hardened
`ddc_channel` partitions selects a stream, mixes it with its own NCO, decimates it by 4 to 64 in a four-stage CIC
and by 2 in a half-band FIR, and packs 16-bit I/Q into 64-bit words. The `burgas_ddc` top holds the edge and window
trigger, a 48-bit timestamp, capture into twelve 512x64 SRAM banks with a 64-entry directory, a five-level loop
readout toward acquisition DRAM on its own clock, and a 32-bit AXI4-Lite register port.

![Routed top: four partitions in a row, the twelve banks in three rows along the north edge](doc/images/burgas_ddc.png)

The picture is drawn by the top's picture stage from the routed database that is handed off, release 1.2's.

## Status

**Release 1.2 is signed off, and the design is closed: the sign-off command gives SIGNOFF PASS at `ddc_channel`
and at each of the three top databases, `burgas_ddc` (release 1.0), `burgas_ddc_eco1` (release 1.1) and
`burgas_ddc_eco2` (release 1.2), and every one of the project's own checks passes.** signoff/pending is empty.

Release 1.2 times each reset pin's release as an input on its own clock, with the budget of its edge (3.3 ns on
`smp_rst_n`, 4.5 ns on `rd_rst_n`, 7.5 ns on `axi_rst_n`), in place of a bound on the wire that the top's timing
model could not hold. On release 1.1's top only `axi_rst_n` then missed hold, by 0.127 ns, and one delay cell at
its first synchronizer flop mends it; no other cell, net or wire changed. The timing models now agree with the
netlist at the reset pins, so the views check passes at every port group, and the interface gives the edge at
which each domain enters and leaves reset after a release timed on its clock.

DRC ran the kit's main and extra rules at the partition and the main rules only at the top, because the sign-off
command leaves the extra rules out above 10,000 cells. The kit's density rules were run at neither level, since
the block has no metal fill. Fill is left to the chip.

## Releases

Each release is a commit of this repository, and each stays buildable: `make` rebuilds its databases and `make
signoff` signs every one of them off.

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | 569ebeb | release-1 | both levels from RTL to GDS, signed off |
| 1.1 | f20ef68 | release-2 | metal-only ECO on the top: three clock trunks drawn again on Metal4 at double width near the partitions' clock pins |
| 1.2 | 14d0c69 | release-3 | ECO on the top: each reset pin's release timed on its own clock, one delay cell at `axi_rst_n`'s first synchronizer flop, and the reset bench |

## Targets and results

Every figure is from release run release-3: `make -k -j3 signoff SIGNOFF_ARGS=--record` in a clean clone of
commit 14d0c69 with an empty build folder (runs/release-3.rst). The top's column is release 1.2's database, which
is handed off. The same run signed off the release 1.0 and 1.1 databases too, with the same sign-off figures; the
trunk and clock checks gave 6 pieces at single width and a skew of 0.537 and 0.285 ns on release 1.0's (run
release-1), and release 1.1's models were 4.23 ns optimistic at the reset pins (run release-2). runs/runs.csv
lists every run, and runs/ keeps a record of each run that decided something, among them the reset-timing ECO's
(runs/burgas_ddc_eco2-1.rst).

| target | limit | `ddc_channel` | `burgas_ddc` | measured by | status |
|---|---|---|---|---|---|
| setup, func (6% aging derate, 5% OCV), slow corner | >= 0 ns at 8.333 ns | +0.790 ns | +0.072 ns | sign-off | met |
| hold at the fast corner, func and func_bol, 0.3 ns window between axi_clk and smp_clk | >= 0 ns | +0.060 ns | +0.092 ns | sign-off | met |
| flat timing across the hierarchy, every mode, slow and fast | >= 0 ns | | setup +0.193 ns, hold +0.104 ns | flat timing check | met |
| maximum transition, data / clock | 0.6 / 0.35 ns | met | met | sign-off | met |
| clock skew through the hierarchy | < 0.7 ns | | 0.540 ns (slow), 0.286 ns (fast) | clock check | met |
| clock insertion delay through the hierarchy | < 5.1 ns | | 3.488 ns (slow) | clock check | met |
| clock trunks on Metal4 or Metal5 at double width | every piece | | every piece (478 nets, 162,166 um) | trunk check | met |
| starting utilization (with scan flops) | 58% / 52% | 57.99% | 52.14% | utilization check | met |
| static IR drop per rail, fed at every supply pin | 1.5% per level | 0.070% | 0.242% | sign-off | met |
| idle standard-cell power against sustained capture | <= 15% | | 5.3% (7.59 of 143.15 mW) | power check | met |
| flops behind clock gates | >= 90% | | 96.1% (20,622 of 21,469, both levels) | power check | met |
| trigger latency, ADC pins to the registered decision | <= 5 cycles | | 4 cycles | trigger latency bench | met |
| capture rate, four channels at R = 4 | >= 500 words per kcycle | | 500 | bench in sign-off | met |
| readout rate | >= 1000 words per kcycle of rd_clk | | 1000 | bench in sign-off | met |
| dropped words | 0 | | 0 | bench in sign-off | met |
| DRC and LVS, kit deck | clean | clean (main and extra rules) | clean (main rules) | sign-off | met |
| reset release on each pin's own clock (budget 3.3 / 4.5 / 7.5 ns), setup / hold, func and func_bol, slow and fast | >= 0 ns | | +1.301 / +0.185 ns | sign-off, reset path reports | met |
| release 1.1 ECO, metal only: cells added, removed, resized or moved / nets rerouted | 0 / the trunk nets | | 0 / 3 | sign-off's frozen check | met |
| release 1.2 ECO: cells added / removed, resized or moved / nets rerouted | the planned 1 / 0 / 2 | | 1 / 0 / 2 | sign-off's frozen check | met |
| bench on the synthesized and final netlists, three random starts and all ones | every run | every run | every run | sign-off | met |
| lines and branches covered | >= 90% | 100% / 100% | 100% / 99.0% | sign-off | met |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 20 | 26 / 19 | sign-off | met |
| scan shift through every chain, four-state reset, reset structure | pass | pass | pass | scan, reset checks | met |
| hand-off views against their layout: port timing and LEF pins | within 0.05 ns, every pin | met (0.044 ns) | met (0.035 ns; reset pins 0.001 ns) | views check | met |
| synthesized cells | at most 40,000 / 28,000 | 20,395 (plan 20,000) | 26,421 of its own (plan 26,000) | sign-off | met |

The partition is timed alone, and the top with the partitions as their timing models; flat timing reads both
levels' netlists and parasitics. Power in sign-off is 38.71 mW for a partition and 191.25 mW for the top with its
four partitions, on the benches' workload runs at the typical corner. The memories' power and the partitions'
power as seen by the top rest on abstract models and are estimates.

The top's synthesized count is near its plan of about 26,000 cells. The requirement's first estimate for the top
was 14,000, and the crossbar with the bank interface flops, the readout with its 16-entry FIFO, the capture
controllers and the staging and shadow copies of the configuration hold most of the difference (BURGAS-DDC
Specification, section Cells of the top).

Placed cells of the whole hierarchy, after the clock tree and repair, against the requirement's estimate of about
94,000 (filler cells left out, antenna diodes counted, from sign-off's placement check):

| level | instances | placed cells |
|---|---|---|
| `ddc_channel` | 4 | 22,761 each |
| `burgas_ddc` | 1 | 59,750 of its own |
| hierarchy | | 150,794, 1.60 times the estimate |

The partition grows by 12% from synthesis to routing. The top grows from 26,421 to 59,750 cells, mostly by
buffering across its 10.4 mm2 die and by hold delay on the crossings between `axi_clk` and `smp_clk`.

## Clock trunks

The trunk check reads the top's routed database that is handed off, release 1.2's. It takes as trunk every clock
net that reaches no flop, which is every net of the top's clock trees but the leaf nets. These carry each clock
from its pin through the root gates and the tree's buffers to each partition's clock pin, to each memory's clock
pin along the bank rows and to the leaf buffers. Every routed wire of a trunk net must lie on Metal4 or Metal5 at
twice the layer's minimum width. The only wire excused is one that lies wholly within 2 um of one of the net's
pins, at a sink or at the driver, which is taken as that pin's access. Vias are not judged, and the router's small
patches of metal count as wide. The check fails unless the trunks found reach every partition's and every memory's
clock pin.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | the design, the channel arithmetic, trigger, capture and readout, floorplan and clocking, sizes and margins |
| doc/interface.rst | ports and registers of both levels, and the outcome wherever requests meet |
| doc/design_review.rst | the review findings and how each is covered |
| doc/integration.rst | integration notes: placement, pins, clock phase window, resets, power, tie-offs, scan, hand-off views |
| runs/ | the table of runs (runs.csv), a record of each run that decided something, and the RTL freeze (freeze.rst) |
| tools/README.rst | the synthesis, layout, simulation and equivalence tools, their versions and the steps each runs |

## Building and testing

The flow needs the installed sign-off command `signoff`, which is the project's sign-off, and the tools that
tools/README.rst names for synthesis, layout, simulation and equivalence, with OpenROAD, Verilator, KLayout,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. Their command lines stand in tools/. `build/` may be a link to a
folder outside the checkout.

| command | what it does |
|---|---|
| `make` | both levels from RTL to GDS, the trunk ECO, the reset-timing ECO and the views |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC) |
| `make ci` (called by `.ci/run`) | the test command: sign-off's lock, design, bench, coverage and mutant checks on both levels, the partition through placement with the equivalence proof and the floorplan and scan check, the constraint checks of every level, the locks of both ECOs' configurations, the reset bench of release 1.2 with its failing cases, and the reset check on the top's synthesized netlist with its bad inputs |
| `make sim` | every testbench run in Verilator (tools/sim.mk also runs them in the four-state simulator) |
| `make burgas_ddc-eco1` | the trunk ECO on the top's routed database of release 1.0, with its DEF and GDS; `make burgas_ddc-eco1-cases` runs its rule check's failing case and `make burgas_ddc-eco1-pictures` draws each redrawn trunk before and after |
| `make burgas_ddc-eco2` | the reset-timing ECO on release 1.1's routed top, from its patched constraints, with its DEF and GDS; `make burgas_ddc-eco2-report` times the reset paths of release 1.1's and 1.2's tops in every mode at both corners, and `make poppy-reset poppy-reset-cases` runs the reset bench and its failing cases |
| `make signoff` | every level rebuilt and signed off, the two ECOs' tops each under its own configuration beside the top's, with the project's own checks (flat timing, clock tree and trunks, idle power and gating, utilization, scan shift, the four-state reset simulation and the reset structure), the views and their checks, the trigger latency, and the derated timing and idle-power reports in build/reports; `make -k -j3 signoff SIGNOFF_ARGS=--record` also renews runs/signoff.csv |
| `make reports-crossings reports-boundary` | the hold delay on the clock crossings, and the slack through every partition pin through the views against flat |
