# Hardwood-DPC

Hardwood-DPC is the Doppler-compensating uplink receiver block of a high-speed-rail NR baseband SoC. It takes resource elements from four remote radio heads along the track, removes each site's Doppler and timing ramp, and combines the 16 antenna branches by maximum ratio, one combined RE and its gain every 12 cycles of `core_clk`. Releases 2.0 to 2.3 are the 1.2 GHz grade (833.3 ps), which also serves the 1.125 GHz clock plan of releases 1.0 to 1.3. It is built in ASAP7 as the site partition `dpc_site`, hardened once and placed four times, and the top `dpc_top` with 12 SRAMs.

![Routed top of release 2.3: four partitions along the north edge, each site's SRAMs under it, the combining logic at the centre of the south edge, spare clusters boxed in white](doc/images/dpc_top_routed.png)

**Release 2.3 (1.2 GHz, two mends of the top's estimate and joining rules): SIGNOFF PASS at both levels at 833.3 ps, the partition in run R51 and the top in run R53; of the project's own checks, those of the partition all passed, and those of the top that ran passed, but several were not run on the final top (below).**** It mends two faults found at the top's ports: a slot with more PRBs than the slot before it was combined from estimates that the site never wrote for its higher groups, and a site that came back alone after an outage was combined again up to 11 slots late. Each mend has a test that fails on release 2.2, and pins, outlines and the partition are release 2.2's. The build took three runs. R51, a clean checkout of commit 9e87858 beside the project with an empty build folder (`make -k signoff THREADS=4 SIGNOFF_FLAGS=--record`), rebuilt the partition equal to R50's digests and signed it off with every own check passing, but the top's sign-off failed its port skew item: two scan chain heads behind `align_ctrl`'s late gated tree arrived 46.2 ps after the mean of the port registers, against 41.7 ps. The top's ECO stage now gives such a chain head's place to a register further down its chain. R52 tried a first form of that step, which broke the clock slew limit and was stopped. R53 rebuilt the top from its ECO stage in R51's build folder at commit c1af1b0, every earlier stage reporting its inputs unchanged, and ran the top's sign-off, its own checks, the hand-off and the release's digests (`make -k signoff-top own-top handoff release-digests`). R53's top signed off (SIGNOFF PASS, 29 checks). Its own checks were then run on the same routed top in the development folder, with R53's sign-off folder linked there, to land within the session: scan shift, reset after shift, gate coverage, the four-state run, their fail demonstrations, the SLVT share, the floorplan check, flat timing at 833.3 ps, the trunk plan report and the `scan_en` arrival passed, and the spare cell report passed. The ECO readiness check was stopped unfinished, and the proofs, flat timing at 888.9 ps, the timing table by class, the IR share check, the hand-off and the release's digests were not run on release 2.3's top. Release 2.3 is commit c1af1b0 (later commits hold documents only). The top's own cells take 19.66 mW on the workload, still over release 2.1's target of 19.4 mW (see Open). Release 2.2 is commit bb1bb0d (run R50), release 2.1 commit 1b6cdb5 (R48), release 2.0 commit 1046b39 (R46), release 1.3 commit 6f94675 (R40), release 1.2 commit e1a8c92 (R38), release 1.1 commit 655bfef (R34) and release 1.0 commit 5b02ae0; all stay buildable there.

## Targets and results

The partition's figures come from run R51 and the top's from run R53 unless the row names another. runs/R51_R53_release.rst records the three runs, and runs/excerpts/ holds the sign-off summaries, the timing tables by class, the readiness table, flat timing at both periods, the trunk summary, the power by class, the bench CPU tables and the release's digests.

| Target | Limit | dpc_site | dpc_top | Source |
|---|---|---|---|---|
| core_clk period | 833.3 ps (1.2 GHz) | signed off (R51) | signed off (R53) | R51, R53 |
| Setup, SS with 5% OCV, func | slack >= 0 | +19.7 ps | +24.7 ps (top), +19.7 ps flat | R51, R53, flat timing in the development folder on R53's top |
| Hold, FF, func and shift | slack >= 0 | +10.1 ps | +14.8 ps (top), +10.1 ps flat | R51, R53 |
| Flat timing on the 1.125 GHz plan | report | | not run on release 2.3 (R50 +75.3 ps setup, +10.1 ps hold at 888.9 ps) | R50 |
| core_clk insertion delay | <= 600 ps | | 519.5 ps at SS, 322.1 ps at FF (R50 511.9 and 319.7) | R53 trunk report |
| core_clk skew | <= 80 ps in a partition, <= 100 ps block-wide | 19.6 ps | 84.4 ps block-wide at SS (R50 78.5), the top region 83.4 ps (R50 73.4) | R53 trunk report |
| Loop: last DMRS RE to new phase | <= 27 cycles | 25 | | bench, R51 |
| Combining: last site's RE to output, for REs that no wait held back | <= 16 cycles | | 14 | bench, R53 |
| RE interval / output interval | <= 3 / <= 12 cycles | 3 | 12 | bench, R51 and R53 |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | 0.246% | 0.553%, 0.799% together by sum (the IR share check was not run on R53) | R51, R53 |
| Top's own cells on the workload at 1.2 GHz (release 2.1's target) | at most 19.4 mW (20% below R46) | | 19.66 mW, missed by 0.26 mW (R50 19.70, R48 17.44) | R53 power check |
| Power on the workload at 1.2 GHz | partition at most 12.9 mW; top's own cells and partitions at most 70 mW | 10.32 mW | 61.0 mW: own cells 19.66, partitions 41.3 | R51, R53 power checks |
| Power with the SRAMs | estimate | | 101.4 mW, of which SRAMs 40.5 mW | R53 power check |
| Starting utilization | 58% and 53% within 0.5 points | 58.50% | 53.46% with the 89 fine gates | R51, R53 floorplan checks |
| Die area goal | <= 10,256 and 124,742 um2 | 9,173 (release 1.3's outline) | 116,358 (release 1.3's outline) | R51, R53 |
| SLVT share | <= 35% of cells | 19.5% | 10.6% own cells, 16.5% block | R51, R53 SLVT check |
| Synthesized cells | plan 27,000 and 17,000 | 32,634 (as R50) | 41,874 (R50 41,621) | R51 |
| Standard-cell area of the top | report | | 10,053.0 um2 routed (R50 10,034) | R53 |
| Spare gates | about 1.5% of the synthesized cells | 480 (1.47%) | 651 (1.55%) in 75 clusters | R51, R53 spare cell report |
| ECO readiness: pins that cannot take a one-gate insertion | listed | 0 of 363 | not run to its end on release 2.3's layout (R50: 29 of 4,820 control D pins, 0 of 89 fine-gate enables) | R50 readiness check |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control logic | 30 of 30 and 18 of 20 | 28 of 30 (27 by failing runs, 1 hung past the check's CPU limit under 13 jobs: 19, which R51 caught at six) and 18 of 20 | R51, R53 mutants checks |
| Bench CPU time with a mutant selected, worst passing run | under 10 s | not timed again (partition unchanged; R50 5.12 s) | not timed again for release 2.3 (R50 5.81 s) | R50's tables |
| Sign-off verdict | SIGNOFF PASS | PASS (27 passed, R51) | PASS (29 passed, R53) | R51, R53 |

