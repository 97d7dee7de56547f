==========================
BURGAS-DDC Design Review
==========================

The architecture was reviewed against the requirements before design work began, by readers who had no part in
the plan and worked concrete cases through it. Each finding below names the case that failed, its severity, the
change that followed or the reason for none, and the run that covers it. The specification already contains every
fix. Bench runs are named by their plusargs (``+test=NAME``).

Findings on the plan
====================

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 5, 30, 9, 30, 26

   R1, "A 512-word slot whose oldest word is at row 444 is read with address plus stride and no wrap. Words 444 to 955 are read, 444 of them from the next bank's slot, and the trigger word at row 188 is never reached. In bank 11 the program runs past word 6143.", serious, "The loop generator forms logical indices. The upper bits select a directory entry and the lower bits an offset in time order, mapped as slot base + ((oldest word + offset) mod S). An index outside the memory or directory stops the program with an error, and a slot is released when its last word has left the bank.", "Bench run ``ring``: segments whose oldest word lies mid-slot, read forward and backward, one in bank 11, and programs whose index leaves the memory."
   R2, "Channel 0 at R = 4 and channel 3 at R = 64 with a 10,000-clock holdoff. Channel 3 is still in its post-trigger phase at the second trigger, so the directory gets two entries for channel 0 and one for channel 3. A trigger soon after a close leaves stale words in the new slot's pre-trigger part, and the single timestamp latch is overwritten.", serious, "The trigger disarms at each decision and rearms only when capture is ready: every enabled channel closed, in a released slot with its pre-trigger words filled, and enough free directory entries. Refused triggers are counted.", "Bench runs ``r64`` (R = 4 beside R = 64, triggers refused while the R = 64 segment is open) and ``ring`` (directory filled with ``rd_ready`` held low)."
   R3, "An 8-entry readout FIFO with a credit loop of 71 to 97 ns carries only 83 to 99.7 M words/s, short of one word per ``rd_clk``.", serious, "16 entries. The credit loop is derived in the specification.", "Bench run ``workload``: ``readout_words_per_kcycle`` of 1000."
   R4, "With 13 words written and 10 read, ``smp_rst_n`` alone returns the write pointer to 0 and three Gray bits change at once, so the read side delivers stale entries with ``rd_valid`` high. ``rd_rst_n`` alone lets the writer overwrite unread entries.", serious, "Both FIFO sides are reset together through reset synchronizers. ``rd_valid`` stays low until both are out of reset, and the program in flight is abandoned and reported.", "Bench runs ``reset_smp`` and ``reset_rd``, each followed by a transfer in the first cycle after the reset ends."
   R5, "A channel disabled just after its packer loaded a word keeps it frozen behind its root gate and writes it first after re-enable. At R = 64 a mark inside the filters closes a segment that no trigger decided.", serious, "A disabled channel is held in reset, released two cycles after its gate opens, and its outputs are ignored for two more cycles.", "Bench run ``r64``: a channel at R = 64 disabled with a mark in flight and enabled again, with no old word or mark reaching memory."
   R6, "``axi_rst_n`` alone changes enables, ``fcw``, R, slot sizes and bank ranges at any time relative to ``smp_clk``. A 32-bit ``fcw`` can be caught half written, and a gate enable can change inside its setup window. Moving channel 0 to banks 0 to 5 before moving channel 1 leaves both owning banks 3 to 5.", serious, "Shadow configuration on ``smp_clk``, loaded by one apply. Gate enables come from shadow flops. Bank ranges and slot sizes change only for disabled channels, or the apply is refused. ``axi_rst_n`` resets only the AXI slave, staging and interrupt registers.", "Bench runs ``reset_axi`` (``axi_rst_n`` alone during capture, then a refused bank move) and ``regs`` (every refusal)."
   R7, "A one-cycle ``seg_closed`` on an even sample edge is missed by the AXI flops for half of all phases, and an AXI command strobe of 16.7 ns is seen on two sample edges and acts twice.", moderate, "The ``axi_phase`` flag. Commands act for one sample clock on an aligned edge, and events are held until the AXI side has taken them.", "Bench runs ``regs`` (force and readout start on both phases) and ``chain`` (commands on an edge shared with ``axi_clk``)."
   R8, "The reference loop engine counts from 1 up to its bound, so a bound of 0 is reached only after the counter wraps and the outer loop never ends.", moderate, "Bounds are held as count minus 1, and the program is latched at start.", "Bench run ``ring``: every bound 0."
   R9, "The partition was sized with scan flops (63.5 um2) but utilization was defined before scan (49.0 um2). The planned core then stands at 49%, and a core sized at 58% from it reaches about 68% after scan.", moderate, "Starting utilization is taken on the netlist with its scan flops, before clock tree and repair.", "Floorplan check in CI and the utilization check of both levels."
   R10, "A mark carried beside its sample lands 2(R - 1) + R(HB_TAPS - 1)/2 samples before the filtered event, so channels at R = 4 and R = 64 mark instants 1,020 samples apart.", minor, "The mark is delayed by the group delay for the channel's own R.", "Model, and bench run ``r64``: a step on a known sample, marks checked on channels at R = 4 and R = 64."
   R11, "A registered ``scan_en`` inside the partition switches a clock late, so the capture clock after a shift still shifts, and a registered reset never reaches a partition whose clock is gated.", minor, "Clocks, resets, ``test_mode``, ``scan_en`` and scan data are exempt from the rule that every partition port is registered.", "Scan shift and capture simulation through every chain."
   R12, "Root gates on the partitions and bank rows cover 17,817 of about 19,887 flops, 89.6% against the 90% bar.", minor, "Gates on the FIFO storage and the configuration registers as well. The specification's count estimates about 92%.", "Clock-gating check on the routed netlist."
   R13, "The directory's clock to ``A_DOUT`` at the slow corner is 5.15 to 5.46 ns in its Liberty, not 5.05 to 5.2 ns, which leaves about 1.9 ns with derates.", minor, "Figure corrected. No design change is needed.", "Placed and signed-off timing at the slow corner."

