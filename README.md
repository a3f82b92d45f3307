# Hardwood-DPC

Hardwood-DPC is the Doppler-compensating uplink receiver block of a high-speed-rail NR baseband SoC. It takes resource elements from four remote radio heads along the track, removes each site's Doppler and timing ramp, and combines the 16 antenna branches by maximum ratio, one combined RE and its gain every 12 cycles of `core_clk`. Releases 2.0 to 2.2 are the 1.2 GHz grade (833.3 ps), which also serves the 1.125 GHz clock plan of releases 1.0 to 1.3. It is built in ASAP7 as the site partition `dpc_site`, hardened once and placed four times, and the top `dpc_top` with 12 SRAMs.

![Routed top of release 2.2: four partitions along the north edge, each site's SRAMs under it, the combining logic at the centre of the south edge, spare clusters boxed in white](doc/images/dpc_top_routed.png)

**Release 2.2 (1.2 GHz, function mends at the ports): SIGNOFF PASS at both levels at 833.3 ps, with every one of the project's own checks passing (the hand-off after its constraints were committed again, below).** It mends seven function faults found at the ports of both levels, the saturated `COMBINE_LATENCY` of held REs and the reason of the ingress error count's crossing entry, each with a test that fails on release 2.1, with release 2.1's pins and outlines. Both levels were rebuilt in full and signed off in run R50, a clean checkout of commit 92c50fe beside the project with an empty build folder (`make -k signoff THREADS=4 SIGNOFF_FLAGS=--record`). Its one failure was the hand-off step, which found the committed hand-off constraints stale, because the spare change had moved the register that their port budgets count from; commit bb1bb0d holds the regenerated files, and `make handoff release-digests` on R50's build at bb1bb0d rebuilt no stage and read every view back. Release 2.2 is commit bb1bb0d. The symbol buffers' new age counters take the top's own cells to 19.70 mW on the workload, 0.30 mW over release 2.1's target of 19.4 mW (see Open). Release 2.1 is commit 1b6cdb5 (run R48), release 2.0 commit 1046b39 (R46), release 1.3 commit 6f94675 (R40), release 1.2 commit e1a8c92 (R38), release 1.1 commit 655bfef (R34) and release 1.0 commit 5b02ae0; all stay buildable there.

## Targets and results

Every figure comes from run R50 unless the row names another. runs/R49_R50_release.rst records it with the development runs and trial layouts of R49, and runs/excerpts/ holds the sign-off summaries, the timing tables by class, the readiness table, flat timing at both periods, the trunk summary, the power by class, the bench CPU tables and the release's digests.

| Target | Limit | dpc_site | dpc_top | Source |
|---|---|---|---|---|
| core_clk period | 833.3 ps (1.2 GHz) | signed off | signed off | R50 |
| Setup, SS with 5% OCV, func | slack >= 0 | +19.7 ps | +24.9 ps (top), +19.7 ps flat | R50 |
| Hold, FF, func and shift | slack >= 0 | +10.1 ps | +15.0 ps (top), +10.1 ps flat | R50 |
| Flat timing on the 1.125 GHz plan | report | | +75.3 ps setup, +10.1 ps hold at 888.9 ps | R50 flat timing |
| core_clk insertion delay | <= 600 ps | | 511.9 ps at SS, 319.7 ps at FF (R48 530.7 and 323.4) | R50 trunk report |
| core_clk skew | <= 80 ps in a partition, <= 100 ps block-wide | 19.6 ps | 78.5 ps block-wide at SS (R48 81.9), the top region 73.4 ps (R48 59.7) | R50 trunk report |
| Loop: last DMRS RE to new phase | <= 27 cycles | 25 | | bench, R50 |
| Combining: last site's RE to output, for REs that no wait held back | <= 16 cycles | | 14 | bench, R50 |
| RE interval / output interval | <= 3 / <= 12 cycles | 3 | 12 | bench, R50 |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | 0.246% | 0.553%, 0.799% together | R50, IR share check |
| Top's own cells on the workload at 1.2 GHz (release 2.1's target) | at most 19.4 mW (20% below R46) | | 19.70 mW, missed by 0.30 mW (R48 17.44): flip-flops 7.89, clock gates 0.15, clock buffers 6.44, other logic 5.23 | R50 power check |
| Power on the workload at 1.2 GHz | partition at most 12.9 mW; top's own cells and partitions at most 70 mW | 10.32 mW | 61.0 mW: own cells 19.70, partitions 41.3 (R48 59.1) | R50 power check |
| Power with the SRAMs | estimate | | 101.5 mW, of which SRAMs 40.5 mW | R50 power check |
| Starting utilization | 58% and 53% within 0.5 points | 58.50% | 53.43% with the 89 fine gates (53.97% with the reserved hold buffers) | R50 floorplan checks |
| Die area goal | <= 10,256 and 124,742 um2 | 9,173 (release 1.3's outline) | 116,358 (release 1.3's outline) | R50 |
| SLVT share | <= 35% of cells | 19.5% | 11.7% own cells, 16.9% block | R50 SLVT check |
| Synthesized cells | plan 27,000 and 17,000 | 32,634 (R48 32,085) | 41,621 (R48 36,640) | R50 |
| Standard-cell area of the top | report | | 5,909 um2 synthesized (+11.8% against R48), 10,034 um2 routed (+8.0%) | R50 |
| Spare gates | about 1.5% of the synthesized cells | 480 (1.47%) | 651 (1.56%) in 75 clusters | R50 spare cell report |
| ECO readiness: pins that cannot take a one-gate insertion | listed | 0 of 363 | 29 of 4,820 control D pins (R48 37 of 3,779), 0 of 89 fine-gate enables (R48 2) | R50 readiness check |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control logic | 30 of 30 and 18 of 20 | 28 of 30 (25 by failing runs, 3 hung past the check's CPU limit) and 18 of 20 | R50 mutants check |
| Bench CPU time with a mutant selected, worst passing run | under 10 s | 5.12 s (`workload`, mutant 3); 7.91 s worst of all, a failing run | 5.81 s (`fullbuffer`, mutant 16); 10.04 s worst of all, mutant 29's `overrun` run over the limit before it failed | tests/bench/cpu_times.py on R50's mutants, one run at a time |
| Sign-off verdict | SIGNOFF PASS | PASS (27 passed) | PASS (29 passed) | R50 |

The power targets are release 1.1's, now at 1.2 GHz, and the top's own-cell target is release 2.1's. The SRAM view has a typical corner only, so the SRAM term and the total are estimates.

## What is closed and what is open

Closed in release 2.2:

- Output rate: `align_ctrl` starts combined REs at least 12 cycles apart, so a backlog left by a late wait, a drop or a join never leaves `dmd_` faster than one RE every 12 cycles while the demodulator takes every one (`out_spacing_tb`, and an assertion of the top bench). REs that no wait held back keep a combining latency of 14.
- Slot starts: while the ingress waits for a slot start, a beat right after a `tlast` waits for a free FIFO entry, so a slot start is never taken and lost on a full FIFO (`tag_error_tb`, partition bench run `errors`). The interface note's `fh_tready` sentence says so.
- Late site against a joining site: a joining site's held word at which it may join counts as a word waiting, so a silent active site is dropped as late and the joiner goes on (`late_join_tb`).
- Stale estimates: a combining read of slot n needs its bank to hold the complete estimates of slot n - 1 written since the site's restart, so a site whose stream skipped a slot is dropped on stale estimates and rejoins (`stream_break_tb`).
- Estimate groups: a group's estimates go out after antenna 3 of its last pilot (subcarrier 48g + 46), so a tag error on its last subcarrier no longer loses a complete group (`tag_error_tb`).
- Lone join: with no site active, a joining site is taken only at a slot later than the last RE started, so the stream never goes back to an RE already sent (`join_order_tb`).
- `dmd_tlast`: a symbol record closed by the next symbol's first RE flags no last word, so `dmd_tlast` rises only on the symbol's last subcarrier (`stream_break_tb`).
- `COMBINE_LATENCY`: the symbol buffer keeps a saturating age for each of its 22 newest words, enough for any word younger than 255 cycles, so a held RE reads its interval (`sbuf_age_tb`).
- Each test above fails on release 2.1's RTL with the mismatches it names (`make unit-fail-release`, part of CI and of the release run).
- The ingress error count has a crossing entry of its own, whose reason is what makes it safe: its synchronizer has no reset, the count clears in one step one `fh_clk` cycle after `write_restart` rises, and `write_restart` crosses in the same synchronizer, so the core side follows the count without pulses while the restart lasts.
- The specification and the interface note state ten rules that a reader had to guess: the loop's bounds counted from the correlator's take and the `sb_` gap after symbol 11 (at most 33 cycles, 31 as built), read-only registers after a ring reset, transfers after `core_site_en` falls, a joining site that lags by more than two symbols, the mismatch rule, a joining site that times out, antennas 0 and 1 alone, the settings and enable latencies, tag-error reports around a restart, and REs held back by the demodulator.

Closed in release 2.1 (commit 1b6cdb5, run R48): fine clock gates on the top's own registers from an enable table committed before the layout, the transport stages and combiner pipeline loading data only with their valid, a clock stage that builds the trees behind the fine gates first and places each gate at the centre of its registers, and the project's checks extended to the top's fine gates. Closed in release 2.0 (commit 1046b39, run R46): the 1.2 GHz grade. Every bound of one core_clk period reads `core_period`, the late-site limit is 6,800 cycles, the partition's port budgets were split again from measured shares, synthesis and three flow fixes closed every class that the baseline R41 found 55.6 ps short with no RTL change, both outlines stayed release 1.3's, the ECO readiness check reads every control D pin, release 1.3's survivors 15 and 16 got unit testbenches, and flat timing is also reported at 888.9 ps. Closed in release 1.3 (commit 6f94675, run R40): the counters saturate at 255, the partition patched metal-only. Closed in release 1.2 (commit e1a8c92, run R38): spare cells at both levels, the spare cell report, unit testbenches of the event counters. Closed in release 1.1 (commit 655bfef, run R34): fine clock gates and SRAM gates, the gating plan and clock budget.

Open:

- Top's own power: 19.70 mW on the workload against release 2.1's target of 19.4 mW (R48 17.44). The symbol buffers' 704 age flops take 1.13 mW and their clock about 0.9 mW more, because their enables come from the partitions' `sb_` pins, which synthesis finds late, so they keep multiplexers on the top gate's ungated branch. Ages that load only when a word completes, with that event registered, would let synthesis gate them; that needs another layout and sign-off.
- Survivors: dpc_site 90 (`fh_tready` held high after a `tlast` while the FIFO is full) survives the partition bench, whose slot start after a failing last beat does not find the FIFO full with its clock phases; `tag_error_tb` fails on it. dpc_top 104 fails its unit testbench, but at the block's outputs it is harmless only under an assumption that is argued and not proved (a site disable of about 17 core cycles or more), and the same reasoning shows a weakness of the design: a shorter disable could reset the read pointer without a write-side restart. dpc_site 107 (106 in R48's draw) has its spacing proved, but its last step from equal CORDIC angles to equal loop outputs is a structural check of the RTL text by script. dpc_top 6 and 93 are proved, 15 and 92 are caught only by unit testbenches. Three top mutants (5, 24 and 27) hang the bench past the check's CPU limit instead of failing a run.
- Backlog at the output rate: a backlog that a late wait or a demodulator stall leaves in the symbol buffers drains only as fast as the sites arrive slower than one word every 12 cycles, so at small allocations the sites' lead ends in an estimate overrun and a rejoin (specification, "Late site"). The top bench's `late` and `overrun` runs pause every stream for 6 us after their drops for that reason.
- A joining site whose slot lies 10 to 19 slots behind the last RE started (modulo 20) waits for a later slot while another site stays enabled, up to about 11 slots.
- The groups of `sbuf_ctrl` and `cest_ctrl` whose enables come from the partitions' `sb_` and `ce_` pins (2,758 bits, and now the 704 age flops) keep their multiplexers. `out_if`'s output register gate, `site_ctrl`'s slot register gate and the age gates pass an edge in nearly every cycle of the workload and save nothing there.
- A tag error on the last subcarrier of a last group shorter than 4 PRBs still loses that group's estimates, because only `tlast` shows where the group ends (interface note, "Estimate stream").
- The insertion delay stands at 511.9 ps at SS (R46 476.3), since the top's leaf trees wait for the trees behind its fine gates, and the top region spreads 73.4 ps at SS (R48 59.7), with the 704 ungated age flops among its plain leaves.
- Flat hold inside the partitions was not compared term by term with the partition's sign-off.
- The partition's budgets in three output groups leave the top's worst port above its budget, which closes in the top's own timing (integration notes, "Release 2.0").
- Sizes exceed the plan, inside the locked size bars, and the partition's starting utilization (58.50%) stands at the edge of its 0.5-point band. fakeram_256x128 is typical-only and has no layout, so SRAM timing and power are estimates. ASAP7 has no LVS deck; sign-off traced metal to pins.

