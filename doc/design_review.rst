Design review
=============

The plan was reviewed before design work by reviews that had only the requirements and the plan, each working concrete cases through it. A second review of the plan added cases R2-1 to R2-4. Every finding below is fixed in the specification. The last column names the test or run that covers it, and its state at the commit that carries this file. Later work added cases found while building the design (R3-1 to R3-3) and cases from a review of the first routed and signed-off design (R4-1 to R4-3). Release 1.1 added the findings of a review of its power plan against the requirements (R5-1 to R5-5) and of a reading of release 1.0 as landed (R6-1 to R6-4). Its closing added the findings of a reading of release 1.1's first release run, R29 (R7-1 to R7-4). Release 1.2 added the findings of a review of the plan for its spare cells and for release 1.3's metal-only counter fix (R8-1 to R8-5). Release 1.3 added the findings of a reading of that plan against release 1.2's records (R9-1 to R9-5). Release 2.0 added the findings of a review of its plan for the 1.2 GHz grade against release 1.3's records, RTL and constraints (R10-1 to R10-5), whose covering runs belong to release run R46. Release 2.1 added the findings of a review of its plan for fine clock gates at the top against release 2.0's records (R46), release 1.1's attempt at the top (R19), the specification and the top's RTL (R11-1 to R11-4), whose covering runs belong to release run R48.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At power-up every gate is closed, so the synchronous resets never reach the gated flops, and a restart that clears one side of the ingress FIFO leaves its Gray pointers inconsistent.
     - serious
     - Gate enable registers reset to open. The ``core_clk`` reset synchronizers sit in the ring node on the always-enabled branch. Both FIFO sides restart together.
     - four-state simulation of each level (passes); bench runs ``resets`` from a random start at both levels (pass); reset after shift in the scan check on the routed partition (passes)
   * - DR-2
     - After a ``core_clk`` reset alone, whether the ring settings transfer again depends on the parity of earlier writes.
     - serious
     - The ``core_clk`` side asks for one full transfer whenever either side leaves reset.
     - bench runs ``ring`` and ``reset_sweep`` at both levels, resets after odd and even numbers of writes (pass)
   * - DR-3
     - The top gate closes while ``out_if`` holds a beat under backpressure, so the beat repeats and the skid entry is lost.
     - serious
     - The top gate stays open while any site is enabled, any partition is busy, any RE is in the combiner or ``out_if`` holds a beat.
     - top bench run ``backpressure``: the last site disabled under backpressure, output beats counted (passes)
   * - DR-4
     - A dropped late site is never read again, fills its buffer and stalls every port each slot.
     - serious
     - A site that is not active discards its words and rejoins under the joining rule.
     - top bench run ``late``: a 10 us outage and rejoin (passes)
   * - DR-5
     - Enables that wait for a slot boundary never apply after reset, because nothing advances the slot.
     - serious
     - Enables apply at once. Gains and seeds apply at the site's own next slot start.
     - bench run ``enable`` at both levels, start-up with every site disabled (pass)
   * - DR-6
     - A newly enabled site raises a false late status while its ingress drops beats until its slot start.
     - minor
     - ``align_ctrl`` waits for a site only once it is active.
     - top bench run ``enable``: ``LATE_COUNT`` unchanged (passes)
   * - DR-7
     - The late rule drops a site inside the allowed 5.5 us skew, because a full buffer fires it.
     - serious
     - A full buffer only lowers ``sb_ready``. The timeout is 6,400 cycles (5.5 us, loop hold and ingress latency), 6,800 from release 2.0 (R10-1).
     - top bench run ``skew`` at exactly 5.5 us, every site combined throughout (passes)
   * - DR-8
     - Doppler lanes compute the same sums rotated by a constant, so two of three lanes repeat the first.
     - serious
     - Each lane has its own three delays. Doppler points are formed at the end from the two DMRS symbols' sums.
     - partition bench run ``doppler``: a known delay at each hypothesis and a known Doppler, peak checked against the model (passes)
   * - DR-9
     - The combining budget left out the crossings to and from the centre (17 cycles).
     - serious
     - Each site's oldest unread word waits at the centre, and only the completing word crosses after it arrives.
     - RTL assertion on 16 cycles, seen failing on a late copy; top bench figure ``combine_latency_cycles`` 12 with site 3 last
   * - DR-10
     - A whole-hypothesis ramp step rotates slot n's data against bank n-1's estimates by up to 120 degrees at the band edge.
     - minor
     - The ramp moves at most a quarter hypothesis per slot, 31 degrees at the band edge.
     - partition bench run ``doppler`` with a delay step, ramp step checked against the model (passes)
   * - DR-11
     - Registers on the ungated clock run 120 to 300 ps ahead of the gated flops.
     - serious
     - The ring node's core registers and the five gate enable registers sit on always-enabled copies of the gate cell, balanced by the tree builder.
     - trunk plan report on the routed top (block skew 42 ps at SS, run R08) and the gate coverage check (passes on the routed partition)
   * - DR-12
     - Strip, partition and SRAM leave about 2 um of height in the 53% die.
     - minor
     - The partition's height is derived from the die less SRAM, strip and insets.
     - floorplan check scripts of both levels: 58.0% and 52.8% utilization, channels of 11.7 um (pass)
   * - DR-13
     - The top's placed count leaves out about 8,300 SRAM hold buffers.
     - minor
     - The top's free area is planned for them.
     - the top's hold repair needed about 1,250 buffers with the SRAM clock pins on the register trees, well inside the planned room (run R03)
   * - DR-14
     - The plan counted five clocks where there are six.
     - minor
     - Six mutually asynchronous clocks.
     - clock groups of both levels' constraints; the partition's crossings check (passes)
   * - R2-1
     - A refill read of the address whose write still waits in the write buffer returns the word stored 512 words earlier.
     - serious
     - The read returns the write buffer's data when the addresses match.
     - top bench run ``sweep``: two sites swept cycle by cycle across one RE interval (passes); a unit test of the forwarding during design
   * - R2-2
     - A dropped site rejoins at its own slot start, which the other sites have passed, so its subcarriers pair with others.
     - serious
     - Rejoin under the joining rule: a complete slot of estimates, then the matching word at the next slot's first RE.
     - top bench run ``late``: the dropped site rejoins at a later slot under the joining rule (passes)
   * - R2-3
     - A fronthaul reset alone loses accepted beats, which can hang the derotator's hold or shift the site's subcarriers.
     - serious
     - A fronthaul reset acts as a disable and re-enable of its site.
     - top bench run ``fhreset``: ``fh_rst_n`` of one site in mid-traffic, rejoin checked, no word paired with another subcarrier (passes)
   * - R2-4
     - Disabling a site leaves its buffer full, so its gate never closes and old words survive re-enabling.
     - serious
     - Disable restarts the partition and clears the site's buffers, partial word and centre register.
     - top bench run ``fullbuffer``: disable with a full buffer, gate closes, no old word after re-enable (passes)
   * - R3-1
     - After a drop, any beat of PRB 0 in symbol 0 carries slot-start tags, so the ingress could start a slot at subcarrier 5 and shift every later subcarrier.
     - serious
     - A slot start must directly follow a beat with ``tlast``.
     - partition bench run ``enable``: the first beat after an enable carries slot-start tags without a preceding ``tlast`` (passes)
   * - R3-2
     - After a core reset the top's ``SITE_ENABLE`` can return before a site's own settings, so the NCO loads the seed's reset value.
     - serious
     - A site stays in restart until its own settings have arrived.
     - partition bench run ``reset_sweep``: a seed written during a core reset, enable returned first (passes)
   * - R3-3
     - A site that runs 512 words ahead writes slot n + 1's first estimates into the bank that slot n still reads, when the allocation is under 22 PRBs, and the combined REs are silently wrong.
     - serious
     - Each bank records the slot whose complete estimates it holds since the site's restart. A combining read of slot n that does not find slot n − 1 in its bank marks the estimates stale, and an active site is dropped on them and counted in ``OVERRUN_COUNT`` (specification, section "Estimates").
     - top bench run ``overrun``: 10 PRBs at the full lead (failed on the design before the change, passes after it)
   * - R4-1
     - The scan ports have no outside delay in the functional mode, and ``scan_out[60]`` kept only 1.1 ps of slack there after a wire across the whole top (run R08).
     - minor
     - The specification's limits now time the scan ports in the functional mode at zero outside delay. Flat timing reports their worst slack, so that a long chain net shows before sign-off.
     - flat timing of run R16 at SS, functional mode: worst scan port slack +80.2 ps (``scan_in[6]``) against the 10 ps asked for
   * - R4-2
     - The top's sustained workload carried the full carrier in three symbols only, so the power figure rested on partial activity.
     - minor
     - The workload carries the full 273-PRB carrier in every symbol of the combined slot and in the DMRS symbols of the slot before it, at 7.5 s of processor time.
     - top bench run ``workload`` (passes); power of run R16 (161.5 mW)
   * - R4-3
     - The top signed off with 5.6 ps of hold at FF (run R11), because the flow's extraction gave long clock nets a quarter of their resistance and its hold repair aimed at optimistic figures.
     - minor
     - The routed stages and the views are extracted by OpenROAD with the kit's via resistances, as at sign-off, and the routed repair aims at 15 ps.
     - sign-off hold at FF of run R16, +15.1 ps, with no endpoint within 10 ps (run record R14 to R16)
   * - R5-1
     - An SRAM clock gate adds a stage to the latest sinks of the block. An ICGx1 ahead of the leaf buffer adds about 45 to 50 ps, and one driving the pin directly takes about 180 ps with 350 ps of slew.
     - serious
     - The gate takes the place of the SRAM's leaf buffer. The flow sizes it and, where a gate of the largest size is still slower than the buffer, feeds it one tree level higher (in run R29 every SRAM gate is an ICGx5 fed one level higher, reaching its pin 31 ps ahead to 1.6 ps after its leaf buffer). Its enable is the SRAM's access.
     - trunk plan report of run R29, SRAM gates row: latest SRAM clock pin 483.2 ps at SS, 6.5 ps later than 1.0's 476.7 ps (fails, open); sign-off electrical and slack checks of R29 (pass)
   * - R5-2
     - A fine gate enabled only by its group's load condition misses the one-cycle clear of a site disable or a core reset, and the word tags are rebuilt from a stale index after re-enable.
     - serious
     - Synthesis derives each fine gate's enable from its flops' own next-state logic, synchronous resets and restarts included, and the equivalence check proves the netlist against the RTL.
     - four-state run on the gated partition netlist (passes; fails with every fine gate held closed, ``make xprop-fail-demo``); the sign-off's gate-level bench runs, among them ``resets`` and ``enable``, and the scan check's reset after shift in run R29 (pass)
   * - R5-3
     - Gates under only some sinks break the skew limits, since a fine ICGx1 takes 61 to 98 ps at SS.
     - serious
     - In the partition one tree below the partition's gate holds the fine gates and the ungated flops, and the tree builder balances the gated branches (R18: 238 to 256 ps at the clock stage). The top, whose trees are built net by net and did not balance (R19), keeps its registers' enables. The budget gives the fine stage 70 ps.
     - trunk plan report of run R29 per region at SS and FF: 22.2 ps within each partition at SS (14.8 at FF), 75.7 ps block-wide at SS, insertion at most 488.8 ps (pass)
   * - R5-4
     - The top's power target rested on the SRAM view, whose clock-pin energy does not depend on access.
     - minor
     - The binding target is the top's own cells plus the partitions (87.7 mW in 1.0, at most 70 mW). The SRAM term and the total are reported beside it as estimates.
     - run record R29: own cells and partitions 60.0 mW against 70; SRAMs 40.3 mW and total 100.3 mW as estimates
   * - R5-5
     - The trunk plan report takes every gate with a live enable as a regional gate, demands a registered enable of it and counts loads on its input net as taps.
     - minor
     - The report classes gates by depth, keeps the registered-enable rule for the five regional gates and gives the fine, always-enabled and SRAM gates rows of their own.
     - trunk plan report of run R29 (passes); ``make top-trunk-fail-demo``, 8 bad inputs caught
   * - R6-1
     - The top's detailed route is on an edge: with the sign-off's 1 ps on the scan ports the router did not converge (R15).
     - serious
     - The port strip above the partitions had no rows, because the tap step drops bands of fewer than four rows, so the port buffers crowded the channel corners (R17). The floorplan puts those rows back, with three rows and straps that keep clear of the partitions' pins (R21 to R27). A later miss at 1 ps came from ``scan_en``, whose buffer tree the flow now times over two periods (R28). The flow reads the sign-off's 1 ps, and the constraints lost the split.
     - R17: 1 ps on release 1.0's inputs routed to zero in 8 passes; R28 and the release run R29: the top at 1 ps routed to zero in 7 passes
   * - R6-2
     - The README names a tag that did not land.
     - minor
     - The README names release 1.0 by its commit, 5b02ae0.
     - the README
   * - R6-3
     - The top's worst setup path ran from ``u_site3/sb_valid`` to ``buffers[3].u_cest_ctrl.read_stale`` (+11.1 ps at SS), and the estimate SRAM's gate enable joins the same path.
     - minor
     - The stale comparison is made for the direct and the refill read in parallel from registers, and the late choice between them only selects the result.
     - sign-off setup of the top in run R29: +25.2 ps at SS; the worst core_clk path now ends at ``buffers[3].u_cest_ctrl.ready_slot[1]``, not at the stale flag (pass)
   * - R6-4
     - A one-cycle-late overrun drop survives the mutants, and neither the ``OVERRUN_COUNT`` wrap nor an overrun of every site at once is run.
     - minor
     - Release 1.2 unlocked the testbench. The ``overrun`` run overruns every site at once, with each drop due 1 to 3 REs after the stall and the first stale read of the overwritten group, so a drop one cycle late combines an overwritten estimate. The ``site_ctrl`` unit testbench runs ``OVERRUN_COUNT`` past 256 with up to four drops a cycle.
     - top bench run ``overrun`` (passes), and a copy of ``site_ctrl`` with the drop one cycle late fails it; ``make unit-tests`` and ``unit-fail-demo`` (pass)
   * - R7-1
     - The partition is narrower in 1.1, so each SRAM group, placed a tap clearance beside the partition's clock pin, reaches past the partition's edge, and the estimate SRAM of every site stands outside its span. The specification says each site's SRAMs stand under it, and the top floorplan check still wants release 1.0's strip of 0.81 um (R29).
     - minor
     - Each site's three SRAMs stand within its partition's span, where its write data leave the partition, two on the outer side of the clock pin and one on the inner side, with the pin in a pin gap at least 4.32 um from either. The check finds each SRAM's site from the netlist and wants it within that partition's span and clear of its clock pin, and the strip of three rows that the specification names.
     - top floorplan check of the release run R34 (passes); ``make top-floorplan-fail-demo`` on R32's layout: an SRAM in another site's span, a strip a row short and an SRAM beside the clock pin are caught
   * - R7-2
     - The trunk plan report fails any SRAM clock pin later than release 1.0's 476.7 ps at SS, a figure of the last layout rather than the plan's rule (R29: 483.2 ps).
     - minor
     - The clock stage records the leaf buffer that each SRAM gate replaced. The report checks that the gate drives its SRAM's pin directly and is fed beside that buffer or one buffer above it, and that the pin arrives no later than the latest register of the buffer's leaf net, at SS and FF with the sign-off's parasitics, and prints every SRAM's figure.
     - trunk plan report of the release run R34 (passes, every SRAM pin 8.2 ps or more ahead of its leaf at SS and 4.3 ps at FF); R31 showed two pins 0.4 ps late, which the routed ECO now mends; ``make top-trunk-fail-demo`` on R32's layout: a stage behind an SRAM's gate, a stage in front of another's, gates of the smallest size and a missing record are caught
   * - R7-3
     - The top's grid leaves 109 M4 to M5 vias out over the SRAMs' supply pins (PDN-0110) since the outline shrank.
     - minor
     - One M5 strap grazed the end of the VDD pins of site 0's estimate SRAM, at x = 59.532 um, 16 nm inside the pins. Every SRAM's x now falls halfway between two strap pairs and the SRAMs step by whole strap pitches; the floorplan stage counts each SRAM's vias and fails on a missing one or on PDN-0110.
     - floorplan log of the release run R34: no PDN-0110, 436 VDD and 440 VSS vias on every SRAM; IR check of R34 (passes); the via count fails on R29's floorplan and, in ``make top-supply-vias-fail-demo``, on one via taken out
   * - R7-4
     - The specification's as-built figures (Floorplan and Clock plan sections) still give run R13's positions, regions and arrivals.
     - minor
     - Rewritten from the release run's layout and trunk plan report.
     - the specification's Floorplan and Clock plan sections, from R34
   * - R8-1
     - The top's counters cannot be run past 256 in a bench: ``LATE_COUNT`` would need about 550,000 cycles, as long as the whole workload run, and ``MISMATCH_COUNT`` rejoins once a slot.
     - minor
     - ``ERROR_COUNT`` runs past 256 in the partition's bench (one tag error and 257 dropped beats, read over the ring). The benches keep small counts of the top's counters. A unit testbench of ``site_ctrl`` drives its event inputs directly and runs ``LATE_COUNT``, ``MISMATCH_COUNT`` and ``OVERRUN_COUNT`` past 256, with up to four events a cycle. The expected counts come from one function in each bench, which release 1.3 changes to saturation.
     - ``make unit-tests`` in CI and in the release run R38 (passes); ``make unit-fail-demo``: copies that saturate each counter, or leave site 3's overrun drops out, fail; partition bench run ``errors`` (passes)
   * - R8-2
     - ``LOOP_LATE_COUNT`` cannot count in a working design: the loop is a fixed 24-cycle pipeline and an RTL assertion fails any update over 27 cycles, so no bench run reaches the counter's bit 5 (release 1.1 survivor dpc_top 92).
     - minor
     - A unit testbench of ``ring_node`` drives its loop events directly, with updates of 27 and 28 cycles at the boundary and the node's own latency assertion off for the late updates alone, and runs ``LOOP_LATE_COUNT`` and ``ERROR_COUNT`` past 256, read over the ring. dpc_top 92 stays listed as a survivor of the sign-off's draw, with this test as its cover.
     - ``make unit-tests`` (passes); ``make unit-fail-demo``: a copy with bit 5 of ``loop_late_count`` held at 0 fails at the 32nd late update; the README's open list
   * - R8-3
     - The counter fix cannot be mapped onto the spares from a fresh synthesis, and the kit has no 2:1 multiplexer for the planned cluster.
     - serious
     - The fix is written gate by gate at pins of release 1.1's netlists: at ``site_ctrl`` an overflow term (bits 7:2 all ones and a carry into bit 2, gated by the reset) ORed into the 24 D pins, 15 cells a counter; in each ring node the event gated by the NAND of the count, 7 and 8 cells. The cluster mix follows from it, with LVT OR gates beside ``site_ctrl`` because ``MISMATCH_COUNT``'s D paths have too little slack for an RVT OR stage. The spare cell report holds each level's spares against the fix.
     - the gate list with its slack table and spare count in the run records (R34's netlists); spare cell report of R38 (passes, the fix takes at most 34% of each type within 40 um of ``site_ctrl`` and 17% at the ring node); release run R40: the partition's patched netlist proved equal to the resynthesized RTL (equivalence passes); at the top the fix missed by 2.4 ps on the spares, and the top was rebuilt from the patched RTL
   * - R8-4
     - An incremental route moves more than the patch, and the existing ECO round also repairs, legalizes and refills.
     - serious
     - Binds release 1.3: the fix changes connections only, its nets are routed alone with every other net held, and the stage fails if any other net differs from 1.2. Release 1.2 gives it spares whose gates sit on fixed ties and a database to compare against.
     - release run R40: the partition's frozen check (passes, no cell added, moved or resized, 37 nets rerouted) and the stage's net comparison (passes, 42,044 other nets identical, 553 clock nets among them); the comparison's fail demonstration (a moved signal wire, a moved clock wire and a moved cell are caught)
   * - R8-5
     - A spare flop beside the ring logic on a gated clock would never see its enable while the region's gate is closed, and scan shift, with every gate open, would not show it.
     - minor
     - Spare flops beside the ring node and ``ring_master`` hang on the always-enabled branch, and the gate coverage check exempts them by name. The spare cell report allows a spare flop's scan path as its only load and checks each spare flop's branch.
     - gate coverage check of R38 (passes), and its fail demonstration: a spare flop beside the ring node moved to the gated branch fails; spare cell report and its fail demonstration: a spare flop output with a functional load fails
   * - R9-1
     - A selected mutant slows a bench run 1.6 to 3.3 times, so the top's 7.75 s workload run reached the mutants check's 10 s limit for 48 of R38's 51 mutants, which were then called caught without a failing run.
     - serious
     - Every run of both benches was timed with a sample of twelve drawn mutants of each level selected. The top's workload run combines a short slot that keeps both DMRS symbols, their loop updates and steady combining, and stops at its 40th error; the power check runs release 1.2's full slot through the ``[power]`` workload key with ``+full_slot``. The release's mutants checks run with no flow beside them.
     - bench CPU table with mutants in the run records; top mutants check of release run R40: every catch a failing run
   * - R9-2
     - KLayout writes the time into the GDS, no digest of R38's databases was kept, and a rebuild checked against its own figures proves nothing of placement or wiring, so the 1.2 base cannot be shown to be R38's.
     - serious
     - R38's databases were still on the machine. Their digests (DEF text, GDS with time stamps cleared and layer by layer, netlists, views) are committed, the base stage rebuilds e1a8c92 and fails on any difference, and every release run now writes its own digests.
     - base stage of release run R40 (13 files equal); ``make base-digest-demo`` (a moved shape, a changed DEF coordinate and a dated view fail)
   * - R9-3
     - Flat timing read a top path beside ``site_ctrl`` 22.4 ps worse than the top's sign-off, more than the patch's margin, and the patched D pins had been read on R34 with an offset credited.
     - serious
     - The router's timer adds a delay for gate inputs that switch together, which the kit's Liberty and the sign-off do not have. Flat timing turns it off and now reads the compared path within 0.1 ps of the sign-off. Every endpoint the patch reaches is read on the base in both sessions with the planned spares and wires and no offset. The partition closes with 51 ps or more. ``LATE_COUNT`` bits 6 and 7 read -2.4 and -1.3 ps, so the top is rebuilt in full from the patched RTL.
     - flat timing on R38 and in R40; the patch's slack table of R40 (partition metal-only, top rebuilt)
   * - R9-4
     - The spare room figure counted any OR2 within 40 um of ``site_ctrl``, though the patched D pins close only with nearby gates of a given flavour.
     - minor
     - The room table gives each patched counter pin its spare type, flavour and the longest wire at which it closes, taken from the slack table. The spare cell report counts the free spares of that kind within that length of the counter flop and fails where a gate finds none of its own.
     - spare cell report on the partition's base in R40 (passes) and its fail demonstration (room shortage caught); the top's shortage (no OR2 within 5 um of ``LATE_COUNT`` bits 6 and 7) is the reason for its rebuild
   * - R9-5
     - The spare cell report fails on any loaded spare output, so it would fail on the patched layout.
     - minor
     - Given the applied gate list, the report checks by instance and pin that exactly the listed spare pins carry the listed nets, fails on any other loaded spare or floating input and gives the room left. Its fail demonstration adds an unlisted loaded spare, a net with an unnamed load and a missing listed connection.
     - spare cell report on the patched partition in R40 (passes, 15 spares as listed) and its fail demonstration
   * - R10-1
     - ``LATE_LIMIT`` in ``site_ctrl`` is counted in cycles. Its 6,400 cycles were 5.5 us of skew (6,188 cycles), the loop hold (27) and the ingress latency (under 100) at 888.9 ps, but last only 5.33 us at 833.3 ps, where 5.5 us is 6,600 cycles. The top bench's skew run delays site 3 by exactly 5.5 us and expects every site combined, so it would fail.
     - serious
     - Every constant in cycles that stands for a time is derived again at 833.3 ps, and the specification shows each derivation (section "Times counted in cycles"). ``LATE_LIMIT`` needs at least 6,727 and becomes 6,800, which the 13-bit timer holds. The ``site_ctrl`` unit testbench takes the same limit.
     - top bench runs ``skew`` and ``late`` and ``make unit-tests`` in release run R46 (pass, no pending row), and ``late_timeout_tb``, which times every drop at 6,800 cycles
   * - R10-2
     - Starting utilization cannot hold on release 1.3's outline. The top fills 52.89% of its core (run R34) with about 680 um2 left inside the floorplan check's tolerance of 0.5 points, and the partition 58.0% with about 45 um2 left, while a faster clock usually costs area and every um2 that the partition grows is four at the top.
     - serious
     - Each level's outline follows the requirements' rule on the 2.0 netlist within the locked die-area goals. The outline stays release 1.3's only where the netlist fills it within the tolerance. Otherwise the outline is derived again, with the pins on the same edges in the same order, and the integration notes list it. Area spent for speed is counted per class against the baseline.
     - floorplan checks of both levels and the sign-off's die-area goals in R46 (57.87% and 52.99% on release 1.3's outlines, a drop-in), and the area by unit against R40 in the closure record of runs R42 to R45
   * - R10-3
     - ECO readiness was judged by a spare's distance at the old period. The 5 um rule came from ``LATE_COUNT``'s +70.4 ps at 888.9 ps (run R40). At 833.3 ps that pin keeps about +15 ps and ``MISMATCH_COUNT``'s +41.5 ps becomes about -14 ps, so no spare at any distance closes them.
     - serious
     - Readiness is measured on the release layout by the patch slack tool, with a one-gate insertion of the nearest free spare of each flavour on every register D pin of the control units (``site_ctrl``, ``ring_node``, ``sbuf_ctrl``, ``align_ctrl``, ``out_if``). The record lists the pins that cannot take one, and the spare mix follows that table.
     - ``make eco-readiness`` in R46's own checks: 64 of 3,779 top D pins cannot take one, the partition's none (record of run R46)
   * - R10-4
     - Thirteen bounds in the partition's, the top's, the flat and the hand-off SDC were literal 888.888 (the crossings and ``core_rst_n``), and the partition's port budgets split 888.9 ps. The sign-off's period check does not see them, so they would sign off 55.6 ps looser than one period.
     - serious
     - Every such bound reads one period variable, the hand-off SDC is written again at the new period, the partition's port budgets are split again for 833.3 ps, and the integration notes list each bound and budget that changes (section "Release 2.0").
     - the constraints as committed, and the sign-off's sdc and timing checks at 833.3 ps in R46 (pass)
   * - R10-5
     - With the lock at 0.833333 ns, a later sign-off of a release 1.3 fix would fail either the lock or the period of its own SDC, while the 1.125 GHz grade was to stay available.
     - serious
     - Release 2.0 serves both clock plans. Every ``core_clk`` path is single-cycle or bounded by one period, and flat timing is also reported at 888.9 ps. Releases 1.0 to 1.3 stay buildable at their commits, and a later fix on that line first locks its own grade's limits under a name of its own.
     - flat timing at 888.9 ps in R46 (+76.0 ps setup, +10.0 ps hold)
   * - R11-1
     - The 20% target needs 4.9 mW from the top's own cells. The registers that have enables give about 5.0 mW at a duty near 1/12 and release 1.1's groups about 2.6 mW, while the largest low-duty groups, the transport stages and the combiner's pipeline, load every cycle and had no enable at all.
     - serious
     - Such registers load only with their valid, and are gated by it. The enable table gives every group's duty on the full-slot workload and its expected saving against 4.9 mW before layout, and the tree's share that feeds the partition taps is not counted as recoverable.
     - the enable table (``make enable-table``: 89 gates over 4,347 bits, 5.61 mW expected), and the power check and measured saving per group in R48
   * - R11-2
     - About 2,000 bits in ``sbuf_ctrl``, ``cest_ctrl`` and ``out_if`` take their enables from partition pins or a port in the same cycle, the top's least-slack paths. A fine gate captures its enable earlier than its flops are clocked, and the partition, being unchanged, cannot register them a cycle earlier.
     - serious
     - The table marks pin-enabled groups. Those that synthesis finds late (``sbuf_ctrl``'s and ``cest_ctrl``'s, about 2,760 bits) keep their multiplexers outside the saving; ``out_if``'s output register, enabled from ``dmd_tready``, takes a gate, and its enable is timed in the class of the top's fine-gate enables.
     - the enable table's groups that keep their multiplexers, and the timing table by class in R48 (the fine-gate enables' class at every corner, worst setup ``dmd_tready`` into ``out_if``'s gate)
   * - R11-3
     - A smaller outline cannot hold the top's stack of SRAMs, trunk, partitions and port strip, and removing the enable multiplexers frees about 500 um2 against the floorplan check's floor 550 um2 away.
     - serious
     - The outline and pins stay release 2.0's. The gates are chosen for power, and the floorplan check reports utilization with gates and hold buffers, a drop below the floor being listed with that reason and never padded.
     - the top's floorplan check in R48 (judged on the synthesized netlist with its gates, hold buffers reported beside it)
   * - R11-4
     - With every spare flop below the top gate, a later fix to the gate enables or the ring crossing would use a flop that stops when no site is enabled, the state from which the gates must reopen, and scan shift with every gate open would not show it.
     - serious
     - Release 1.2's rule stands: the spare flops beside ``ring_master`` and the enable registers stay on the always-enabled branch, exempted by name in the gate coverage check, and the others stay below the top gate and behind no fine gate.
     - the gate coverage check in R48 (spare-flop rule and its fail cases) and the spare cell report