The review also worked through and found sound: the die fits with about 300 um between bank columns, the pin and
track counts along the partition edges, the bank pin edges and the column gaps, the bank read path with a flop at
the pins (about 0.5 ns left), the recursive loops and port budgets at 8.083 ns, a clock insertion near 3.4 ns
against 5.1 ns, the IR-drop split and the capture rate.

Findings from the specification
===============================

Working the plan into bit-exact rules showed three more faults. They change rules of the specification, not the
architecture.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 5, 30, 9, 30, 26

   S1, "Capture readiness judged by channel states alone stays true after a decision, because at R = 64 the mark spends up to 543 clocks in the filters while every channel is still in RING with its ring full. The trigger rearms at once and a second mark can enter a channel before the first has left. A channel that starts within four cycles of a decision never receives it, so a rule that waits for every enabled channel to close would never rearm.", serious, "A decision stays outstanding, and capture is not ready, until every channel that received it has closed its segment or been disabled.", "Bench runs ``workload`` (one entry per channel and trigger, rearm only after every channel closed) and ``r64`` (refused count while a mark is in flight)."
   S2, "Holdoff judged as n >= n_last + HO on the 48-bit timestamp either skips the holdoff or blocks the trigger for 13.6 days when the sum crosses the wrap. A decision within HO samples of the wrap, once every 13.6 days of running, is enough.", moderate, "The holdoff is counted in samples from the decision and never compared with the timestamp.", "Bench run ``trigger`` (holdoff cases). No run reaches the timestamp wrap, which stays unchecked by simulation."
   S3, "A channel disabled and enabled again starts in slot 0 with no slot used while the directory may still hold its earlier segments. Their slots are overwritten, and their later release lowers the new used count.", moderate, "An apply that enables a channel whose slots are not all released is refused with the apply error.", "Bench run ``chain``: the refused enable of a channel that still holds segments."

Findings from the second review
===============================