## Tools

The project needs the machine's sign-off command `signoff`, which is its sign-off: only SIGNOFF PASS counts as signed off. Synthesis, placement and routing, simulation and equivalence run on the tools that tools/README.rst names, with their versions and the step each one runs. OpenROAD extracts parasitics and draws the pictures, KLayout merges the GDS, Verilator builds the benches for the sign-off, and Python 3 with NumPy runs the project's own checks. The ASAP7 platform is read where it is installed and never copied.

## Building

- `make ci` (run by `.ci/run`, the test command): the functional sign-off subsets of both levels (lock, design, bench, coverage and mutants), the unit testbenches with their fail demonstrations (faulty copies, release 1.2's counters, and release 2.1's RTL against every test of a release 2.2 mend), the readout check's fail demonstration, the mutant proofs, the partition's flow through global placement with its checks, its spare cell report and the equivalence proof of that netlist, the early sign-off of both levels, the floorplan check, and the project's own four-state and table checks.
- `make -k signoff THREADS=4`: both levels built in full, the partition first, and signed off, then the project's own checks: scan shift, reset after shift, gate coverage, the four-state runs of the partition and of the routed top, SLVT share, floorplan, spare cell report, unit testbenches and their fail demonstrations, flat timing at 833.3 ps and at 888.9 ps (`make top-flat-timing-slow-grade`), the trunk plan report, the `scan_en` arrival, IR share, the ECO readiness check, the proofs and the timing table by class, with the fail demonstrations of the top's checks. Then the hand-off and the release's digests. A release adds `SIGNOFF_FLAGS=--record`; `SIGNOFF_JOBS` (6 by default) sets the sign-off's parallel jobs.
- `make enable-table ENABLE_R46=...`: the enable table of the top's fine gates from the synthesized top on the power check's full-slot workload, against run R46's flop power (runs/excerpts/enable_table.txt); `make gating-saving` sets a release's power table beside it, group by group. Each has a fail demonstration. `make partition-unchanged`: the partition's databases against R46's digests, which holds for release 2.1 (commit 1b6cdb5) and is outside release 2.2's run, since that release changes the partition.
- `make timing-classes CLASS_ROOT=... CLASS_STAGE=...`: slack by class of path in the partition, the top and flat, on the sign-off's folders or on any stage of a build. `make port-shares`: the top's and the partition's share of every path through a partition pin, from which the partition's budgets are set. `make area-by-unit`: standard-cell area by unit and kind of cell between two layouts.
- `make eco-readiness READINESS_ROOT=...`: a one-gate insertion with the nearest free spare of each flavour on every register D pin of the control units, with `make eco-readiness-fail-demo`.
- `make base BASE_COMMIT=... BASE_RUN=...`, `make base-compare BASE_ROOT=...`: the base stage of a metal-only ECO rebuilds a release from its commit and compares it with the digests of its release run (by default release 2.2 and R50). `make eco-site eco-top` (with `LAYOUT=eco`) patch a level on that base; an ECO keeps its RTL and test changes as patches in `eco/`. The ECO stages are outside the release run and CI: release 1.3's partition patch in `eco/` runs at its commit 6f94675 on release 1.2's base, and a new patch starts from the base stage.
- `make handoff`: the views for chip integration in build/handoff/ (see below), read back by tests/handoff/check_views.py. `make handoff-fail-demo` shows that check failing on broken views.
- `make top-floorplan-fail-demo top-supply-vias-fail-demo top-trunk-fail-demo`: the top's floorplan check, the floorplan stage's SRAM via count and the trunk plan report on bad inputs, each of which must fail. `make top-scan-en-arrival` measures the `scan_en` tree flat at SS and FF.
- `python3 scripts/gating_power.py build/signoff/dpc_site --before OTHER_RUN`: power by class, the fine gates' enable duties and the SRAM clock terms from a sign-off folder.
- `make bench-cpu-top bench-cpu-site`, `make bench-cpu-mutants-top bench-cpu-mutants-site`: every bench run built as the sign-off builds it and timed alone, plain or with a sample of drawn mutants selected. `make proofs`: the proofs that survivors change no output (dpc_top 6, 93 and, under its stated bound, 104; dpc_site 106 with its spacing proof).
- Each stage reruns only when the content of its inputs changes. The flow repeats exactly at a fixed thread count, and the release used four.

Make `build/` a link to a scratch folder before a long run. CI and a release start from an empty one.

## Hand-off views

`make handoff` writes build/handoff/ with a MANIFEST: the top's GDS (the kit's cells, the four partitions and the SRAM abstracts), its LEF abstract with pins by edge and obstructions through M7, Liberty at SS, TT and FF (each corner from a session of its own), the netlists of both levels, SPEF per corner for both levels with SPEF_SOURCES.txt, and the stand-alone integration SDC of each mode, which scripts/write_handoff_sdc.tcl generates into constraints/handoff/ with plain values and a reason for each exception. doc/integration.rst says what each view rests on and what changes for the chip in releases 2.0, 2.1 and 2.2.

## Releases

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
- doc/integration.rst: what chip integration needs, from abutment and pins to clocks, clock gates, resets, scan, power and the views, and what releases 2.0, 2.1 and 2.2 change.
- doc/design_review.rst: the review findings and the test or run that covers each.
- runs/: the run table and a record of each run that decided something.
