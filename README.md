# Hardwood-DPC

Hardwood-DPC is the Doppler-compensating uplink receiver block of a high-speed-rail NR baseband SoC. It takes resource elements from four remote radio heads along the track, removes each site's Doppler and timing ramp, and combines the 16 antenna branches by maximum ratio, one combined RE and its gain every 12 cycles of a 1.125 GHz `core_clk`. It is built in ASAP7 as the site partition `dpc_site`, hardened once and placed four times, and the top `dpc_top` with 12 SRAMs.

![Routed top: four partitions along the north edge, each site's SRAMs under it, the combining logic at the centre of the south edge, spare clusters boxed in white](doc/images/dpc_top_routed.png)

**Release 1.2 (ECO base): SIGNOFF PASS at both levels and every one of the project's own checks passing, with spare cells at both levels, a testbench that catches most of release 1.1's surviving mutants, and unit testbenches that run every event counter past 256.** Both levels were rebuilt and signed off in run R38, a clean checkout of commit e1a8c92 beside the project with an empty build folder (`make -k signoff THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`), which exited with no failure. Two release 1.1 survivors are neither caught nor proved harmless, and the top's workload run is 5% cheaper, not the planned half (see Open). Release 1.1 is commit 655bfef (run R34) and release 1.0 is commit 5b02ae0; both stay buildable there.

## Targets and results

Every figure comes from run R38. runs/R35_R38_spare_cells_and_release.rst records it and the trial layouts that set the spare cells, and runs/excerpts/ holds the sign-off summaries, the spare cell reports and fail demonstration, the counter patch's gate list with its slack and spare count, the trunk plan summary, the flat timing, power by class, the unit tests, the bench CPU times and the mutant reruns.

| Target | Limit | dpc_site | dpc_top | Source |
|---|---|---|---|---|
| Power on the workload, release 1.1 target | partition at most 12.9 mW; top's own cells and partitions at most 70 mW | 9.69 mW (9.52 in 1.1) | 61.1 (own cells 22.3, partitions 38.8) mW (60.1 in 1.1) | power check, R38 |
| Power with the SRAMs | estimate | | 101.4 mW, of which SRAMs 40.3 mW | power check, R38 |
| Setup, SS with 5% OCV, func | slack >= 0 | +29.1 ps | +26.7 ps (top), +10.4 ps flat | R38 |
| Hold, FF, func and shift | slack >= 0 | +10.0 ps | +14.9 ps (top), +10.0 ps flat | R38 |
| core_clk insertion delay | <= 600 ps | | 482.7 ps at SS, 294.1 ps at FF | R38 trunk report |
| core_clk skew | <= 80 ps in a partition, <= 100 ps block-wide | 23.0 ps | 68.8 ps block-wide at SS | R38 trunk report |
| SRAM clock pin against its leaf's latest register | no later (specification, Clock plan) | | 6.5 to 30.4 ps ahead at SS, 7.1 to 25.2 ps at FF | R38 trunk report |
| SRAM supply vias (M4 to M5) | every crossing, no PDN-0110 | | 436 VDD and 440 VSS on each of the 12 SRAMs | R38 floorplan log |
| Spare gates | about 1.5% of the synthesized cells, at least 1.4% | 480 (1.49%) in 14 clusters, 14 spare flops | 525 (1.45%) in 75 clusters, 75 spare flops | R38 spare cell report |
| Counter fix's share of nearby spares | at most half of each type within 40 um | 17% at the ring node | 34% at `site_ctrl` | R38 spare cell report |
| Loop: last DMRS RE to new phase | <= 27 cycles | 25 | | bench, R38 |
| Combining: last site's RE to output | <= 16 cycles | | 14 | bench, R38 |
| RE interval / output interval | <= 3 / <= 12 cycles | 3 | 12 | bench, R38 |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | 0.251% | 0.519%, 0.770% together | R38, IR share check |
| Die area goal | <= 10,256 and 124,742 um2 | 9,173 | 116,358 | R38 |
| Synthesized cells | plan 27,000 and 17,000 | 32,251 | 36,250 | R38 |
| Bench CPU time, all runs | well under 40 s | 7.0 s | 29.3 s, of which `workload` 7.75 s | R38, tests/bench/cpu_times.py |
| Sign-off verdict | SIGNOFF PASS | PASS (27 passed) | PASS (29 passed) | R38 |

The power targets are this release's, not the specification's requirements. The SRAM view has a typical corner only, and charges its clock-pin energy at every edge whether the SRAM is accessed or not, so the SRAM term and the total are estimates, and most of their fall is a property of that view.

## What is closed and what is open

Closed in release 1.2:

- Spare cells at both levels (specification, section "Spare cells"): a flow step after the first global placement puts clusters of tied spare gates, one tie cell of each polarity and a scan flop on a grid (35 um in the partition, 40 um at the top) and beside the control logic, with a mix set from the next release's counter fix. The clusters beside `site_ctrl` carry LVT OR gates as well, because `MISMATCH_COUNT`'s D paths leave too little slack for an RVT OR stage. Spare flops beside the ring node and `ring_master` hang on the always-enabled branch and are exempted by name in the gate coverage check (R8-5). The layout pictures box every cluster.
- The next release's counter fix written gate by gate at pins of release 1.1's netlists, with the slack of every D pin it touches and its spare count (R8-3, runs/excerpts/R34_counter_patch_gate_list.txt).
- The spare cell report (`make spares-site spares-top`) lists every cluster, counts spares by type, region and clock branch, checks the fix's share of nearby spares and fails on a floating spare input, a loaded spare output, a spare flop loaded beyond its scan path or a cluster without its two tie cells. Its fail demonstration plants four faults (`make spares-fail-demo`).
- Unit testbenches of `site_ctrl` and `ring_node` run every event counter past 256 against the interface's count, on the simulator and in CI, with a fail demonstration on seven faulty copies (`make unit-tests unit-fail-demo`, R8-1, R8-2). `ERROR_COUNT` also runs past 256 in the partition's bench.
- Release 1.1's survivors dpc_site 17 and 109 (`reset_sweep`), dpc_top 8 (`overrun`) and CI's dpc_top 17 and 105 (`mismatch`) are caught by the benches; dpc_top 6 and 93 are proved to change no output (`make proofs`, dpc_top 6 under the interface's order of the symbol stream; the proofs landed after the release commit and run in CI). The bench gaps of R6-4 are closed: every site overruns at once, and a drop one cycle late fails the data check.
- Review findings R8-1 to R8-5 are in doc/design_review.rst with the run or test that covers each, R8-4 as a rule for the next release.

Closed in release 1.1 (commit 655bfef, run R34): fine clock gates in the partition and a gate at every SRAM, the gating plan and clock budget, the gate coverage check and trunk plan report by gate class, the estimate overrun's parallel stale comparison (R6-3), the top's route at the sign-off's 1 ps on the scan ports (R6-1), the floorplan with each site's SRAMs under its partition (R7-1), the SRAM clock bound against each leaf (R7-2), the SRAM supply vias (R7-3) and the specification's as-built figures of R34 (R7-4).

Open:

- Two survivors have neither a test nor a proof. dpc_site 106 (the phase sum's end marker held at 1) loads the CORDIC after every antenna and gives the same angle at the same time in every run; a formal check found no difference in 31 cycles from reset, too short for a loop update, and its unbounded attempts gave no answer. dpc_top 104 of CI's draw (a failed beat counted while the ingress is disabled) never reaches `st_error`, because the disable holds the read side in restart; no proof was made across its two clocks.
- dpc_top 92 (bit 5 of `LOOP_LATE_COUNT`) stays a survivor of the sign-off's draw: no working design makes a late loop update, which an RTL assertion forbids, so only the `ring_node` unit testbench reaches it, and its copy with that change fails.
- The top's `workload` run is 5% cheaper (32.50 G against 34.26 G instructions), not the planned half. Its stimulus and every port are unchanged edge for edge, and the bench's own checking is only about 4% of the run, so the goal of about 5 s cannot be met by the bench alone. It took 7.75 s of CPU in R38's timing run, against the sign-off mutants check's limit of 10 s.
- tool: the sign-off's mutants check makes the top's `workload` run about 60% slower when any mutant is selected (57.75 G against 35.43 G instructions, counted on mutant 6), so that run reaches the 10 s limit for every mutant and is counted "hung". In R38, 48 of the top's 51 mutants were caught that way, so the top's mutants figure does not measure its bench. The reruns of the listed survivors in every other run (runs/excerpts/R38_mutant_reruns.txt) stand in for it. A no-mutant `workload` run also reached the limit once in those reruns, with the release run beside it, so a busy machine can still fail that check.
- The counter fix at `MISMATCH_COUNT` closes only narrowly: with an LVT OR beside the flops its worst D pin read +6.9 ps in the patch's timing on R34's netlist, and with an RVT one -4.3 ps. The next release must read it again on this layout and rebuild if it does not close.
- Flat timing's worst setup path is a top combiner path at +10.4 ps, which the top's own sign-off times at +32.8 ps; the difference between the two sessions was not examined.
- Noticed and not tested: PEAK after a site restart is not specified (the RTL clears the loop's peak registers, the model keeps the last peak, and no run reads PEAK before the next update); in `dmrs_corr` a readout that falls due while another runs may be dropped, which was seen in the RTL and not checked against the real tap stream.
- The top's own registers keep their enable multiplexers. With fine gates the top's net-by-net trees left gated flops up to 200 ps late (R19), and the partitions alone meet the target.
- Sizes exceed the plan (cells above), inside the locked size bars. The trunk uses 0.16 um at double spacing (no double width on M6 and M7).
- fakeram_256x128 is typical-only and has no layout, so SRAM timing and power are estimates. ASAP7 has no LVS deck; sign-off traced metal to pins.

## Tools

The project needs the machine's sign-off command `signoff`, which is its sign-off: only SIGNOFF PASS counts as signed off. Synthesis, placement and routing, simulation and equivalence run on the tools that tools/README.rst names, with their versions and the step each one runs. OpenROAD extracts parasitics and draws the pictures, KLayout merges the GDS, Verilator builds the benches for the sign-off, and Python 3 with NumPy runs the project's own checks. The ASAP7 platform is read where it is installed and never copied.

## Building

- `make ci` (run by `.ci/run`, the test command): the functional sign-off subsets of both levels (lock, design, bench, coverage and mutants), the unit testbenches and their fail demonstration, the mutant proofs, the partition's flow through global placement with its checks, its spare cell report and the equivalence proof of that netlist, the early sign-off of both levels, the floorplan check, and the project's own four-state and table checks.
- `make -k signoff THREADS=4`: rebuilds both levels from the committed files to GDS, runs the whole sign-off of each, then the project's own checks on the routed netlists (scan shift, reset after shift, gate coverage, the four-state run of the gated partition, SLVT share, floorplan, flat timing, trunk plan report with the sign-off's parasitics, the spare cell report and its fail demonstration, the unit testbenches, IR share) and the hand-off. A release adds `SIGNOFF_FLAGS=--record`; `SIGNOFF_JOBS` sets the sign-off's parallel jobs.
- `make handoff`: the views for chip integration in build/handoff/ (see below), read back by tests/handoff/check_views.py. `make handoff-fail-demo` shows that check failing on broken views.
- `make top-floorplan-fail-demo top-supply-vias-fail-demo top-trunk-fail-demo`: the top's floorplan check, the floorplan stage's SRAM via count and the trunk plan report run on bad inputs, each of which must fail. `make top-trunk-report TRUNK_PARASITICS=flow` runs the report on the router's extraction before sign-off. `make top-scan-en-arrival` measures the `scan_en` tree flat at SS and FF for the integration notes.
- `python3 scripts/gating_power.py build/signoff/dpc_site --before OTHER_RUN`: power by class, the fine gates' enable duties and the SRAM clock terms from a sign-off folder.
- `make bench-cpu-top bench-cpu-site`: every bench run built as the sign-off builds it and timed alone. `make proofs`: the proofs that two release 1.1 survivors change no output.
- Each stage reruns only when the content of its inputs changes. The flow repeats exactly at a fixed thread count, and the release used four.

Make `build/` a link to a scratch folder before a long run. CI and a release start from an empty one.

## Hand-off views

`make handoff` writes build/handoff/ with a MANIFEST: the top's GDS (the kit's cells, the four partitions and the SRAM abstracts), its LEF abstract with pins by edge and obstructions through M7, Liberty at SS, TT and FF (each corner from a session of its own), the netlists of both levels, SPEF per corner for both levels with SPEF_SOURCES.txt, and the stand-alone integration SDC of each mode, which scripts/write_handoff_sdc.tcl generates into constraints/handoff/ with plain values and a reason for each exception. doc/integration.rst says what each view rests on.

## Releases

- Release 1.2, commit e1a8c92: ECO base with spare cells at both levels and the new testbench, signed off in run R38 with every own check passing.
- Release 1.1, commit 655bfef: power recovery by clock gating, signed off in run R34 with every own check passing. Its first release run, R29 (commit b104c2f), signed off with two own top checks failing.
- Release 1.0, commit 5b02ae0: both levels signed off in runs R14 and R16 (runs/R14_R16_release.rst).

## Documents

- doc/specification.rst: the specification, with rates, number formats, every unit's arithmetic and cycle budget, memories, ring, resets, modes, floorplan, the clock plan and power.
- doc/interface.rst: ports, stream formats, ring frames and registers, and the outcome where requests meet.
- doc/integration.rst: what chip integration needs, from abutment and pins to clocks, clock gates, resets, scan, power and the views.
- doc/design_review.rst: the review findings and the test or run that covers each.
- runs/: the run table and a record of each run that decided something.