A second review read the plan and the requirements again, after the RTL freeze, and worked six cases through
them. Each case was then written as a test or a timing check and run on the design as it stood at commit 57d30e7
before anything was changed. Five of them failed there and were fixed at their cause. Case V5 had already been
settled by the specification and passed.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 5, 30, 9, 30, 26

   V1, "A channel's other two slots are full and a program reads one segment twice with an outer stride of 0. The read of offset S - 1 in the first pass releases the slot, capture writes into it, and the second pass returns new samples as old ones. A program with stride 8 never reads offset 511, so its segments are never released and the trigger cannot rearm. A program abandoned by ``rd_rst_n`` leaves its segments held in the same way.", serious, "The program names a release level (``RD_RELEASE``). At the end of each pass of that level's loop, every entry up to the highest one that the program has read is released, once its reads have left the banks. An abort, an index error, an abandon and the new discard command release what was read. An index into an entry that the same program has already released is an error, and ``busy`` clears only once the releases are in the directory.", "Bench run ``release`` (read twice at levels 0 and 1, stride 8 at level 4 then rearm, abort, index error, level 7, discard, ``busy`` against ``DIR_STATE``), and runs ``reset_rd``, ``ring`` and ``chain`` (release on abandon, abort and error). All failed on 57d30e7."
   V2, "With no channel enabled the trigger stays armed. An apply enables four channels at R = 4 with 256 pre-trigger words, and a trigger 100 clocks later would close segments whose pre-trigger part is mostly old memory content.", serious, "The trigger already disarmed when an apply changed the set of enabled channels, and rearms only once every ring holds its pre-trigger words. The apply's own action cycle was still open: a forced trigger in the same write decided. The trigger now also disarms in that cycle.", "Bench run ``r64``: the edge 100 clocks after the apply is refused, and the four segments of a later trigger are compared word by word (passed on 57d30e7). A forced trigger written with the apply is refused (failed on 57d30e7)."
   V3, "``axi_clk`` arrives 0.3 ns late against ``smp_clk``. A crossing closed at zero hold slack with aligned edges then fails by 0.25 ns, and no block timing shows it.", serious, "The integration notes fix a window of 0.3 ns either way between the two pins, and the constraints add it to the uncertainty of every path between the two clocks, for setup and hold.", "Sign-off timing of the routed top of run top-15 with the window: hold -0.169 ns at the fast corner on 437 crossing endpoints. Run top-21, laid out with it, passes sign-off's hold at +0.077 ns (runs/burgas_ddc-16.rst)."
   V4, "``axi_rst_n`` falls 0.2 ns before the edge on which an apply copies the staging registers, which clear at times spread by the reset tree while the shadow flops sample them. ``smp_rst_n`` likewise drops ``rd_valid`` between edges of ``rd_clk``, which the bridge samples.", serious, "Every reset is synchronized in each domain that it reaches for assertion as well as release, so every flop's reset changes just after an edge of its own clock. The readout FIFO is reset by a sequence run from the sample side, so neither side sees the other's pointer step back.", "Reset check (scripts/reset_check.py) on the synthesized top: 8 synchronizer flops cleared by their pins and 6,582 flops behind them on 57d30e7, none now. Every bench run checks that each output changes only after an edge of its own clock (failed on 57d30e7), and the reset runs assert resets between clock edges, ``axi_rst_n`` around an apply included."
   V5, "A 512-word slot with 100 pre-trigger and 100 post-trigger words holds 262 stale words when its trigger comes early, and the directory entry cannot tell where the trigger or the valid words are.", none, "No change. A segment is always one whole slot: P pre-trigger words, the mark word and S - P - 1 post-trigger words, and capture readiness requires P words in the ring before a decision, so the mark is always at offset P from the listed oldest word. V6 keeps P fixed while segments are held.", "Bench run ``release``: P = 100 with the trigger just after the ring holds P words, the whole segment compared (passed on 57d30e7 and now)."
   V6, "Channel 0 holds two unread segments in banks 0 to 2. Channels 0 and 1 are disabled and an apply gives banks 0 to 5 to channel 1, which then writes over channel 0's segments while the directory still lists them. A change of ``slot_log2`` maps the old segments with the new slot size.", serious, "An apply is refused when a channel holding segments would change its bank range, when an enabled channel's range overlaps that of a channel holding segments, and when ``slot_log2`` or ``pre_len`` would change while any segment is held. The discard command drops unwanted segments.", "Bench run ``release``: the three refusals with the data read back intact, and the same apply accepted after a discard (failed on 57d30e7)."

