R01: first synthesis and placement of the partition
====================================================

We synthesized and placed ``dpc_site`` with the first complete RTL at NLANES = 3 to size the correlator.

.. list-table::
   :header-rows: 1

   * - Figure
     - R01 (NLANES 3)
     - R02 (NLANES 2)
   * - synthesized cells
     - 52,161
     - 38,214
   * - registers
     - 8,499
     - 6,731
   * - core at 58% (um)
     - 170.0 x 78.6
     - 159.4 x 62.9
   * - worst placed slack at SS (ps)
     - +8.2
     - +14.2

The plan expected about 27,000 cells for the whole partition. The correlator and loop alone came to 23,919, 33,550 and 41,980 cells at 2, 3 and 4 lanes (R00), against 3,500 per lane and 4,000 for the loop in the plan. A lane keeps 1,248 sum bits with their hold multiplexers (about 2,500 cells), and every register carries an inverter, because the kit's scan flops have only an inverted output and synthesis keeps each register's polarity. NLANES = 2 comes nearest to 27,000, so it is the RTL default from commit e3e5315.

The closest placed paths in R02 were all met: ``loop_energy`` energy[52] (+19.9 ps), a whole multiply in ``corr_lane`` (product_q[25], +24.4 ps, which was +8.2 ps at NLANES = 3) and the derotator's cosine product (+28.5 ps).

Not checked in these runs: hold, the clock tree, routing.
