# Hardwood-DPC

Hardwood-DPC is the Doppler-compensating uplink receiver block of a high-speed-rail NR baseband SoC. It takes resource elements from four remote radio heads along the track, removes each site's Doppler and timing ramp, and combines the 16 antenna branches by maximum ratio, one combined RE and its gain every 12 cycles of a 1.125 GHz `core_clk`. It is built in ASAP7 as the site partition `dpc_site`, hardened once and placed four times, and the top `dpc_top` with 12 SRAMs.

![Routed top: four partitions along the north edge, each site's SRAMs under it, the combining logic at the centre of the south edge](doc/images/dpc_top_routed.png)

**Release 1.1 (power recovery): SIGNOFF PASS at both levels and every one of the project's own checks passing.** Both levels were rebuilt and signed off in run R34, a clean checkout of commit 655bfef beside the project with an empty build folder (`make -k signoff THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`), which exited with no failure. The first release run of 1.1, R29 (commit b104c2f), signed off but failed two of the top's own checks; R30 to R32 fixed them, and R33, a release run of 655bfef, stopped on a time limit of the sign-off's mutants check (see Open). Release 1.0 is commit 5b02ae0 and stays buildable there.

## Targets and results

Every figure comes from run R34. runs/R30_R34_floorplan_and_release.rst records it and the runs that decided the floorplan, and runs/excerpts/ holds the sign-off summaries, the flat timing, the trunk plan summary with every SRAM's clock pin, the floorplan check and the SRAM supply vias.

| Target | Limit | dpc_site | dpc_top | Source |
|---|---|---|---|---|
| Power on the workload, release 1.1 target | partition at most 12.9 mW; top's own cells and partitions at most 70 mW | 9.52 mW (16.16 in 1.0) | 60.1 (own cells 22.0, partitions 38.1) mW (87.7 in 1.0) | power check, R34 |
| Power with the SRAMs | estimate | | 100.3 mW, of which SRAMs 40.3 mW (161.5 and 73.8 in 1.0) | power check, R34 |
| Setup, SS with 5% OCV, func | slack >= 0 | +25.6 ps | +27.1 ps (top), +25.6 ps flat | R34 |
| Hold, FF, func and shift | slack >= 0 | +10.1 ps | +15.5 ps (top), +10.1 ps flat | R34 |
| core_clk insertion delay | <= 600 ps | | 475.6 ps at SS, 290.6 ps at FF | R34 trunk report |
| core_clk skew | <= 80 ps in a partition, <= 100 ps block-wide | 22.2 ps | 72.7 ps block-wide at SS | R34 trunk report |
| SRAM clock pin against its leaf's latest register | no later (specification, Clock plan) | | 8.2 to 29.1 ps ahead at SS, 4.3 to 19.6 ps at FF | R34 trunk report |
| SRAM supply vias (M4 to M5) | every crossing, no PDN-0110 | | 436 VDD and 440 VSS on each of the 12 SRAMs | R34 floorplan log |
| Loop: last DMRS RE to new phase | <= 27 cycles | 25 | | bench, R34 |
| Combining: last site's RE to output | <= 16 cycles | | 14 | bench, R34 |
| RE interval / output interval | <= 3 / <= 12 cycles | 3 | 12 | bench, R34 |
| Static IR drop | 0.5% partition, 1.5% top, 2% together | 0.237% | 0.510%, 0.747% together | R34, IR share check |
| Die area goal | <= 10,256 and 124,742 um2 | 9,173 | 116,358 | R34 |
| Synthesized cells | plan 27,000 and 17,000 | 32,251 | 36,108 | R34 |
| Flops behind a fine clock gate | | 4,605 of 6,733 behind 91 gates, 85 of them enabled under 10% of cycles | registers keep their enables; 12 SRAM gates | R34, scripts/gating_power.py |
| Sign-off verdict | SIGNOFF PASS | PASS (27 passed) | PASS (29 passed) | R34 |

The power targets are this release's, not the specification's requirements. The SRAM view has a typical corner only, and charges its clock-pin energy at every edge whether the SRAM is accessed or not, so the SRAM term and the total are estimates, and most of their fall is a property of that view.

## What is closed and what is open

Closed in release 1.1:

- Fine clock gates in the partition, inferred by synthesis on groups of 8 to 64 flops with `scan_en` as their test enable, and a gate in each SRAM's wrapper, enabled by the access. The partition's power fell by 41%, and the top's own cells and partitions by 32%.
- The specification's gating plan, measured per unit on the workload, and the clock budget with a fine-gate stage (specification, sections "Gates", "Clock plan" and "Power").
- The gate coverage check counts fine, always-enabled and SRAM gates per region, and the trunk plan report classes gates by depth with the registered-enable rule for the five regional gates only. Both, and the four-state run of the gated partition netlist, are shown failing on bad inputs (`make gating-fail-demo gating-fail-demo-top top-trunk-fail-demo xprop-fail-demo`).
- The estimate overrun's stale comparison is computed for both possible reads ahead of the late choice (R6-3).
- The top's detailed route at the sign-off's 1 ps on the scan ports (R6-1): the port strip above the partitions has rows, with straps over it that keep clear of the partitions' pins, and the flow times `scan_en` over two periods and reads the sign-off's 1 ps.
- The top's floorplan (R7-1): each site's three SRAMs stand within its partition's span, two on the outer side of the partition's clock pin and one on the inner side. The specification, the flow and the top floorplan check say the same, and the check's fail demonstration catches an SRAM in another site's span, a strip a row short and an SRAM beside the clock pin (`make top-floorplan-fail-demo`).
- The SRAM clock bound (R7-2): the trunk plan report measures each SRAM clock pin against the latest register of the leaf whose buffer its gate replaced, at SS and FF with the sign-off's parasitics, and the routed ECO resizes a gate that the wires leave late (three gates of site 3 in this release). Its fail demonstration adds a stage behind one SRAM's gate and one in front of another's.
- The SRAM supply vias (R7-3): every SRAM stands halfway between two M5 strap pairs, and the floorplan stage counts each SRAM's vias and fails on a missing one or on PDN-0110 (`make top-supply-vias-fail-demo`).
- The specification's as-built figures (R7-4) come from R34.
- Review findings R5-1 to R5-5, R6-1 to R6-3 and R7-1 to R7-4 are in doc/design_review.rst with the run or test that covers each.

Open:

- Bench gaps (R6-4): a one-cycle-late overrun drop survives the mutants, and neither the `OVERRUN_COUNT` wrap nor an overrun of every site at once is run. The testbench is locked in this release.
- Mutants that survive the bench. The sign-off's mutants check passes above its floors, but in R34 it left these uncaught. In the partition: the ring side's core reset synchronizer held released or its reset held low (the ring node's core registers are never checked for clearing by a reset after activity), and the phase sum's end marker (`low_end`) held high. At the top: `symbol_first` ignoring bit 2 of the subcarrier, site 3's overrun drops left out of `OVERRUN_COUNT` (part of R6-4), bit 5 of `LOOP_LATE_COUNT` (the bench never reaches 32 late loops), and the estimate buffer's stale flag loaded on every cycle rather than on a read. CI's own draw of the top also left the Doppler point 1 never chosen by the peak search, a failed beat counted while the ingress is disabled, and the peak point loaded on every loop firing without its apply condition. The testbench is locked in this release, so none of them has a better test yet.
- The sign-off's mutants check runs the top's `workload` bench a second time under a CPU limit of 10 s, and that run takes 9.0 s alone on this machine and up to 11.4 s with ten copies side by side. R33 stopped on it; R34 passed it with six sign-off jobs. The limit is the sign-off's and did not follow the configuration's patience, so a busy machine can fail that check again.
- The top's own registers keep their enable multiplexers. With fine gates the top's net-by-net trees left gated flops up to 200 ps late (R19), and the partitions alone meet the target.
- Sizes exceed the plan (cells above), inside the locked size bars. The trunk uses 0.16 um at double spacing (no double width on M6 and M7).
- fakeram_256x128 is typical-only and has no layout, so SRAM timing and power are estimates. ASAP7 has no LVS deck; sign-off traced metal to pins.

## Tools

The project needs the machine's sign-off command `signoff`, which is its sign-off: only SIGNOFF PASS counts as signed off. Synthesis, placement and routing, simulation and equivalence run on the tools that tools/README.rst names, with their versions and the step each one runs. OpenROAD extracts parasitics and draws the pictures, KLayout merges the GDS, Verilator builds the benches for the sign-off, and Python 3 with NumPy runs the project's own checks. The ASAP7 platform is read where it is installed and never copied.

## Building

- `make ci` (run by `.ci/run`, the test command): the functional sign-off subsets of both levels (lock, design, bench, coverage and mutants), the partition's flow through global placement with its checks and the equivalence proof of that netlist, the early sign-off of both levels, the floorplan check, and the project's own four-state and table checks.
- `make -k signoff THREADS=4`: rebuilds both levels from the committed files to GDS, runs the whole sign-off of each, then the project's own checks on the routed netlists (scan shift, reset after shift, gate coverage, the four-state run of the gated partition, SLVT share, floorplan, flat timing, trunk plan report with the sign-off's parasitics, IR share) and the hand-off. A release adds `SIGNOFF_FLAGS=--record`; `SIGNOFF_JOBS` sets the sign-off's parallel jobs.
- `make handoff`: the views for chip integration in build/handoff/ (see below), read back by tests/handoff/check_views.py. `make handoff-fail-demo` shows that check failing on broken views.
- `make top-floorplan-fail-demo top-supply-vias-fail-demo top-trunk-fail-demo`: the top's floorplan check, the floorplan stage's SRAM via count and the trunk plan report run on bad inputs, each of which must fail. `make top-trunk-report TRUNK_PARASITICS=flow` runs the report on the router's extraction before sign-off. `make top-scan-en-arrival` measures the `scan_en` tree flat at SS and FF for the integration notes.
- `python3 scripts/gating_power.py build/signoff/dpc_site --before OTHER_RUN`: power by class, the fine gates' enable duties and the SRAM clock terms from a sign-off folder.
- Each stage reruns only when the content of its inputs changes. The flow repeats exactly at a fixed thread count, and the release used four.

Make `build/` a link to a scratch folder before a long run. CI and a release start from an empty one.

## Hand-off views

`make handoff` writes build/handoff/ with a MANIFEST: the top's GDS (the kit's cells, the four partitions and the SRAM abstracts), its LEF abstract with pins by edge and obstructions through M7, Liberty at SS, TT and FF (each corner from a session of its own), the netlists of both levels, SPEF per corner for both levels with SPEF_SOURCES.txt, and the stand-alone integration SDC of each mode, which scripts/write_handoff_sdc.tcl generates into constraints/handoff/ with plain values and a reason for each exception. doc/integration.rst says what each view rests on.

## Releases

- Release 1.1, commit 655bfef: power recovery by clock gating, signed off in run R34 with every own check passing. Its first release run, R29 (commit b104c2f), signed off with two own top checks failing.
- Release 1.0, commit 5b02ae0: both levels signed off in runs R14 and R16 (runs/R14_R16_release.rst).

## Documents

- doc/specification.rst: the specification, with rates, number formats, every unit's arithmetic and cycle budget, memories, ring, resets, modes, floorplan, the clock plan and power.
- doc/interface.rst: ports, stream formats, ring frames and registers, and the outcome where requests meet.
- doc/integration.rst: what chip integration needs, from abutment and pins to clocks, clock gates, resets, scan, power and the views.
- doc/design_review.rst: the review findings and the test or run that covers each.
- runs/: the run table and a record of each run that decided something.