Findings on the reset pins' timing (release 1.2)
================================================

Release 1.2 times each reset pin's release on its own clock. The change was reviewed by reading, against the
requirements, the top's constraints and limits, the reset RTL and the interface and integration notes on resets,
before it was made. A claim that the new port entries of the change's sign-off configuration bind nothing, because
the locked ``"*"`` entry matches first, was not taken: entries bind key by key, and the locked ``"*"`` entry holds
only a driver and a load. The run record of the change shows each reset pin's budget as sign-off read it.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 5, 30, 9, 30, 26

   C1, "The reset pins were bounded by ``set_max_delay 5.0 -ignore_clock_latency`` with hold dropped, a bound tied neither to the period nor to the clock's arrival of about 3.5 ns. A pin wire grown to 5.0 ns still passes, and with 3.3 ns spent outside the block the release is taken one edge late, so no check sets the timestamp origin that the integration notes promise.", serious, "Each pin's release is an input on its own clock with the budget of its edge (3.3, 4.5 and 7.5 ns), setup and hold checked. The top's timing model then holds the pins' arcs.", "Sign-off of the change's top (``burgas_ddc_eco2``) with the two added port entries, and the views check, whose reset group now agrees with the netlist within 0.001 ns."
   C2, "A release driven on the clock pin's edge in a timed netlist simulation races the first synchronizer flop, whose path delay about equals the clock's insertion.", moderate, "For timing, the known edge is the clock's mean arrival at the registers, which the budgets count from, as the interface states. The bench drives each pin from a flop on its own clock in zero-delay simulation.", "Reset bench runs ``smp_edges``, ``axi_edges`` and ``timestamp_origin``."
   C3, "The readout domain leaves reset at the end of a handshake between asynchronous clocks, so it has a window and not one edge.", minor, "The interface gives the window, edge R + 5 to R + 8 of ``rd_clk`` after a release at edge R, and the clearing of ``STATUS.rd_in_reset`` after it.", "Reset bench run ``rd_window``, at ten phases of ``rd_clk`` against ``smp_clk``."
   C4, "Moving a first synchronizer flop to its pin shortens a path that already meets setup, fails hold with a 0 ns minimum counted from the mean arrival, and stretches a leaf of the frozen clock tree.", moderate, "The database is timed as it stands, and only a failing path is changed, at its cause. Only ``axi_rst_n`` missed hold, and it got a delay cell at its flop's input. No flop moved.", "The change's reports of the reset paths in every mode at both corners, before and after."
   C5, "A reset released from another clock (one flop driving all three pins) can no longer be described once the caveat on a release away from an edge is dropped, and in scan shift the pins drive every flop's reset through the bypass.", moderate, "The caveat stays for such a release, and a timed release is needed only for a known edge. The budgets hold with ``test_mode`` at 0, and shift keeps its own bound of 20 ns with hold dropped.", "The interface's sections on the ports and on resets, and sign-off's timing of ``shift`` with the unchanged shift constraints."

Findings on the area and power recovery of the top (release 1.3)
=================================================================

