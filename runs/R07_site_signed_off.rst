R07: partition signed off
=========================

R07 ran the whole sign-off of ``dpc_site`` with ``--record`` on the layout of commit 791a438, in which chains no longer end on a synchronizer's first stage. The bench files took the extra mutant tests of commit 5fa8f81 while the run was in progress. Every check passed:

.. code-block:: text

   PASS  crossings    10 of 10 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS dpc_site: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R05
     - R07
   * - setup slack, SS (ps)
     - +23.3
     - +20.8
   * - hold slack, FF (ps)
     - +11.8
     - +12.9
   * - core_clk latency and skew, SS (ps)
     - 192 and 7.9
     - 194 and 6.5
   * - static IR drop
     - 0.239% (limit 0.5%)
     - 0.241%
   * - power on the workload (mW)
     - 16.21
     - 16.16
   * - cells (synthesized, placed with taps and buffers)
     - 38,234 and 41,188
     - 38,234 and 41,133
   * - coverage, lines and branches
     - 99.9% and 99.5%
     - 99.9% and 99.5%
   * - mutants caught, all and control
     - 
     - 29 of 30, 18 of 20
   * - die (um)
     - 160.272 x 63.990
     - 160.272 x 63.990

The figures of R07 are in runs/signoff.csv, against which later runs are compared. The console summary is in runs/excerpts/R07_dpc_site_signoff.txt. The top reads this partition's views; the layout and views of this run are the ones that the top's sign-off must use, since its levels check compares the GDS and RTL.
