# Hardwood-DPC

Hardwood-DPC is the Doppler-compensating uplink receiver block of a high-speed-rail NR baseband SoC. It takes resource elements from four remote radio heads along the track, removes each site's Doppler and timing ramp, and combines the 16 antenna branches by maximum ratio, one combined RE and its gain every 12 cycles of a 1.125 GHz `core_clk`. It is built in ASAP7 as the site partition `dpc_site`, hardened once and placed four times, and the top `dpc_top` with 12 SRAMs.

![Routed top of release 1.3: four partitions along the north edge, each site's SRAMs under it, the combining logic at the centre of the south edge, spare clusters boxed in white](doc/images/dpc_top_routed.png)

**Release 1.3 (counter saturation ECO): SIGNOFF PASS at both levels and every one of the project's own checks passing, with the five event counters saturating at 255.** The change is an ECO on release 1.2. The partition takes it on the metal layers alone, on its spare cells, and the sign-off's frozen check holds it to release 1.2's placement, clock tree and cells (no cell added, moved or resized, 37 nets rerouted). The top could not take it on its spares, because two `LATE_COUNT` D pins read -2.4 and -1.3 ps in the patch's timing on the base, so the top was rebuilt in full from the patched RTL with its pins from the pin file of release 1.2's layout. Both levels were signed off in run R40, a clean checkout of commit 6f94675 beside the project with an empty build folder (`make -k signoff THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`), which exited with no failure. The metal-only base is release 1.2's own layout: the base stage rebuilt commit e1a8c92 and it equalled the digests of R38's databases in every file. Release 1.2 is commit e1a8c92 (run R38), release 1.1 is commit 655bfef (run R34) and release 1.0 is commit 5b02ae0; all stay buildable there.

## Targets and results

Every figure comes from run R40 unless the row names another. runs/R39_R40_counter_eco.rst records it, the base comparison, the flat-against-top comparison, the patch's slack table and the trials, and runs/excerpts/ holds the sign-off summaries, the frozen check's figures, the gate list as applied, the slack table, the spare cell reports, the bench CPU tables with mutants and the release's digests.

| Target | Limit | dpc_site | dpc_top | Source |
|---|---|---|---|---|
| Power on the workload (release 1.2's full slot), release 1.1 target | partition at most 12.9 mW; top's own cells and partitions at most 70 mW | 9.69 mW (9.69 in 1.2) | 60.9 (own cells 22.1, partitions 38.8) mW (61.1 in 1.2) | power check, R40 |
| Power with the SRAMs | estimate | | 101.2 mW, of which SRAMs 40.3 mW | power check, R40 |
| Setup, SS with 5% OCV, func | slack >= 0 | +29.1 ps | +26.9 ps (top), +26.9 ps flat | R40 |
| Hold, FF, func and shift | slack >= 0 | +10.0 ps | +15.0 ps (top), +10.0 ps flat | R40 |
| core_clk insertion delay | <= 600 ps | | 484.6 ps at SS, 297.1 ps at FF | R40 trunk report |
| core_clk skew | <= 80 ps in a partition, <= 100 ps block-wide | 23.0 ps | 69.2 ps block-wide at SS | R40 trunk report |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | 0.251% | 0.519%, 0.770% together | R40, IR share check |
| Frozen against the base | outline, ports, pins, pin order, placement, clock tree, base layers | PASS: 0 cells added, moved or resized, 37 nets rerouted | rebuilt in full | R40 |
| Patch slack on the base, both sessions | every endpoint >= 0 for metal-only | 51.3 ps or more | `LATE_COUNT` bits 6 and 7 at -2.4 and -1.3 ps | R40 own checks |
| Spare gates | about 1.5% of the synthesized cells | 480 (1.49%), 15 taken by the fix | 525 (1.45%) in 75 clusters, none taken (rebuilt) | R40 spare cell report |
| Loop: last DMRS RE to new phase | <= 27 cycles | 25 | | bench, R40 |
| Combining: last site's RE to output | <= 16 cycles | | 14 | bench, R40 |
| RE interval / output interval | <= 3 / <= 12 cycles | 3 | 12 | bench, R40 |
| Die area goal | <= 10,256 and 124,742 um2 | 9,173 | 116,358 | R40 |
| Synthesized cells | plan 27,000 and 17,000 | 32,642 | 36,223 | R40 |
| Bench CPU time with a mutant selected, worst run | under about 5 s (half the check's 10 s) | 7.02 s (`workload`, mutant 0) | 8.47 s (`ring`, mutant 10, a failing run); worst passing 6.37 s | tests/bench/cpu_times.py, load 7 to 12 |
| Top mutants caught by failing runs | 26 of 30 drawn, 14 of 20 in control logic | 30 of 30 and 19 of 20 | 27 of 30 and 17 of 20, all 44 by failing runs, none hung | R40 mutants check |
| Sign-off verdict | SIGNOFF PASS | PASS (28 passed) | PASS (29 passed) | R40 |

The power targets are this release's, not the specification's requirements. The SRAM view has a typical corner only, so the SRAM term and the total are estimates.

## What is closed and what is open

Closed in release 1.3:

- The five event counters saturate at 255 (interface note, register table). The RTL, the model, both benches and the unit testbenches change as patches in `eco/` (`eco/counter_saturation.patch`, `eco/benches.patch`) that make applies to a copy of the sources in build/eco/src, so the frozen design's files stay as release 1.2 left them. The ECO signs off with `eco/signoff/dpc_site.toml` and `eco/signoff/dpc_top.toml` under the same limits. The unit testbenches take each counter to 255 and past it, and fail on release 1.2's modules (`make eco-unit-tests`).
- The base (R9-2): `make base` rebuilds commit e1a8c92 at four threads and compares it with the committed digests of R38's databases, DEF text, GDS with cleared time stamps and layer by layer, netlists and views. All 13 files were equal in R40, so the partition's fix is metal-only against R38's layout itself. Every release run now writes its databases' digests (`make release-digests`, runs/excerpts/R40_digests.txt).
- Flat against top (R9-3): the router's timer adds a delay for gate inputs switching together that the kit's Liberty and the sign-off do not have. Flat timing turns it off (`tools/timing.tcl`) and now reads R38's compared path at +32.70 ps against the sign-off's +32.78 ps.
- The patch (R8-3, R8-4): `flow/eco/write_patch.py` writes the gate lists at pins of the base netlists, found by function, and checks every patched counter cone with the kit's cell functions. `tests/eco/patch_slack.tcl` reads every endpoint that the patch reaches on the base in a session of the sign-off's kind and in flat timing with no offset credited. The partition's patch (15 spares, two rewired pins) was applied by connections alone, its 37 nets routed alone beside every other net held as special wiring, and the stage's comparison and the sign-off's frozen check found nothing else changed. The routed picture draws the patched nets (doc/images/dpc_site_patch.png).
- The top's fix could not close on its spares: `LATE_COUNT` bits 6 and 7 close only with an OR2 within 5 um of their flops, and the nearest free one is 9 to 10 um away. Nine structures were tried (runs/R39_R40_counter_eco.rst). By the plan's rule the top was rebuilt in full from the patched RTL, with its pins from `flow/dpc_top/pins.tcl`, and signed off the same way without the frozen check.
- Spare room (R9-4, R9-5): the room table gives each patched counter pin the spare type, flavour and wire length at which it closes, from the slack table. The spare cell report checks the room on the base, checks an applied gate list by instance and pin, and its fail demonstration adds an unlisted loaded spare, a net with an unnamed load, a missing listed connection and a room shortage.
- Benches under mutants (R9-1): every run was timed with twelve drawn mutants of each level selected. The top's `workload` run combines a short slot with both DMRS symbols, their loop updates and steady combining, and the power check runs release 1.2's full slot through `[power]` workload with `+full_slot`. In R40 every top catch was a failing run, with none "hung".
- PEAK reads 0 from a site restart until the next measured update, as the RTL does; the model follows and the `doppler` run reads it during and after a restart. A correlator readout cannot fall due while another runs in a legal stream; the partition bench asserts it on `sb_` and a run kept out of the sign-off's list shows the check failing.
- Pin files of both levels from R38's layout; any full rebuild places its pins from them (the top's pins in R40 are R38's).
- The hand-off SDC counts port budgets from functional registers only, never a spare flop.
- Review findings R9-1 to R9-5 are in doc/design_review.rst with the run or test that covers each.

Closed in release 1.2 (commit e1a8c92, run R38): spare cells at both levels, the spare cell report, unit testbenches of the event counters, release 1.1's survivors caught or proved harmless. Closed in release 1.1 (commit 655bfef, run R34): fine clock gates and SRAM gates, the gating plan and clock budget, and review findings R5 to R7.

Open:

- The top is not metal-only: its fix needed an OR2 within 5 um of `u_site_ctrl.late_count[6]` and `[7]` (at x 333.8 um, y 75.9 and 76.4 um), or an LVT one within about 10 um, and the spare clusters have neither. A spare mix for a later fix should put LVT OR2 gates beside those flops.
- Survivors of R40's draws: at the top dpc_top 6 and 93, which `make proofs` shows to change no output; dpc_top 15 (`age_last[0]` of site 3's symbol buffer held at 1, which `COMBINE_LATENCY` checked only as a range does not see) and dpc_top 16 (bit 3 of one late timer's compare inverted, which moves a late drop that no run times exactly), both hidden as "hung" in R38 and without a test now; dpc_top 92 (reached only by the `ring_node` unit testbench) and dpc_top 104 (argued unobservable, no proof); in the partition dpc_site 106 (the phase sum's end marker held at 1), which has no test and no proof. dpc_top 92 (bit 5 of `LOOP_LATE_COUNT`) is reached only by the `ring_node` unit testbench, as before.
- Bench CPU time: the worst mutated runs are 8.47 s at the top and 7.02 s in the partition, measured with a load average of 7 to 12 beside them, against the aim of about half of the check's 10 s. They passed the check in R40 without a hang, but a busy machine could still bring one to the limit.
- The specification's as-built cell positions and per-region clock table are still R34's; only its summary of insertion, skew and SRAM pins was read again from R40 (runs/excerpts/R40_trunk_summary.txt has R40's regions).
- Flat hold inside the partitions (+10.0 ps at FF) was not compared term by term with the partition's sign-off.
- The partition's resynthesized RTL has 32,642 cells against 32,251 for release 1.2, 391 more for two counters' saturation; it is the equivalence reference only, and the layout keeps release 1.2's cells plus the 15 spares.
- The top's own registers keep their enable multiplexers (R19). Sizes exceed the plan, inside the locked size bars. fakeram_256x128 is typical-only and has no layout, so SRAM timing and power are estimates. ASAP7 has no LVS deck; sign-off traced metal to pins.

## Tools

The project needs the machine's sign-off command `signoff`, which is its sign-off: only SIGNOFF PASS counts as signed off. Synthesis, placement and routing, simulation and equivalence run on the tools that tools/README.rst names, with their versions and the step each one runs. OpenROAD extracts parasitics and draws the pictures, KLayout merges the GDS, Verilator builds the benches for the sign-off, and Python 3 with NumPy runs the project's own checks. The ASAP7 platform is read where it is installed and never copied.

## Building

- `make ci` (run by `.ci/run`, the test command): the functional sign-off subsets of both levels of the ECO's patched copy (lock, design, bench, coverage and mutants), the unit testbenches of the frozen design and of the ECO with their fail demonstrations, the readout check's fail demonstration, the mutant proofs, the partition's flow through global placement with its checks, its spare cell report and the equivalence proof of that netlist, the early sign-off of both levels, the floorplan check, and the project's own four-state and table checks.
- `make -k signoff THREADS=4`: in this release (`LAYOUT=eco`, `LAYOUT_TOP=full`) the base stage rebuilds release 1.2 and compares it with R38's digests, the partition is patched on it metal-only and its views written again, the top is rebuilt from the patched RTL, and the ECO's sign-off (`eco/signoff/`) runs on both levels. The project's own checks follow: scan shift, reset after shift, gate coverage, the four-state run, SLVT share, floorplan, flat timing, trunk plan report, IR share, and the ECO's own (gate lists and their function check, the patch's slack on the base, the room table, the comparison with the base, the spare cell report on the applied list, the unit testbenches, each with its fail demonstration). Then the hand-off and the release's digests. A release adds `SIGNOFF_FLAGS=--record`; `SIGNOFF_JOBS` sets the sign-off's parallel jobs. `LAYOUT=full` builds the frozen design's whole flow instead.
- `make base`, `make base-compare BASE_ROOT=...`, `make base-digest-demo`: the base stage and its comparison. `make eco-site eco-top`: the metal-only stage on a level (the top's is kept for a later fix). `make eco-patch-lists eco-patch-slack`: the gate lists and the patch's slack on the base.
- `make handoff`: the views for chip integration in build/handoff/ (see below), read back by tests/handoff/check_views.py. `make handoff-fail-demo` shows that check failing on broken views.
- `make top-floorplan-fail-demo top-supply-vias-fail-demo top-trunk-fail-demo`: the top's floorplan check, the floorplan stage's SRAM via count and the trunk plan report run on bad inputs, each of which must fail. `make top-trunk-report TRUNK_PARASITICS=flow` runs the report on the router's extraction before sign-off. `make top-scan-en-arrival` measures the `scan_en` tree flat at SS and FF for the integration notes.
- `python3 scripts/gating_power.py build/signoff/dpc_site --before OTHER_RUN`: power by class, the fine gates' enable duties and the SRAM clock terms from a sign-off folder.
- `make bench-cpu-top bench-cpu-site`: every bench run built as the sign-off builds it and timed alone; `make bench-cpu-mutants-top bench-cpu-mutants-site` with a sample of drawn mutants selected. `make proofs`: the proofs that two release 1.1 survivors change no output.
- Each stage reruns only when the content of its inputs changes. The flow repeats exactly at a fixed thread count, and the release used four.

Make `build/` a link to a scratch folder before a long run. CI and a release start from an empty one.

## Hand-off views

`make handoff` writes build/handoff/ with a MANIFEST: the top's GDS (the kit's cells, the four partitions and the SRAM abstracts), its LEF abstract with pins by edge and obstructions through M7, Liberty at SS, TT and FF (each corner from a session of its own), the netlists of both levels, SPEF per corner for both levels with SPEF_SOURCES.txt, and the stand-alone integration SDC of each mode, which scripts/write_handoff_sdc.tcl generates into constraints/handoff/ with plain values and a reason for each exception. doc/integration.rst says what each view rests on.

## Releases

- Release 1.3, commit 6f94675: the counter saturation ECO, signed off in run R40 with every own check passing; the partition patched metal-only on release 1.2's layout, the top rebuilt.
- Release 1.2, commit e1a8c92: ECO base with spare cells at both levels and the new testbench, signed off in run R38 with every own check passing.
- Release 1.1, commit 655bfef: power recovery by clock gating, signed off in run R34 with every own check passing. Its first release run, R29 (commit b104c2f), signed off with two own top checks failing.
- Release 1.0, commit 5b02ae0: both levels signed off in runs R14 and R16 (runs/R14_R16_release.rst).

## Documents

- doc/specification.rst: the specification, with rates, number formats, every unit's arithmetic and cycle budget, memories, ring, resets, modes, floorplan, the clock plan and power.
- doc/interface.rst: ports, stream formats, ring frames and registers, and the outcome where requests meet.
- doc/integration.rst: what chip integration needs, from abutment and pins to clocks, clock gates, resets, scan, power and the views.
- doc/design_review.rst: the review findings and the test or run that covers each.
- runs/: the run table and a record of each run that decided something.
