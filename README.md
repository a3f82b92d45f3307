# Hardwood-DPC

Hardwood-DPC is the Doppler-compensating uplink receiver block of a high-speed-rail NR baseband SoC. It takes resource elements from four remote radio heads along the track, removes each site's Doppler and timing ramp, and combines the 16 antenna branches by maximum ratio, one combined RE and its gain every 12 cycles of `core_clk`. Releases 2.0 to 2.4 are the 1.2 GHz grade (833.3 ps), which also serves the 1.125 GHz clock plan of releases 1.0 to 1.3. It is built in ASAP7 as the site partition `dpc_site`, hardened once and placed four times, and the top `dpc_top` with 12 SRAMs.

![Routed top of release 2.4 (run R55): four partitions along the north edge, each site's SRAMs under it, the combining logic at the centre of the south edge, spare clusters boxed in white](doc/images/dpc_top_routed.png)

**Release 2.4 (1.2 GHz, the joining rule mended): SIGNOFF PASS at both levels at 833.3 ps in one run, R55, from an empty build folder; one of the top's own checks failed in that run (the spare cell report, on three buffer names), and the checks that follow it in the recipe passed when run afterwards from the same folder.** Release 2.3 let a joining site take the combined stream back to a slot already sent: its slot start, held at the head of its buffer while the active sites were silent, outlasted the late-site limit, and by then the block had forgotten the last RE started. Release 2.4 discards such a word at once and forgets the last RE started only after the late-site limit with no word in any site's buffer; `held_join_tb` fails on release 2.3 and passes now. R55, a clean checkout of commit 75a50a6 beside the project with an empty build folder (`make -k signoff THREADS=4 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`), rebuilt the partition equal to R50's digests and signed it off with every own check passing, and signed off the top (SIGNOFF PASS, 29 checks). The top's ECO stage now gives an early port register clock delay buffers of its own; they were named after their registers, and the top's spare cell report took the three beside two spare flops for malformed spare cells and failed, which ended the top's own-check recipe there. The hand-off (its 14 checks) and the release's digests passed in the run. The ECO readiness check, the proofs, flat timing at 888.9 ps, the timing table by class and the IR share check ran afterwards from R55's folder at the same commit (see Open for what they gave). Commit 30b6a48 renames the buffers, which gives the same placements and a passing report in a trial (R56), but that flow has no release run. Release 2.4 is commit 75a50a6 (later commits hold the renamed buffers, the ECO base's default and documents). The top's own cells take 19.91 mW on the workload, over release 2.1's target of 19.4 mW (see Open). Release 2.3 is commit c1af1b0 (runs R51 and R53), release 2.2 commit bb1bb0d (R50), release 2.1 commit 1b6cdb5 (R48), release 2.0 commit 1046b39 (R46), release 1.3 commit 6f94675 (R40), release 1.2 commit e1a8c92 (R38), release 1.1 commit 655bfef (R34) and release 1.0 commit 5b02ae0; all stay buildable there.

## Targets and results

All figures come from run R55 (commit 75a50a6) unless the row names another. runs/R54_R55_release.rst records R54 to R56, and runs/excerpts/ holds the sign-off summaries, the timing tables by class, the readiness table, flat timing at both periods, the trunk summary, the power by class, the top's spare cell report, the bench CPU tables and the release's digests (flow/eco/R55_digests.txt).

| Target | Limit | dpc_site | dpc_top | Source |
|---|---|---|---|---|
| core_clk period | 833.3 ps (1.2 GHz) | signed off | signed off | R55 |
| Setup, SS with 5% OCV, func | slack >= 0 | +19.7 ps | +25.0 ps (top), +19.72 ps flat | R55 sign-off and flat timing |
| Hold, FF, func and shift | slack >= 0 | +10.1 ps | +15.0 ps (top), +10.05 ps flat | R55 sign-off and flat timing |
| Flat timing on the 1.125 GHz plan | report | | +75.28 ps setup, +10.05 ps hold at 888.9 ps | R55's folder, after the run |
| Port skew of core_clk at SS | <= 41.7 ps (5% of the period) | 8.7 ps | 37.7 ps (R53 30.3) | R55 clocks check |
| core_clk insertion delay | <= 600 ps | | 539.9 ps at SS, 328.8 ps at FF (R53 519.5 and 322.1) | R55 trunk report |
| core_clk skew | <= 80 ps in a partition, <= 100 ps block-wide | 19.6 ps | 87.9 ps block-wide at SS (R53 84.4), the top region 85.5 ps (R53 83.4) | R55 trunk report |
| Loop: last DMRS RE to new phase | <= 27 cycles | 25 | | bench, R55 |
| Combining: last site's RE to output, for REs that no wait held back | <= 16 cycles | | 14 | bench, R55 |
| RE interval / output interval | <= 3 / <= 12 cycles | 3 | 12 | bench, R55 |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | 0.246% | 0.553%, 0.799% together (IR share check passed) | R55, R55's folder after the run |
| Top's own cells on the workload at 1.2 GHz (release 2.1's target) | at most 19.4 mW (20% below R46) | | 19.91 mW, missed by 0.51 mW (R53 19.66, R50 19.70, R48 17.44) | R55 power check, power by class |
| Power on the workload at 1.2 GHz | partition at most 12.9 mW; top's own cells and partitions at most 70 mW | 10.32 mW | 61.2 mW: own cells 19.91, partitions 41.28 | R55 power checks |
| Power with the SRAMs | estimate | | 101.66 mW, of which SRAMs 40.47 mW | R55 power check |
| Starting utilization | 58% and 53% within 0.5 points | 58.50% | 53.46% with the 89 fine gates | R55 floorplan checks |
| Die area goal | <= 10,256 and 124,742 um2 | 9,173 (release 1.3's outline) | 116,358 (release 1.3's outline) | R55 |
| SLVT share | <= 35% of cells | 19.5% | 10.6% own cells, 16.5% block | R55 SLVT check |
| Synthesized cells | plan 27,000 and 17,000 | 32,634 (as R50) | 41,985 (R53 41,874) | R55 size check |
| Standard-cell area of the top | report | | 10,155.9 um2 routed (R53 10,053.0) | R55 |
| Spare gates | about 1.5% of the synthesized cells | 480 (1.47%) | 651 (1.55%) in 75 clusters, all free; the report failed on three buffer names | R55 spare cell reports |
| ECO readiness: pins that cannot take a one-gate insertion | listed | 0 of 363 | 85 of 4,470 control D pins, 1 of 89 fine-gate enables (R50: 29 and 0) | R55's folder, after the run |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control logic | 30 of 30 and 18 of 20 | 28 of 30 and 18 of 20 | R55 mutants checks |
| Bench CPU time with a mutant selected, worst passing run | under 10 s | 6.13 s (R50 5.12) | 7.47 s (R50 5.81) | R55's tables, timed four side by side on a busy machine after the run |
| Sign-off verdict | SIGNOFF PASS | PASS (27 passed) | PASS (29 passed) | R55 |

The power targets are release 1.1's, now at 1.2 GHz, and the top's own-cell target is release 2.1's. The SRAM view has a typical corner only, so the SRAM term and the total are estimates.

## What is closed and what is open

Closed in release 2.4:

- Joining without going back: a joining site discards every word of a slot that is not later than the slot of the last RE started, whether or not a site is active, and such a word no longer counts as a word waiting against a silent active site. `align_ctrl` forgets the last RE started only after 6,800 cycles in which no RE started and no centre register held a word, so a site whose words still arrive, however far behind the block's own hold-off has left it, keeps it known (specification, "Site enable and joining"). `held_join_tb` drives the ports: a joiner 4.67 us behind a site whose stream stops mid-slot, three sites silent for 9,500 cycles against a joiner 2.3 us behind, and joiners 9.1 us and 10.5 us behind a stream that ends; in A, C and D the RE after the last one sent is the next slot's first, with the joiner, and in B the rest of the slot follows from the three sites, where release 2.3 went back to a slot already sent in all four. A fifth case, a demodulator stall with a site disabled and enabled inside it, passes on release 2.3 too. `make unit-fail-release-23` shows the bench failing on release 2.3's RTL (ORDER, JOIN), and two faulty copies in `make unit-fail-demo` fail it (forgetting by time alone, holding a behind word while a site is active). Release 2.3's outage case still joins at the first complete slot. The bench is part of CI.
- The top's ECO stage gives a port register more than 30 ps before the mean clock delay buffers at its own pin (run R54: `u_align_ctrl.credits[0]` and four chain ends, 30.9 to 47.3 ps early).
- The checks that were not run on release 2.3's final top ran on release 2.4's: the hand-off and the release's digests in R55, and the proofs, flat timing at 888.9 ps, the timing table by class, the IR share check and the ECO readiness check from R55's folder after the run (above).

Closed in release 2.3 (commit c1af1b0, runs R51 and R53): estimates of a wider slot (a read of a group that slot n - 1 did not write is stale, `group_stale_tb`) and the join after an outage (`outage_join_tb`), each with a test that fails on release 2.2 (`make unit-fail-release-22`); the top's ECO stage reorders a late chain head.
Closed in release 2.2 (commit bb1bb0d, run R50): seven function mends at the ports and the exact `COMBINE_LATENCY` of held REs, each with a test that fails on release 2.1's RTL (`make unit-fail-release`), the ingress error count's crossing entry with its true reason, and ten rules that a reader had to guess, now stated in the specification and the interface note. Closed in release 2.1 (commit 1b6cdb5, run R48): fine clock gates on the top's own registers from an enable table committed before the layout, the transport stages and combiner pipeline loading data only with their valid, a clock stage that builds the trees behind the fine gates first and places each gate at the centre of its registers, and the project's checks extended to the top's fine gates. Closed in release 2.0 (commit 1046b39, run R46): the 1.2 GHz grade. Every bound of one core_clk period reads `core_period`, the late-site limit is 6,800 cycles, the partition's port budgets were split again from measured shares, synthesis and three flow fixes closed every class that the baseline R41 found 55.6 ps short with no RTL change, both outlines stayed release 1.3's, the ECO readiness check reads every control D pin, release 1.3's survivors 15 and 16 got unit testbenches, and flat timing is also reported at 888.9 ps. Closed in release 1.3 (commit 6f94675, run R40): the counters saturate at 255, the partition patched metal-only. Closed in release 1.2 (commit e1a8c92, run R38): spare cells at both levels, the spare cell report, unit testbenches of the event counters. Closed in release 1.1 (commit 655bfef, run R34): fine clock gates and SRAM gates, the gating plan and clock budget.

Open:

- One run with every check passing: in R55 the top's spare cell report failed on the names of three clock delay buffers (`spare_grid_9_3_flop_port_delay*`, `spare_grid_5_3_flop_port_delay*`), since it takes every name that starts with `spare_` for a spare cell, and `make -k` skipped the top's checks after it in the recipe. Those (ECO readiness, proofs, flat timing at 888.9 ps, timing table by class, IR share) were run afterwards from R55's folder at the same commit and passed. Commit 30b6a48 names the buffers `port_delay_*`; a trial (R56) gives R55's placements and a passing report, but that flow was not run from an empty folder and signed off.
- Top's own power: 19.91 mW on the workload in R55 against release 2.1's target of 19.4 mW (R53 19.66, R50 19.70, R48 17.44); the clock tree grew by 62 cells and 0.18 mW since R53. The symbol buffers' 704 age flops take about 1.1 mW and their clock about 0.9 mW more, because their enables come from the partitions' `sb_` pins, which synthesis finds late, so they keep multiplexers on the top gate's ungated branch. Ages that load only when a word completes, with that event registered, would let synthesis gate them; that needs another layout and sign-off.
- Port skew margin: `core_clk`'s port skew is 37.7 ps at sign-off against 41.7 ps, at the chain head on `scan_in[70]`, which the flow's own extraction put 23.4 ps after the mean; the ECO stage's 30 ps triggers therefore leave less room than they seem to. Stitching still picks chain heads and ends by place alone.
- Joining order rests on slots compared modulo 20: a joining site is ordered only while it lags the last RE started by fewer than 10 slots. A demodulator stall can hold a site's fronthaul off for any time, so a stall of 10 slots' length (about 34 us at 2 PRBs with the fastest fronthaul, 5 ms at the carrier's rate) while another site runs on would leave a lag that the block cannot order. No test drives such a stall.
- Survivors: dpc_site 90 (`fh_tready` held high after a `tlast` while the FIFO is full) survives the partition bench, whose slot start after a failing last beat does not find the FIFO full with its clock phases; `tag_error_tb` fails on it. dpc_top 104 (the `enable_sync` change of `fh_ingress_write`, 105 in R53's draw) fails its unit testbench, but at the block's outputs it is harmless only under an assumption that is argued and not proved (a site disable of about 17 core cycles or more), and the same reasoning shows a weakness of the design: a shorter disable could reset the read pointer without a write-side restart. dpc_site 107 has its spacing proved, but its last step from equal CORDIC angles to equal loop outputs is a structural check of the RTL text by script. dpc_top 6 and 93 are proved, 15 and 92 are caught only by unit testbenches.
- Backlog at the output rate: a backlog that a late wait or a demodulator stall leaves in the symbol buffers drains only as fast as the sites arrive slower than one word every 12 cycles, so at small allocations the sites' lead ends in an estimate overrun and a rejoin (specification, "Late site"). `held_join_tb`'s joiners overrun this way after they join, and the bench checks their sites and order, not whole slots.
- The groups of `sbuf_ctrl` and `cest_ctrl` whose enables come from the partitions' `sb_` and `ce_` pins (2,758 bits, and the 704 age flops) keep their multiplexers. `out_if`'s output register gate, `site_ctrl`'s slot register gate and the age gates pass an edge in nearly every cycle of the workload and save nothing there.
- A tag error on the last subcarrier of a last group shorter than 4 PRBs still loses that group's estimates, because only `tlast` shows where the group ends (interface note, "Estimate stream").
- The insertion delay stands at 539.9 ps at SS (R46 476.3), since the top's leaf trees wait for the trees behind its fine gates, and the top region spreads 85.5 ps at SS (R48 59.7), with the 704 ungated age flops among its plain leaves.
- Test weaknesses: the top bench's output check compares `dmd_tdata` with a two-valued inequality, so an unknown output value passes it (`group_stale_tb` checks for unknowns itself). `outage_join_tb`'s stall case passes on release 2.2 and 2.3 alike, and so does `held_join_tb`'s case E. The lagging joiner of `outage_join_tb` comes within 346 cycles of the late-site limit at 5.4 us of lag, not at the documents' 5.5 us. `held_join_tb` makes its joiners' lag by a later start of their radio heads, not by the block's hold-off, except in case E; the exact inputs of the cases with tag errors and stalls that first showed the fault were not rebuilt. The faulty copy that counted a joining word of the reference's own slot as ahead now passes every bench, since the new rule discards such a word first; by reasoning, not proof, it differs only in the cycle of a discard, and it was retired from the demonstration.
- The bench CPU tables of R55 were timed four runs side by side with both tables at once, not one run at a time on an idle core as R50's, so their figures run higher (worst passing run 7.47 s at the top, 6.13 s in the partition). At the top four runs with mutant 29 selected took 10.95 to 13.01 s, over the check's 10 s limit, where R50's took up to 10.04 s; the sign-off's own mutants check, which runs them under its own CPU limit, counted 28 of 30 caught in R55.
- Flat hold inside the partitions was not compared term by term with the partition's sign-off.
- The partition's budgets in three output groups leave the top's worst port above its budget, which closes in the top's own timing (integration notes, "Release 2.0").
- Sizes exceed the plan, inside the locked size bars, and the partition's starting utilization (58.50%) stands at the edge of its 0.5-point band. fakeram_256x128 is typical-only and has no layout, so SRAM timing and power are estimates. ASAP7 has no LVS deck; sign-off traced metal to pins.

## Tools

The project needs the machine's sign-off command `signoff`, which is its sign-off: only SIGNOFF PASS counts as signed off. Synthesis, placement and routing, simulation and equivalence run on the tools that tools/README.rst names, with their versions and the step each one runs. OpenROAD extracts parasitics and draws the pictures, KLayout merges the GDS, Verilator builds the benches for the sign-off, and Python 3 with NumPy runs the project's own checks. The ASAP7 platform is read where it is installed and never copied.

## Building

- `make ci` (run by `.ci/run`, the test command): the functional sign-off subsets of both levels (lock, design, bench, coverage and mutants), the unit testbenches with their fail demonstrations (faulty copies, release 1.2's counters, release 2.1's RTL against every test of a release 2.2 mend, release 2.2's RTL against every test of a release 2.3 mend, and release 2.3's RTL against `held_join_tb`), the readout check's fail demonstration, the mutant proofs, the partition's flow through global placement with its checks, its spare cell report and the equivalence proof of that netlist, the early sign-off of both levels, the floorplan check, and the project's own four-state and table checks.
- `make -k signoff THREADS=4`: both levels built in full, the partition first, and signed off, then the project's own checks: scan shift, reset after shift, gate coverage, the four-state runs of the partition and of the routed top, SLVT share, floorplan, spare cell report, unit testbenches and their fail demonstrations, flat timing at 833.3 ps and at 888.9 ps (`make top-flat-timing-slow-grade`), the trunk plan report, the `scan_en` arrival, IR share, the ECO readiness check, the proofs and the timing table by class, with the fail demonstrations of the top's checks. Then the hand-off and the release's digests. A failing command among a level's own checks ends that level's recipe, and `make -k` goes on with the other targets. A release adds `SIGNOFF_FLAGS=--record`; `SIGNOFF_JOBS` (6 by default) sets the sign-off's parallel jobs.
- `make enable-table ENABLE_R46=...`: the enable table of the top's fine gates from the synthesized top on the power check's full-slot workload, against run R46's flop power (runs/excerpts/enable_table.txt); `make gating-saving` sets a release's power table beside it, group by group. Each has a fail demonstration. `make partition-unchanged`: the partition's databases against R46's digests, which holds for release 2.1 (commit 1b6cdb5) and is outside release 2.2's run, since that release changes the partition.
- `make timing-classes CLASS_ROOT=... CLASS_STAGE=...`: slack by class of path in the partition, the top and flat, on the sign-off's folders or on any stage of a build. `make port-shares`: the top's and the partition's share of every path through a partition pin, from which the partition's budgets are set. `make area-by-unit`: standard-cell area by unit and kind of cell between two layouts.
- `make eco-readiness READINESS_ROOT=...`: a one-gate insertion with the nearest free spare of each flavour on every register D pin of the control units, with `make eco-readiness-fail-demo`.
- `make base BASE_COMMIT=... BASE_RUN=...`, `make base-compare BASE_ROOT=...`: the base stage of a metal-only ECO rebuilds a release from its commit and compares it with the digests of its release run (by default release 2.4 and R55). `make eco-site eco-top` (with `LAYOUT=eco`) patch a level on that base; an ECO keeps its RTL and test changes as patches in `eco/`. The ECO stages are outside the release run and CI: release 1.3's partition patch in `eco/` runs at its commit 6f94675 on release 1.2's base, and a new patch starts from the base stage.
- `make handoff`: the views for chip integration in build/handoff/ (see below), read back by tests/handoff/check_views.py. `make handoff-fail-demo` shows that check failing on broken views.
- `make top-floorplan-fail-demo top-supply-vias-fail-demo top-trunk-fail-demo`: the top's floorplan check, the floorplan stage's SRAM via count and the trunk plan report on bad inputs, each of which must fail. `make top-scan-en-arrival` measures the `scan_en` tree flat at SS and FF.
- `python3 scripts/gating_power.py build/signoff/dpc_site --before OTHER_RUN`: power by class, the fine gates' enable duties and the SRAM clock terms from a sign-off folder.
- `make bench-cpu-top bench-cpu-site`, `make bench-cpu-mutants-top bench-cpu-mutants-site`: every bench run built as the sign-off builds it and timed alone, plain or with a sample of drawn mutants selected. `make proofs`: the proofs that survivors change no output (dpc_top 6, 93 and, under its stated bound, 104; dpc_site 106 with its spacing proof).
- Each stage reruns only when the content of its inputs changes. The flow repeats exactly at a fixed thread count, and the release used four.

Make `build/` a link to a scratch folder before a long run. CI and a release start from an empty one.

## Hand-off views

`make handoff` writes build/handoff/ with a MANIFEST: the top's GDS (the kit's cells, the four partitions and the SRAM abstracts), its LEF abstract with pins by edge and obstructions through M7, Liberty at SS, TT and FF (each corner from a session of its own), the netlists of both levels, SPEF per corner for both levels with SPEF_SOURCES.txt, and the stand-alone integration SDC of each mode, which scripts/write_handoff_sdc.tcl generates into constraints/handoff/ with plain values and a reason for each exception. doc/integration.rst says what each view rests on and what changes for the chip in releases 2.0 to 2.4.

## Releases

- Release 2.4, commit 75a50a6 (run R55, from an empty build folder): the joining rule mended with its test, and a step of the top's ECO stage that delays an early port register; both levels signed off at 833.3 ps in one run with the hand-off and digests passing, the top's spare cell report failing on three buffer names and the checks after it run from the same folder afterwards (see the status above).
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
- doc/integration.rst: what chip integration needs, from abutment and pins to clocks, clock gates, resets, scan, power and the views, and what releases 2.0 to 2.4 change.
- doc/design_review.rst: the review findings and the test or run that covers each.
- runs/: the run table and a record of each run that decided something.