The power targets are release 1.1's, now at 1.2 GHz, and the top's own-cell target is release 2.1's. The SRAM view has a typical corner only, so the SRAM term and the total are estimates.

## What is closed and what is open

Closed in release 2.3:

- Estimates of a wider slot: a combining read of group g of slot n is stale unless slot n - 1 wrote group g, so a slot with more PRBs than the slot before it drops the site at its first word beyond the earlier slot's groups (`OVERRUN_COUNT`), and the site rejoins at the next slot. No RE is combined from a group that slot n - 1 did not write, whether never written since the restart or left by an older slot (`group_stale_tb`: a slot of 8 PRBs after three of 4, and slots of 8, 8, 4 and 8).
- Join after an outage: `align_ctrl` forgets the last RE started once no RE has started for the late-site limit of 6,800 cycles, so a site that comes back alone after an outage joins at its first slot, not up to 11 slots later (`outage_join_tb`, a lone site back with slot s + 14). A joiner that lags within the limit has discarded every word up to the last RE started by then, so the stream still never goes back (`outage_join_tb`: a joiner 5.4 us behind, whose word reaches its buffer's head 6,454 cycles after the last start at 833.3 ps, and a demodulator stall of 10,000 cycles with the active site reset in it).
- Both tests fail on release 2.2's RTL with the mismatches they name (`make unit-fail-release-22`), and faulty copies of both mends fail them (`make unit-fail-demo`). Both are part of CI. R51's own checks ran the tests at 9e87858, before the stall case and the faulty copies were added.

Closed in release 2.2 (commit bb1bb0d, run R50): seven function mends at the ports and the exact `COMBINE_LATENCY` of held REs, each with a test that fails on release 2.1's RTL (`make unit-fail-release`), the ingress error count's crossing entry with its true reason, and ten rules that a reader had to guess, now stated in the specification and the interface note. Closed in release 2.1 (commit 1b6cdb5, run R48): fine clock gates on the top's own registers from an enable table committed before the layout, the transport stages and combiner pipeline loading data only with their valid, a clock stage that builds the trees behind the fine gates first and places each gate at the centre of its registers, and the project's checks extended to the top's fine gates. Closed in release 2.0 (commit 1046b39, run R46): the 1.2 GHz grade. Every bound of one core_clk period reads `core_period`, the late-site limit is 6,800 cycles, the partition's port budgets were split again from measured shares, synthesis and three flow fixes closed every class that the baseline R41 found 55.6 ps short with no RTL change, both outlines stayed release 1.3's, the ECO readiness check reads every control D pin, release 1.3's survivors 15 and 16 got unit testbenches, and flat timing is also reported at 888.9 ps. Closed in release 1.3 (commit 6f94675, run R40): the counters saturate at 255, the partition patched metal-only. Closed in release 1.2 (commit e1a8c92, run R38): spare cells at both levels, the spare cell report, unit testbenches of the event counters. Closed in release 1.1 (commit 655bfef, run R34): fine clock gates and SRAM gates, the gating plan and clock budget.

Open:

- Top's own power: 19.66 mW on the workload in R53 against release 2.1's target of 19.4 mW (R50 19.70, R48 17.44). The symbol buffers' 704 age flops take 1.13 mW and their clock about 0.9 mW more, because their enables come from the partitions' `sb_` pins, which synthesis finds late, so they keep multiplexers on the top gate's ungated branch. Ages that load only when a word completes, with that event registered, would let synthesis gate them; that needs another layout and sign-off.
- Survivors: dpc_site 90 (`fh_tready` held high after a `tlast` while the FIFO is full) survives the partition bench, whose slot start after a failing last beat does not find the FIFO full with its clock phases; `tag_error_tb` fails on it. dpc_top 104 fails its unit testbench, but at the block's outputs it is harmless only under an assumption that is argued and not proved (a site disable of about 17 core cycles or more), and the same reasoning shows a weakness of the design: a shorter disable could reset the read pointer without a write-side restart. dpc_site 107 (106 in R48's draw) has its spacing proved, but its last step from equal CORDIC angles to equal loop outputs is a structural check of the RTL text by script. dpc_top 6 and 93 are proved, 15 and 92 are caught only by unit testbenches. In R53's draw the change of dpc_top 104 is numbered 105. Mutant 19 hung past the check's CPU limit in R53, which ran 13 sign-off jobs; R51, at six, caught it by a failing run.
- Backlog at the output rate: a backlog that a late wait or a demodulator stall leaves in the symbol buffers drains only as fast as the sites arrive slower than one word every 12 cycles, so at small allocations the sites' lead ends in an estimate overrun and a rejoin (specification, "Late site"). The top bench's `late` and `overrun` runs pause every stream for 6 us after their drops for that reason.
- The groups of `sbuf_ctrl` and `cest_ctrl` whose enables come from the partitions' `sb_` and `ce_` pins (2,758 bits, and now the 704 age flops) keep their multiplexers. `out_if`'s output register gate, `site_ctrl`'s slot register gate and the age gates pass an edge in nearly every cycle of the workload and save nothing there.
- A tag error on the last subcarrier of a last group shorter than 4 PRBs still loses that group's estimates, because only `tlast` shows where the group ends (interface note, "Estimate stream").
- The insertion delay stands at 519.5 ps at SS (R46 476.3), since the top's leaf trees wait for the trees behind its fine gates, and the top region spreads 83.4 ps at SS (R48 59.7), with the 704 ungated age flops among its plain leaves.
- Scan chains start in the south band, on `align_ctrl`'s late gated tree, and their heads are port registers of `core_clk`. The ECO stage now reorders a late head, but stitching still picks the heads by place alone, so a larger change of that tree can again leave a head that no register of its chain can replace, and the stage then stops.
- Release 2.3 was not built in one run from an empty folder: R51 built both levels from an empty folder, and R53 rebuilt the top from its ECO stage in that folder after the stage changed, with make reporting every earlier stage's inputs unchanged.
- Test weaknesses: the top bench's output check compares `dmd_tdata` with a two-valued inequality, so an unknown output value passes it (`group_stale_tb` checks for unknowns itself, and found them on release 2.2). The stall case of `outage_join_tb` passes on release 2.2 as well, and no test sees the last RE started being forgotten inside the block. The lagging joiner's case comes within 346 cycles of the late-site limit at 5.4 us of lag, not at the documents' 5.5 us.
- The bench CPU tables were not timed again for release 2.3. The sign-off's mutants check of R53 had one run over its CPU limit (mutant 19, above).
- Flat hold inside the partitions was not compared term by term with the partition's sign-off.
- The partition's budgets in three output groups leave the top's worst port above its budget, which closes in the top's own timing (integration notes, "Release 2.0").
- Sizes exceed the plan, inside the locked size bars, and the partition's starting utilization (58.50%) stands at the edge of its 0.5-point band. fakeram_256x128 is typical-only and has no layout, so SRAM timing and power are estimates. ASAP7 has no LVS deck; sign-off traced metal to pins.

