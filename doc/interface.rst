Hardwood-DPC interface
======================

Hardwood-DPC takes uplink resource elements (REs) from four remote radio heads (sites), removes each site's Doppler and timing ramp in the site partition ``dpc_site``, and combines the 16 antenna branches by maximum ratio in the top ``dpc_top``. This note gives everything that is visible at the ports of both levels and in the ring registers. Arithmetic, rates and latencies are in the Hardwood-DPC specification, whose sections are cited by name.

All buses are little-endian bit vectors. Complex samples are packed as ``{Q, I}``, each 16-bit two's complement with full scale 32767 (Q1.15). Every port is synchronous to the clock named in its row. Reserved input bits are ignored, reserved output bits are driven 0.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 833.333 ps (1.2 GHz), or 888.888 ps (1.125 GHz) on that clock plan
     - SoC PLL, enters at the south midpoint
   * - ``fh_clk0`` to ``fh_clk3`` (partition: ``fh_clk``)
     - 2,560 ps (390.625 MHz)
     - one per site's 25G Ethernet port
   * - ``ring_clk``
     - 10,000 ps
     - SoC control ring

All six clocks are mutually asynchronous. In the ``shift`` mode every clock runs at 10 ns. Every rule of this note that counts ``core_clk`` cycles holds at both periods of ``core_clk``, and the specification's section "Times counted in cycles" gives the constants that stand for a time.

