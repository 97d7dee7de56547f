# BURGAS-DDC

BURGAS-DDC is a four-channel digital down-converter with a segmented capture memory, in IHP SG13G2 under an aging
derate. It is specified in two speed grades from one layout: the long-life grade at 120 MHz, where two 8-bit ADC
streams arrive at 240 MS/s, and the faster grade at 133.3 MHz (266.7 MS/s), two samples per clock in both. Each of
four hardened `ddc_channel` partitions selects a stream, mixes it with its own NCO, decimates it by 4 to 64 in a
four-stage CIC and by 2 in a half-band FIR, and packs 16-bit I/Q into 64-bit words. The `burgas_ddc` top holds the
edge and window trigger, a 48-bit timestamp, capture into twelve 512x64 SRAM banks with a 64-entry directory, a
five-level loop readout toward acquisition DRAM on its own clock, and a 32-bit AXI4-Lite register port.

![Routed top: four partitions in a row, the twelve banks in three rows along the north edge](doc/images/burgas_ddc.png)

The picture is drawn by the top's picture stage from the routed database of release run release-15, release 2.2.
Release 2.0's is doc/images/burgas_ddc_release_2_0.png and release 1.3's doc/images/burgas_ddc_release_1_3.png;
runs/images/ holds the placement of each level of run release-11 (release 2.0) with the cells coloured by unit
(`make pictures-units`).

## Status

**Release 2.2 (a962b76) is signed off at the long-life grade (120 MHz) at both levels. The faster grade (133.3 MHz)
is signed off at the partition and missed at the top.** Release run release-15 gave SIGNOFF PASS at `ddc_channel`
at both grades and at `burgas_ddc_eco3` (the top of release 2.2) at 120 MHz, and SIGNOFF OPEN at 133.3 MHz, where
everything that fails is listed in signoff/pending. Every project check passes at 120 MHz. At 133.3 MHz only flat
timing fails, as listed.

Release 2.2 is an ECO on release 2.1's routed top (runs/release-15.rst). A readout program stopped by `rd_abort` or
a discard in the cycle of its last read no longer sends `rd_last`: the read issued in a stop's action cycle reaches
the crossbar without its last flag. The change is a patch on a copy of the frozen RTL (eco/eco3), the ECO stage
(flow/burgas_ddc/eco3.tcl) adds five cells in the place of filler cells and routes 17 nets again, and its own
sign-off configurations (signoff/burgas_ddc_eco3.toml and its `_133mhz` twin) add a [frozen] table on release
2.1's database. The rules bench's runs `stop_last_abort` and `stop_last_discard` fail on release 2.1 and pass on
2.2. Sign-off's recovery at 7.5 ns reads -0.53902 ns against release 2.1's -0.53876 ns, equal at the listed
figure's precision.

Release 2.1, whose layout release 2.2 keeps, mends four faults of release 2.0's RTL and gives the top's core grid its
Metal5 level, in one new layout of the top; the partition is release 2.0's. The trigger now arms in every cycle in which capture is ready:
release 2.0 waited three pairs after each decision and each apply. Each trigger rule keeps its own state bit, so
a mode change no longer decides on no event. The directory is written in close order. No reset's clear reaches a
flop, clock gate, partition or memory outside that reset: the receiving side ignores the cleared flops from the
edge at which the clear starts or the edge before (BURGAS-DDC Specification, section Resets), which the reset
crossing check shows on the synthesized top. The rules bench and that check fail on release 2.0 and pass on 2.1.
The RTL changes took the top from 26,455 to 26,601 synthesized cells (runs/freeze.rst).

The top misses 7.5 ns by 0.539 ns on the sample reset's recovery into the readout loop generator's registers,
through the sample reset's tree, the readout path's reset gate and the path's own tree. That is 0.011 ns more than
release 2.0's 0.528 ns; flat setup in func at 7.5 ns reads -0.363 ns against release 2.0's -0.352 ns. One trial
that hung the path's reset gate at the sample reset tree's root (run top-75) read -0.559 ns and broke the slew
limit. Setup at 7.5 ns is now met (+0.082 ns, release 2.0: -0.427 ns). The locked bench's test r64 still fails at
7.5 ns from one random start on the gate netlists, a race in the bench that the RTL shows alike.

The Metal5 level joins the rails through narrow Metal4 joiners, since Metal5 runs parallel to the rails, so the
grid has Metal4 pieces beside the Metal5 and thick-metal levels that the requirements name. The clock skew through
the hierarchy is 0.407 ns against 0.7 ns (release 2.0: 0.696 ns). The top's cell area is 798,158 um2 against the
goal of 800,000 um2, 1,786 um2 of room with release 2.2's five cells.

