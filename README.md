# Hardwood-DPC

Hardwood-DPC is the Doppler-compensating uplink receiver block of a high-speed-rail NR baseband SoC. It takes resource elements from four remote radio heads along the track, removes each site's Doppler and timing ramp, and combines the 16 antenna branches by maximum ratio, one combined RE and its gain every 12 cycles of a 1.125 GHz `core_clk`. It is built in ASAP7 as the site partition `dpc_site`, hardened once and placed four times, and the top `dpc_top` with 12 SRAMs.

![Routed top: four partitions along the north edge, each site's SRAMs under it, the combining logic at the centre of the south edge](doc/images/dpc_top_routed.png)

**Status: not signed off.** The partition `dpc_site` is signed off (SIGNOFF PASS, run R07). The top `dpc_top` is SIGNOFF OPEN (run R11): 28 checks passed, and the one open check, sdc, stands in signoff/pending with its cause (the scan ports have no budget in the functional mode).

## Targets and results

Figures come from commit 791a438 for the partition's layout and from the top's flow of commit 6303b16 with the supply fix of cf2cdb7 for the top's, with the benches of dcc4d57 and the runs named in the last column (see runs/runs.rst).

| Target | Limit | dpc_site | dpc_top | Source |
|---|---|---|---|---|
| Setup, both modes, SS with 5% OCV | slack >= 0 | +20.8 ps | +13.7 ps (top alone), +15.2 ps flat | R07, R09 |
| Hold, both modes, SS and FF | slack >= 0 | +12.9 ps | +5.6 ps (top alone), +13.3 ps flat | R07, R09 |
| core_clk insertion delay | <= 600 ps | 194 ps inside | 462 ps block-wide at SS, 266 ps at FF | R07, R09 trunk report |
| core_clk skew | <= 80 ps in a partition, <= 100 ps block-wide | 6.5 ps | 7.9 ps per partition, 37.0 ps block-wide at SS | R07, R09 trunk report |
| Flops behind their region's gate | every one but the ring node's | met | met | gate coverage check, R09 |
| Loop: last DMRS RE to new phase | <= 27 cycles | 25 | | bench, R07 |
| Combining: last site's RE to output | <= 16 cycles | | 14 | top bench |
| RE interval at the partition | <= 3 cycles | 3.0 | | bench, R07 |
| Output interval | <= 12 cycles | | 12.0 | top bench |
| Starting utilization | 58% partition, 53% top | 58.0% | 52.8% | floorplan logs, R07 and R09 |
| Channels between partitions | <= 12 um | | 11.664 um | floorplan check, R09 |
| Routing layers | M6 partition, M7 top | M6 | M7 | sign-off routing (R07), floorplan check (R09) |
| SLVT share | <= 35% of cells | 11.3% | 11.7% of the top's own cells, 10.3% of the whole block | SLVT check, R07 and R09 layouts |
| Static IR drop | 0.5% partition, 1.5% top, 2% together, SRAM 3 mW | 0.24% | 0.64%, 0.88% with the partition's | R07, R11, IR share check |
| Cells | plan 27,000 and 17,000 | 38,234 synthesized | 35,821 synthesized (74,925 placed with taps), 188,267 with the partitions | R07, R09 |
| Sign-off verdict | SIGNOFF PASS | PASS | OPEN: 28 passed, sdc open (see Open) | R07, R11 |


## What is closed and what is open

Closed:

- Specification, interface note, integration notes and review table, with the second review's cases R2-1 to R2-4 and three more found while building (R3-1 to R3-3).
- Bit-exact reference model, the whole RTL of both levels at full size (NLANES = 2 from the first synthesis), and a testbench per level written from the specification: ten runs for the partition, twelve for the top, all passing, with the four FIGURE lines. Coverage 99.9% of lines and 99.5% of branches in the partition; mutants caught 29 of 30 and 18 of 20 in the partition, and pass both bars at the top.
- Constraints of both modes at both levels, every crossing bounded and every exception explained.
- The flow from synthesis to GDS for both levels: designed floorplans, scan swap and stitching per domain, the partition's gate as the first cell on its clock pin, the top's H-shaped core_clk trunk, routing to M6 and M7 with no overflow and no DRC violation, partition views per corner.
- `dpc_site` is signed off: SIGNOFF PASS in run R07.
- The project's own checks on the routed netlists: scan shift through every chain (16 and 80), reset after shift, gate coverage, SLVT share, floorplan and scan targets, flat timing of the hierarchy in both modes at SS and FF, and the trunk plan report.
- RTL freeze at commit 9003d5b. Later RTL changes need a reason from a report, a review or a failing test. The outline at freeze is 789.750 x 157.950 um (124,741 um2): the top's own cells at scan size (5,854 um2) and its macros (57,877 um2, the 12 SRAMs and the four partitions) over the 53% starting utilization, on a 5:1 rectangle rounded up to whole rows (52.8%).

Open:

- `dpc_top` sdc: the scan ports have no functional budget, because the wire from `u_site3`'s chains to the west edge takes the whole period. Moving those chains' pins or adding a pipeline flop is left open.
- The top's sustained workload carries the full 273-PRB carrier only in the DMRS symbols of its first two slots and in one more symbol, and 2 PRBs elsewhere, because the mutant check repeats each run under a 10 s processor limit. The throughput figure is measured on a full-carrier symbol; the partition's workload runs the full carrier throughout.
- The plan's trunk of double-width wire: the kit has no double width on M6 and M7, so the trunk uses 0.16 um at double spacing, and the centre tap sits at the trunk's midpoint rather than at an equal wire length.
- Sizes: the partition synthesizes to 38,234 cells and the top to 35,821, against the plan's 27,000 and 17,000 (both inside the locked size bar). The die is 790 x 158 um against the plan's 660 x 132 um.
- Mutant survivors that no short test reaches: a one-cycle window of the combiner's busy flag, bit 5 of LOOP_LATE_COUNT, a CORDIC load repeat thought equivalent, the core reset's copy on the ring side (which no port shows at the specified clocks), the late timer's exact count and the middle Doppler point of one site.
- Shorter allocations than 22 PRBs at the full 512-word lead let a site's estimates overwrite the bank still in use. The specification states the limit and the RTL does not guard it.
- SRAM timing is the kit's typical-only fakeram view, so figures that rest on it (the top's timing into and out of the SRAMs, its power) are estimates. The SRAMs have no layout in the kit, so their cells in the GDS are empty and DRC takes them by their LEF pins.
- ASAP7 has no LVS deck: sign-off traced the GDS's metal to the cells' pins and extracted no device.