Each clock domain has one active-low reset that is asynchronous at the port and is synchronized inside each level by a two-flop synchronizer in its own domain. The minimum assertion length of each reset is given in the specification, section "Resets".

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum assertion
   * - ``core_rst_n``
     - ``core_clk``
     - 4 ``ring_clk`` cycles (40 ns)
   * - ``fh_rst_n0`` to ``fh_rst_n3`` (partition: ``fh_rst_n``)
     - ``fh_clkK``
     - 8 ``fh_clk`` cycles (20.48 ns)
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` cycles (40 ns)

Ports of dpc_top
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``fh_clkK``, ``fh_rst_nK``
     - in
     - 1
     - 
     - north, above ``u_siteK``
     - fronthaul clock and reset of site K (K = 0 to 3)
   * - ``fhK_tdata``
     - in
     - 64
     - ``fh_clkK``
     - north
     - two antenna REs per beat (see "Fronthaul stream")
   * - ``fhK_tvalid``, ``fhK_tlast``
     - in
     - 1
     - ``fh_clkK``
     - north
     - AXI4-Stream valid, last beat of a symbol
   * - ``fhK_tready``
     - out
     - 1
     - ``fh_clkK``
     - north
     - AXI4-Stream ready
   * - ``fhK_tuser``
     - in
     - 24
     - ``fh_clkK``
     - north
     - beat tags (see "Fronthaul stream")
   * - ``dmd_tdata``
     - out
     - 64
     - ``core_clk``
     - south, centre
     - combined RE and its gain (see "Demodulator stream")
   * - ``dmd_tvalid``, ``dmd_tlast``
     - out
     - 1
     - ``core_clk``
     - south, centre
     - AXI4-Stream valid, last RE of a symbol
   * - ``dmd_tready``
     - in
     - 1
     - ``core_clk``
     - south, centre
     - AXI4-Stream ready
   * - ``dmd_tuser``
     - out
     - 25
     - ``core_clk``
     - south, centre
     - RE tags and the combined sites
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - 
     - south midpoint
     - core clock and reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - 
     - west
     - ring clock and reset
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - west
     - control ring input
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - west
     - control ring output
   * - ``scan_en``
     - in
     - 1
     - 
     - west
     - scan shift enable, also opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 80
     - per chain
     - west
     - scan chains (see "Scan")

Ports of dpc_site
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``fh_clk``, ``fh_rst_n``
     - in
     - 1
     - 
     - north
     - fronthaul clock and reset
   * - ``fh_tdata``, ``fh_tvalid``, ``fh_tlast``, ``fh_tuser``
     - in
     - 64, 1, 1, 24
     - ``fh_clk``
     - north
     - fronthaul stream, as at the top
   * - ``fh_tready``
     - out
     - 1
     - ``fh_clk``
     - north
     - AXI4-Stream ready
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - 
     - south, centre
     - core clock and reset
   * - ``core_gate_en``
     - in
     - 1
     - ``core_clk``
     - south, centre
     - enable of the partition's clock gate, registered in the top
   * - ``core_site_en``
     - in
     - 1
     - ``core_clk``
     - south, centre
     - site enabled, registered in the top. After it falls, ``sb_`` and ``ce_`` may still transfer at the next three ``core_clk`` edges, never later. The top ignores them.
   * - ``sb_valid``
     - out
     - 1
     - ``core_clk``
     - south
     - derotated RE valid
   * - ``sb_ready``
     - in
     - 1
     - ``core_clk``
     - south
     - symbol buffer ready
   * - ``sb_data``
     - out
     - 32
     - ``core_clk``
     - south
     - derotated RE ``{Q, I}``
   * - ``sb_antenna``
     - out
     - 2
     - ``core_clk``
     - south
     - antenna of the RE
   * - ``sb_tag``
     - out
     - 22
     - ``core_clk``
     - south
     - RE tags (see "Symbol buffer stream")
   * - ``ce_valid``
     - out
     - 1
     - ``core_clk``
     - south
     - channel estimate valid, no backpressure
   * - ``ce_data``
     - out
     - 32
     - ``core_clk``
     - south
     - estimate ``{Q, I}``
   * - ``ce_antenna``
     - out
     - 2
     - ``core_clk``
     - south
     - antenna of the estimate
   * - ``ce_tag``
     - out
     - 13
     - ``core_clk``
     - south
     - estimate tags (see "Estimate stream")
   * - ``st_idle``
     - out
     - 1
     - ``core_clk``
     - south
     - no RE or estimate in flight in the partition
   * - ``st_restart``
     - out
     - 1
     - ``core_clk``
     - south
     - the partition's gated logic is held in restart
   * - ``st_error``
     - out
     - 1
     - ``core_clk``
     - south
     - one-cycle pulse for each fronthaul beat dropped on a tag error, within 5 ``core_clk`` cycles of the beat. A beat dropped from 4 ``core_clk`` cycles before ``st_restart`` rises to 4 ``fh_clk`` cycles after may have no pulse.
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - 
     - west
     - ring clock and reset
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - west
     - ring input from the previous node
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - east
     - ring output to the next node
   * - ``scan_en``
     - in
     - 1
     - 
     - west
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - per chain
     - west
     - scan chains

Fronthaul stream
----------------

Each site sends the REs of one slot in symbol order, and within a symbol in increasing subcarrier order from subcarrier 0. Each subcarrier takes two beats: antennas 0 and 1, then antennas 2 and 3. The carrier has 273 PRBs (3,276 subcarriers). A shorter allocation of N PRBs from PRB 0 (N from 2 to 273) is accepted in the same format, with ``fh_tlast`` on its last beat.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``tdata[15:0]``, ``tdata[31:16]``
     - I and Q of antenna 0 (first beat) or antenna 2 (second beat)
   * - ``tdata[47:32]``, ``tdata[63:48]``
     - I and Q of antenna 1 or antenna 3
   * - ``tuser[3:0]``
     - symbol, 0 to 13
   * - ``tuser[12:4]``
     - PRB, 0 to 272
   * - ``tuser[13]``
     - antenna pair, 0 for antennas 0 and 1, 1 for antennas 2 and 3
   * - ``tuser[18:14]``
     - slot within the frame, 0 to 19
   * - ``tuser[23:19]``
     - reserved
   * - ``tlast``
     - 1 on the second beat of the symbol's last subcarrier

The ingress counts subcarriers and checks every beat against the expected order: the pair alternates, the PRB is the subcarrier count divided by 12, and the symbol and slot stay constant within a symbol. A beat that fails the check, and every later beat up to the next slot start, is accepted and dropped, and ``st_error`` pulses once for each dropped beat, the failing one included. A slot start is a beat with symbol 0, PRB 0, pair 0 that directly follows a beat with ``tlast``. The tags carry no subcarrier within a PRB, so a later beat of PRB 0 could otherwise be taken for subcarrier 0. After a restart the ingress therefore sees one ``tlast`` before it can start.

``fh_tready`` is low while the fronthaul domain or the ingress FIFO's restart is in reset. Otherwise it is high while the site is disabled, and while the site waits for a slot start and the last beat taken had no ``tlast`` (beats are dropped). It equals "FIFO not full" while the site passes beats, and for a beat that directly follows a ``tlast`` while the site waits, because that beat may be a slot start.

Symbol buffer stream
--------------------

The partition sends one antenna RE at a time, the four antennas of a subcarrier in order 0 to 3, at most one every 3 ``core_clk`` cycles. A subcarrier whose second beat fails the tag check sends antennas 0 and 1 alone. A transfer happens in a cycle with ``sb_valid`` and ``sb_ready`` both high. ``sb_valid`` stays high and the other ``sb_`` outputs hold until the transfer.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``sb_tag[11:0]``
     - subcarrier, 0 to 3,275
   * - ``sb_tag[15:12]``
     - symbol
   * - ``sb_tag[20:16]``
     - slot
   * - ``sb_tag[21]``
     - last subcarrier of the symbol

Estimate stream
---------------

For each DMRS symbol (symbols 2 and 11), after the last pilot of each group of 4 PRBs, the partition sends four estimates, antennas 0 to 3, one per cycle at most. There is no ready. Group g covers subcarriers 48g to 48g + 47. With 273 PRBs there are 69 groups, and the last covers one PRB. A last group shorter than 4 PRBs is sent after the symbol's last subcarrier, because only ``tlast`` shows where it ends, so a tag error on that subcarrier loses it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``ce_tag[6:0]``
     - group, 0 to 68
   * - ``ce_tag[7]``
     - DMRS symbol, 0 for symbol 2 and 1 for symbol 11
   * - ``ce_tag[12:8]``
     - slot

Demodulator stream
------------------

The top sends one combined RE and its gain per subcarrier, at most one every 12 ``core_clk`` cycles, in the order of the input. REs that the demodulator held back with ``dmd_tready`` low may follow each other in consecutive cycles. ``dmd_tvalid`` stays high and the other outputs hold until ``dmd_tready`` is high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``dmd_tdata[15:0]``, ``dmd_tdata[31:16]``
     - I and Q of the combined RE, Q1.15, saturated
   * - ``dmd_tdata[63:32]``
     - gain, unsigned, the sum of the branches' channel energies (see the specification, section "Combiner")
   * - ``dmd_tuser[11:0]``
     - subcarrier
   * - ``dmd_tuser[15:12]``
     - symbol
   * - ``dmd_tuser[20:16]``
     - slot
   * - ``dmd_tuser[24:21]``
     - the sites combined into this RE, bit K for site K
   * - ``dmd_tlast``
     - 1 on the symbol's last subcarrier

Control ring
------------

The ring is 8 bits wide on ``ring_clk``. It runs from ``ring_in`` through ``ring_master`` (position 0) and ``u_site0`` to ``u_site3`` (positions 1 to 4) to ``ring_out``. Each node is one register stage, so a byte takes five ``ring_clk`` cycles through the block. A frame is three consecutive bytes: header, address, data. Bytes between frames are 0x00.

.. list-table::
   :header-rows: 1

   * - Header bit
     - Meaning
   * - 7
     - frame start, always 1
   * - 6
     - 1 for a write, 0 for a read
   * - 5
     - done, 0 when sent
   * - 4:3
     - reserved, 0
   * - 2:0
     - hop count, the position of the target node

A node that is not inside a frame takes a byte with bit 7 set as a header. If done is 0 and the hop count is 0, the node is the target: it sets done, and for a read replaces the data byte with the register's value. For a write the register takes the data byte, and the byte passes on unchanged. If done is 0 and the hop count is not 0, the node decrements the hop count. A frame with done set passes unchanged. A frame with hop count 5 to 7 therefore returns with done 0 and hop count reduced by 5. A read of an unmapped address returns 0x00. A write to an unmapped or read-only address sets done and changes nothing.

A ring reset clears every node's frame state. The reset ends at the second rising edge of ``ring_clk`` after ``ring_rst_n`` rises, when its synchronizer releases it. A byte that enters before then is lost, and a frame may start at the next edge.

Registers of ring_master (position 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``BLOCK_ID``
     - RO
     - 0xD5
     - constant
   * - 0x01
     - ``SITE_ENABLE``
     - RW
     - 0x00
     - bit K enables site K; bits 7:4 read 0
   * - 0x02
     - ``SITE_ACTIVE``
     - RO
     - 0x00
     - bit K: site K is combined
   * - 0x03
     - ``LATE_COUNT``
     - RO
     - 0x00
     - number of times an active site was dropped as late or a joining site timed out, saturated at 255
   * - 0x04
     - ``COMBINE_LATENCY``
     - RO
     - 0x00
     - cycles of the most recent combining interval, saturated at 255
   * - 0x05
     - ``GATE_STATUS``
     - RO
     - 0x1F
     - bit K: gate of ``u_siteK`` open; bit 4: top gate open
   * - 0x06
     - ``MISMATCH_COUNT``
     - RO
     - 0x00
     - number of times a site was dropped on a tag mismatch, saturated at 255
   * - 0x07
     - ``OVERRUN_COUNT``
     - RO
     - 0x00
     - number of times a site was dropped because its estimate bank did not hold the complete previous slot or the word's group of it, saturated at 255

Registers of each site (positions 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``SITE_ID``
     - RO
     - 0x51
     - constant
   * - 0x01
     - ``LOOP_KP``
     - RW
     - 0x10
     - proportional gain, unsigned, applied at the site's next slot start
   * - 0x02
     - ``LOOP_KI``
     - RW
     - 0x1C
     - integral gain, unsigned, applied at the site's next slot start
   * - 0x03, 0x04
     - ``SEED_LO``, ``SEED_HI``
     - RW
     - 0x00
     - Doppler seed, 16-bit signed, in 2^-16 cycles per symbol; loaded at enable, and at the site's next slot start after a write to ``SEED_HI``
   * - 0x05, 0x06
     - ``SCRAMBLE_ID_LO``, ``SCRAMBLE_ID_HI``
     - RW
     - 0x00
     - DMRS scrambling identity N_ID, 16 bits, applied at the site's next slot start
   * - 0x07
     - ``LOOP_LATENCY``
     - RO
     - 0x00
     - cycles of the most recent loop update, saturated at 255
   * - 0x08
     - ``LOOP_LATE_COUNT``
     - RO
     - 0x00
     - loop updates longer than 27 cycles, saturated at 255
   * - 0x09
     - ``ERROR_COUNT``
     - RO
     - 0x00
     - fronthaul beats dropped on a tag error, saturated at 255, counted from ``st_error`` (a beat dropped as the site enters restart may have no count)
   * - 0x0A, 0x0B
     - ``FREQ_MID``, ``FREQ_HI``
     - RO
     - 0x00
     - NCO frequency F, bits 15:8 and 23:16
   * - 0x0C
     - ``RAMP_HI``
     - RO
     - 0x00
     - NCO ramp r, bits 15:8 (signed)
   * - 0x0D
     - ``PEAK``
     - RO
     - 0x00
     - bits 3:0 peak delay index, bits 5:4 peak Doppler point, of the last update that measured a peak; 0 from a restart of the site until its next such update (see the specification, section "Frequency loop")

Multi-byte values are written low byte first. ``SEED`` and ``SCRAMBLE_ID`` take effect as a pair when the high byte is written; a low byte written alone is held until then.

Read-only registers show a snapshot of the ``core_clk`` value that is at most 16 ``ring_clk`` cycles old. After a ring reset they read their reset values until the first snapshot, at most 3 ``ring_clk`` cycles after the reset ends. A read returns either the value before or after a ``core_clk`` update that happens during the read; which one is free.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Ring write to a register while the ``core_clk`` side loads the previous value
     - The ``core_clk`` side takes both values in write order. The last written value always arrives.
   * - Ring write of ``SITE_ENABLE`` during traffic
     - Applies at once. A site switched off stops at once and its REs in flight are discarded. A site switched on joins as in the specification, section "Site enable and joining".
   * - Symbol buffer read and write to one SRAM in one cycle
     - The read goes first and the write waits in the write buffer. A read of the address whose write is waiting returns the waiting data.
   * - Estimate SRAM: second DMRS read-modify-write against a combining read
     - The combining read goes first. The write waits; a combining read of that word returns the new value.
   * - Estimate write of slot n + 1 into the bank that slot n still reads (a site running ahead by more than two symbols)
     - The site is dropped at its first word that reads the overwritten bank, and ``OVERRUN_COUNT`` counts it. No RE is combined with the newer slot's estimates. The site rejoins as in the specification, section "Site enable and joining".
   * - A slot with more PRBs than the slot before it
     - The site is dropped at its first word in a group that the slot before did not write, and ``OVERRUN_COUNT`` counts it. The rest of the slot is combined from the other active sites. The site rejoins as in the specification, section "Site enable and joining", at the next slot.
   * - ``SEED_HI`` write and a loop update in the same slot
     - At the next slot start the seed replaces the loop's frequency. The loop's phase correction is kept.
   * - Fronthaul reset of a site during traffic
     - As a disable and re-enable of that site.

Scan
----

Scan chains never mix clock domains. In the ``shift`` mode ``scan_en`` is 1, every clock runs at 10 ns and every clock gate is open.

.. list-table::
   :header-rows: 1

   * - Chain (``dpc_site``)
     - Domain
   * - 0
     - ``ring_clk``
   * - 1 to 3
     - ``fh_clk``
   * - 4 to 15
     - ``core_clk``

At the top, ``scan_in[16K+15:16K]`` and ``scan_out[16K+15:16K]`` carry the chains of ``u_siteK``, and bits 64 to 79 carry the top's own chains: bit 64 on ``ring_clk`` and bits 65 to 79 on ``core_clk``. Each chain holds at most 600 flops. The ingress FIFO's storage alone fills two chains, so ``fh_clk`` has three.