## Tools

The project needs the machine's sign-off command `signoff`, which is its sign-off: only SIGNOFF PASS counts as signed off. Synthesis, placement and routing, simulation and equivalence run on the tools that tools/README.rst names, with their versions and the step each one runs. OpenROAD extracts parasitics and draws the pictures, KLayout merges the GDS, Verilator builds the benches for the sign-off, and Python 3 with NumPy runs the project's own checks. The ASAP7 platform is read where it is installed and never copied.

## Building

- `make ci` (run by `.ci/run`, the test command): the functional sign-off subsets of both levels (lock, design, bench, coverage and mutants), the unit testbenches with their fail demonstrations (faulty copies, release 1.2's counters, release 2.1's RTL against every test of a release 2.2 mend, and release 2.2's RTL against every test of a release 2.3 mend), the readout check's fail demonstration, the mutant proofs, the partition's flow through global placement with its checks, its spare cell report and the equivalence proof of that netlist, the early sign-off of both levels, the floorplan check, and the project's own four-state and table checks.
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

`make handoff` writes build/handoff/ with a MANIFEST: the top's GDS (the kit's cells, the four partitions and the SRAM abstracts), its LEF abstract with pins by edge and obstructions through M7, Liberty at SS, TT and FF (each corner from a session of its own), the netlists of both levels, SPEF per corner for both levels with SPEF_SOURCES.txt, and the stand-alone integration SDC of each mode, which scripts/write_handoff_sdc.tcl generates into constraints/handoff/ with plain values and a reason for each exception. doc/integration.rst says what each view rests on and what changes for the chip in releases 2.0 to 2.3.

## Releases

- Release 2.3, commit c1af1b0 (partition in run R51 at 9e87858, top in run R53 at c1af1b0 in R51's build folder): the two mends with their tests, and a step of the top's ECO stage that reorders a late chain head; both levels signed off at 833.3 ps; the top's own checks in part, and the hand-off and digests not run (see the status above).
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
- doc/integration.rst: what chip integration needs, from abutment and pins to clocks, clock gates, resets, scan, power and the views, and what releases 2.0 to 2.3 change.
- doc/design_review.rst: the review findings and the test or run that covers each.
- runs/: the run table and a record of each run that decided something.
