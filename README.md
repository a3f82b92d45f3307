# Hardwood-DPC

Hardwood-DPC is the Doppler-compensating uplink receiver block of a high-speed-rail NR baseband SoC. It takes resource elements from four remote radio heads along the track, removes each site's Doppler and timing ramp, and combines the 16 antenna branches by maximum ratio, one combined RE and its gain every 12 cycles of `core_clk`. Releases 2.0 to 2.5 are the 1.2 GHz grade (833.3 ps), which also serves the 1.125 GHz clock plan of releases 1.0 to 1.3. It is built in ASAP7 as the site partition `dpc_site`, hardened once and placed four times, and the top `dpc_top` with 12 SRAMs.

![Routed top of release 2.5 (run R58): four partitions along the north edge, each site's SRAMs under it, the combining logic at the centre of the south edge, spare clusters boxed in white](doc/images/dpc_top_routed.png)

**Release 2.5 (1.2 GHz, joining after a long hold-off mended): SIGNOFF PASS at both levels at 833.3 ps, and every one of the project's own checks, the hand-off and the release's digests passed, in one run, R58, from an empty build folder.** Release 2.4 compared slots by their tags modulo 20, so a site that ran on while the block held off the active sites (a long demodulator stall) could be read as 1 to 9 slots later when it was 21 to 29 ahead, and joined 20 slots early: a site enabled 12 slots into a stall of 94,364 cycles had its words of slot s + 22 summed with the active site's of slot s + 2. Release 2.5 counts how long the block has held off an active site; beyond 4,096 cycles a joining site's lead is only trusted while it is tracked, a site whose lead is lost is never combined with an active site, and it measures the slot length on its own stream to show when the hold-off is too short to matter (specification, "Site enable and joining"). `held_join_tb` case F is that input, and it fails on release 2.4. R58, a clean checkout of commit b53060f beside the project with an empty build folder (`make -k signoff THREADS=4 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`, 23:06 to 01:21, 2 h 15 min), rebuilt the partition equal to R55's digests and signed off both levels (27 and 29 checks passed); make ended with exit status 0. Release 2.5 is commit b53060f; later commits add `held_join_tb`'s case I with its faulty copy, the ECO base's default and documents. The top's own cells take 19.97 mW on the workload, over release 2.1's target of 19.4 mW (see Open). Release 2.4 is commit 75a50a6 (run R55), release 2.3 commit c1af1b0 (runs R51 and R53), release 2.2 commit bb1bb0d (R50), release 2.1 commit 1b6cdb5 (R48), release 2.0 commit 1046b39 (R46), release 1.3 commit 6f94675 (R40), release 1.2 commit e1a8c92 (R38), release 1.1 commit 655bfef (R34) and release 1.0 commit 5b02ae0; all stay buildable there.

## Targets and results

All figures come from run R58 (commit b53060f) unless the row names another. runs/R57_R58_release.rst records R57 and R58, and runs/excerpts/ holds the sign-off summaries, the timing tables by class, the readiness table, flat timing at both periods, the trunk summary, the power by class, the top's spare cell report, the bench CPU tables and the release's digests (flow/eco/R58_digests.txt).

| Target | Limit | dpc_site | dpc_top | Source |
|---|---|---|---|---|
| core_clk period | 833.3 ps (1.2 GHz) | signed off | signed off | R58 |
| Setup, SS with 5% OCV, func | slack >= 0 | +19.7 ps | +25.5 ps (top), +19.72 ps flat | R58 sign-off and flat timing |
| Hold, FF, func and shift | slack >= 0 | +10.1 ps | +15.0 ps (top), +10.05 ps flat | R58 sign-off and flat timing |
| Flat timing on the 1.125 GHz plan | report | | +75.28 ps setup, +10.05 ps hold at 888.9 ps | R58 |
| Port skew of core_clk at SS | <= 41.7 ps (5% of the period) | 8.7 ps | 30.4 ps (R55 37.7) | R58 clocks check |
| core_clk insertion delay | <= 600 ps | | 522.2 ps at SS, 323.3 ps at FF (R55 539.9 and 328.8) | R58 trunk report |
| core_clk skew | <= 80 ps in a partition, <= 100 ps block-wide | 19.6 ps | 82.1 ps block-wide at SS (R55 87.9), the top region 82.1 ps (R55 85.5) | R58 trunk report |
| Loop: last DMRS RE to new phase | <= 27 cycles | 25 | | bench, R58 |
| Combining: last site's RE to output, for REs that no wait held back | <= 16 cycles | | 14 | bench, R58 |
| RE interval / output interval | <= 3 / <= 12 cycles | 3 | 12 | bench, R58 |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | 0.246% | 0.553%, 0.799% together (IR share check passed) | R58 |
| Top's own cells on the workload at 1.2 GHz (release 2.1's target) | at most 19.4 mW (20% below R46) | | 19.97 mW, missed by 0.57 mW (R55 19.91, R53 19.66, R48 17.44) | R58 power check, power by class |
| Power on the workload at 1.2 GHz | partition at most 12.9 mW; top's own cells and partitions at most 70 mW | 10.32 mW | 61.2 mW: own cells 19.97, partitions 41.28 | R58 power checks |
| Power with the SRAMs | estimate | | 101.72 mW, of which SRAMs 40.47 mW | R58 power check |
| Starting utilization | 58% and 53% within 0.5 points | 58.50% | 53.49% with the 91 fine gates | R58 floorplan checks |
| Die area goal | <= 10,256 and 124,742 um2 | 9,173 (release 1.3's outline) | 116,358 (release 1.3's outline) | R58 |
| SLVT share | <= 35% of cells | 19.5% | 13.6% own cells, 17.5% block (R55 10.6% and 16.5%) | R58 SLVT check |
| Synthesized cells | plan 27,000 and 17,000 | 32,634 (as R50) | 41,876 (R55 41,985) | R58 size check |
| Standard-cell area of the top | report | | 10,215 um2 routed (R55 10,155.9) | R58 |
| Spare gates | about 1.5% of the synthesized cells | 480 (1.47%) | 651 (1.55%) in 75 clusters, all free | R58 spare cell reports |
| ECO readiness: pins that cannot take a one-gate insertion | listed | 0 of 363 | 45 of 4,532 control D pins, 0 of 91 fine-gate enables (R55: 85 and 1) | R58 |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control logic | 30 of 30 and 18 of 20 | 27 of 30 and 17 of 20 | R58 mutants checks |
| Bench CPU time with a mutant selected, worst passing run | under 10 s | 5.82 s (R55 6.13) | 6.53 s (R55 7.47) | R58's tables, timed four side by side after the run |
| Sign-off verdict | SIGNOFF PASS | PASS (27 passed) | PASS (29 passed) | R58 |

