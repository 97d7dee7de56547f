# BURGAS-DDC

BURGAS-DDC is a four-channel digital down-converter with a segmented capture memory, in IHP SG13G2 at 120 MHz
under an aging derate. Two 8-bit ADC streams arrive at 240 MS/s, two samples per clock. Each of four hardened
`ddc_channel` partitions selects a stream, mixes it with its own NCO, decimates it by 4 to 64 in a four-stage CIC
and by 2 in a half-band FIR, and packs 16-bit I/Q into 64-bit words. The `burgas_ddc` top holds the edge and window
trigger, a 48-bit timestamp, capture into twelve 512x64 SRAM banks with a 64-entry directory, a five-level loop
readout toward acquisition DRAM on its own clock, and a 32-bit AXI4-Lite register port.

![Routed top: four partitions in a row, the twelve banks in three rows along the north edge](doc/images/burgas_ddc.png)

The picture is drawn by the top's picture stage from the routed database that is handed off, release 1.3's.

## Status

**Release 1.3 is signed off, and the design is closed: the sign-off command gives SIGNOFF PASS at `ddc_channel`
and `burgas_ddc`, and every one of the project's own checks passes.** signoff/pending is empty.

Release 1.3 implements the top again to take back the buffers and delay cells that release 1.2 spent: the top's
own cells fall from 938,018 to 793,283 um2 and from 59,750 to 44,076 cells, with the RTL and the partition
unchanged. Placement prices wires on the layers that the long nets take and keeps none of its own early
buffering. The resets and `scan_en` are buffered as trees of nearby groups of eight, tie cells are shared, and the
scan chains are stitched again after the clock tree. The staging-to-shadow paths keep no hold check, which a formal
proof allows, and the reset-clear race at an apply keeps a timed margin of its own. The route stage draws every
clock trunk at double width itself, so the two ECO stages of releases 1.1 and 1.2 have left the tree.

DRC ran the kit's main and extra rules at the partition and the main rules only at the top, because the sign-off
command leaves the extra rules out above 10,000 cells. The kit's density rules were run at neither level, since
the block has no metal fill. Fill is left to the chip.

The reset-clear race at an apply (review finding A1), timed with the registers' clear-to-output arcs on, holds on
release 1.2's top by +0.692 ns in `func` and +0.761 ns in `func_bol` at the fast corner, so release 1.2 has no open
item there (runs/release-4.rst).

## Releases

Each release is a commit of this repository, and each stays buildable from it: `make` rebuilds its databases and
`make signoff` signs them off. Releases 1.0 to 1.2 are built and signed off from commit 14d0c69, whose `make
signoff` builds all three of their tops; the current tree builds release 1.3 alone.

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | 569ebeb | release-1 | both levels from RTL to GDS, signed off |
| 1.1 | f20ef68 | release-2 | metal-only ECO on the top: three clock trunks drawn again on Metal4 at double width near the partitions' clock pins |
| 1.2 | 14d0c69 | release-3 | ECO on the top: each reset pin's release timed on its own clock, one delay cell at `axi_rst_n`'s first synchronizer flop, and the reset bench |
| 1.3 | c36403d | release-7 | the top implemented again for area and power: 15% less cell area and 0.8% less power, every target kept |

## Targets and results

Every figure is from release run release-7: `make -k -j3 signoff SIGNOFF_ARGS=--record` in a clean clone of
commit c36403d with an empty build folder (runs/release-4.rst, which also compares release 1.2). runs/runs.csv
lists every run, and runs/ keeps a record of each run that decided something, among them the cause table of
release 1.2 (runs/burgas_ddc-causes-1.rst) and the layouts of the new top (runs/burgas_ddc-28.rst).