The top is laid out at 8.333 ns, because three layouts at 7.5 ns (runs top-45, top-48 and top-49) each took its
cell area over the long-life goal, and the long-life grade's goals bind the shared layout. The memories' Metal5
straps now stand 4.67 um inside their edges, which cured a clock trunk's climb to TopMetal1 over bank row 1 (run
grid-3); the route and ECO stages still stop with an error if a trunk leaves Metal4 and Metal5.

Weaknesses (runs/release-13.rst): hold in sign-off fell from +0.166 to +0.100 ns; the holds against the sample and
AXI resets start at the same edge as their clears, and that no clear reaches a receiver before that edge's hold
window ends is not timed; the reset crossing check does not cover the block's output ports; 19 buffers drive
nothing, so the banks' clock lead was not measured; the top's own cells see up to 2.55 mV of the top grid's drop
with the Metal4 joiners, against 0.42 mV before.

DRC ran the kit's main and extra rules at the partition and the main rules only at the top, because the sign-off
command leaves the extra rules out above 10,000 cells. The kit's density rules were run at neither level, since
the block has no metal fill. Fill is left to the chip.

## Releases

Each release is a commit of this repository, and each stays buildable from it: `make` rebuilds its databases and
`make signoff` signs them off. Releases 1.0 to 1.2 are built and signed off from commit 14d0c69, whose `make
signoff` builds all three of their tops, release 1.3 from commit c36403d, release 2.0 from commit 1bab991,
release 2.1 from commit 58b8bbf and release 2.2 from commit a962b76, which also builds release 2.1's database and
signs it off with `make burgas_ddc-signoff burgas_ddc-signoff-133mhz`. Release run release-15 built and signed off
commit a962b76 from a clean clone. Release run release-14 built and signed off commit 58b8bbf from a clean clone. The
first run of the same layout, release-13 of commit 6277979, failed the top's mutant bar at 120 MHz (25 of 30 caught)
and kept a pending row that no longer failed (runs/release-13.rst). Sign-off's lock check compares a clone with
today's locked files, so a rebuild at an older release commit fails its lock check on the files locked after that
release: the reset bench (locked after release 1.2) and the faster grade's limits,
signoff/ddc_channel_133mhz.limits.toml and signoff/burgas_ddc_133mhz.limits.toml (locked after release 1.3).

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | 569ebeb | release-1 | both levels from RTL to GDS, signed off |
| 1.1 | f20ef68 | release-2 | metal-only ECO on the top: three clock trunks drawn again on Metal4 at double width near the partitions' clock pins |
| 1.2 | 14d0c69 | release-3 | ECO on the top: each reset pin's release timed on its own clock, one delay cell at `axi_rst_n`'s first synchronizer flop, and the reset bench |
| 1.3 | c36403d | release-7 | the top implemented again for area and power: 15% less cell area and 0.8% less power, every target kept |
| 2.0 | 1bab991 | release-12 | both levels implemented again for two speed grades from one layout; signed off at 120 MHz, at 133.3 MHz the partition only |
| 2.1 | 58b8bbf | release-14 | the top implemented again: trigger rearm, trigger mode change, directory close order and reset clears mended in the RTL, the rules bench and the reset crossing check, and a Metal5 level in the top's core grid |
| 2.2 | a962b76 | release-15 | ECO on the top: a program stopped in its last read's cycle sends no `rd_last`, five cells, and the rules bench's stop runs |

## Targets and results

Every figure is from release run release-14 of release 2.1: `make -k -j3 signoff SIGNOFF_ARGS=--record` in a clean
clone of commit 58b8bbf with an empty build folder (runs/release-13.rst, which also compares release 2.0). Release
run release-15 of release 2.2 (commit a962b76) gave the same figures but those that runs/release-15.rst lists: the
top's recovery at 7.5 ns -0.53902 / -0.07933 ns, cell area 798,214 um2, flat hold +0.072 ns, apply race +0.754 /
+0.810 ns and 26,646 synthesized cells, the patched RTL's. The
long-life grade is 120 MHz (`smp_clk` 8.333 ns), the faster grade 133.3 MHz (7.5 ns); `rd_clk` is 10 ns at both.
runs/runs.csv lists every run, and runs/ keeps a record of each run that decided something, among them the layouts
of this release (runs/burgas_ddc-70.rst) and of release 2.0 (runs/burgas_ddc-41.rst and runs/burgas_ddc-56.rst).

