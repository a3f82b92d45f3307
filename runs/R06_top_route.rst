R06 and R08: the top from the real partition views to a routed database
=======================================================================

R06 covers the first top runs on the partition's real views, and R08 the last one before the combiner change. Every run used 4 threads.

- Placement first missed by 690 ps, because the top's constraints still timed the partitions' chains 2 and 3 against ``core_clk`` after the partition moved them to ``fh_clk``. The chain map of both modes now follows the interface note.
- Detailed routing stopped (DRT-0073) on 820 partition pins off the top's M5 tracks, because the partitions' origins lay on the site grid only. Origins are now rounded to 0.432 um in x (track pitch and site width) and to the M4 pitch in y, which left channels of 11.664 um.
- Flat timing found -516 ps of setup and -273 ps of hold on the partitions' own fronthaul FIFO crossings, which the top's constraints did not bound. Both modes now carry the partitions' bounds.
- One gcell edge on M5 stayed over capacity at the ``fh_clk1`` port, whose net left the north edge among data pins on every track. The fronthaul clock pins now keep four free tracks on each side, and the global route stage fails on any overflow.
- The kit's M6 and M7 widths (0.032, 0.16, 0.288 um) have no double width, so the router silently tapered every trunk segment to 0.032 um. The trunk rule is now 0.16 um at double spacing.
- The trunk report showed sites 0 and 1 up to 4 ps over the 250 ps trunk budget and the ring master's tree 200 ps off the top's mean (top skew 246.5 ps). The flow now holds the trunk to 215 ps and balances the master gate to the top's mean. SRAM clock pins that hung on a register's leaf net made it 75 ps late, and each SRAM now has a leaf buffer of its own.
- Sign-off's extraction stopped on delay buffer names that held ``$``. They now keep letters, digits and underscores only.

.. list-table::
   :header-rows: 1

   * - Figure
     - R06, first routed (run 5)
     - R08 (run 8)
   * - global route overflow
     - 0
     - 0
   * - detailed route violations
     - 0
     - 0
   * - router's setup and hold after the ECO, SS (ps)
     - +0.7 and +12.5
     - +10.0 and +25.1
   * - flat timing, func SS setup (ps)
     - -0.9
     - -3.9 (combiner gain sum)
   * - sign-off slack, func SS setup (ps)
     - not reached (extraction stopped)
     - -17.7 on 41 endpoints, centre registers to the operand adders
   * - trunk, gate and tree, insertion at SS (ps)
     - 248-254, 193-206, 454-460
     - 224-228, 202-210, 433-437
   * - skew block-wide at SS and FF (ps)
     - 77.1 and 46.3
     - 42.4 and 36.3
   * - cell area (um2)
     - 66,448 (55%)
     - 67,475 (56%)

The router's own timing read 10 to 17 ps more optimistic than flat timing and sign-off on the same parasitics, so the ECO aims 25 ps further on setup. It reached only +10 ps in R08, because the remaining paths had no slack in the RTL: synthesis had met the combiner with nothing to spare. The two paths got register stages of their own in the RTL (commit after R08), which raised the combining latency from 12 to 14 cycles.

Not checked in these runs: the whole sign-off of the top, and the routed top's hold at FF in sign-off.