Release 1.3 implements the top again to take back the buffers and delay cells that release 1.2 spent. The plan was
reviewed by reading, against the requirements, the top's constraints, flow and run records, and the RTL of the
configuration and command crossings and of the resets, before it was carried out.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 5, 30, 9, 30, 26

   A1, "A hold exception on the staging-to-shadow crossing drops the one protection that an apply has against ``axi_rst_n``. When the AXI domain's synchronized reset falls at the action edge at which an apply copies the staging registers, the staging flops clear just after that edge, and the clear reaches the shadow flops' D pins through the flops' clear-to-output arcs, which static timing leaves out by default. Only the reset tree's delay and the delay cells at the staging outputs covered it.", serious, "The exception covers only the paths from the staging flops' clock pins to the shadow flops' D pins, with a proof that no staging write lands at an apply's edge. Two delay cells follow the ``axi_clk`` reset synchronizer, and a report times the clear with those arcs on and fails below 0 ns. The command flops and the refusal verdicts keep their hold checks, and the apply keeps its edge.", "The formal proof ``make proof-apply`` with its failing case, and ``make reports-apply-race`` with its failing cases on release 1.2's top and on release 1.3's."
   A2, "Dropping the trunk ECO assumes a flow that draws the trunks, but the route stage only gave them the trunk rule, and the router narrows the root-gate-to-partition nets near the partitions' pins. Widening them in place breaks Metal5 spacing.", serious, "The trunk ECO's redraw is part of the route stage, followed by the narrow-piece check and the rule check on the whole die. The stage also widens the runs that the router leaves narrow near the memories' clock pins and along the bank rows. Where a widened run breaks spacing, the neighbour, or the trunk itself beside a supply, is routed again, and the stage stops if a rule is still broken.", "The route stage's checks on every layout of the new top, the trunk check of sign-off's run, and ``make burgas_ddc-trunk-cases``."
   A3, "Placing units by the blocks that they serve repeats run top-1's regions (register file south, ADC input and trigger west, FIFO and mapping east), which were dropped because they stretched paths that free placement keeps short. More cells in the channels also crowd the double-width trunks.", moderate, "A region is used only where the cause table shows what it shortens. The buffer count of release 1.2 came from the placement's estimates and settings, not from where the units stand, so no unit region was brought back. Only the few registers of a gated clock branch that stand across the partition row from the rest of it are moved beside the rest.", "The cause table (run record causes-1) and the placement runs of the new top beside release 1.2's (run record of top-28 to top-40). Regions for the ``axi_clk`` registers and for the staging registers overflowed global routing there (runs top-33 and top-34).."
   A4, "The reset bench and the budgets of ``smp_rst_n`` and ``axi_rst_n`` lived only in the reset-timing ECO's configuration and patch, so retiring the ECO would drop two targets and a bench.", serious, "The reset bench is in tb/ as release 1.2 wrote it. Its runs join the top's configuration as an extra bench, the two port budgets join the top's configuration, and its simulator targets and failing cases join the Makefile and CI.", "``signoff lock``, the top's sign-off lines for each reset pin's budget, and ``make poppy-reset poppy-reset-cases`` in CI."
   A5, "A separate reset synchronizer per region lets one region leave reset an edge before another after an assertion at any time or a release from another clock, so a status read could mix state from before and after the reset.", serious, "One synchronizer per pin, as before. The synchronized reset is buffered as a tree of nearby groups of eight, built by the placement stage, in place of the chains that repair strung along the die.", "The reset structure check and the reset bench."

Findings on the faster speed grade (release 2.0)
================================================