| target | limit | `ddc_channel` 120 MHz | `ddc_channel` 133.3 MHz | `burgas_ddc` 120 MHz | `burgas_ddc` 133.3 MHz | measured by | status |
|---|---|---|---|---|---|---|---|
| setup, func (6% aging derate, 5% OCV), slow corner | >= 0 ns | +0.808 ns | +0.692 ns | +0.915 ns (release 2.0: +0.406) | +0.082 ns (release 2.0: -0.427) | sign-off | met |
| recovery of the resets, func, slow corner | >= 0 ns | +0.865 ns | +0.865 ns | +0.294 ns (release 2.0: +0.305) | -0.539 ns, func_bol -0.079 ns (pending; release 2.0: -0.528, -0.117) | sign-off | met at 120 MHz; missed at the top at 133.3 MHz |
| hold at the fast corner, func and func_bol, 0.3 ns window between axi_clk and smp_clk | >= 0 ns | +0.086 ns | +0.086 ns | +0.100 ns (release 2.0: +0.166) | +0.100 ns | sign-off | met |
| flat timing across the hierarchy, every mode, slow and fast | >= 0 ns | | | setup +0.470 ns, hold +0.071 ns | setup -0.363 ns (func), +0.090 ns (func_bol) | flat timing check | met at 120 MHz; missed at 133.3 MHz (pending) |
| maximum transition, data / clock | 0.6 / 0.35 ns | met | met | met | met | sign-off | met |
| clock slew at register clock pins, typical corner | <= 150 ps | met | met | 86 ps | the same | sign-off | met |
| clock skew through the hierarchy | < 0.7 ns | | | 0.407 ns (slow), 0.263 ns (fast) | the same | clock check | met |
| clock insertion delay through the hierarchy | < 5.1 ns | | | 2.883 ns (slow) | the same | clock check | met |
| clock trunks on Metal4 or Metal5 at double width | every piece | | | every piece (426 nets, 147,098 um) | the same | trunk check | met |
| grid on Metal5 and the two thick metals | the top's core grid | | | Metal5 straps along the rails, TopMetal1 and TopMetal2 straps; the rails join Metal5 through Metal4 joiners | the same | layout | met, with Metal4 joiners |
| starting utilization (with scan flops) | 58% / 52% | 58.41% | the same | 52.18% | the same | utilization check | met |
| die area | 727,500 / 10,437,000 um2 | 727,460 um2 | the same | met | met | sign-off | met |
| top's cell area (goal) | <= 800,000 um2 | | | 798,158 um2 (release 2.0: 792,350) | the same | sign-off | met |
| power of the top with its partitions (goal at 120 MHz) | <= 191.25 mW | 38.69 mW | 42.99 mW | 189.86 mW (release 2.0: 189.88) | 211.14 mW (no goal) | sign-off | met |
| static IR drop per rail, fed at every supply pin | 1.5% per level | 0.080% | 0.088% | 0.242% | 0.269% | sign-off | met |
| idle standard-cell power against sustained capture | <= 15% | | | 5.3% (7.47 of 142.15 mW) | 5.2% (8.24 of 158.06 mW) | power check | met |
| flops behind clock gates | >= 90% | | | 96.0% (20,622 of 21,490, both levels) | the same | power check | met |
| trigger latency, ADC pins to the registered decision | <= 5 cycles | | | 4 cycles | 4 cycles | trigger latency bench | met |
| capture rate, four channels at R = 4 | >= 500 words per kcycle | | | 500 | 500 | bench in sign-off | met |
| readout rate | >= 1000 words per kcycle of rd_clk | | | 1000 | 1000 | bench in sign-off | met |
| dropped words | 0 | | | 0 | 0 | bench in sign-off | met |
| DRC and LVS, kit deck | clean | clean (main and extra rules) | the same | clean (main rules) | the same | sign-off | met |
| reset release on each pin's own clock (budget 3.3 / 4.5 / 7.5 ns), setup and hold, func and func_bol | >= 0 ns | | | met | met | sign-off | met |
| reset-clear race at an apply, fast corner, func / func_bol | >= 0 ns | | | +0.747 / +0.803 ns (release 2.0: +0.911 / +0.979) | the same | apply race report | met |
| reset clears into flops outside the reset | no open path | | | 0 open of 10,750 receivers (release 2.0: 245 open) | the same | reset crossing check | met |
| bench on the synthesized and final netlists, three random starts and all ones | every run | every run | every run, at 7.5 ns | every run | test r64 fails from the third start at 7.5 ns, a race in the locked bench | sign-off | missed at 133.3 MHz (pending) |
| lines and branches covered | >= 90% | 100% / 100% | 100% / 100% | 100% / 99.0% | 100% / 99.0% | sign-off | met |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 20 | 28 / 20 | 26 / 19 | 26 / 19 | sign-off | met |
| scan shift through every chain, four-state reset, reset structure | pass | pass | | pass | | scan, reset checks | met |
| hand-off views against their layout: port timing and LEF pins | within 0.05 ns, every pin | passed | passed | passed | passed | views check | met |
| synthesized cells | at most 40,000 / 28,000 | 20,739 (plan 20,000) | the same | 26,584 of its own (plan 26,000) | the same | sign-off | met |

