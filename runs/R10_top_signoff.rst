R09 and R10: the top after the combiner change, and its whole sign-off
======================================================================

R09 rebuilt the top from synthesis with the two registered combiner stages, on the partition of R07. The timing subset of sign-off then passed slack at every mode and corner, and the project's own checks passed on the routed netlists:

.. list-table::
   :header-rows: 1

   * - Check
     - R08
     - R09
   * - sign-off slack, func SS setup (ps)
     - -17.7
     - +13.7
   * - sign-off hold, worst (ps)
     - 
     - +5.6
   * - flat timing, func SS setup and hold (ps)
     - -3.9 and +36.1
     - +15.2 and +36.1
   * - flat timing, func FF setup and hold (ps)
     - +260.9 and +13.3
     - +267.1 and +13.3
   * - core_clk insertion and skew block-wide, SS (ps)
     - 467.2 and 42.4
     - 462.2 and 37.0
   * - skew inside each partition, SS (ps)
     - 7.9
     - 7.9
   * - scan shift, all 80 chains; reset after shift in every domain
     - 
     - pass (15,675 bits)
   * - gate coverage; SLVT share of the whole block
     - 
     - pass; 10.3%

R10 ran the whole sign-off of that layout with ``--record``. It passed 24 checks, among them levels (the partition's R07 verdict on the same GDS and RTL), slack, clocks, electrical, crossings, drc, lvs, rtl, equiv and gatesim, and failed five:

.. code-block:: text

   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  grid         fail pins: 60 supply pins are on no net of their kind: buffers__0___u_sram_estimate_u_ram_clock_buffer/VDD ...
   ERROR ir           the current of buffers__0___u_sram_estimate_u_ram_clock_buffer ... cannot be counted
   FAIL  exceptions   fail paths: 8 of 30 exceptions match no path in any mode
   FAIL  sdc          fail input_delay/func: scan_in[0] ... [0, 0] ns against the mean clock arrival at SS (max above 0)

- mutants: R10 read the bench before its mismatch and held-output runs. The committed bench passes both bars in its own run (bench, coverage and mutants together).
- grid and ir: the SRAM leaf clock buffers are inserted after the floorplan's global connection. The clock and ECO stages now connect every cell before saving.
- exceptions: the bounds on the partitions' own fronthaul FIFO crossings match no path at the top, where the partitions are timed by their views. They now live in constraints that only the flat timing check reads.
- sdc: the scan ports have no outside delay in the functional mode. They carry no data there, and the wire from ``u_site3``'s chains to the west edge takes the whole ``core_clk`` period, so no budget fits without moving those pins or adding a pipeline flop. This stays open.

The console summary is in runs/excerpts/R10_dpc_top_signoff.txt.
