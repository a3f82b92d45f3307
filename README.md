# Hardwood-DPC

Hardwood-DPC is the Doppler-compensating uplink receiver block of a high-speed-rail NR baseband SoC. It takes resource elements from four remote radio heads along the track, removes each site's Doppler and timing ramp, and combines the 16 antenna branches by maximum ratio, one combined RE and its gain every 12 cycles of `core_clk`. Releases 2.0 and 2.1 are the 1.2 GHz grade (833.3 ps), which also serves the 1.125 GHz clock plan of releases 1.0 to 1.3. It is built in ASAP7 as the site partition `dpc_site`, hardened once and placed four times, and the top `dpc_top` with 12 SRAMs.

![Routed top of release 2.1: four partitions along the north edge, each site's SRAMs under it, the combining logic at the centre of the south edge, spare clusters boxed in white](doc/images/dpc_top_routed.png)

**Release 2.1 (1.2 GHz, power recovery at the top): SIGNOFF PASS at both levels at 833.3 ps, with every one of the project's own checks passing.** The top's own registers have fine clock gates, with release 2.0's function, partition, pins and outline, and the top's own cells take 17.44 mW on the workload against R46's 24.3 mW (target 19.4). Both levels were rebuilt in full and signed off in run R48, a clean checkout of commit 1b6cdb5 beside the project with an empty build folder (`make -k signoff THREADS=4 SIGNOFF_FLAGS=--record`), which exited with no failure. Release 2.0 is commit 1046b39 (run R46), release 1.3 commit 6f94675 (R40), release 1.2 commit e1a8c92 (R38), release 1.1 commit 655bfef (R34) and release 1.0 commit 5b02ae0; all stay buildable there.

## Targets and results

Every figure comes from run R48 unless the row names another. runs/R48_release.rst records it, runs/R47_top_clock_trials.rst the clock-stage trials, and runs/excerpts/ holds the enable table, the measured saving per gated group, the sign-off summaries, the timing tables by class, the readiness table, flat timing at both periods, the trunk summary, the area by unit against R46 and the release's digests. The partition equals release 2.0's (R46) in every digested file, so its figures are R46's.

| Target | Limit | dpc_site | dpc_top | Source |
|---|---|---|---|---|
| core_clk period | 833.3 ps (1.2 GHz) | signed off | signed off | R48 |
| Setup, SS with 5% OCV, func | slack >= 0 | +23.2 ps | +24.5 ps (top), +23.1 ps flat | R48 |
| Hold, FF, func and shift | slack >= 0 | +10.0 ps | +15.1 ps (top), +7.2 ps flat | R48 |
| Flat timing on the 1.125 GHz plan | report | | +78.7 ps setup, +7.2 ps hold at 888.9 ps | R48 flat timing |
| core_clk insertion delay | <= 600 ps | | 530.7 ps at SS, 323.4 ps at FF (R46 476.3 and 291.9) | R48 trunk report |
| core_clk skew | <= 80 ps in a partition, <= 100 ps block-wide | 27.2 ps | 81.9 ps block-wide at SS (R46 82.1), the top region 59.7 ps (R46 63.3) | R48 trunk report |
| Loop: last DMRS RE to new phase | <= 27 cycles | 25 | | bench, R48 |
| Combining: last site's RE to output | <= 16 cycles | | 14 | bench, R48 |
| RE interval / output interval | <= 3 / <= 12 cycles | 3 | 12 | bench, R48 |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | 0.235% | 0.558%, 0.792% together | R48, IR share check |
| Top's own cells on the workload at 1.2 GHz (release 2.1's target) | at most 19.4 mW (20% below R46) | | 17.44 mW (R46 24.3): flip-flops 6.81, clock gates 0.14, clock buffers 5.53, other logic 4.96 | R48 power check |
| Power on the workload at 1.2 GHz | partition at most 12.9 mW; top's own cells and partitions at most 70 mW | 10.42 mW | 59.1 mW: own cells 17.44, partitions 41.7 (R46 65.9) | R48 power check |
| Power with the SRAMs | estimate | | 99.6 mW, of which SRAMs 40.5 mW | R48 power check |
| Starting utilization | 58% and 53% within 0.5 points | 57.87% | 52.83% with the 89 fine gates (53.37% with the reserved hold buffers) | R48 floorplan checks |
| Die area goal | <= 10,256 and 124,742 um2 | 9,173 (release 1.3's outline) | 116,358 (release 1.3's outline) | R48 |
| SLVT share | <= 35% of cells | 20.7% | 13.0% own cells, 18.3% block | R48 SLVT check |
| Synthesized cells | plan 27,000 and 17,000 | 32,085 | 36,640 (R46 37,293) | R48 |
| Standard-cell area of the top | report | | 5,286 um2 synthesized (-3.3% against R46), 9,291 um2 routed (+0.9%: logic -155, hold buffers +196, clock +101) | R48 area by unit |
| Spare gates | about 1.5% of the synthesized cells | 480 (1.50%) | 525 (1.43%) in 75 clusters | R48 spare cell report |
| ECO readiness: pins that cannot take a one-gate insertion | listed | 0 of 363 | 37 of 3,779 control D pins (R46 64; 63 of those 64 now take one), 2 of 89 fine-gate enables | R48 readiness check |
| Mutants caught by failing runs | 26 of 30 drawn, 14 of 20 in control logic | 30 of 30 and 19 of 20 | 28 of 30 and 18 of 20, none hung | R48 mutants check |
| Bench CPU time with a mutant selected, worst passing run | under 10 s | 4.55 s (`workload`, mutant 3); 6.55 s worst of all, a failing run | 3.39 s (`workload`, mutant 2); 6.21 s worst of all, a failing run (`backpressure`, mutant 29) | tests/bench/cpu_times.py on R48's mutants, one run at a time |
| Sign-off verdict | SIGNOFF PASS | PASS (27 passed) | PASS (29 passed) | R48 |