The power targets are release 1.1's, now at 1.2 GHz, and the top's own-cell target is release 2.1's. The SRAM view has a typical corner only, so the SRAM term and the total are estimates.

## What is closed and what is open

Closed in release 2.5:

- Joining after a long hold-off: a joining site is never combined with an active site's word of another slot, for any lag that the block's hold-off of the active sites (a demodulator stall, the buffers filling behind a late site or a held word) can give it. `align_ctrl` counts the hold-off in periods of 1,024 cycles; up to 4,096 cycles no site can lie 10 slots from the last RE started, beyond that a site's lead is tracked from a point at which it was small and is lost on a restart, on passing a slot that it could not join, after 32,769 to 34,816 cycles without a word, or on a jump of slots; a site whose lead is lost discards its words and may join only alone while no site is active and no joining site's lead is known; and a measurement of the slot length on that site's own stream shows when the counted hold-off cannot matter (specification, "Site enable and joining", which also states the cost below). The same bound covers the mismatch order and the estimate check, which compare slots of active sites and of a site with its own estimates (argued there, not tested). `held_join_tb` drives the ports: case F is the fault's input (site 1 enabled 12 slots into a 94,364-cycle stall) and fails on release 2.4 (`make unit-fail-release-24`: LAG, SITES); case G (a 12,000-cycle stall, the measurement proves and the site joins) and case H (a stall that leaves the site 31 slots ahead, the measurement ends while it is still over 20 ahead and keeps it out) guard the measurement, and case I (an outage of the joining site across 20 slots of a stall, added after R58's commit) the time without a word. Five faulty copies fail the bench: the hold-off never counted, a restart keeping its lead, every measurement proving, none proving, and the time without a word ignored. The bench is part of CI.
- One run with every check passing: R58 passed the sign-off of both levels, every own check, the hand-off (14 checks) and the release's digests, with the top's delay buffers named `port_delay_*` since commit 30b6a48.

Closed in release 2.4 (commit 75a50a6, run R55): joining without going back (a joining word of a slot not later than the last RE started is discarded, and the last RE started is forgotten only after 6,800 cycles with no word in any buffer; `held_join_tb` cases A to E, `make unit-fail-release-23`), and the top's ECO stage gives an early port register clock delay buffers.
Closed in release 2.3 (commit c1af1b0, runs R51 and R53): estimates of a wider slot (a read of a group that slot n - 1 did not write is stale, `group_stale_tb`) and the join after an outage (`outage_join_tb`), each with a test that fails on release 2.2 (`make unit-fail-release-22`); the top's ECO stage reorders a late chain head.
Closed in release 2.2 (commit bb1bb0d, run R50): seven function mends at the ports and the exact `COMBINE_LATENCY` of held REs, each with a test that fails on release 2.1's RTL (`make unit-fail-release`), the ingress error count's crossing entry with its true reason, and ten rules that a reader had to guess, now stated in the specification and the interface note. Closed in release 2.1 (commit 1b6cdb5, run R48): fine clock gates on the top's own registers from an enable table committed before the layout, the transport stages and combiner pipeline loading data only with their valid, a clock stage that builds the trees behind the fine gates first and places each gate at the centre of its registers, and the project's checks extended to the top's fine gates. Closed in release 2.0 (commit 1046b39, run R46): the 1.2 GHz grade. Every bound of one core_clk period reads `core_period`, the late-site limit is 6,800 cycles, the partition's port budgets were split again from measured shares, synthesis and three flow fixes closed every class that the baseline R41 found 55.6 ps short with no RTL change, both outlines stayed release 1.3's, the ECO readiness check reads every control D pin, release 1.3's survivors 15 and 16 got unit testbenches, and flat timing is also reported at 888.9 ps. Closed in release 1.3 (commit 6f94675, run R40): the counters saturate at 255, the partition patched metal-only. Closed in release 1.2 (commit e1a8c92, run R38): spare cells at both levels, the spare cell report, unit testbenches of the event counters. Closed in release 1.1 (commit 655bfef, run R34): fine clock gates and SRAM gates, the gating plan and clock budget.

Open:

- Top's own power: 19.97 mW on the workload in R58 against release 2.1's target of 19.4 mW (R55 19.91, R53 19.66, R50 19.70, R48 17.44). The symbol buffers' 704 age flops take about 1.1 mW and their clock about 0.9 mW more, because their enables come from the partitions' `sb_` pins, which synthesis finds late, so they keep multiplexers on the top gate's ungated branch. Ages that load only when a word completes, with that event registered, would let synthesis gate them; that needs another layout and sign-off. The lead tracking of release 2.5 adds about 70 flops, a 1,024-cycle period counter among them.
- Joining after a hold-off is conservative: a site whose lead is lost after a hold-off of more than about 5 of its slots (counted cycles plus 8,192 to 9,216 against 5 slots) stays out until every stream pauses for 6,800 cycles, even once the backlog has been delivered, so with continuous traffic a site enabled or reset after a long stall does not join; in a development run of `held_join_tb` a 17,000-cycle stall left a site about 4 slots ahead out, which a 12,000-cycle stall (case G) does not. `SITE_ACTIVE` shows it. The guard that keeps a site whose lead is lost from joining an active site has no failing faulty copy: a copy without it passed the bench in the first measured version, because no case puts such a site's slot start beside an equal reference at a start. The argument that the mismatch order and the estimate check stay within 10 slots is not tested.
- Port skew margin: `core_clk`'s port skew is 30.4 ps at sign-off against 41.7 ps, at `u_align_ctrl.centre_estimate[129]`. Stitching still picks chain heads and ends by place alone, and the ECO stage's 30 ps triggers read the flow's extraction, which ran up to 14 ps below the sign-off's in R55.
- Survivors of R58's draw: dpc_top 6 (bit 2 of a correlator tap count stuck at 0, proved harmless by `make proofs`, whose mutant 6 is the same change), 10 (`sent_quiet` stuck at 0 where it forgets the last RE started; the same change as a faulty copy fails `outage_join_tb`), 15 (bit 3 of site 2's late timer inverted; the same change as the faulty copy `site_ctrl_timer2_bit3` fails `late_timeout_tb`), 92 (bit 5 of the loop-late count stuck at 0; `ring_node_loop_late_bit5` fails `ring_node_tb`), 93 (the lead's idle count never running; caught by `held_join_tb` case I, added after R58's commit) and 105 (the `enable_sync` change of `fh_ingress_write`, 104 in R55's draw: it fails its unit testbench, but at the block's outputs it is harmless only under an assumption that is argued and not proved, a site disable of about 17 core cycles or more, and the same reasoning shows a weakness of the design: a shorter disable could reset the read pointer without a write-side restart). dpc_site 90 (`fh_tready` held high after a `tlast` while the FIFO is full) survives the partition bench, whose slot start after a failing last beat does not find the FIFO full with its clock phases, and `tag_error_tb` fails on it; dpc_site 107 has its spacing proved, but its last step from equal CORDIC angles to equal loop outputs is a structural check of the RTL text by script. The proofs in `make proofs` carry R55's numbers.
- Backlog at the output rate: a backlog that a late wait or a demodulator stall leaves in the symbol buffers drains only as fast as the sites arrive slower than one word every 12 cycles, so at small allocations the sites' lead ends in an estimate overrun and a rejoin (specification, "Late site"). `held_join_tb`'s joiners overrun this way after they join, and the bench checks their sites and order, not whole slots.
- The groups of `sbuf_ctrl` and `cest_ctrl` whose enables come from the partitions' `sb_` and `ce_` pins (2,758 bits, and the 704 age flops) keep their multiplexers. `out_if`'s output register gate, `site_ctrl`'s slot register gate and the age gates pass an edge in nearly every cycle of the workload and save nothing there.
- A tag error on the last subcarrier of a last group shorter than 4 PRBs still loses that group's estimates, because only `tlast` shows where the group ends (interface note, "Estimate stream").
- The insertion delay stands at 522.2 ps at SS (R46 476.3), since the top's leaf trees wait for the trees behind its fine gates, and the top region spreads 82.1 ps at SS (R48 59.7), with the 704 ungated age flops among its plain leaves.
- Test weaknesses: the top bench's output check compares `dmd_tdata` with a two-valued inequality, so an unknown output value passes it (`group_stale_tb` checks for unknowns itself). `outage_join_tb`'s stall case passes on release 2.2 and 2.3 alike, `held_join_tb`'s case E on release 2.3 and 2.4, and its case G on release 2.4. The lagging joiner of `outage_join_tb` comes within 346 cycles of the late-site limit at 5.4 us of lag, not at the documents' 5.5 us. `held_join_tb`'s cases A to D make their joiners' lag by a later start of their radio heads, not by the block's hold-off; the exact inputs of the release 2.3 cases with tag errors and stalls were not rebuilt. The faulty copy that counted a joining word of the reference's own slot as ahead passes every bench, since the release 2.4 rule discards such a word first; by reasoning, not proof, it differs only in the cycle of a discard, and it is not in the demonstration.
- The bench CPU tables of R58 were timed four runs side by side with both tables at once, after the run, not one run at a time on an idle core as R50's. The worst passing run with a mutant took 6.53 s at the top and 5.82 s in the partition; R58's draw numbers its mutants anew, so its sample is not R55's (the sample in tests/bench/bench.mk keeps its numbers, and 6, 10 and 105 of it now survive the top bench).
- Flat hold inside the partitions was not compared term by term with the partition's sign-off.
- The partition's budgets in three output groups leave the top's worst port above its budget, which closes in the top's own timing (integration notes, "Release 2.0").
- Sizes exceed the plan, inside the locked size bars; the partition's starting utilization (58.50%) and the top's (53.49%) stand at the edge of their 0.5-point bands, so the top has about 7 um2 of cells to spare on its released outline. fakeram_256x128 is typical-only and has no layout, so SRAM timing and power are estimates. ASAP7 has no LVS deck; sign-off traced metal to pins.