Release 2.0 takes the same design to a 7.5 ns sample clock, with one layout of each level signed off at both
grades. The plan was reviewed by reading, against the requirements, the memories' Liberty, the constraints, the
benches and the sign-off configuration rules, before it was carried out.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 5, 30, 9, 30, 26

   B1, "The bank read path holds no logic to restructure. Release 1.3's worst bank read keeps 0.664 ns at 8.333 ns (7.264 ns from the bank's clock to ``A_DOUT`` under the ``func`` derates, 0.339 ns of setup at the pin flop, 0.203 ns of shared clock path credit), so at 7.5 ns it misses by 0.169 ns, and no change of logic or register after the pin flop moves it. Release 1.3's top timed at 7.5 ns fails 309 bank read endpoints, the worst at -0.172 ns with the bank's clock pin 0.154 ns behind its read flop's (run grade-table-1).", serious, "Each bank's clock is brought ahead of its read pin flops at the tree by a buffer of its own, driven from the deepest net of the bank-row branch that gives the bank's reads 0.45 ns of setup slack at 7.5 ns at that stage. The lead costs setup on the banks' inputs, which had 3.83 ns to spare at 7.5 ns. Memories stay outside the skew measure. The derivation is in the specification, section Bank and directory read access.", "The bank read class of the timing table by path class, the tree stage's read slack line for each bank, the bank lead report (``make reports-bank-lead``), and sign-off's setup check in ``func`` at 7.5 ns."
   B2, "Both partition configurations sign off the same GDS, and a top's levels check takes the newest partition report on that GDS, whichever grade made it. If the faster partition run stays open and ends last, the long-life top reads OPEN. If it ends first, the faster top passes on the long-life partition's verdict.", serious, "Each top configuration names its own grade's partition report in the partition's macro entry.", "The report keys of the two tops' partition entries, and the levels line of each top's sign-off, which names the report that it read."
   B3, "The utilization check holds each level's starting utilization within 0.5 points of the specification's figure in a fixed core, which leaves about 3,500 um2 at the partition (55 scan flops) and 36,000 um2 at the top. A register after the partition's last comb (76 flops, 4,826 um2) or on every bank's read return (768 flops, 48,771 um2) fails it.", serious, "Each RTL or synthesis change is priced against that room at synthesis, and no area goal offers more than the band allows. Release 2.0 changes no RTL.", "The utilization check on each level's scan-stage database, 57.98% of 58% at the partition and 52.12% of 52% at the top on the first runs at 7.5 ns (runs chan-10 and top-41)."
   B4, "Sign-off gives each bench the period of the first clock in the design description, so a faster configuration that names the long-life description runs every bench at 8.333 ns, and its power check fails the period item against the 7.5 ns mode.", serious, "Each faster configuration has a design description of its own, with ``smp_clk`` at 7.5 ns and ``axi_clk`` at 15.0 ns.", "``+period_ns=7.5`` in the faster grade's bench logs, and the period items of the power check at both levels."
   B5, "One layout serves both grades, so release 1.3's goals in the long-life configuration (cell area at most 800,000 um2, power at most 191.25 mW) bind the new layout with 6,717 um2 and 1.60 mW of room. Area goals of 833,000 and 440,700 um2 at the faster grade would give that room back.", minor, "The long-life configuration keeps both goals, and each change is priced in power at both periods. The top's faster configuration keeps the same cell-area goal and reports power without a goal, because power rises with the clock rate. Where the faster grade cannot close without giving the goals back, the faster grade is the one listed as missed. Three layouts of the top at 7.5 ns took its cell area to 803,088 to 818,392 um2 (runs top-45, top-48 and top-49), so the top is laid out at 8.333 ns and the faster grade is missed at the top.", "The goals check at both grades."
   B6, "The crossings between ``smp_clk`` and ``rd_clk`` were bounded by the number 8.333, to keep the skew between the Gray pointer bits under one write cycle. At 7.5 ns that bound allows more than one write cycle of skew.", minor, "The bound is the constraints' sample period, 8.333 ns at the long-life grade and 7.5 ns at the faster one.", "The timing table by path class (run grade-table-1), in which the bounded crossings move by the period difference, and the bounds that sign-off reads from the SDC of each mode (its timing scripts' records of the SDC, run top-69): 7.5 ns on both crossings in every mode at the faster grade and 8.333 ns at the long-life grade, beside the shift mode's 20 ns bound on the reset pins. The sign-off record's ``max_delays_ns`` gives 27.5 and 28.333 ns, which is each grade's crossing bound plus that 20 ns, so it is not the longest single bound; its definition was not found in sign-off's help."

The review also worked through and found sound: the slack at 7.5 ns estimated by taking the period difference off
the long-life figures (-0.043 ns in the partition and -0.631 ns at the top, which run grade-table-1 measured),
capture at 66.7 M words/s against 100 M for readout and 116.7 M bank reads/s, the readout FIFO's credit loop, the
directory read (+0.495 ns at 7.5 ns), the port budgets inside the block, the 0.3 ns phase window (6.95 ns for the
crossings between ``axi_clk`` and ``smp_clk``), the period-independence of hold, the apply proof and the
reset-clear race, sign-off's bars on register skew at the ports, the locked benches' fixed waits at a 15 ns AXI
cycle, IR drop near 0.35% against 1.5%, scan shift, and the lock's need for both new limits files.
