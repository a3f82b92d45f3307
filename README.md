# Hardwood-DPC

Hardwood-DPC is the Doppler-compensating uplink receiver block of a high-speed-rail NR baseband SoC. It takes resource elements from four remote radio heads along the track, removes each site's Doppler and timing ramp, and combines the 16 antenna branches by maximum ratio, one combined RE and its gain every 12 cycles of `core_clk`. Release 2.0 is the 1.2 GHz grade (833.3 ps), which also serves the 1.125 GHz clock plan of releases 1.0 to 1.3. It is built in ASAP7 as the site partition `dpc_site`, hardened once and placed four times, and the top `dpc_top` with 12 SRAMs.

![Routed top of release 2.0: four partitions along the north edge, each site's SRAMs under it, the combining logic at the centre of the south edge, spare clusters boxed in white](doc/images/dpc_top_routed.png)

**Release 2.0 (1.2 GHz): SIGNOFF PASS at both levels at 833.3 ps, with every one of the project's own checks passing.** The function is release 1.3's (counters saturating at 255), whose patches are now part of the sources. Both levels were rebuilt in full and signed off in run R46, a clean checkout of commit 1046b39 beside the project with an empty build folder (`make -k signoff THREADS=4 SIGNOFF_FLAGS=--record`), which exited with no failure. No RTL change was needed for speed: synthesis at the new period, the layout flow and three flow fixes closed every class that the baseline found short. Release 1.3 is commit 6f94675 (run R40), release 1.2 commit e1a8c92 (R38), release 1.1 commit 655bfef (R34) and release 1.0 commit 5b02ae0; all stay buildable there.

## Targets and results

Every figure comes from run R46 unless the row names another. runs/R46_release.rst records it, runs/R41_baseline_833.rst the baseline and runs/R42_R45_closure.rst the closure, and runs/excerpts/ holds the sign-off summaries, the timing tables by class, the readiness table, flat timing at both periods, the trunk summary, the area by unit and the release's digests.

| Target | Limit | dpc_site | dpc_top | Source |
|---|---|---|---|---|
| core_clk period | 833.3 ps (1.2 GHz) | signed off | signed off | R46 |
| Setup, SS with 5% OCV, func | slack >= 0 | +23.2 ps | +23.5 ps (top), +20.4 ps flat | R46 |
| Hold, FF, func and shift | slack >= 0 | +10.0 ps | +14.8 ps (top), +10.0 ps flat | R46 |
| Flat timing on the 1.125 GHz plan | report | | +76.0 ps setup, +10.0 ps hold at 888.9 ps | R46 flat timing |
| core_clk insertion delay | <= 600 ps | | 476.3 ps at SS, 291.9 ps at FF | R46 trunk report |
| core_clk skew | <= 80 ps in a partition, <= 100 ps block-wide | 27.2 ps | 82.1 ps block-wide at SS | R46 trunk report |
| Loop: last DMRS RE to new phase | <= 27 cycles | 25 | | bench, R46 |
| Combining: last site's RE to output | <= 16 cycles | | 14 | bench, R46 |
| RE interval / output interval | <= 3 / <= 12 cycles | 3 | 12 | bench, R46 |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | 0.235% | 0.558%, 0.792% together | R46, IR share check |
| Power on the workload at 1.2 GHz | partition at most 12.9 mW; top's own cells and partitions at most 70 mW | 10.42 mW (9.69 in R40) | 65.9 mW: own cells 24.3, partitions 41.7 (60.9 in R40) | R46 power check |
| Power with the SRAMs | estimate | | 106.4 mW, of which SRAMs 40.4 mW | R46 power check |
| Starting utilization | 58% and 53% within 0.5 points | 57.87% | 52.99% | R46 floorplan checks |
| Die area goal | <= 10,256 and 124,742 um2 | 9,173 (release 1.3's outline) | 116,358 (release 1.3's outline) | R46 |
| SLVT share | <= 35% of cells | 20.7% | 13.2% own cells, 18.4% block | R46 SLVT check |
| Synthesized cells | plan 27,000 and 17,000 | 32,085 | 37,293 | R46 |
| Spare gates | about 1.5% of the synthesized cells | 480 (1.50%) | 525 (1.41%) in 75 clusters | R46 spare cell report |
| ECO readiness: control D pins that cannot take a one-gate insertion | listed | 0 of 363 | 64 of 3,779 | R46 readiness check |
| Mutants caught by failing runs | 26 of 30 drawn, 14 of 20 in control logic | 30 of 30 and 19 of 20 | 28 of 30 and 17 of 20, none hung | R46 mutants check |
| Bench CPU time with a mutant selected, worst passing run | under 10 s | 6.01 s (`workload`, mutant 16); 6.01 s worst of all | 6.22 s (`overrun`, mutant 6; 6.37 s in 1.3); 6.47 s worst, a failing run | tests/bench/cpu_times.py on R46's mutants |
| Sign-off verdict | SIGNOFF PASS | PASS (27 passed) | PASS (29 passed) | R46 |

The power targets are release 1.1's, now at 1.2 GHz. The SRAM view has a typical corner only, so the SRAM term and the total are estimates.

## What is closed and what is open

Closed in release 2.0:

- Sources: release 1.3's counter and bench patches are part of rtl/, tb/, tests/ and the partition's description, tb/ equals the locked testbench, and no pending row stands. A build is in full by default; the base stage still rebuilds any release from its commit (`make base`, now defaulting to release 2.0 and R46's digests) for a later metal-only ECO, and generated headers name runs, not a machine's folders.
- Period: every constraint bound of one core_clk period (core_rst_n, the crossings, the flat crossings) reads `core_period` from constraints/core_period.tcl, and the hand-off SDC was written again at 833.3 ps. The late-site limit is 6,800 cycles (R10-1), and the specification derives every constant in cycles that stands for a time again at 833.3 ps. The partition's port budgets were split again from the measured shares of each path (`make port-shares`); doc/integration.rst lists every changed bound and budget.
- Baseline (R41): release 1.3's layouts timed at 833.3 ps by class, in the partition, top and flat (`make timing-classes`), 55.6 ps short on every class. The closure record (R42 to R45) gives each class's answer. No RTL change was needed: synthesis at the new period, placement and repair closed the logic-bound classes, and three flow fixes closed the rest (the SRAM gates' sizes, lead and feed; the routed ECO's reroute of nets with router violations; LVT spares in the existing clusters).
- Floorplan by the rule (R10-2): both netlists fill release 1.3's outlines within the floorplan checks' tolerance, so the block stays a drop-in with its pins from the pin files. The area that speed cost, by unit against R40, is +0.5% in the partition and +2.2% in the top's own cells (runs/excerpts/R45_area_by_unit.txt).
- ECO readiness (R10-3): `make eco-readiness` reads a one-gate insertion with the nearest free spare of each flavour on every register D pin of ring_node, site_ctrl, sbuf_ctrl, align_ctrl and out_if, and lists the pins that cannot take one. The spare clusters carry LVT two-input gates.
- Release 1.3's survivors dpc_top 15 and 16 each have a unit testbench (`sbuf_age_tb`, `late_timeout_tb`) that fails on exactly that mutant; 15 is also caught by the top bench in R46's draw.
- Flat timing is also reported at 888.9 ps (R10-5), so the part serves the 1.125 GHz plan; the specification's as-built positions and per-region clock table come from R46.
- Review findings R10-1 to R10-5 are in doc/design_review.rst with the run or test that covers each.

Closed in release 1.3 (commit 6f94675, run R40): the counters saturate at 255, the partition patched metal-only. Closed in release 1.2 (commit e1a8c92, run R38): spare cells at both levels, the spare cell report, unit testbenches of the event counters. Closed in release 1.1 (commit 655bfef, run R34): fine clock gates and SRAM gates, the gating plan and clock budget.

Open:

- Survivors without test or proof: dpc_top 104 (`enable_sync` held at 1 in the ingress write's `fail_beat`, argued to change no output because the core side stays in restart until the write side is cleared; no proof) and dpc_site 106 (the phase sum's end marker held at 1, argued harmless because peak readouts stand at least 13 cycles apart; its proof did not finish in about 20 minutes over three engines, so none is committed). dpc_top 6 and 93 are proved, 16 and 92 are caught only by unit testbenches.
- ECO readiness: 64 control D pins of the top (46 in sbuf_ctrl, 10 in out_if, 6 in align_ctrl, 2 counter bits of site_ctrl) cannot take a one-gate insertion with any free spare on the release layout, because an insertion costs about 31 ps at SS even beside the register. A later fix there would not be metal-only.
- The symbol buffer keeps ages only for its two newest words, so a held RE with two newer words behind it reads `COMBINE_LATENCY` 255 where the interface defines the interval saturated at 255. `sbuf_age_tb` checks the exact age only where the buffer keeps it.
- Flat timing reads the demodulator class 3 ps below the top's sign-off; the cause was not traced. Flat hold inside the partitions was not compared term by term with the partition's sign-off.
- The block-wide skew rose to 82.1 ps (69.2 in R40), inside the 100 ps limit. No useful skew is applied.
- The integration notes' `scan_en` arrival was not measured again on R46.
- The partition's budgets in three output groups leave the top's worst port above its budget, which closes in the top's own timing (integration notes, "Release 2.0").
- The top's own registers keep their enable multiplexers (R19). Sizes exceed the plan, inside the locked size bars. fakeram_256x128 is typical-only and has no layout, so SRAM timing and power are estimates. ASAP7 has no LVS deck; sign-off traced metal to pins.

## Tools

The project needs the machine's sign-off command `signoff`, which is its sign-off: only SIGNOFF PASS counts as signed off. Synthesis, placement and routing, simulation and equivalence run on the tools that tools/README.rst names, with their versions and the step each one runs. OpenROAD extracts parasitics and draws the pictures, KLayout merges the GDS, Verilator builds the benches for the sign-off, and Python 3 with NumPy runs the project's own checks. The ASAP7 platform is read where it is installed and never copied.

## Building

- `make ci` (run by `.ci/run`, the test command): the functional sign-off subsets of both levels (lock, design, bench, coverage and mutants), the unit testbenches with their fail demonstrations, the readout check's fail demonstration, the mutant proofs, the partition's flow through global placement with its checks, its spare cell report and the equivalence proof of that netlist, the early sign-off of both levels, the floorplan check, and the project's own four-state and table checks.
- `make -k signoff THREADS=4`: both levels built in full, the partition first, and signed off, then the project's own checks: scan shift, reset after shift, gate coverage, the four-state run, SLVT share, floorplan, spare cell report, unit testbenches and their fail demonstrations, flat timing at 833.3 ps and at 888.9 ps (`make top-flat-timing-slow-grade`), the trunk plan report, IR share, the ECO readiness check, the proofs and the timing table by class. Then the hand-off and the release's digests. A release adds `SIGNOFF_FLAGS=--record`; `SIGNOFF_JOBS` (6 by default) sets the sign-off's parallel jobs.
- `make timing-classes CLASS_ROOT=... CLASS_STAGE=...`: slack by class of path in the partition, the top and flat, on the sign-off's folders or on any stage of a build. `make port-shares`: the top's and the partition's share of every path through a partition pin, from which the partition's budgets are set. `make area-by-unit`: standard-cell area by unit and kind of cell between two layouts.
- `make eco-readiness READINESS_ROOT=...`: a one-gate insertion with the nearest free spare of each flavour on every register D pin of the control units, with `make eco-readiness-fail-demo`.
- `make base BASE_COMMIT=... BASE_RUN=...`, `make base-compare BASE_ROOT=...`: the base stage of a metal-only ECO rebuilds a release from its commit and compares it with the digests of its release run. `make eco-site eco-top` (with `LAYOUT=eco`) patch a level on that base; an ECO keeps its RTL and test changes as patches in `eco/`.
- `make handoff`: the views for chip integration in build/handoff/ (see below), read back by tests/handoff/check_views.py. `make handoff-fail-demo` shows that check failing on broken views.
- `make top-floorplan-fail-demo top-supply-vias-fail-demo top-trunk-fail-demo`: the top's floorplan check, the floorplan stage's SRAM via count and the trunk plan report on bad inputs, each of which must fail. `make top-scan-en-arrival` measures the `scan_en` tree flat at SS and FF.
- `python3 scripts/gating_power.py build/signoff/dpc_site --before OTHER_RUN`: power by class, the fine gates' enable duties and the SRAM clock terms from a sign-off folder.
- `make bench-cpu-top bench-cpu-site`, `make bench-cpu-mutants-top bench-cpu-mutants-site`: every bench run built as the sign-off builds it and timed alone, plain or with a sample of drawn mutants selected. `make proofs`: the proofs that two survivors change no output.
- Each stage reruns only when the content of its inputs changes. The flow repeats exactly at a fixed thread count, and the release used four.

Make `build/` a link to a scratch folder before a long run. CI and a release start from an empty one.

## Hand-off views

`make handoff` writes build/handoff/ with a MANIFEST: the top's GDS (the kit's cells, the four partitions and the SRAM abstracts), its LEF abstract with pins by edge and obstructions through M7, Liberty at SS, TT and FF (each corner from a session of its own), the netlists of both levels, SPEF per corner for both levels with SPEF_SOURCES.txt, and the stand-alone integration SDC of each mode, which scripts/write_handoff_sdc.tcl generates into constraints/handoff/ with plain values and a reason for each exception. doc/integration.rst says what each view rests on and what changes for the chip in release 2.0.

## Releases

- Release 2.0, commit 1046b39: the 1.2 GHz grade, both levels rebuilt and signed off at 833.3 ps in run R46 with every own check passing.
- Release 1.3, commit 6f94675: the counter saturation ECO, signed off in run R40 with every own check passing; the partition patched metal-only on release 1.2's layout, the top rebuilt.
- Release 1.2, commit e1a8c92: ECO base with spare cells at both levels and the new testbench, signed off in run R38 with every own check passing.
- Release 1.1, commit 655bfef: power recovery by clock gating, signed off in run R34 with every own check passing. Its first release run, R29 (commit b104c2f), signed off with two own top checks failing.
- Release 1.0, commit 5b02ae0: both levels signed off in runs R14 and R16 (runs/R14_R16_release.rst).

## Documents

- doc/specification.rst: the specification, with rates, number formats, the times counted in cycles, every unit's arithmetic and cycle budget, memories, ring, resets, modes, floorplan, the clock plan and power.
- doc/interface.rst: ports, stream formats, ring frames and registers, and the outcome where requests meet.
- doc/integration.rst: what chip integration needs, from abutment and pins to clocks, clock gates, resets, scan, power and the views, and what release 2.0 changes.
- doc/design_review.rst: the review findings and the test or run that covers each.
- runs/: the run table and a record of each run that decided something.