## Tools

The project needs the machine's sign-off command `signoff`, which is its sign-off: only SIGNOFF PASS counts as signed off. Synthesis, placement and routing, simulation and equivalence run on the tools that tools/README.rst names, with their versions and the step each one runs. OpenROAD extracts parasitics and draws the pictures, KLayout merges the GDS, Verilator builds the benches for the sign-off, and Python 3 with NumPy runs the project's own checks. The ASAP7 platform is read where it is installed and never copied.

## Building

- `make ci` (run by `.ci/run`, the test command): the functional sign-off subsets of both levels (lock, design, bench, coverage and mutants), the unit testbenches with their fail demonstrations (faulty copies, release 1.2's counters, release 2.1's RTL against every test of a release 2.2 mend, release 2.2's RTL against every test of a release 2.3 mend, and the RTL of releases 2.3 and 2.4 against `held_join_tb`), the readout check's fail demonstration, the mutant proofs, the partition's flow through global placement with its checks, its spare cell report and the equivalence proof of that netlist, the early sign-off of both levels, the floorplan check, and the project's own four-state and table checks.
- `make -k signoff THREADS=4`: both levels built in full, the partition first, and signed off, then the project's own checks: scan shift, reset after shift, gate coverage, the four-state runs of the partition and of the routed top, SLVT share, floorplan, spare cell report, unit testbenches and their fail demonstrations, flat timing at 833.3 ps and at 888.9 ps (`make top-flat-timing-slow-grade`), the trunk plan report, the `scan_en` arrival, IR share, the ECO readiness check, the proofs and the timing table by class, with the fail demonstrations of the top's checks. Then the hand-off and the release's digests. A failing command among a level's own checks ends that level's recipe, and `make -k` goes on with the other targets. A release adds `SIGNOFF_FLAGS=--record`; `SIGNOFF_JOBS` (6 by default) sets the sign-off's parallel jobs.
- `make enable-table ENABLE_R46=...`: the enable table of the top's fine gates from the synthesized top on the power check's full-slot workload, against run R46's flop power (runs/excerpts/enable_table.txt); `make gating-saving` sets a release's power table beside it, group by group. Each has a fail demonstration. `make partition-unchanged`: the partition's databases against R46's digests, which holds for release 2.1 (commit 1b6cdb5) and is outside release 2.2's run, since that release changes the partition.
- `make timing-classes CLASS_ROOT=... CLASS_STAGE=...`: slack by class of path in the partition, the top and flat, on the sign-off's folders or on any stage of a build. `make port-shares`: the top's and the partition's share of every path through a partition pin, from which the partition's budgets are set. `make area-by-unit`: standard-cell area by unit and kind of cell between two layouts.
- `make eco-readiness READINESS_ROOT=...`: a one-gate insertion with the nearest free spare of each flavour on every register D pin of the control units, with `make eco-readiness-fail-demo`.
- `make base BASE_COMMIT=... BASE_RUN=...`, `make base-compare BASE_ROOT=...`: the base stage of a metal-only ECO rebuilds a release from its commit and compares it with the digests of its release run (by default release 2.5 and R58). `make eco-site eco-top` (with `LAYOUT=eco`) patch a level on that base; an ECO keeps its RTL and test changes as patches in `eco/`. The ECO stages are outside the release run and CI: release 1.3's partition patch in `eco/` runs at its commit 6f94675 on release 1.2's base, and a new patch starts from the base stage.
- `make handoff`: the views for chip integration in build/handoff/ (see below), read back by tests/handoff/check_views.py. `make handoff-fail-demo` shows that check failing on broken views.
- `make top-floorplan-fail-demo top-supply-vias-fail-demo top-trunk-fail-demo`: the top's floorplan check, the floorplan stage's SRAM via count and the trunk plan report on bad inputs, each of which must fail. `make top-scan-en-arrival` measures the `scan_en` tree flat at SS and FF.
- `python3 scripts/gating_power.py build/signoff/dpc_site --before OTHER_RUN`: power by class, the fine gates' enable duties and the SRAM clock terms from a sign-off folder.
- `make bench-cpu-top bench-cpu-site`, `make bench-cpu-mutants-top bench-cpu-mutants-site`: every bench run built as the sign-off builds it and timed alone, plain or with a sample of drawn mutants selected. `make proofs`: the proofs that survivors change no output (numbered as in R55's draw: dpc_top 6, 93 and, under its stated bound, 104; dpc_site 106 with its spacing proof).
- Each stage reruns only when the content of its inputs changes. The flow repeats exactly at a fixed thread count, and the release used four.

Make `build/` a link to a scratch folder before a long run. CI and a release start from an empty one.

## Hand-off views

`make handoff` writes build/handoff/ with a MANIFEST: the top's GDS (the kit's cells, the four partitions and the SRAM abstracts), its LEF abstract with pins by edge and obstructions through M7, Liberty at SS, TT and FF (each corner from a session of its own), the netlists of both levels, SPEF per corner for both levels with SPEF_SOURCES.txt, and the stand-alone integration SDC of each mode, which scripts/write_handoff_sdc.tcl generates into constraints/handoff/ with plain values and a reason for each exception. doc/integration.rst says what each view rests on and what changes for the chip in releases 2.0 to 2.5.

## Releases

- Release 2.5, commit b53060f (run R58, from an empty build folder): joining after a long hold-off mended with its test; both levels signed off at 833.3 ps, with every own check, the hand-off and the digests passing in the same run.
- Release 2.4, commit 75a50a6 (run R55, from an empty build folder): the joining rule mended with its test, and a step of the top's ECO stage that delays an early port register; both levels signed off at 833.3 ps in one run with the hand-off and digests passing, the top's spare cell report failing on three buffer names and the checks after it run from the same folder afterwards (runs/R54_R55_release.rst).
- Release 2.3, commit c1af1b0 (partition in run R51 at 9e87858, top in run R53 at c1af1b0 in R51's build folder): the two mends with their tests, and a step of the top's ECO stage that reorders a late chain head; both levels signed off at 833.3 ps; the top's own checks in part, and the hand-off and digests not run.
- Release 2.2, commit bb1bb0d (run R50 at 92c50fe, the hand-off at bb1bb0d): seven function mends at the ports, exact `COMBINE_LATENCY` of held REs and the error count's crossing reason, both levels rebuilt and signed off at 833.3 ps in run R50 with every own check passing; the top's own power misses release 2.1's target by 0.30 mW.
- Release 2.1, commit 1b6cdb5: fine clock gates on the top's own registers, both levels rebuilt and signed off at 833.3 ps in run R48 with every own check passing.
- Release 2.0, commit 1046b39: the 1.2 GHz grade, both levels rebuilt and signed off at 833.3 ps in run R46 with every own check passing.
- Release 1.3, commit 6f94675: the counter saturation ECO, signed off in run R40 with every own check passing; the partition patched metal-only on release 1.2's layout, the top rebuilt.
- Release 1.2, commit e1a8c92: ECO base with spare cells at both levels and the new testbench, signed off in run R38 with every own check passing.
- Release 1.1, commit 655bfef: power recovery by clock gating, signed off in run R34 with every own check passing. Its first release run, R29 (commit b104c2f), signed off with two own top checks failing.
- Release 1.0, commit 5b02ae0: both levels signed off in runs R14 and R16 (runs/R14_R16_release.rst).

## Documents

- doc/specification.rst: the specification, with rates, number formats, the times counted in cycles, every unit's arithmetic and cycle budget, memories, ring, resets, modes, floorplan, the clock plan and power.
- doc/interface.rst: ports, stream formats, ring frames and registers, and the outcome where requests meet.
- doc/integration.rst: what chip integration needs, from abutment and pins to clocks, clock gates, resets, scan, power and the views, and what releases 2.0 to 2.5 change.
- doc/design_review.rst: the review findings and the test or run that covers each.
- runs/: the run table and a record of each run that decided something.