| target | limit | `ddc_channel` | `burgas_ddc` | measured by | status |
|---|---|---|---|---|---|
| setup, func (6% aging derate, 5% OCV), slow corner | >= 0 ns at 8.333 ns | +0.790 ns | +0.202 ns (release 1.2: +0.072) | sign-off | met |
| hold at the fast corner, func and func_bol, 0.3 ns window between axi_clk and smp_clk | >= 0 ns | +0.060 ns | +0.120 ns (release 1.2: +0.092) | sign-off | met |
| flat timing across the hierarchy, every mode, slow and fast | >= 0 ns | | setup +0.347 ns, hold +0.129 ns | flat timing check | met |
| maximum transition, data / clock | 0.6 / 0.35 ns | met | met | sign-off | met |
| clock skew through the hierarchy | < 0.7 ns | | 0.611 ns (slow), 0.337 ns (fast) | clock check | met |
| clock insertion delay through the hierarchy | < 5.1 ns | | 3.395 ns (slow) | clock check | met |
| clock trunks on Metal4 or Metal5 at double width | every piece | | every piece (420 nets, 139,049 um) | trunk check | met |
| starting utilization (with scan flops) | 58% / 52% | 57.99% | 52.15% | utilization check | met |
| die area | 727,500 / 10,437,000 um2 | met | met | sign-off | met |
| top's cell area (goal) | <= 800,000 um2 | | 793,283 um2 (release 1.2: 938,018) | sign-off | met |
| power of the top with its partitions (goal) | <= 191.25 mW | 38.71 mW | 189.65 mW | sign-off | met |
| static IR drop per rail, fed at every supply pin | 1.5% per level | 0.070% | 0.242% | sign-off | met |
| idle standard-cell power against sustained capture | <= 15% | | 5.1% (7.32 of 142.15 mW) | power check | met |
| flops behind clock gates | >= 90% | | 96.1% (20,622 of 21,469, both levels) | power check | met |
| trigger latency, ADC pins to the registered decision | <= 5 cycles | | 4 cycles | trigger latency bench | met |
| capture rate, four channels at R = 4 | >= 500 words per kcycle | | 500 | bench in sign-off | met |
| readout rate | >= 1000 words per kcycle of rd_clk | | 1000 | bench in sign-off | met |
| dropped words | 0 | | 0 | bench in sign-off | met |
| DRC and LVS, kit deck | clean | clean (main and extra rules) | clean (main rules) | sign-off | met |
| reset release on each pin's own clock (budget 3.3 / 4.5 / 7.5 ns), setup and hold, func and func_bol | >= 0 ns | | met | sign-off | met |
| reset-clear race at an apply, fast corner, func / func_bol | >= 0 ns | | +0.308 / +0.373 ns (release 1.2: +0.692 / +0.761) | apply race report | met |
| bench on the synthesized and final netlists, three random starts and all ones | every run | every run | every run | sign-off | met |
| lines and branches covered | >= 90% | 100% / 100% | 100% / 99.0% | sign-off | met |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 20 | 26 / 19 | sign-off | met |
| scan shift through every chain, four-state reset, reset structure | pass | pass | pass | scan, reset checks | met |
| hand-off views against their layout: port timing and LEF pins | within 0.05 ns, every pin | met (0.044 ns) | met (0.038 ns; reset pins 0.002 ns) | views check | met |
| synthesized cells | at most 40,000 / 28,000 | 20,395 (plan 20,000) | 26,438 of its own (plan 26,000) | sign-off | met |

Beside the goals: the top's own placed cells are 44,076 (release 1.2: 59,750); the hold delay cells and buffers on
the crossing from `axi_clk` to `smp_clk` are 836 cells and 11,367 um2 (release 1.2: 1,374 and 19,723); the top's
own cells draw 26.04 mW at capture and 7.03 mW at idle at the typical corner (release 1.2: 27.62 and 7.31);
and the routed wire of the top is 5.92 m (release 1.2: 5.96 m), all from `make reports-causes` and sign-off.

The partition is timed alone, and the top with the partitions as their timing models; flat timing reads both
levels' netlists and parasitics. Power in sign-off is 38.71 mW for a partition and 189.65 mW for the top with its
four partitions, of which 155.75 mW is the memories', on the benches' workload runs at the typical corner.
The memories' power and the partitions' power as seen by the top rest on abstract models and are estimates.

