R14 to R16: the release run of 1.0
==================================

The release was built from a fresh clone with an empty build folder, with ``make -k signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``.

- R14, commit 8002921: both levels from synthesis. The partition signed off (SIGNOFF PASS, 26 passed). The top's layout finished and its sign-off was stopped, because R13 had meanwhile shown that its sdc check would stay open on the scan ports.
- R15, the same clone moved to f2be826 (1 ps maximum outside delay on the scan ports): make kept every partition stage, whose inputs were unchanged, and rebuilt the top. The detailed router did not converge (14, then 51 to 86 spacing violations after 60 passes, where R13 and R14 reached 0 after about 8), so the run was stopped.
- R16, the same clone moved to c40277c, in which the flow keeps 0 ps on the scan ports and sign-off reads 1 ps: ``make -k signoff-top own-top handoff``. The top routed clean and signed off (SIGNOFF PASS, 28 passed). The hand-off check passed after the regenerated integration SDC (its reference registers follow the layout) was committed.

Excerpts: runs/excerpts/R14_dpc_site_signoff.txt, R16_dpc_top_signoff.txt, R16_flat_timing.txt and R16_trunk_summary.txt. The lock check said N/A in the clone, which has no locked copy beside it. ``signoff lock`` passes in the working checkout at both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - dpc_site (R14)
     - dpc_top (R16)
   * - verdict
     - SIGNOFF PASS, 26 passed
     - SIGNOFF PASS, 28 passed
   * - setup SS / TT / FF, func (ps)
     - +20.8 / +264.3 / +353.3
     - +11.1 / +207.3 / +271.9
   * - hold SS / TT / FF, func (ps)
     - +35.9 / +20.4 / +13.1
     - +39.7 / +24.7 / +15.1
   * - setup SS, shift (ps)
     - +5,184.9
     - +4,476.1
   * - flat timing setup SS / hold FF, func (ps)
     - 
     - +10.9 / +13.2
   * - worst functional scan port slack, flat, SS / FF (ps)
     - 
     - +80.2 / +26.9
   * - core_clk insertion, most, SS / FF (ps)
     - 
     - 481.0 / 294.8
   * - skew block-wide / within a partition, SS (ps)
     - 
     - 67.6 / 7.3
   * - static IR drop
     - 0.241%
     - 0.642% (0.882% together, IR share check)
   * - power on the workload (mW)
     - 16.2
     - 161.5, of which 138.4 the SRAMs and partitions
   * - synthesized cells
     - 38,234
     - 36,137
   * - die (um2)
     - 10,256
     - 124,741

Thin hold. No endpoint of the top lies within 10 ps of zero at FF in either mode (the worst is +15.1 ps). The fast corner's SRAM timing is the typical-only view with twice the derate, so hold at the SRAM pins is an estimate.

The top's setup margin fell from +25.3 ps (R13) to +11.1 ps with the changed scan chain stitching, which moved cells. It passes, and the flat timing agrees within 0.2 ps. Everything else in the project's own checks passed: scan shift through 16 and 80 chains, reset after shift, gate coverage, SLVT share, both floorplan checks, flat timing, the trunk report and the IR share. Wall time: 53 minutes for R14's partition part, 92 minutes for R16.