## Building

The project needs the machine's tools: the sign-off command `signoff`, the synthesis, placement and routing, simulation and equivalence tools named in tools/README.rst (which also gives their versions and which tool runs each step), OpenROAD and KLayout for pictures and the GDS merge, Verilator, and Python 3 with NumPy. The ASAP7 platform is read where it is installed and never copied.

- `make ci` (run by `.ci/run`, the test command): the functional sign-off subsets of both levels (lock, design, bench, coverage and mutants), the partition's flow through global placement with its checks and the equivalence proof of that netlist against the RTL, the early sign-off of both levels, the floorplan check, and the project's own checks (four-state simulation of both levels, the trig table).
- `make -k signoff`: rebuilds both levels from the committed files to GDS, runs the whole sign-off of each, and the project's own checks on the routed netlists (scan shift, reset after shift, gate coverage, SLVT share, floorplan, flat timing, trunk plan report).
- `make handoff`: the top's GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/handoff/.
- `make place`, `make views`, `make top-final` and the other stages rerun only when their inputs' content changes.

Make `build/` a link to a scratch folder before a long run; CI and a release start from an empty one.

## Documents

- doc/specification.rst: the specification, with rates, number formats, every unit's arithmetic and cycle budget, memories, ring, resets, modes, floorplan and clock plan.
- doc/interface.rst: ports, stream formats, ring frames and registers, and the outcome where requests meet.
- doc/integration.rst: what chip integration needs.
- doc/design_review.rst: the review findings and the test or run that covers each.
- runs/: the run table and a record of each run that decided something.