The power targets are release 1.1's, now at 1.2 GHz, and the top's own-cell target is release 2.1's. The SRAM view has a typical corner only, so the SRAM term and the total are estimates.

## What is closed and what is open

Closed in release 2.1:

- Enable table (R11-1, R11-2): `make enable-table` runs the synthesized top on the power check's full-slot workload with a counter on every fine gate and on the enable of every register that keeps its multiplexer, and sets each group's duty against its flops' power in R46 (runs/excerpts/enable_table.txt, committed before the release layout). 89 gates over 4,347 bits expect 5.61 mW against the 4.9 mW that the target needs; the 2,758 bits whose enables come from the partitions' `sb_` and `ce_` pins keep their multiplexers, outside the saving (3.65 mW more if gated).
- RTL: the transport stages and the combiner's pipeline load their data only with their valid, which is all the next stage reads, with no latency changed; synthesis then gates them. No enable from a top register came too late, so none is computed a cycle earlier. Equivalence, scan shift, reset after shift and the four-state run pass.
- Clock tree (R19's cause): the clock stage builds the trees behind the fine gates first and the leaf trees after, so that the tree builder balances each leaf against the time behind its gates; gates of one enable net share their registers out in compact groups, and each gate stands at the centre of its registers (runs/R47_top_clock_trials.rst, trials R47a to R47h). The top region spreads 59.7 ps at SS (R46 63.3) and the block 81.9 ps; the trunk plan report gives the top's fine gates and their registers rows of their own.
- Checks count the top's fine gates: gate coverage with release 1.2's spare-flop rule (R11-4), a four-state run of the routed top that sees each gate with reset flops open in the core reset, reset after shift, the timing table by class with the top's fine-gate enables as a class at every corner, the readiness check on the gates' enable pins, and the floorplan check reporting utilization with gates and hold buffers (R11-3); each with fail demonstrations that the release run repeats.
- Partition unchanged: rebuilt from the same sources in R48, it equals R46's digests in all ten files (`make partition-unchanged`).
- Survivors: dpc_top 104 now fails a unit testbench of the ingress on a site disable (`ingress_disable_tb`), and a proof bounds where it is harmless at the outputs; dpc_site 106 has the 13-cycle spacing of peak readouts proved on the correlator and loop and the mutant's CORDIC proved equal under it (`make proofs`).
- The flat demodulator class's 3 ps (R46) is the port budget's reference register: flat timing takes the mean clock arrival over all 28,717 registers, partitions included, and the top's sign-off over the top's own, 19.2 ps earlier; the same path reads the same with either reference swapped in. The `scan_en` arrival was measured again on R48 and the integration notes carry it.
- Bench CPU: every bench run with each sampled mutant of R48 was timed one at a time after the release run; the worst passing run is 3.39 s at the top and 4.55 s in the partition. Run seven at a time beside seven of the other level, the same top runs took up to twice as long (12.90 s for a failing run), so the tables keep both (runs/excerpts/R48_bench_cpu_*).
- Review findings R11-1 to R11-4 are in doc/design_review.rst with the run or test that covers each.

Closed in release 2.0 (commit 1046b39, run R46): the 1.2 GHz grade. Every bound of one core_clk period reads `core_period`, the late-site limit is 6,800 cycles, the partition's port budgets were split again from measured shares, synthesis and three flow fixes closed every class that the baseline R41 found 55.6 ps short with no RTL change, both outlines stayed release 1.3's, the ECO readiness check reads every control D pin, release 1.3's survivors 15 and 16 got unit testbenches, and flat timing is also reported at 888.9 ps. Closed in release 1.3 (commit 6f94675, run R40): the counters saturate at 255, the partition patched metal-only. Closed in release 1.2 (commit e1a8c92, run R38): spare cells at both levels, the spare cell report, unit testbenches of the event counters. Closed in release 1.1 (commit 655bfef, run R34): fine clock gates and SRAM gates, the gating plan and clock budget.

Open:

- The groups of `sbuf_ctrl` and `cest_ctrl` whose enables come from the partitions' `sb_` and `ce_` pins (2,758 bits) keep their multiplexers, outside the saving (3.65 mW by the enable table). Gating them needs a registered enable, which adds a combining cycle, or a change of the partition. `out_if`'s output register gate passes an edge in every cycle of the workload, whose demodulator never stalls, and so do the gates of `site_ctrl`'s slot register and the age counters (duty 0.87 to 1.0); they save nothing there.
- Measured against expected saving per gated group: the 89 gated groups save 4.97 mW against the 5.61 mW expected (runs/excerpts/R48_gating_saving.txt). The combiner's groups fall 0.47 mW short, because their flops switch data in the cycles they are clocked; the transport and centre registers come about 5% below the table. The trees below the gates are not counted in either figure.
- Survivor dpc_top 104 fails its unit testbench, but at the block's outputs it is harmless only under an assumption that is argued and not proved: the acknowledgement that the ring node waits for in ENTER comes from a write-side restart after the mutant's beat, which needs a site disable of about 17 core cycles or more (the ring handshake gives about 24). The same reasoning shows a weakness of the design itself: a shorter disable could reset the read pointer without a write-side restart. Survivor dpc_site 106's last step, from equal CORDIC angles to equal loop outputs, is a structural check of the RTL text by script, not a solver proof (the solver runs did not finish in 10 to 25 minutes). dpc_top 6 and 93 are proved, 16 and 92 are caught only by unit testbenches.
- ECO readiness: 37 control D pins of the top (34 in sbuf_ctrl, 3 in align_ctrl) and the enables of `out_if`'s two gates on `dmd_tready` cannot take a one-gate insertion; of R46's 64 pins only `buffers[1].u_sbuf_ctrl.sb_ready` still cannot.
- The insertion delay rose to 530.7 ps at SS (476.3 in R46), because the top's leaf trees wait for the trees behind its fine gates; the partitions' latest sinks stand 51 ps ahead of the top's. The top's hold buffers grew by 196 um2 (the leaf trees are built without the tree builder's wait for hold) and its clock cells by 101 um2, so the routed top is 0.9% larger than R46's though synthesis is 3.3% smaller.
- The clock-stage trials R47a to R47h ran before the enable table was committed; the table was committed before the release layout and decided nothing that the trials had fixed, since synthesis chooses the gates.
- Flat hold inside the partitions was not compared term by term with the partition's sign-off; flat hold reads +7.2 ps (R46 +10.0).
- The partition's budgets in three output groups leave the top's worst port above its budget, which closes in the top's own timing (integration notes, "Release 2.0").
- Sizes exceed the plan, inside the locked size bars. fakeram_256x128 is typical-only and has no layout, so SRAM timing and power are estimates. ASAP7 has no LVS deck; sign-off traced metal to pins.

## Tools

The project needs the machine's sign-off command `signoff`, which is its sign-off: only SIGNOFF PASS counts as signed off. Synthesis, placement and routing, simulation and equivalence run on the tools that tools/README.rst names, with their versions and the step each one runs. OpenROAD extracts parasitics and draws the pictures, KLayout merges the GDS, Verilator builds the benches for the sign-off, and Python 3 with NumPy runs the project's own checks. The ASAP7 platform is read where it is installed and never copied.

## Building

- `make ci` (run by `.ci/run`, the test command): the functional sign-off subsets of both levels (lock, design, bench, coverage and mutants), the unit testbenches with their fail demonstrations, the readout check's fail demonstration, the mutant proofs, the partition's flow through global placement with its checks, its spare cell report and the equivalence proof of that netlist, the early sign-off of both levels, the floorplan check, and the project's own four-state and table checks.
- `make -k signoff THREADS=4`: both levels built in full, the partition first, and signed off, then the project's own checks: scan shift, reset after shift, gate coverage, the four-state runs of the partition and of the routed top, SLVT share, floorplan, spare cell report, unit testbenches and their fail demonstrations, flat timing at 833.3 ps and at 888.9 ps (`make top-flat-timing-slow-grade`), the trunk plan report, the `scan_en` arrival, IR share, the ECO readiness check, the proofs and the timing table by class, with the fail demonstrations of the top's checks, and the partition's digests against R46. Then the hand-off and the release's digests. A release adds `SIGNOFF_FLAGS=--record`; `SIGNOFF_JOBS` (6 by default) sets the sign-off's parallel jobs.
- `make enable-table ENABLE_R46=...`: the enable table of the top's fine gates from the synthesized top on the power check's full-slot workload, against run R46's flop power (runs/excerpts/enable_table.txt); `make gating-saving` sets a release's power table beside it, group by group. Each has a fail demonstration. `make partition-unchanged`: the partition's databases against R46's digests, part of the release run.
- `make timing-classes CLASS_ROOT=... CLASS_STAGE=...`: slack by class of path in the partition, the top and flat, on the sign-off's folders or on any stage of a build. `make port-shares`: the top's and the partition's share of every path through a partition pin, from which the partition's budgets are set. `make area-by-unit`: standard-cell area by unit and kind of cell between two layouts.
- `make eco-readiness READINESS_ROOT=...`: a one-gate insertion with the nearest free spare of each flavour on every register D pin of the control units, with `make eco-readiness-fail-demo`.
- `make base BASE_COMMIT=... BASE_RUN=...`, `make base-compare BASE_ROOT=...`: the base stage of a metal-only ECO rebuilds a release from its commit and compares it with the digests of its release run (by default release 2.1 and R48). `make eco-site eco-top` (with `LAYOUT=eco`) patch a level on that base; an ECO keeps its RTL and test changes as patches in `eco/`.
- `make handoff`: the views for chip integration in build/handoff/ (see below), read back by tests/handoff/check_views.py. `make handoff-fail-demo` shows that check failing on broken views.
- `make top-floorplan-fail-demo top-supply-vias-fail-demo top-trunk-fail-demo`: the top's floorplan check, the floorplan stage's SRAM via count and the trunk plan report on bad inputs, each of which must fail. `make top-scan-en-arrival` measures the `scan_en` tree flat at SS and FF.
- `python3 scripts/gating_power.py build/signoff/dpc_site --before OTHER_RUN`: power by class, the fine gates' enable duties and the SRAM clock terms from a sign-off folder.
- `make bench-cpu-top bench-cpu-site`, `make bench-cpu-mutants-top bench-cpu-mutants-site`: every bench run built as the sign-off builds it and timed alone, plain or with a sample of drawn mutants selected. `make proofs`: the proofs that survivors change no output (dpc_top 6, 93 and, under its stated bound, 104; dpc_site 106 with its spacing proof).
- Each stage reruns only when the content of its inputs changes. The flow repeats exactly at a fixed thread count, and the release used four.

Make `build/` a link to a scratch folder before a long run. CI and a release start from an empty one.

## Hand-off views

`make handoff` writes build/handoff/ with a MANIFEST: the top's GDS (the kit's cells, the four partitions and the SRAM abstracts), its LEF abstract with pins by edge and obstructions through M7, Liberty at SS, TT and FF (each corner from a session of its own), the netlists of both levels, SPEF per corner for both levels with SPEF_SOURCES.txt, and the stand-alone integration SDC of each mode, which scripts/write_handoff_sdc.tcl generates into constraints/handoff/ with plain values and a reason for each exception. doc/integration.rst says what each view rests on and what changes for the chip in releases 2.0 and 2.1.

## Releases

- Release 2.1, commit 1b6cdb5: fine clock gates on the top's own registers, both levels rebuilt and signed off at 833.3 ps in run R48 with every own check passing.
- Release 2.0, commit 1046b39: the 1.2 GHz grade, both levels rebuilt and signed off at 833.3 ps in run R46 with every own check passing.
- Release 1.3, commit 6f94675: the counter saturation ECO, signed off in run R40 with every own check passing; the partition patched metal-only on release 1.2's layout, the top rebuilt.
- Release 1.2, commit e1a8c92: ECO base with spare cells at both levels and the new testbench, signed off in run R38 with every own check passing.
- Release 1.1, commit 655bfef: power recovery by clock gating, signed off in run R34 with every own check passing. Its first release run, R29 (commit b104c2f), signed off with two own top checks failing.
- Release 1.0, commit 5b02ae0: both levels signed off in runs R14 and R16 (runs/R14_R16_release.rst).

## Documents

- doc/specification.rst: the specification, with rates, number formats, the times counted in cycles, every unit's arithmetic and cycle budget, memories, ring, resets, modes, floorplan, the clock plan and power.
- doc/interface.rst: ports, stream formats, ring frames and registers, and the outcome where requests meet.
- doc/integration.rst: what chip integration needs, from abutment and pins to clocks, clock gates, resets, scan, power and the views, and what releases 2.0 and 2.1 change.
- doc/design_review.rst: the review findings and the test or run that covers each.
- runs/: the run table and a record of each run that decided something.
