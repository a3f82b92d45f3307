R29: the release run of 1.1
===========================

R29 is a clean checkout of commit b104c2f beside the project, with an empty build folder, built and signed off
by ``make -k signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``. Two earlier starts of the same run
were stopped within minutes, one to commit the regenerated integration SDC and one when the disk filled during
the partition's sign-off; they left nothing behind. Excerpts are in runs/excerpts/R29_*.

- Both levels signed off: dpc_site SIGNOFF PASS (27 passed), dpc_top SIGNOFF PASS (29 passed), lock included.
- Own checks of the partition all passed: scan shift, reset after shift, gate coverage, SLVT share, the
  four-state run of the gated netlist and the floorplan check.
- Own checks of the top: scan shift (80 chains) and reset after shift, gate coverage, SLVT share and flat
  timing passed, and the hand-off check passed 14 of 14 views. The trunk plan report failed at SS: the latest
  SRAM clock pin arrives at 483.2 ps, 6.5 ps later than release 1.0's 476.7 ps. The top floorplan check failed
  on rules of release 1.0's plan (a 0.81 um strip where the strip now has three rows, and each site's three
  SRAMs under its partition, where the estimate SRAM now stands west of the smaller partition). make stopped
  the own checks there, and the IR share check was run by hand on the two reports afterwards (0.757%, pass).

.. list-table::
   :header-rows: 1

   * - Figure
     - dpc_site
     - dpc_top
   * - power on the workload (mW)
     - 9.52 (16.16 in 1.0)
     - 100.3 in all: own cells 22.0, partitions 38.1, SRAMs 40.3 (161.5, 23.1, 64.6 and 73.8 in 1.0)
   * - release 1.1 power target
     - at most 12.9, met
     - own cells and partitions at most 70: 60.0, met
   * - setup SS / hold FF, func (ps)
     - +25.6 / +10.1
     - +25.2 / +14.6
   * - flat timing setup SS / hold FF, func (ps)
     - 
     - +24.9 / +10.1; scan ports +31.4 at SS
   * - insertion at SS / FF, skew block-wide at SS (ps)
     - 
     - 488.8 / 303.6, 75.7
   * - skew within a partition, SS / FF (ps)
     - 22.2 / 14.8
     - 
   * - static IR drop
     - 0.237%
     - 0.519%, 0.757% together
   * - die (um2)
     - 9,173
     - 116,358
   * - synthesized cells
     - 32,251
     - 36,108

Power by class in the partition, against R14:

.. code-block:: text

   class        before   after   change
   flip-flops    8.469   3.644   -57.0%
   clock gates   0.005   0.050
   clock tree    3.386   1.707   -49.6%
   logic         4.299   4.120    -4.2%
   total        16.159   9.521   -41.1%

4,605 of 6,733 flops stand behind 91 fine gates; 85 gates (4,366 flops) have an enable duty under 0.1 on the
workload, 6 gates (239 flops) between 0.1 and 0.5. The top's flip-flops took 10.98 mW, its clock tree and
gates 5.61 mW and its logic 5.37 mW (11.01, 6.36 and 5.74 in 1.0). The SRAM term fell from 73.8 to 40.3 mW,
3 mW fixed each and the rest the view's clock-pin energy, which now follows the accesses.
