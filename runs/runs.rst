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