Placed cells of the whole hierarchy, after the clock tree and repair, against the requirement's estimate of about
94,000 (filler cells left out, antenna diodes counted, from sign-off's placement check):

| level | instances | placed cells |
|---|---|---|
| `ddc_channel` | 4 | 22,761 each |
| `burgas_ddc` | 1 | 44,076 of its own |
| hierarchy | | 135,120, 1.44 times the estimate |

The partition grows by 12% from synthesis to routing. The top grows from 26,438 to 44,076 cells, by repeaters on
the wires that cross its 10.4 mm2 die, by its clock trees and by hold delay at the memories and the crossings.

## Clock trunks

The trunk check reads the top's routed database that is handed off. It takes as trunk every clock net that reaches
no flop, which is every net of the top's clock trees but the leaf nets. These carry each clock from its pin through
the root gates and the tree's buffers to each partition's clock pin, to each memory's clock pin along the bank rows
and to the leaf buffers. Every routed wire of a trunk net must lie on Metal4 or Metal5 at twice the layer's
minimum width. The only wire excused is one that lies wholly within 2 um of one of the net's pins, at a sink or at
the driver, which is taken as that pin's access. Vias are not judged, and the router's small patches of metal count
as wide. The check fails unless the trunks found reach every partition's and every memory's clock pin.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | the design, the channel arithmetic, trigger, capture and readout, floorplan and clocking, sizes and margins |
| doc/interface.rst | ports and registers of both levels, and the outcome wherever requests meet |
| doc/design_review.rst | the review findings and how each is covered |
| doc/integration.rst | integration notes: placement, pins, clock phase window, resets, power, tie-offs, scan, hand-off views |
| runs/ | the table of runs (runs.csv), a record of each run that decided something, and the RTL freeze (freeze.rst) |
| formal/ | the proof that no staging write lands at an apply's edge, which the hold exception on the staging-to-shadow paths rests on |
| tools/README.rst | the synthesis, layout, simulation and equivalence tools, their versions and the steps each runs |

## Building and testing

The flow needs the installed sign-off command `signoff`, which is the project's sign-off, and the tools that
tools/README.rst names for synthesis, layout, simulation and equivalence, with OpenROAD, Verilator, KLayout,
SymbiYosys with Yosys and Yices for the apply proof, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. Their command lines stand in tools/. `build/` may be a link to a
folder outside the checkout.

| command | what it does |
|---|---|
| `make` | both levels from RTL to GDS, with the views; the top's route stage draws its clock trunks again where the router narrowed them |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC) |
| `make ci` (called by `.ci/run`) | the test command: sign-off's lock, design, bench, coverage and mutant checks on both levels, the partition through placement with the equivalence proof and the floorplan and scan check, the constraint checks of every level, the reset bench and its failing cases, the apply crossing's proof and its failing case, and the reset check on the top's synthesized netlist with its bad inputs |
| `make sim` | every testbench run in Verilator (tools/sim.mk also runs them in the four-state simulator); `make poppy-reset poppy-reset-cases` runs the reset bench and its failing cases |
| `make signoff` | both levels rebuilt and signed off, with the project's own checks (flat timing, clock tree and trunks, idle power and gating, utilization, scan shift, the four-state reset simulation and the reset structure), the trunk case, the apply race report and its failing cases, the views and their checks, the trigger latency, and the derated timing and idle-power reports in build/reports; `make -k -j3 signoff SIGNOFF_ARGS=--record` also renews runs/signoff.csv |
| `make burgas_ddc-trunk-cases` | the route stage's trunk checks on bad trunks built from the routed top |
| `make proof-apply proof-apply-cases` | the formal proof that no staging write lands at an apply's edge, and its failing case |
| `make reports-apply-race reports-apply-race-cases` | the reset-clear race at an apply on the routed top, at the fast corner in `func` and `func_bol`, and its failing cases; `APPLY_BUILD` and `APPLY_STAGE` point it at another build |
| `make reports-causes` | the table of the top's cells, area and power by cause; `CAUSES_BUILD` and `CAUSES_STAGES` point it at another build |
| `make reports-crossings reports-boundary` | the hold delay on the clock crossings, and the slack through every partition pin through the views against flat |
