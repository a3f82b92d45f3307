Runs
====

One row per run that decided something. Slack is at SS with 5% OCV and the specification's uncertainty; placed runs use ideal clocks unless the stage says otherwise. Hold is the worst hold slack where the run timed it. Cells are standard cells without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Source
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - R00
     - correlator and loop
     - working tree before de9584b
     - synthesis, NLANES 2, 3, 4
     - 23,919 / 33,550 / 41,980
     - met by the synthesis estimate (11, 4, 1 ps spare)
     - 
     - not timed
     - 
     - 
     - 
   * - R01
     - dpc_site
     - working tree before e3e5315, NLANES 3
     - detailed placement
     - 52,161
     - 0 (worst +8.2)
     - 0
     - not timed
     - 
     - 
     - core 13,360, cells 7,981
   * - R02
     - dpc_site
     - a2f3306, NLANES 2
     - detailed placement
     - 38,214
     - 0 (worst +14.2)
     - 0
     - not timed
     - 
     - 
     - core 10,025
   * - R03
     - dpc_top
     - 03a3054, partition as an estimated view
     - clock tree
     - 36,051 synthesized, 41,585 placed
     - 0 (worst +35.2 placed, +26.2 after the tree)
     - 0
     - 1,254 hold buffers
     - 
     - 
     - die 124,318 (788.4 x 157.7)
   * - R04
     - dpc_site
     - 0555c6c
     - whole sign-off, FAIL (structure, crossings, rtl, record)
     - 37,892
     - +26.9
     - 0
     - +11.3
     - 0
     - 0
     - die 10,180
   * - R05
     - dpc_site
     - 0555c6c and the settings wait, --record
     - whole sign-off, FAIL (crossings)
     - 38,234
     - +23.3
     - 0
     - +11.8
     - 0
     - 0
     - die 10,256
   * - R07
     - dpc_site
     - 791a438, --record
     - whole sign-off, PASS
     - 38,234
     - +20.8
     - 0
     - +12.9
     - 0
     - 0
     - die 10,256
   * - R06
     - dpc_top
     - working tree after 5fa8f81, real partition views
     - detailed route, ECO, GDS
     - 62,460 placed
     - +0.7 router, -0.9 flat
     - 
     - +12.5
     - 0
     - 0
     - cells 66,448
   * - R08
     - dpc_top
     - working tree after 5fa8f81, partition of R07
     - detailed route, ECO, GDS, timing subset of sign-off
     - 
     - -17.7 sign-off, -3.9 flat
     - -276 sign-off
     - +25.1 router
     - 0
     - 0
     - die 123,889, cells 67,475
   * - R09
     - dpc_top
     - 6303b16 (registered combiner stages)
     - GDS, timing subset, flat timing, trunk report
     - 35,821 synthesized, 74,925 placed
     - +13.7 sign-off, +15.2 flat
     - 0
     - +5.6 sign-off, +13.3 flat at FF
     - 0
     - 0
     - die 124,741
   * - R10
     - dpc_top
     - layout of R09, --record
     - whole sign-off, FAIL (mutants, grid, ir, sdc, exceptions)
     - 35,821
     - +13.7
     - 0
     - +5.6
     - 0
     - 0
     - die 124,741
   * - R11
     - dpc_top
     - layout of R09 rebuilt with the supply fix, --record
     - whole sign-off, OPEN (sdc)
     - 35,821
     - +13.7
     - 0
     - +5.6
     - 0
     - 0
     - die 124,741
   * - R12
     - both
     - working tree of b1afa5d with the extraction change, 4 threads
     - GDS of both levels, sign-off slack only, flat timing, trunk report
     - 38,234 / 36,137
     - +20.8 partition, +25.3 top (sign-off)
     - 0
     - +13.1 partition, +14.5 top (sign-off)
     - 0
     - 0
     - die 10,256 and 124,741
   * - R13
     - both
     - clean checkout of 0bd9e89, --record
     - whole sign-off of both levels, own checks, hand-off; partition PASS, top FAIL (crossings) and OPEN (sdc)
     - 38,234 / 36,137
     - +20.8 / +25.3
     - 0
     - +13.1 / +14.5
     - 0
     - 0
     - die 10,256 and 124,741
   * - R14
     - both
     - clean checkout of 8002921, --record
     - partition: whole sign-off, PASS; top: layout and part of its sign-off, stopped for the sdc change
     - 38,234
     - +20.8
     - 0
     - +13.1
     - 0
     - 0
     - die 10,256
   * - R15
     - dpc_top
     - R14's checkout moved to f2be826
     - detailed route, stopped: the router did not converge (14 to 86 violations after 60 passes)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R16
     - dpc_top
     - R14's checkout moved to c40277c, --record
     - whole sign-off, own checks, hand-off (release 1.0)
     - 36,137 synthesized, 73,031 placed
     - +11.1 sign-off, +10.9 flat
     - 0
     - +15.1 sign-off, +13.2 flat at FF
     - 0
     - 0
     - die 124,741
   * - R17
     - dpc_top
     - 5b02ae0 with the flow at 1 ps on the scan ports, then the strip rows put back
     - detailed route, stopped at 13 violations; with the rows routed to zero in 8 passes
     - 
     - +25.0 routed ECO (with the rows)
     - 0
     - +15.0 routed ECO
     - 0 after 4 extra passes (24 edges before)
     - 0
     - die 124,741
   * - R18
     - dpc_site
     - ef2db19's partition (fine gates), sign-off power check alone
     - GDS, power 9.52 mW
     - 32,251 synthesized
     - +25.6 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0
     - die 9,173
   * - R19
     - dpc_top
     - fine gates at the top as well
     - detailed route; gated flops 474 to 687 ps against 415 to 490 ps
     - 
     - -28.6 (routed)
     - -74.3
     - -18.6
     - 0
     - 
     - 
   * - R20
     - dpc_top
     - SRAM gates, top without fine gates, flow at 0 ps, no strip
     - routed ECO
     - 
     - +25.7 (flow)
     - 0
     - +17.0 (flow)
     - 0
     - 
     - 
   * - R21
     - dpc_top
     - R20 with the strip rows and 1 ps in the flow
     - routed ECO, 40 violations left at the strip's M5 stubs
     - 
     - +6.3 (flow)
     - 0
     - +16.8 (flow)
     - 0
     - 40
     - die 116,358
   * - R22
     - dpc_top
     - 97f22ad (stubs removed, 1 ps in the flow)
     - routed ECO, router clean, timing open
     - 
     - -55.7 (flow)
     - 
     - +11.9 (flow)
     - 0
     - 0
     - die 116,358
   * - R23
     - dpc_top
     - R22 with 0 ps in the flow; R22 without the strip rows
     - routed ECO / detailed route stopped after 64 passes
     - 
     - +25.0 (flow), +7.8 flat, scan ports +40.2 flat
     - 0
     - +15.7 (flow)
     - 0
     - 0 / not converging
     - die 116,358
   * - R24
     - both
     - clean checkout of 683ebf2, --record (first release run of 1.1)
     - partition: whole sign-off, PASS; top: sign-off FAIL (ir 1.85% VDD, 2.73% VSS), last checks cut off when the checkout was replaced
     - 32,251 / 36,124
     - +25.6 / +25.3
     - 0
     - +10.1 / +13.5
     - 0
     - 0
     - die 9,173 and 116,358
   * - R25
     - dpc_top
     - 41d2d7d, sign-off power and ir checks alone
     - GDS; ir 1.55% VDD, 0.52% VSS
     - 
     - +25.4 (flow)
     - 0
     - +15.2 (flow)
     - 0
     - 0
     - die 116,358
   * - R26
     - dpc_top
     - 81f2c2e (VDD strap 0.09 um above the partitions)
     - routed ECO, 51 violations left; release run stopped
     - 
     - +25.5 (flow)
     - 0
     - +15.0 (flow)
     - 0
     - 51
     - die 116,358
   * - R27
     - dpc_top
     - 3eb7485 (VDD strap halfway)
     - routed ECO, router clean, timing open; release run stopped
     - 
     - -64.9 (flow)
     - 
     - +13.9 (flow)
     - 0
     - 0
     - die 116,358
   * - R28
     - dpc_top
     - R27's layout with the SRAM gates ahead of the balance, with a higher price on delay, then with scan_en over two periods at 0 ps and at 1 ps
     - routed ECO; closed once scan_en had two periods
     - 
     - -64.9, -109.8 at global route, +26.3, +24.9 (flow)
     - 0
     - +14.9 and +14.6 (flow)
     - 0
     - 0
     - die 116,358

   * - R29
     - both
     - clean checkout of b104c2f, --record (release 1.1)
     - whole sign-off of both levels, PASS; own top checks: trunk report (SRAM pin 483.2 ps) and floorplan check failed; hand-off 14 of 14
     - 32,251 / 36,108
     - +25.6 / +25.2, +24.9 flat
     - 0
     - +10.1 / +14.6, +10.1 flat
     - 0
     - 0
     - die 9,173 and 116,358
   * - R30
     - dpc_top
     - working tree after c7ffaed: SRAMs under their partitions, split about the clock pin (taken at the partition's centre), on the M5 strap grid
     - routed ECO, router clean
     - 
     - +13.6 at global route, +24.4 (flow)
     - 0
     - +15.6 (flow)
     - 5 at global route, 0 routed
     - 0
     - die 116,358
   * - R31
     - both
     - working tree of efacc37 and 54c28b8: the partition's real clock pin; whole sign-off in the project folder
     - dpc_site PASS; dpc_top all but record (wire length 6.7% below R29's); trunk report failed, two SRAM pins of site 3 0.4 ps after their leaves
     - 32,251 / 36,108
     - +27.1 (top), +25.6 flat
     - 0
     - +15.0 (top), +9.3 flat
     - 4 at global route, 0 routed
     - 0
     - die 9,173 and 116,358
   * - R32
     - dpc_top
     - 655bfef: the routed SRAM clock ECO, three gates of site 3 to ICGx6p67DC
     - routed ECO; own checks of the top pass with the router's extraction
     - 
     - +26.9 (flow), +25.6 flat
     - 0
     - +15.5 (flow), +10.1 flat
     - 0
     - 0
     - die 116,358
   * - R33
     - both
     - clean checkout of 655bfef, --record, ten sign-off jobs
     - dpc_site PASS; stopped in the top's sign-off when the mutants check's rerun of the workload hit its 10 s CPU limit
     - 32,251 / 36,108
     - 
     - 
     - 
     - 
     - 
     - die 9,173 and 116,358
   * - R34
     - both
     - clean checkout of 655bfef, --record, six sign-off jobs (release 1.1)
     - whole sign-off of both levels, PASS; every own check of both levels passed; hand-off 14 of 14
     - 32,251 / 36,108
     - +25.6 / +27.1, +25.6 flat
     - 0
     - +10.1 / +15.5, +10.1 flat
     - 0
     - 0
     - die 9,173 and 116,358
   * - R35
     - both
     - scratch checkout, first spare mix, 35 um grid at both levels
     - routed both levels; partition's placement, structure, crossings, equivalence, routing and RTL checks and all own checks pass; top spare report fails (OR2 near site_ctrl)
     - 32,251 / 36,266 synthesized, 480 / 944 spare gates
     - +28.9 / +27.2 (router)
     - 0
     - +10.0 / +14.9 (router)
     - 2 / 4 tracks after global route
     - 0
     - die 9,173 and 116,358
   * - R36
     - both
     - scratch checkout, mix from the patch, top grid 40 um
     - routed both levels; partition's whole sign-off PASS with release 1.1's bench; top spare report passes
     - 480 / 716 spare gates
     - +28.9 / +25.2 (router)
     - 0
     - +10.0 / +14.8 (router)
     - 2 / 9 tracks
     - 0
     - die 9,173 and 116,358
   * - R37
     - both
     - scratch checkout, grid of three at the top, 4 um edge keepout (release flow)
     - routed both levels; spare reports pass; top power 61.1 mW own cells and partitions
     - 480 / 525 spare gates
     - +28.9 / +25.5 (router)
     - 0
     - +10.0 / +14.9 (router)
     - 2 / 5 tracks
     - 0
     - die 9,173 and 116,358
   * - R38
     - both
     - clean checkout of e1a8c92, --record, six sign-off jobs (release 1.2)
     - whole sign-off of both levels, PASS; every own check of both levels passed; hand-off 14 of 14
     - 32,251 / 36,250
     - +29.1 / +26.7, +10.4 flat
     - 0
     - +10.0 / +14.9, +10.0 flat
     - 0
     - 0
     - die 9,173 and 116,358
   * - R39
     - both
     - scratch checkouts: the metal-only patch on the base at both levels; a trial of the top's full rebuild
     - partition sign-off PASS (frozen 7 of 7, 37 nets rerouted); top patch routed clean but its slack table fails on LATE_COUNT bits 6 and 7
     - 32,642 / 36,223
     - +29.0 / +26.6 (router)
     - 0
     - +10.0 / +15.0 (router)
     - 0
     - 0
     - die 9,173 and 116,358
   * - R40
     - both
     - clean checkout of 6f94675, --record, six sign-off jobs (release 1.3)
     - base equal to R38; partition patched metal-only, top rebuilt; whole sign-off of both levels, PASS; every own check passed; hand-off 14 of 14
     - 32,642 / 36,223
     - +29.1 / +26.9, +26.9 flat
     - 0
     - +10.0 / +15.0, +10.0 flat
     - 0
     - 0
     - die 9,173 and 116,358
   * - R41
     - both
     - R40's layouts, unchanged, timed at 833.3 ps (release 2.0 baseline)
     - timing by class, partition, top and flat
     - 32,642 / 36,223
     - -26.5 / -28.7, -28.7 flat
     - every core_clk class 55.6 ps less
     - +10.0 / +15.0, +10.0 flat
     - 
     - 
     - die 9,173 and 116,358
   * - R42
     - both
     - full rebuild of the 2.0 sources at 833.3 ps, four threads
     - routed and ECO; sign-off timing groups of both levels passed; timing by class
     - 32,085 / 37,309
     - +22.5 / +25.8 (sign-off timing), +22.5 flat
     - 0
     - +10.0 / +14.9, +10.0 flat
     - 0
     - 0 after the ECO's reroute round (5 shorts before)
     - die 9,173 and 116,358
   * - R43
     - top
     - R42 with spare clusters of their own beside the least-slack registers
     - routed ECO, dropped
     - 37,309
     - -21.9 (router extraction)
     - -170 at the ECO's repair
     - +14.9
     - 0
     - 0
     - die 116,358
   * - R44
     - top
     - R42 with LVT two-input spares in the old clusters, SRAM gates leading by 4 ps
     - routed ECO
     - 37,309
     - +25.5 (router extraction)
     - 0
     - +14.9
     - 0
     - 0
     - die 116,358
   * - R45
     - both
     - R44 with the partition budgets split again at 833.3 ps
     - routed and ECO; sign-off timing of the partition passed and the top's slack groups passed; hand-off SDC regenerated, read-back 14 of 14
     - 32,085 / 37,309
     - +23.2 / +21.9 (partition sign-off timing, top router extraction)
     - 0
     - +10.0 / +14.8
     - 0
     - 0
     - die 9,173 and 116,358
   * - R46
     - both
     - clean checkout of 1046b39, --record, six sign-off jobs (release 2.0)
     - whole sign-off of both levels at 833.3 ps, PASS; every own check passed; hand-off 14 of 14; databases equal R45's
     - 32,085 / 37,293
     - +23.2 / +23.5, +20.4 flat
     - 0
     - +10.0 / +14.8, +10.0 flat
     - 0
     - 0
     - die 9,173 and 116,358
   * - R47a to R47h
     - dpc_top
     - 097fc25 to 644daa9 with the clock script changed per variant (runs/R47_top_clock_trials.rst)
     - clock stage, global route or routed ECO; trunk plan report and parts of the sign-off on R47d and R47g
     - 36,640
     - +24.2 to +25.1 at the routed ECO (router extraction); R47g +24.5 in the sign-off's timing
     - 0
     - +13.4 to +15.1
     - 0
     - 0 (router)
     - die 116,358
   * - R48
     - both
     - clean checkout of 1b6cdb5, --record, six sign-off jobs (release 2.1)
     - whole sign-off of both levels at 833.3 ps, PASS; every own check passed; hand-off read back; partition equal to R46, top equal to R47g
     - 32,085 / 36,640
     - +23.2 / +24.5, +23.1 flat
     - 0
     - +10.0 / +15.1, +7.2 flat
     - 0
     - 0
     - die 9,173 and 116,358
   * - R49
     - both
     - 3a7f726 to 92c50fe on this machine: release 2.1's partition rebuilt, partition trial, top trials T2 and T3, functional sign-off subsets, own checks on the trials, two stopped starts of the release run (runs/R49_R50_release.rst)
     - routed and ECO at both levels; functional subsets passed; T2's spare share 1.26% failed the spare report, T3's 1.56% passed
     - 32,634 / 41,637
     - +19.6 / +25.0 (T2), +24.5 (T3), router extraction
     - 0
     - +10.1 / +15.0
     - 0
     - 0 (router)
     - die 9,173 and 116,358
   * - R50
     - both
     - clean checkout of 92c50fe, --record, six sign-off jobs (release 2.2)
     - whole sign-off of both levels at 833.3 ps, PASS; every own check passed; hand-off read back
     - 32,634 / 41,621
     - +19.7 / +24.9, +19.7 flat
     - 0
     - +10.1 / +15.0, +10.1 flat
     - 0
     - 0
     - die 9,173 and 116,358
   * - R51
     - both
     - clean checkout of 9e87858, --record, six sign-off jobs (release 2.3's mends)
     - partition sign-off PASS and its own checks passed, partition equal to R50's digests; top sign-off FAIL on one item (port skew of core_clk, 46.2 ps against 41.7); stopped in the top's own checks (runs/R51_R53_release.rst)
     - 32,634 / 41,874
     - +19.7 / +24.7
     - 0
     - +10.1 / +14.8
     - 0
     - 0
     - die 9,173 and 116,358
   * - R52
     - dpc_top
     - 8fca3c5 in R51's build folder, the top from its ECO stage (chain heads moved onto their leaves' feed)
     - stopped during the top's sign-off after 20 checks passed; a clocks-only sign-off of the same layout failed on 102.4 ps of clock slew at TT at one moved head
     - 41,874
     - +24.65 (router extraction)
     - 0
     - +14.81 (router extraction)
     - 0
     - 0
     - die 116,358
   * - R53
     - dpc_top
     - c1af1b0 in R51's build folder, the top from its ECO stage (late chain heads reordered), 13 sign-off jobs, --record (release 2.3)
     - top sign-off at 833.3 ps PASS (port skew 30.3 ps); own checks of the top run in part on the same DEF in the development folder; readiness, proofs, flat timing at 888.9 ps, timing classes, IR share, hand-off and digests not run
     - 41,874
     - +24.7, +19.7 flat
     - 0
     - +14.8, +10.1 flat
     - 0
     - 0
     - die 116,358
   * - R54
     - dpc_top
     - 58328d5, then 75a50a6's ECO stage, in the development folder with R51's partition (equal to R50's digests), 4 threads (release 2.4 trial)
     - first trial stopped in the ECO stage (four port registers 42.5 to 47.3 ps before the mean, against 41.7); second trial routed, port registers within -26.8 and +23.4 ps of the mean at the flow's extraction; sign-off extraction only (for the hand-off constraints)
     - 41,985
     - +24.7 (flow)
     - 0
     - +15.0 (flow)
     - 0
     - 0
     - die 116,358
   * - R55
     - dpc_site, dpc_top
     - clean checkout of 75a50a6, empty build folder, make -k signoff THREADS=4 SIGNOFF_JOBS=10 --record (release 2.4)
     - partition PASS (27) and its own checks passed; top PASS (29, port skew 37.7 ps); top's spare cell report failed on three delay buffer names, which stopped the rest of the top's own checks; hand-off and digests passed; readiness, proofs, flat timing at 888.9 ps, timing classes and IR share run afterwards from the same folder
     - 32,634 / 41,985
     - +19.7 / +25.0, +19.7 flat
     - 0
     - +10.1 / +15.0, +10.1 flat
     - 0
     - 0
     - 10,155.9 (top cells)
   * - R56
     - dpc_top
     - 30b6a48's ECO stage in the development folder, on R54's routed top
     - delay buffers renamed port_delay_*; the same placements as R55, and the top's spare cell report passes; not signed off
     - 41,985
     - 
     - 
     - 
     - 
     - 0
     - 
   * - R57
     - dpc_site, dpc_top
     - 561056a's partition and the working tree's top (release 2.5's RTL, commit 41532f7 for the last trial) in the development folder, 4 threads (release 2.5 trials)
     - partition rebuilt; top: a first, unreleased rule routed; two floorplans stopped on the released outline (53.62% and 53.51% against 53.5%); the released RTL routed at 53.49%; sign-off extraction and hand-off constraints on it; functional sign-off subsets (bench 20 of 20, coverage, mutants 27 of 30 and 17 of 20)
     - 41,892
     - +25.25 (flow)
     - 0
     - +14.99 (flow)
     - 0
     - 0
     - die 116,358
   * - R58
     - dpc_site, dpc_top
     - clean checkout of b53060f, empty build folder, make -k signoff THREADS=4 SIGNOFF_JOBS=10 --record (release 2.5)
     - partition PASS (27), equal to R55's digests; top PASS (29, port skew 30.4 ps); every own check of both levels, the hand-off and the digests passed; make exit status 0
     - 32,634 / 41,876
     - +19.7 / +25.5, +19.7 flat
     - 0
     - +10.1 / +15.0, +10.1 flat
     - 0
     - 0
     - 10,215 (top cells)