Placed cells: 23,279 in each partition (423,026 um2) and 44,067 of the top's own (798,158 um2); release 2.0 had
23,284 and 44,208. Sign-off's count of the hierarchy is 105,856 against the requirements' estimate of about 94,000.

The banks' clock lead was measured on run release-10 (`make reports-bank-lead`, sign-off's parasitics): each bank's
clock 0.176 to 0.441 ns ahead of the earliest flop that takes its read data, the worst bank read +0.242 ns at 7.5 ns
(release 1.3: -0.172 ns). It was not measured on release 2.0's or 2.1's layout: buffers that drive nothing (44 on
release 2.0, 19 on release 2.1, left by the repairs after the tree stage, which no check catches) and four unused
address ports leave more drivers without parasitics than the report's bound of 0.1%. The tree stage's lead step is
release-10's.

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
SymbiYosys with Yosys and Yices for the apply proof, the SMT solver z3 for the reset crossing check, Python 3 and
the IHP SG13G2 kit in `$PDK_ROOT`. Their command lines stand in tools/. `build/` may be a link to a
folder outside the checkout.

| command | what it does |
|---|---|
| `make` | both levels from RTL to GDS, with the views; the top's route stage draws its clock trunks again where the router narrowed them |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, and the SDC of each mode at each grade) |
| `make ci` (called by `.ci/run`) | the test command: sign-off's lock, design, bench (at 7.5 ns), coverage and mutant checks on both levels' faster-grade configurations and the long-life configurations' lock, the partition through placement with the equivalence proof and the floorplan and scan check, the early checks of every level, the reset bench and its failing cases, the rules bench in the four-state simulator with its stop runs' failing case on release 2.1's RTL, the apply crossing's proof and its failing case, and the reset structure and reset crossing checks on the top's synthesized netlist with their bad inputs |
| `make sim` | every testbench run in Verilator, the rules bench's included (tools/sim.mk also runs them in the four-state simulator); `make poppy-reset poppy-reset-cases` runs the reset bench and its failing cases, `make bench-rules` the rules bench |
| `make signoff` | both levels rebuilt and signed off at both grades (signoff/ddc_channel.toml and signoff/burgas_ddc_eco3.toml at 120 MHz, the `_133mhz` configurations at 133.3 MHz, both partitions' runs before both tops'; the released top is release 2.2's ECO database), with the project's own checks at each grade (flat timing, clock tree and trunks, idle power and gating into build/checks and build/checks_133mhz; utilization, scan shift, the four-state reset simulation, the reset structure and the reset crossings), the trunk case, the apply race report at each grade and its failing cases, the views and their checks at each grade, the trigger latency at each grade, and the derated timing and idle-power reports in build/reports and build/reports_133mhz; `make -k -j3 signoff SIGNOFF_ARGS=--record` also renews runs/signoff.csv |
| `make checks-crossing checks-crossing-cases` | the reset crossing check on the top's synthesized netlist, and its failing cases: three copies of the RTL, each with one hold taken away, synthesized and checked |
| `make burgas_ddc-trunk-cases` | the route stage's trunk checks on bad trunks built from the routed top |
| `make proof-apply proof-apply-cases` | the formal proof that no staging write lands at an apply's edge, and its failing case |
| `make reports-apply-race reports-apply-race-cases` | the reset-clear race at an apply on the routed top, at the fast corner in `func` and `func_bol`, and its failing cases; `APPLY_BUILD` and `APPLY_STAGE` point it at another build |
| `make reports-causes` | the table of the top's cells, area and power by cause; `CAUSES_BUILD` and `CAUSES_STAGES` point it at another build |
| `make reports-grade-table` | the timing by path class at a given sample period (`GRADE_BUILD`, `GRADE_PERIOD`), as in runs/grade-table-1.rst |
| `make reports-bank-lead` | each bank's clock lead, read slack and the cost at its inputs (`LEAD_BUILD`, `LEAD_PERIOD`) |
| `make pictures-units` | the placement of each level with the cells coloured by unit (`UNITS_BUILD`) |
| `make reports-crossings reports-boundary` | the hold delay on the clock crossings, and the slack through every partition pin through the views against flat |
