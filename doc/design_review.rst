Design review
=============

The plan was reviewed before design work by reviews that had only the requirements and the plan, each working concrete cases through it. A second review of the plan added cases R2-1 to R2-4. Every finding below is fixed in the specification. The last column names the test or run that covers it, and its state at the commit that carries this file.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At power-up every gate is closed, so the synchronous resets never reach the gated flops, and a restart that clears one side of the ingress FIFO leaves its Gray pointers inconsistent.
     - serious
     - Gate enable registers reset to open. The ``core_clk`` reset synchronizers sit in the ring node on the always-enabled branch. Both FIFO sides restart together.
     - four-state simulation of each level (tests/xprop); bench run ``resets`` from a random start; reset after shift in the scan simulation (not built yet)
   * - DR-2
     - After a ``core_clk`` reset alone, whether the ring settings transfer again depends on the parity of earlier writes.
     - serious
     - The ``core_clk`` side asks for one full transfer whenever either side leaves reset.
     - bench run ``ring`` at both levels, resets after odd and even numbers of writes
   * - DR-3
     - The top gate closes while ``out_if`` holds a beat under backpressure, so the beat repeats and the skid entry is lost.
     - serious
     - The top gate stays open while any site is enabled, any partition is busy, any RE is in the combiner or ``out_if`` holds a beat.
     - top bench run ``backpressure``: the last site disabled under backpressure, output beats counted
   * - DR-4
     - A dropped late site is never read again, fills its buffer and stalls every port each slot.
     - serious
     - A site that is not active discards its words and rejoins under the joining rule.
     - top bench run ``late``: a 10 us outage and rejoin
   * - DR-5
     - Enables that wait for a slot boundary never apply after reset, because nothing advances the slot.
     - serious
     - Enables apply at once. Gains and seeds apply at the site's own next slot start.
     - bench run ``enable`` at both levels, start-up with every site disabled
   * - DR-6
     - A newly enabled site raises a false late status while its ingress drops beats until its slot start.
     - minor
     - ``align_ctrl`` waits for a site only once it is active.
     - top bench run ``enable``: ``LATE_COUNT`` unchanged
   * - DR-7
     - The late rule drops a site inside the allowed 5.5 us skew, because a full buffer fires it.
     - serious
     - A full buffer only lowers ``sb_ready``. The timeout is 6,400 cycles (5.5 us, loop hold and ingress latency).
     - top bench run ``skew`` at exactly 5.5 us, every site combined throughout
   * - DR-8
     - Doppler lanes compute the same sums rotated by a constant, so two of three lanes repeat the first.
     - serious
     - Each lane has its own three delays. Doppler points are formed at the end from the two DMRS symbols' sums.
     - partition bench run ``doppler``: a known delay at each hypothesis and a known Doppler, peak checked against the model
   * - DR-9
     - The combining budget left out the crossings to and from the centre (17 cycles).
     - serious
     - Each site's oldest unread word waits at the centre, and only the completing word crosses after it arrives.
     - RTL assertion on 16 cycles; top bench figure ``combine_latency_cycles`` with site 3 last
   * - DR-10
     - A whole-hypothesis ramp step rotates slot n's data against bank n-1's estimates by up to 120 degrees at the band edge.
     - minor
     - The ramp moves at most a quarter hypothesis per slot, 31 degrees at the band edge.
     - partition bench run ``doppler`` with a delay step, ramp step checked against the bound
   * - DR-11
     - Registers on the ungated clock run 120 to 300 ps ahead of the gated flops.
     - serious
     - The ring node's core registers and the five gate enable registers sit on always-enabled copies of the gate cell, balanced by the tree builder.
     - trunk plan report and gate coverage script (clock tree stage, not built yet)
   * - DR-12
     - Strip, partition and SRAM leave about 2 um of height in the 53% die.
     - minor
     - The partition's height is derived from the die less SRAM, strip and insets.
     - floorplan check script: utilization and channels at the first floorplan
   * - DR-13
     - The top's placed count leaves out about 8,300 SRAM hold buffers.
     - minor
     - The top's free area is planned for them.
     - placed cell count of the top in the run table (hold repair runs with the clock tree, not built yet)
   * - DR-14
     - The plan counted five clocks where there are six.
     - minor
     - Six mutually asynchronous clocks.
     - clock groups of both levels' constraints; crossings check
   * - R2-1
     - A refill read of the address whose write still waits in the write buffer returns the word stored 512 words earlier.
     - serious
     - The read returns the write buffer's data when the addresses match.
     - top bench run ``skew``: two sites swept cycle by cycle across one RE interval
   * - R2-2
     - A dropped site rejoins at its own slot start, which the other sites have passed, so its subcarriers pair with others.
     - serious
     - Rejoin under the joining rule: a complete slot of estimates, then the matching word at the next slot's first RE.
     - top bench run ``late`` with site 3 at 3 us of usual skew
   * - R2-3
     - A fronthaul reset alone loses accepted beats, which can hang the derotator's hold or shift the site's subcarriers.
     - serious
     - A fronthaul reset acts as a disable and re-enable of its site.
     - top bench run ``resets``: ``fh_rst_n`` of one site in mid-traffic, rejoin checked
   * - R2-4
     - Disabling a site leaves its buffer full, so its gate never closes and old words survive re-enabling.
     - serious
     - Disable restarts the partition and clears the site's buffers, partial word and centre register.
     - top bench run ``enable``: disable with a full buffer, gate closes, no old word after re-enable
