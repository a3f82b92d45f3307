Hardwood-DPC specification
==========================

Hardwood-DPC is the uplink receiver block of a high-speed-rail NR baseband SoC. It takes resource elements (REs) from four remote radio heads (sites) along the track, removes each site's Doppler and timing ramp, and combines the 16 antenna branches by maximum ratio. The carrier is 100 MHz wide at 30 kHz spacing (273 PRBs, 3,276 subcarriers, 14 symbols in a 0.5 ms slot, DMRS in symbols 2 and 11). From release 2.0 the block runs on ``core_clk`` at 1.2 GHz in ASAP7, and the same design serves the 1.125 GHz clock plan of releases 1.0 to 1.3 (see "Clock plan").

We build it in two levels. The site partition ``dpc_site`` is hardened once and placed four times (``u_site0`` to ``u_site3``, west to east). The top ``dpc_top`` holds the 12 SRAMs, the buffer controllers, the alignment controller, the combiner, the site controller and the ring master. Ports, tags, ring frames and registers are in the Hardwood-DPC interface note.

Rates
-----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - ``core_clk`` period
     - 833.333 ps (1.2 GHz)
   * - REs per antenna at the carrier rate
     - 91.728 M/s (3,276 x 14 x 2,000)
   * - site input
     - one antenna RE every 3 cycles, 400 M/s against 366.9 M/s needed
   * - combined output
     - one RE every 12 cycles, 100 M/s against 91.73 M/s needed
   * - fronthaul per site
     - 183.5 M beats/s needed on a 390.625 M beats/s port
   * - symbol buffer
     - 512 words per site, 5.58 us at the carrier rate
   * - estimates
     - 69 groups of 4 PRBs per slot, 128 words per slot bank

The headroom at input and output is 9.0% at 1.2 GHz. A part on the 1.125 GHz plan takes 375 M/s and sends 93.75 M/s, only 2.2% above the carrier, and that plan sets the rule that no unit may stall once per RE, per PRB or per symbol. One stall per slot is allowed, because the loop update holds the derotator until at most 27 cycles after the correlator has taken the last RE of symbol 11, once in a slot's 600,000 cycles (562,500 at 1.125 GHz).

Throughput is measured with the fronthaul saturated, over a whole symbol without a loop update. The partition's figure ``re_interval_cycles`` is the number of cycles between the first and last ``sb_`` transfers of such a symbol, divided by the number of transfers less one. The top's ``out_interval_cycles`` is the same measure on the ``dmd_`` stream.

Times counted in cycles
~~~~~~~~~~~~~~~~~~~~~~~

Some constants are counted in cycles but stand for a time, and were derived at 888.9 ps up to release 1.3. We derived each again at 833.3 ps. A constant counted in REs, or in cycles of the RE spacing, does not depend on the period. The reset lengths are counted in cycles of the slowest clock that they clear, whose period does not change, and their ``core_clk`` share only gets shorter.

.. list-table::
   :header-rows: 1
   :widths: 16 14 28 14 14 14

   * - Constant
     - Where
     - Stands for
     - At 888.9 ps
     - Needed at 833.3 ps
     - Verdict
   * - late-site limit, ``LATE_LIMIT``
     - ``site_ctrl``, "Alignment"
     - 5.5 us of arrival skew, the loop hold (27 cycles) and the ingress and derotator latency (under 100 cycles)
     - 6,400, against 6,188 + 27 + under 100
     - 6,600 + 27 + under 100, so 6,727 covers it
     - changed to 6,800, which the 13-bit timer holds (5.67 us at 833.3 ps, 6.04 us at 888.9 ps)
   * - quiet time that forgets the last RE started, ``SENT_LIMIT``
     - ``align_ctrl``, "Site enable and joining"
     - cycles with no RE started and no word in any centre register, longer than the arrival skew, so that every site's stream has passed the last RE started
     - 6,800
     - 6,800
     - equal to ``LATE_LIMIT``
   * - hold-off that needs no tracking of leads, ``HOLD_FREE_UNITS``
     - ``align_ctrl``, "Site enable and joining"
     - counted hold-off that, with the arrival skew (6,600 cycles), a symbol buffer (1.53 slots) and a slot of rounding, keeps every site within 9 of the shortest slots (1,935 cycles) of the last RE started
     - none (added in release 2.5)
     - 4 periods of 1,024 cycles: (4,096 + 6,600 + 100) / 1,935 + 1.53 + 1 = 8.1 slots
     - added
   * - margin of the slot-length measurement, ``MEASURE_MARGIN_UNITS``
     - ``align_ctrl``, "Site enable and joining"
     - the arrival skew and the ingress and derotator latency, added to the counted hold-off to give the window in which the slots may advance at most 5 times
     - none (added in release 2.5)
     - 8 periods of 1,024 cycles (8,192), against 6,600 + under 100; one more period covers the first, partial one
     - added
   * - time without a word that loses a lead, ``IDLE_TICKS``
     - ``align_ctrl``, "Site enable and joining"
     - an outage shorter than 19 of the shortest slots (1,935 cycles at 888.9 ps, 2,064 at 833.3 ps), so that the slot of the next word is read correctly
     - none (added in release 2.5)
     - 17 periods of 2,048 cycles, 32,769 to 34,816 cycles of silence, under 19 x 1,935 = 36,765
     - added
   * - ingress and derotator latency, under 100 cycles
     - part of the late-site limit
     - one ``fh_clk`` edge for the FIFO write, two synchronizer flops, the read register, the derotator's five stages and its output queue
     - an ``fh_clk`` period is 2.88 cycles
     - an ``fh_clk`` period is 3.07 cycles
     - kept, still under 100
   * - ``core_rst_n`` minimum length
     - "Resets"
     - 4 ``ring_clk`` cycles for the ring side's synchronizer and handshake, which covers the ``core_clk`` synchronizer, the gate enable register, the gate and one reset edge behind it
     - 40 ns, 45 cycles
     - 40 ns, 48 cycles
     - kept
   * - ``fh_rst_nK`` minimum length
     - "Resets"
     - 8 ``fh_clk`` cycles for the fronthaul synchronizer and the restart handshake of both FIFO sides
     - 20.48 ns, 23 cycles
     - 20.48 ns, 24 cycles
     - kept
   * - ``ring_rst_n`` minimum length
     - "Resets"
     - 4 ``ring_clk`` cycles, the ``core_clk`` copies following through two synchronizer flops
     - 40 ns, 45 cycles
     - 40 ns, 48 cycles
     - kept
   * - cycles of a slot
     - "Rates"
     - 0.5 ms
     - 562,500
     - 600,000
     - changed in the text, and no logic counts them (slots come from the tags)
   * - age of a read-only snapshot, 16 ``ring_clk`` cycles
     - interface note, "Control ring"
     - a bound in ``ring_clk`` cycles, whose ``core_clk`` share (two synchronizer flops and a capture each round) only gets shorter
     - 16 ``ring_clk`` cycles
     - 16 ``ring_clk`` cycles, with a shorter ``core_clk`` share
     - kept
   * - symbol buffer, 512 REs
     - ``sbuf_ctrl``, "Symbol buffer"
     - 5.5 us of arrival skew at the carrier rate, 504.5 REs
     - 512 REs (5.58 us)
     - 512 REs (5.58 us)
     - kept, counted in REs
   * - ingress read rate and drop pulses
     - ``fh_ingress_read``
     - one beat every 6 cycles against 183.5 M beats/s, and one ``st_error`` pulse a cycle against at most one dropped beat per ``fh_clk`` cycle
     - 187.5 M beats/s, 2.88 cycles per ``fh_clk`` cycle
     - 200 M beats/s, 3.07 cycles per ``fh_clk`` cycle
     - kept
   * - bounds in RE spacings: loop 27 (``LOOP_LIMIT``), combining 16, pilot warm-up 200 (``WARMUP_CYCLES``) against 2 PRBs (288 cycles), readout 15
     - ``ring_node``, ``out_if``, ``dmrs_pilot``, ``dmrs_corr``
     - REs at one every 3 cycles, not a time
     - as at 833.3 ps
     - unchanged
     - kept

A site that lags by more than 5.58 us but less than the late-site limit fills the other sites' buffers, and their ``sb_ready`` stays low until the drop. That window is about 0.09 us at 833.3 ps and 0.46 us at 888.9 ps, against 0.11 us in release 1.3 (the limit's time less the 5.58 us of 512 REs).

Number formats
--------------

Samples are 16-bit two's complement, full scale 32767. "x >>> n" is an arithmetic shift right (floor division by 2^n). "sat_n(x)" clamps x to the range of an n-bit signed number. Phases are unsigned 24-bit fractions of a cycle (units of 2^-24 cycle) and wrap modulo 2^24. Multiplications are exact before any shift.

Site partition
--------------

REs enter at the north edge and leave at the south edge. The partition processes one antenna RE every 3 cycles, antennas 0 to 3 of a subcarrier in turn.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``fh_ingress``
     - AXI4-Stream slave on ``fh_clk``, tag check, asynchronous FIFO of 16 beats to ``core_clk`` with Gray pointers, split of each beat into two antenna REs
   * - ``derotator``
     - NCO, sine and cosine table, complex multiplier, ``sb_`` output
   * - ``dmrs_pilot``
     - Gold sequence and QPSK pilots
   * - ``dmrs_corr``
     - ``NLANES`` lanes of delay hypotheses, sums per delay, antenna and DMRS symbol
   * - ``freq_loop``
     - Doppler points, energies, peak search, phase, loop filter, NCO update
   * - ``chan_est``
     - least-squares estimate per antenna and 4-PRB group, ``ce_`` output
   * - ``ring_node``
     - ring stage and registers, crossings, reset synchronizers, restart control, monitors
   * - clock gates
     - the gate of the partition's ``core_clk`` and its always-enabled copy

``NLANES`` is the sizing parameter of ``dmrs_corr`` (2 to 4), set once in the RTL from the first synthesis and never overridden. That synthesis at SS gave 52,161 cells for the partition at NLANES = 3 (run R01), and the correlator and loop alone came to 23,919, 33,550 and 41,980 cells at 2, 3 and 4 lanes (run R00). Every value exceeds the plan's 27,000 for the whole partition, so NLANES = 2 (six delay hypotheses) comes nearest and is the default.

Ingress
~~~~~~~

The ``fh_clk`` side checks tags as the interface note describes and writes passing beats, with their tags, into a 16-beat FIFO of flops. The ``core_clk`` side reads a beat and presents its two REs to the derotator in two steps, so one beat is read every 6 cycles at most. A subcarrier's first beat carries antennas 0 and 1, and its second beat antennas 2 and 3.

The FIFO has two restarts, one per side, that always happen together (see "Resets"). While the site is disabled, the ``fh_clk`` side drops every beat with ``fh_tready`` high. After the site is enabled it drops beats until a slot start.

Derotator
~~~~~~~~~

The NCO holds a symbol phase θ_s, a frequency F (phase per symbol) and a ramp r (phase per subcarrier), all 24 bits. At the first RE of each symbol (antenna 0, subcarrier 0), θ_s ← θ_s + F + Δ, where Δ is a pending phase correction from the loop (then cleared). The RE of subcarrier k in that symbol is rotated by

  θ = (θ_s + k · r) mod 2^24,  a = θ[23:14],
  c = round(2047 · cos(2π a / 1024)),  s = round(2047 · sin(2π a / 1024)),
  x_I = sat_16((y_I · c + y_Q · s + 1024) >>> 11),
  x_Q = sat_16((y_Q · c − y_I · s + 1024) >>> 11),

which multiplies y by e^(−jθ). The table is generated by a script and committed with it. The output ``sb_`` carries x with the RE's tags.

At enable, θ_s = 0, F = sign-extended seed x 256, r = 0 and Δ = 0. After a seed write, F = seed x 256 at the next slot start, before that symbol's θ_s update.

The derotator holds the first RE after the last RE of symbol 11 until the loop has updated F, r and Δ (see "Frequency loop"). The loop answers every last RE of symbol 11. If symbol 2 of the same slot was not seen complete, its update carries zero increments, so the hold always ends. On ``sb_``, the first RE after the last RE of symbol 11 follows it by at most 33 cycles while ``sb_ready`` is high (31 as built).

DMRS pilots
~~~~~~~~~~~

DMRS is configuration type 1 on antenna port 0, so the pilots sit on even subcarriers of symbols 2 and 11. The pilot of subcarrier k = 2m is p = p_I + j p_Q with p_I = 1 − 2 c(2m) and p_Q = 1 − 2 c(2m + 1), where c is the length-31 Gold sequence of NR (TS 38.211, section 5.2.1: x1 starts at 1, N_C = 1600) with

  c_init = (2^17 · (14 n_s + l + 1) · (2 N_ID + 1) + 2 N_ID) mod 2^31,

n_s the slot tag, l the symbol and N_ID the site's ``SCRAMBLE_ID``. The generator starts each sequence during the symbol before the DMRS symbol and needs 200 cycles for the 1,600 warm-up steps, so at least 2 PRBs must precede a DMRS symbol.

Correlator
~~~~~~~~~~

For each pilot RE (antenna a, subcarrier k even, DMRS symbol m = 0 for symbol 2 and 1 for symbol 11) the correlator forms

  z_I = x_I · p_I + x_Q · p_Q,  z_Q = x_Q · p_I − x_I · p_Q.

There are D = 3 · NLANES delay hypotheses. Hypothesis d (0 to D−1) has the ramp h_d = (2d − D + 1) · 896, in 2^-24 cycle per subcarrier, so neighbouring hypotheses are 1,792 apart (3.56 ns). Lane l holds hypotheses 3l, 3l + 1 and 3l + 2 and computes one of them per cycle. For each hypothesis, with the phase φ = (k · h_d) mod 2^24 and c, s from the same table at a = φ[23:14]:

  w_I = (z_I · c + z_Q · s) >>> 13,  w_Q = (z_Q · c − z_I · s) >>> 13,
  S[d][a][m] ← S[d][a][m] + w   (26 bits, wrapping).

Every S is cleared at the first RE of symbol 2. The sums do not wrap for inputs at or below −6 dBFS.

The correlator reads its sums out once a slot. The readout falls due at antenna 0 of the last subcarrier of symbol 11, waits at most 2 cycles for the last products and reads for 12, so it has ended 15 cycles after that RE. A readout never falls due while another runs in a stream that the interface allows: every symbol has at least 2 PRBs, the four antennas of a subcarrier share one tag and come at least 3 cycles apart, and the derotator holds the first RE after symbol 11 until the loop update, which needs the finished readout. The partition's testbench asserts it on the ``sb_`` port, where two such REs less than 15 cycles apart are an error, and a run kept out of the sign-off's list feeds it two that are 14 cycles apart and must fail.

Frequency loop
~~~~~~~~~~~~~~

The loop runs once per slot, after the last RE of symbol 11 has been accumulated.

Doppler points. For each hypothesis d and point j (0 to 2), with v = S[d][a][0] + R_j(S[d][a][1]):

  R_0(x) = (x_I − (x_Q >>> 2)) + j (x_Q + (x_I >>> 2))
  R_1(x) = x
  R_2(x) = (x_I + (x_Q >>> 2)) + j (x_Q − (x_I >>> 2))
  u = sat_14(v >>> 11) per component,  E[d][j] = Σ_a (u_I² + u_Q²).

R_0 and R_2 rotate by ±atan(1/4) (0.039 cycle over the nine symbols between the DMRS symbols) and gain 3%, which is left in. Note that this gain lets an outer point beat R_1 on a clean signal, so the point field of ``PEAK`` reads 0 or 2 in practice. Only the delay index steers the loop, so the bias costs nothing there, but the point field is not a Doppler estimate.

Peak. (d*, j*) is the first maximum of E in the order i = 3d + j, so the lowest index wins a tie. ``PEAK`` shows (d*, j*) of the last update that measured one, and an update with zero increments leaves it unchanged. The partition's restart clears the loop, so ``PEAK`` reads 0 from a disable of the site, its fronthaul reset or a core reset until the first update with symbol 2 complete after the restart is released.

Phase. With q = sat_16(S >>> 10) per component:

  P = Σ_a q[d*][a][1] · conj(q[d*][a][0])  (exact, 35 bits per component).

P is normalized by the largest left shift n (0 to 17) that keeps both components inside 35 bits, and X0 = (P_I << n) >>> 17, Y0 = (P_Q << n) >>> 17 (18 bits). A vectoring CORDIC then gives the angle α of P in 2^-16 cycle:

- If X0 < 0: X = −X0, Y = −Y0, A = 32768. Otherwise X = X0, Y = Y0, A = 0. X and Y are 21 bits wide.
- For i = 0 to 13: if Y ≥ 0, X ← X + (Y >>> i), Y ← Y − (X >>> i), A ← A + T_i; otherwise X ← X − (Y >>> i), Y ← Y + (X >>> i), A ← A − T_i (all right sides use the old X and Y).
- T_i = round(65536 · atan(2^-i) / (2π)): 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1.
- α = A mod 2^16, as a signed number.

Filter and NCO load. With the gains K_P and K_I in force for the slot:

  F ← (F + α · K_I) mod 2^24,  Δ ← (α · K_P) mod 2^24,
  r ← r + clamp((h_{d*} >>> 2), −448, 448).

K_I = 28 takes out the measured frequency error in one slot (α is nine symbols' phase). The ramp moves by at most a quarter hypothesis a slot, so the estimates of slot n−1 and the data of slot n differ by at most 448 · 3,275 / 2^24 = 0.087 cycle (31°) at the band edge.

Latency. The loop latency is counted from the cycle in which the correlator takes the last RE of symbol 11 to the cycle in which the NCO holds the new values. It must be at most 27 cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - last multiply-accumulate of antenna 3
     - 3
   * - Doppler points and energies of the last antenna, summed with antennas 0 to 2
     - 4
   * - peak search over the D hypotheses and three points
     - 3
   * - phase: product, normalization, CORDIC
     - 9
   * - PI filter
     - 3
   * - NCO load
     - 2
   * - spare
     - 3

The last subcarrier of a symbol (12N − 1) is odd and carries no pilot, so every sum is final 12 cycles before the last RE arrives. The loop uses that head start: it reads the sums out while the last subcarrier passes, and its update follows the correlator's take of the last RE by at most 27 cycles (25 as built with REs 3 cycles apart). Peak search, phase and filter are one pipeline without handshakes. The ring node records each update's latency in ``LOOP_LATENCY`` and counts updates over 27 cycles in ``LOOP_LATE_COUNT``. An RTL assertion fails if an update takes more than 27 cycles.

Channel estimator
~~~~~~~~~~~~~~~~~

For each DMRS symbol, antenna a and group g (subcarriers 48g to 48g + 47), the estimator sums z over the group's pilots and sends

  h = sat_16((Σ z · 965 + 16384) >>> 15)

on ``ce_`` after antenna 3 of the group's last pilot (subcarrier 48g + 46), antennas 0 to 3 on consecutive cycles. A shorter last group is sent as the interface note's section "Estimate stream" gives. The factor 965 / 32768 is 1 / (24 √2), which makes h the channel for a full group of unit-power pilots.

Ring node
~~~~~~~~~

The ring node is the partition's ring stage and its only ``ring_clk`` logic. Its ``core_clk`` registers are clocked by the always-enabled copy of the gate. It holds the ``core_clk`` reset synchronizer, the copies of the ring registers, the restart control of the gated logic and the ingress FIFO, and the monitors. See "Ring crossing" and "Resets".

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``ring_master``
     - ring stage and block registers, crossings, the five gate enable registers, combining latency monitor
   * - ``site_ctrl``
     - site enable and restart, joining, late-site timeout, status
   * - ``sbuf_ctrl`` x4
     - word assembly, symbol buffer of two SRAMs, ``sb_ready``, word tags
   * - ``cest_ctrl`` x4
     - estimate SRAM as two slot banks
   * - ``align_ctrl``
     - centre registers, start of each combined RE
   * - ``combiner``
     - 16-branch maximum ratio combining
   * - ``out_if``
     - ``dmd_`` master with a skid buffer

Symbol buffer
~~~~~~~~~~~~~

``sbuf_ctrl`` assembles the four antenna REs of a subcarrier into one 128-bit word, antenna a in bits 32a + 31 to 32a. It keeps its site's two SRAMs as one circular buffer of 512 words, even addresses in the first and odd in the second. The SRAM word holds no tag. Tags are rebuilt from a queue of up to 8 symbol records (slot, symbol, number of words once the symbol's last word is written), so a word's tag is its record's slot and symbol and its count of words since the symbol started. A symbol cut short by an ingress drop is closed by the next symbol's first RE, and none of its words is flagged as the symbol's last. ``sb_ready`` is low while 512 words are unread, or while the queue is full and the next RE starts a new symbol. No word is overwritten.

Each site's oldest unread word waits in its centre register in ``align_ctrl``, with its tag and its estimates. When a word is completed and the site has no unread word, the word goes straight to the centre register (one register stage halfway) and is also written to the SRAM. Otherwise it waits in the SRAM, and the centre register is refilled from the SRAM as soon as its word is used.

Each SRAM has a write buffer of one word. A read takes priority over a buffered write. A read of the address held in the write buffer, or written in the same cycle, returns the buffer's data.

Estimates
~~~~~~~~~

``cest_ctrl`` keeps its site's estimate SRAM as two banks of 128 words, bank b at addresses 128b to 128b + 127, one word per group with antenna a in bits 32a + 31 to 32a. The estimates of symbol 2 of slot n are written to bank n mod 2. Those of symbol 11 are averaged with them, h = (h_2 + h_11) >>> 1 per component, by a read, a sum and a write back. A site's REs of slot n are combined with the estimates of bank (n − 1) mod 2, the group being the subcarrier divided by 48. The combining read takes priority over the estimator's read and write.

A site that runs W words ahead of ``align_ctrl`` writes the symbol 2 estimates of slot n + 1 into the bank that slot n still reads, unless the first two symbols of the slot (24 words per PRB) outlast the lead. With the full 512-word lead this happens for allocations of 21 PRBs or fewer. The carrier's 273 PRBs leave a wide margin, but shorter allocations are allowed, so the case has a defined outcome.

Stale estimates. A bank holds a slot once it has taken both DMRS symbols of that slot since the site's restart, every group in order from group 0. It holds no slot after the restart, and none from the first estimate word that the bank takes of a later slot. Every combining read of a word of slot n in group g checks that bank (n − 1) mod 2 holds slot n − 1, modulo 20, and that slot n − 1 wrote group g, and otherwise the estimates are stale. This covers a site that runs ahead, whose slot n + 1 is overwriting the bank, a site whose stream skipped part of slot n − 1, whose bank holds an older slot, part of slot n − 1 or nothing written since the restart, and a slot with more PRBs than slot n − 1, whose groups beyond those of slot n − 1 have no estimates of that slot. Such a site is never combined with that bank. Stale estimates travel with the word to the centre register as a stale flag. An active site whose word arrives with the flag is dropped in that cycle, before the word can start an RE, and ``OVERRUN_COUNT`` counts the drop. The RE is combined from the other active sites. The dropped site rejoins as described under Site enable and joining, and is dropped again if its lead persists. A joining site never joins on stale estimates, because its complete slot is withdrawn as soon as a newer slot starts to overwrite that bank. A bank counts as overwritten from the newer slot's first word on, so a read of a group that is not yet overwritten is also marked stale.

Combiner
~~~~~~~~

For every active site K and antenna a, with the RE y and the estimate h of its group:

  y_c = Σ conj(h) · y,  g = Σ (h_I² + h_Q²),
  out_I = sat_16((Σ (h_I y_I + h_Q y_Q) + 16384) >>> 15),
  out_Q = sat_16((Σ (h_I y_Q − h_Q y_I) + 16384) >>> 15),
  gain = (Σ (h_I² + h_Q²)) >>> 15, as 32 bits unsigned.

The combiner takes one site (four antennas) a cycle, for four cycles, in site order, whether or not each site is active; an inactive site adds zero.

Combining latency. It is counted from the cycle in which the top takes the last antenna RE that completes a combined RE (the last site's) to the cycle in which ``dmd_tvalid`` rises with it, and must be at most 16:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - word assembly
     - 1
   * - transport to the centre, registered halfway
     - 2
   * - start decision
     - 1
   * - selection of the site's word and estimate
     - 1
   * - four sites through the multipliers
     - 4 + 2
   * - sum over the antennas
     - 1
   * - sum over the sites and rounding
     - 1
   * - output register
     - 1
   * - spare
     - 2

The selection and the sum over the antennas each got a register stage of their own after the top's first sign-off timing (run R08) missed setup at SS by 17.7 ps from the centre registers into the operand adders and by 3.9 ps in the site sum, which took two of the four spare cycles.

From release 2.1 the data registers of the transport stages and of every combiner stage load only in a cycle in which their stage's valid is set, which is all that the next stage reads, so that they take fine clock gates. No stage and no latency changes.

``ring_master`` records the most recent interval in ``COMBINE_LATENCY``. An RTL assertion fails above 16 cycles for an RE whose completing word went straight to its centre register and started in the next cycle, and leaves out an RE held back in the buffer, at the centre (by another site, the start spacing or the credits) or at the output.

Alignment
~~~~~~~~~

``align_ctrl`` starts a combined RE when every active site's centre register holds a word and the combiner can take one, at least 12 cycles after the previous start. The words must carry equal tags. When the active sites' tags differ, the sites with the oldest tag stay and every other active site is dropped as mismatched (``MISMATCH_COUNT``) and rejoins as below.

Late site. When at least one active site has a word waiting, or a joining site holds the word at which it may join, and another active site has had none for 6,800 cycles, that site is dropped (``LATE_COUNT``). The limit covers 5.5 us of arrival skew, the loop hold and the ingress and derotator latency at 833.3 ps, as derived under "Times counted in cycles". The sites that waited keep most of the lead that they built, because the output drains it only as fast as their arrival interval exceeds 12 cycles. A lead of more than two symbols ends in an estimate overrun.

Site enable and joining
~~~~~~~~~~~~~~~~~~~~~~~

Enabling site K opens its gate at once, releases the partition's restart, restarts both sides of its ingress FIFO and loads the NCO from the seed. The ingress drops beats until a slot start. The top's ``sbuf_ctrl``, ``cest_ctrl`` and centre register of site K start empty.

A site that is not active (newly enabled, dropped as late, mismatched or on an estimate overrun, or restarted by a fronthaul reset) joins as follows. Its words are discarded as they reach the head of its buffer, except a word tagged symbol 0, subcarrier 0 of a slot in which it may join. It may join once it has written both DMRS symbols of one slot's estimates; it joins in the next slot. A word whose slot is not later than that of the last RE started is discarded too, whether or not a site is active, so a joining site never holds a word of a slot already sent. If no site is active, the joining site becomes active at the word at which it may join. This keeps the stream from going back to an RE already sent. If a site is active, ``align_ctrl``, on reaching the first RE of that slot, waits for the joining site's matching word for at most the late-site limit of 6,800 cycles, and the site is active from that RE. A joining site that times out counts in ``LATE_COUNT`` and waits again only once it has the complete estimates of a newer slot. A held word of a later slot waits until ``align_ctrl`` reaches that slot. Slots are compared modulo 20, a slot up to 9 ahead counting as later, which orders a joining site only while it lies fewer than 10 slots from the last RE started; the rest of this section keeps every joining decision within that range, for any lag that the block's hold-off can give a site. The last RE started is forgotten while every site is disabled or in restart, and once no RE has started and no centre register has held a word for 6,800 cycles (``SENT_LIMIT``), since slots compared modulo 20 cannot order an RE of any age. A site that comes back after an outage then joins alone at the first slot in which it may join. A centre register is refilled as soon as its word is used, so such a quiet time means that every site's buffer has been empty, and no word has arrived, for 6,800 cycles. A site whose fronthaul the block holds off (a held word, a demodulator stall) has words in its buffer, or arriving in it without such a pause, until its radio head's backlog is delivered, however far behind that leaves it, and a site whose radio head has no backlog delivers each word within the arrival skew (5.5 us, under the 6,800 cycles) of the matching word of the active sites. So when the last RE started is forgotten, every site has already discarded every word up to it, and no later word can go back. A joining site that lags the active sites by more than the words of symbols 12 and 13 (24 per PRB) has not finished its estimates when ``align_ctrl`` reaches the next slot's first RE, so it stays out while the lag lasts. A site delivers at most one word every 12 cycles, so within the late-site limit such a lag needs fewer than 24 PRBs and a fronthaul faster than the symbol rate.

Lead of a site that is not active. A radio head's backlog grows only while the block holds off its fronthaul, and the last RE started falls behind the radio heads with the active sites' streams. The block counts, in periods of 1,024 cycles, the periods in which an active site's symbol buffer was full while its partition offered an RE: a demodulator stall, which may last any time, or the buffers of the active sites filling behind a late site. The count restarts when the last RE started is forgotten, since every backlog has then been delivered. The last RE started otherwise lags the radio heads by at most the counted periods, the arrival skew and a symbol buffer (512 words, at most 1.53 slots of 2 PRBs). While the count is at most 4 periods (4,096 cycles), no site can lie 10 slots from the last RE started even at the shortest slot that the ports allow (2 PRBs at one beat per ``fh_clk`` cycle, 1,935 cycles), and every joining decision is ordered. Beyond that a site's lead over the last RE started is known only while it is tracked from a point at which it was small. A site that was already joining, or that leaves the active set, keeps its lead known while at each of its slot starts it either holds the word at which it may join or reads a slot not later than the last RE started, since between two slot starts its lead grows by at most one slot. Its lead is lost when it restarts (enabled, or after a fronthaul reset), when it discards the first word of a later slot, since nothing then holds it back, when no word reaches its centre register for 16 to 17 periods of 2,048 cycles (an outage: fewer than 19 of the shortest slots, so that the slot of its next word is read correctly), or when its own words or the starts of the combined REs jump by more than one slot. The same events mark an active site, whose lead then counts as lost once it leaves the active set; a site's lead is known again when it joins. A site whose lead is lost is never combined with an active site: it discards every word, holds none and never counts as waiting. While the block holds off no active site, the lowest joining site whose lead is lost measures the slot length on its own stream, which the block does not hold off: if its words advance by at most 5 slots in the counted periods plus 9 (at least the counted cycles plus 8,192), the slots are long enough that the count cannot put any site 10 slots from the last RE started, and every lead is known again until the block next holds off an active site. A measurement that shows more slots, or that cannot end, leaves the lead lost until the last RE started is forgotten. A site whose lead is lost may join alone only while no site is active and no joining site's lead is known, at a word at which it may join and of a slot that reads as later than the last RE started, and only the lowest such site in a cycle; that slot is truly later, because such a site is not behind the last RE started. A site enabled during a long demodulator stall therefore stays out while the active sites deliver their backlog, however far ahead of them it runs, and is never combined with a word of another slot. The cost is that a site whose lead is lost after a hold-off of more than about 5 of its slots stays out until the last RE started is forgotten, even once the backlog has been delivered: with continuous traffic, until every site has paused for 6,800 cycles. The same bound holds where active sites are compared with each other (the mismatch order under "Alignment") and where a site's words are checked against its own estimates (below, "Stale estimates"): every active site joined at the slot of an RE with its lead known, and a site's estimates lead its own words by less than two slots.

Disabling site K makes it inactive at once: every RE that ``align_ctrl`` has not yet started leaves it out, and an RE already started keeps it. The partition is restarted, which discards its REs in flight. Its buffers are cleared, a partial word included. The gate of ``u_siteK`` closes once the partition reports idle.

A fronthaul reset of site K acts as a disable followed by an enable once the fronthaul domain leaves reset: ``st_restart`` rises, the top treats the site as disabled while it is high, and the site then joins as above.

Gates
~~~~~

The top's ``core_clk`` has five regional gates: one at each partition's ``core_clk`` pin, inside the partition, and one for the top's own logic. Each enable is a register of ``ring_master`` (reset value 1, open), timed in one cycle:

- gate K: site K enabled, or partition K not idle, or its restart not yet seen idle.
- top gate: any site enabled, or any partition not idle, or any RE in the combiner, or ``out_if`` holding a beat.

Every ``core_clk`` flop of a region is behind its gate, except the ring node's, which sits on an always-enabled copy of the gate cell. ``site_ctrl`` is behind the top gate. The gate enable registers themselves sit on always-enabled copies beside each partition's pin.

Below the regional gates there are two more kinds of gate, both the kit's integrated clock gate with ``scan_en`` as test enable, so that shift runs with every gate open:

- Fine gates, in the partition and, from release 2.1, in the top. Synthesis gives each group of 8 to 64 flops that share an enable a gate of its own, below the level's regional gate. The partition's ring node and the top's ``ring_master`` stay on their always-enabled branches and take none. Synthesis derives a group's enable from the flops' own next-state logic, so the gate opens in every cycle in which one of them can change, synchronous resets and restarts included, and a gated flop still clears in the cycle that a site disable, a core reset or an ingress restart asks for. The equivalence check of the netlist against the RTL proves it. An enable that synthesis finds late keeps its multiplexer: in the top these are the symbol and estimate records of ``sbuf_ctrl`` and ``cest_ctrl``, whose enables come from the partitions' ``sb_`` and ``ce_`` pins (see Gating plan).
- SRAM gates, one in each SRAM's wrapper. Its enable is the SRAM's chip enable, so the SRAM sees a clock edge only in a cycle that reads or writes it.

The requirement that a gate's enable is a registered output of ``ring_master`` binds the five regional gates. A fine gate's enable is logic of its own unit, and an SRAM gate's is the access request.

Ring crossing
-------------

The ring registers live on ``ring_clk``. Their ``core_clk`` copies are loaded by a toggle handshake that carries all of a node's registers at once. The ring side sends the set after any write, and again whenever the ``core_clk`` side asks for it. The ``core_clk`` side asks for one full transfer each time either side leaves reset. A site stays in restart after a ``core_clk`` reset until its own node's transfer has arrived, because the top's transfer of ``SITE_ENABLE`` can arrive first and the NCO would then load the seed's reset value. A ``core_clk`` reset alone therefore restores every setting, and a ``ring_clk`` reset alone sets every register to its reset value, which disables every site. While the ``ring_clk`` domain is in reset, the ``core_clk`` copies hold their reset values.

A written value reaches the ``core_clk`` copy at most 3 ``ring_clk`` cycles and then 4 ``core_clk`` cycles after the target node takes the data byte. An enable loads the NCO from the seed in force when the partition leaves restart, after the restart handshake with both sides of the ingress FIFO, at most 12 ``fh_clk`` and 14 ``core_clk`` cycles after ``core_site_en`` rises.

Read-only values cross the other way by a second toggle handshake that repeats continuously.

Resets
------

Each level synchronizes each reset in its own domain with two flops, which drive synchronous resets. Control registers are reset. Datapath registers are not.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Every ``core_clk`` register of both levels resets, every gate opens, every site is disabled until the ring's settings return by the full transfer, and the sites then join as above. Both sides of every ingress FIFO restart. The ring side's handshake state also resets.
   * - ``fh_rst_nK``
     - Site K's fronthaul side and both sides of its FIFO restart, and the site restarts and rejoins as above. The other sites and the ring run on.
   * - ``ring_rst_n``
     - Every ring register returns to its reset value, which disables every site. The ``core_clk`` logic runs on and the sites rejoin when enabled again.

Minimum lengths, each counted in cycles of the slowest clock that the reset must clear:

- ``core_rst_n``: 4 ``ring_clk`` cycles (40 ns), since the ring side's handshake must see it.
- ``fh_rst_nK``: 8 ``fh_clk`` cycles (20.48 ns), which covers the ``core_clk`` side of the FIFO (24 cycles at 833.3 ps).
- ``ring_rst_n``: 4 ``ring_clk`` cycles.

No port accepts a transfer while the logic behind it is in reset: ``fh_tready`` is low, ``sb_ready`` is low, and ``dmd_tvalid`` is low. The first transfer after a reset ends is accepted in the first cycle that the port shows ready.

Floorplan
---------

The block's outline is a 5:1 rectangle whose north edge abuts the Ethernet port block and whose south edge abuts the demodulator. Data flows from north to south: the fronthaul ports sit above their partitions, each site's three SRAMs stand in the south band under it, and the centre of the south band holds ``align_ctrl``, the combiner, ``out_if`` and ``site_ctrl`` at the ``dmd_`` ports and the ``core_clk`` entry.

Sizes are derived from the synthesized netlists, with every flop counted at its scan twin's area, so that the starting utilization holds after the scan swap.

- Partition. Its core area is its cell area over 58%. Its height is what the top leaves between a two-row port strip along the north edge, the SRAM band (84 um and a 2 um gap) and the margins, and its width follows from the area. The top then lays the strip three rows deep, for its own VDD strap on M6, and takes the third row from the gap above the SRAM band. Four partitions and three channels of 12 um must fit across the top, which they do with room to spare, so the height comes from the stack.
- Top. Its core area is the sum of its own cells (including about 8,300 SRAM hold buffers, five per SRAM input), the 12 SRAMs and the four partitions' footprints, over 53%. The outline is the 5:1 rectangle of that area with a margin, rounded up to whole rows.
- From release 2.0 each level keeps release 1.3's outline while its netlist fills that outline within the floorplan check's tolerance (0.5 points of utilization), so that the block stays a drop-in for the chip's floorplan. Otherwise it takes the outline that the rules above give, with the pins on the same edges in the same order.
- The partitions sit in a row along the north edge with channels of at most 12 um, their origins on the M4 track and site grids so that their pins land on the top's tracks. The top of each partition stands the three rows of the port strip and one clear row (1.08 um in all) below the core's north edge, rounded down to the M5 track grid.
- Each site's three SRAMs stand in the south band within its partition's span. The site's symbol buffer and estimate ports leave the partition along its south edge, so its SRAMs' write data take the shortest wire there, and their read side runs along the band to the combiner at the centre, as before. An SRAM belongs to the site whose partition outputs reach its write data in the fewest cells.
- The two west sites' SRAMs are mirrored (MY) and the two east sites' are R0, so that every SRAM's pins face the centre. In front of each pin edge a gap of at least 16.2 um takes that SRAM's hold buffers. The partition's ``core_clk`` pin stands in one of these gaps, at least 4.32 um from the SRAMs on either side, since the trunk tap and the gate enable register go beside it: two SRAMs stand on the outer side of the pin and one on the inner side. Release 1.1's first layout placed each group wholly beside the pin, which put the estimate SRAM outside the narrower partition's span (run R29).
- Every SRAM's x falls halfway between two pairs of the core's M5 straps, whose pitch is 4.32 um, and the step from SRAM to SRAM is eight pitches (34.56 um, a gap of 17.84 um). Each strap over an SRAM then crosses its M4 supply pins whole and gets a via at every pin of its net: 436 VDD and 440 VSS vias under four strap pairs. In run R29 one strap grazed the end of an SRAM's VDD pins and the grid generator left its 109 vias out (PDN-0110); the floorplan stage now counts each SRAM's vias and fails on a missing one or on PDN-0110.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (run R34)
     - Top (run R34)
   * - cell area at scan size (um2)
     - 5,186
     - 5,918 own cells, 53,546 SRAMs and partitions
   * - starting utilization
     - 58.0%
     - 52.9%
   * - core (um)
     - 154.764 x 57.780
     - 758.430 x 148.230
   * - die (um)
     - 155.844 x 58.860
     - 762.750 x 152.550
   * - channels and end insets (um)
     - 
     - 11.340 to 11.772 and 49.680

The plan estimated a 660 x 132 um die from a 27,000-cell partition. Release 1.0's partition (about 38,000 cells) made the die 790 x 158 um (run R09), and release 1.1's, with 32,251 cells after clock gating, makes it 763 x 153 um.

Routing stops at M6 in the partition and at M7 at the top. The partition's grid has M1 and M2 rails and M5 and M6 straps with its pins on M6. The top adds M7 straps over everything and joins the partitions' M6 pins from them.

Clock plan
----------

One design serves both clock plans. Every ``core_clk`` path is single-cycle or bounded by one period, so a part signed off at 833.3 ps also meets the 1.125 GHz plan (888.9 ps), since a longer period only adds setup margin and hold does not depend on the period. The constraints take the period from one variable, and flat timing is also reported at 888.9 ps. The layout flow's two periods for ``scan_en`` are no exception, because the sign-off holds ``scan_en`` at 0 in ``func`` and times its changes in ``shift``. The times counted in cycles are lower bounds, and they last longer at 888.9 ps.

``core_clk`` enters at the south midpoint and drives an H-shaped trunk along the length on M6 and M7, routed with a non-default rule of double spacing and 0.16 um width (the kit's width table has no double width). The trunk has equal wire to the four partition taps, one at each partition's ``core_clk`` pin (south edge, centre), and a fifth tap at its centre point for the top gate. The top gate's output runs on a second trunk, laid beside the first, to local trees at each SRAM group and at the centre. The SRAM clock pins join these trees after they are built, each through its SRAM gate, which stands beside the pin in the place of a leaf buffer.

Inside the partition the pin drives the partition's gate directly, so the gate is the first cell on the net. Beside it an always-enabled copy of the gate cell, behind the tree's buffers, clocks the ring node's ``core_clk`` registers, so that they are balanced with the gated flops. Below the partition's gate the tree builder builds one tree over the fine gates and the ungated flops, and balances the branches behind the fine gates against the rest, so the sinks below a regional gate do not all pass the same number of gates. The trunk plan report shows the balance per region at SS and FF. The five gate enable registers of ``ring_master`` sit on always-enabled branches beside their gates, four at the partitions' pins and one at the top gate. Each is balanced to the registers behind the top gate, which launch the long paths into it.

Below the top gate the top builds its trees net by net, because its second trunk and leaf buffers are placed by the clock script. From release 2.1 the top's fine gates are sinks of those leaf trees. The clock stage builds the tree behind every fine gate first, and the leaf trees after, so that the tree builder counts the time behind each gate when it balances a leaf tree and leaves the gated trees as they stand (run R47). Before that, the gates whose enables come from one net share their registers out again in compact groups of the same count, and each gate is placed at the centre of its registers. Synthesis splits one enable's registers over its gates by bit, and the placer, which does not weigh clock nets, leaves each gate beside its enable logic, so that a gate's registers lay along up to 300 um of the south edge, 180 um from the gate. The routed trees behind such gates came out up to 45 ps from the builder's estimate. The ring master's registers, the gate enable registers and the spare flops beside ``ring_master`` keep their always-enabled branches above the top gate, and the other spare flops sit behind the top gate and behind no fine gate.

.. list-table::
   :header-rows: 1

   * - Budget
     - Limit (ps)
   * - trunk, pin to tap
     - 250
   * - partition gate and tree
     - 300
   * - of which the regional gate
     - 40
   * - of which a fine gate
     - 70
   * - of which the tree's buffers
     - 190
   * - spare
     - 50
   * - insertion delay
     - 600
   * - skew block-wide, within a partition
     - 100, 80

The partition's 300 ps of gate and tree now hold a fine-gate stage. Release 1.0 spent 208.7 ps there at SS (run R13), with the regional gate at the pin and about 170 ps of buffers. A fine gate drives at most 64 flops, so its own tree is one or two buffers, and the gate itself (ICGx1 of the kit with its tree's input as load) takes 30 to 70 ps at SS. The fine stage therefore gets 70 ps, and the tree's buffers keep 190 ps, as in 1.0 with some margin. The ungated branches are delayed by the tree builder to match.

The top region has a split of its own. Its trunk ends at the centre tap, and its gate and tree holds the top gate, the second trunk, the leaf trees and, from release 2.1, the fine gates with their trees.

.. list-table::
   :header-rows: 1

   * - Top region budget
     - Limit (ps)
   * - trunk, pin to the centre tap
     - 150
   * - top gate, second trunk and leaf trees
     - 250
   * - of which the top gate
     - 40
   * - a fine gate and the tree behind it
     - 150
   * - spare
     - 50
   * - insertion delay
     - 600

A fine gate of the top drives up to 64 flops that may stand tens of micrometres apart, so its own tree is one to three buffers, and the gate with its tree took 46.5 to 147.4 ps at the clock stage's estimate in the release layout. The leaf trees of the registers without a fine gate are delayed by the tree builder to match, and the partition taps by delay buffers as far as the partitions' trunk budget allows.

An SRAM gate takes the place of a leaf buffer of the top's tree and so adds no stage: it drives its SRAM's clock pin alone and is fed from the input net of the buffer that it replaces, or from the net one buffer above it. A gate is slower than a buffer of its drive, so the bound is on the arrival rather than on the cell: the SRAM's clock pin arrives no later than the latest register on the leaf net that the replaced buffer drives, at SS and at FF with the sign-off's parasitics. The clock stage records which buffer each gate replaced, and the trunk plan report prints every SRAM's arrival against that leaf. A pin that misses is mended in the flow, by the gate's feed or size, and not in the bound.

The enable of each gate is registered in the top and captured by the gate's latch earlier than the gated flops see the clock. The hop from the enable register to the gate leaves about 374 ps (833.3 less 27 of uncertainty, 300 of skew, 42 of gate setup, 60 of clock-to-output and 30 of OCV) for a few micrometres of wire, and about 430 ps at 888.9 ps. The trunk plan report gives the insertion delay and skew of each region at SS and FF from flat timing.

As built
~~~~~~~~

Figures in this section come from release 2.1's release run R48, a clean checkout of the release commit: positions from its routed DEF, arrivals from its trunk plan report with the sign-off's parasitics, at 833.3 ps.

Release 2.2's run R50 builds the same plan around 704 more top flops, the symbol buffers' ages, which stand on the top gate's branch without fine gates. Its trunk plan report passes every region at both corners: the latest sink arrives at 511.9 ps at SS and 319.7 ps at FF, the block spreads 78.5 ps and 68.7 ps, the top region 73.4 ps and 68.7 ps, and a partition 19.6 ps and 15.0 ps, with at most 242.2 ps of partition trunk. The rest of this section gives R48's figures.

The H is laid flat in the rows at y = 88.020 and 88.290 um, in the 4.27 um between the SRAM band (up to y = 86.160 um) and the partitions (from y = 90.432 um), and the second trunk runs below it, at y = 86.670 to 87.750 um. From the entry buffer at the pin the trunk rises on M7 to the centre point, then runs on M6 to a branch point halfway between each pair of partition pins and on to the four partition taps, which the clock script places at 251.100 um (west) and 251.316 um (east) of wire from the centre point. The centre tap stands at the centre point itself. The registers behind the top gate are the reference of the balance, so the top's path spends little on the trunk and more in the second trunk and its leaf trees, and each partition tap has two delay buffers in front of it to match. The second trunk runs on M6 along its row and drops on M7 to its leaf buffers in the south band.

The eight nets of the two trunks carry the rule ``clock_trunk``, 0.160 um wide at 0.064 um spacing on M6 and M7, and so do the short nets of the delay buffers in front of the partition taps and the leaf buffers. From each partition tap a few micrometres of wire at the default rule, on M2 to M5, reach the partition's pin and the always-enabled gate of its enable register. The trunk buffers are BUFx16f_ASAP7_75t_L, the tap and leaf buffers BUFx12f_ASAP7_75t_L and the delay buffers BUFx2_ASAP7_75t_L. The regional and always-enabled gates are ICGx1_ASAP7_75t_R. Every SRAM gate is ICGx5_ASAP7_75t_L but site 0's even one, ICGx8DC_ASAP7_75t_L, as the clock stage sized them to lead their leaves by 4 ps at the placement estimate, and the routed ECO resized none. The top's 89 fine gates are ICGx1_ASAP7_75t_L, each at the centre of its registers.

Positions are the lower left corners of the cells in the routed DEF, in um from the die's origin. The partitions stand at y = 90.432 and x = 51.840, 219.024, 386.640 and 554.256, and their ``core_clk`` pins at x = 128.364, 295.548, 463.164 and 630.780. The ``core_clk`` port is at x = 381.372 on the south edge.

.. list-table::
   :header-rows: 1

   * - Cells
     - Position (um)
     - Note
   * - ``clock_trunk_entry``
     - 381.402, 2.700
     - above the ``core_clk`` pin
   * - ``clock_trunk_middle``
     - 379.458, 88.290
     - centre point
   * - ``clock_trunk_west``, ``clock_trunk_east``
     - (211.950, 88.290), (547.020, 88.290)
     - branch points
   * - ``clock_tap_site0`` to ``clock_tap_site3``
     - x = 128.628, 295.542, 463.482 and 630.774, y = 88.020 to 88.830
     - partition taps, two delay buffers each
   * - ``clock_tap_centre``
     - 379.458, 88.560
     - top tap
   * - ``u_core_gate.u_icg`` in each partition
     - partition origin + (76.032, 0.540)
     - the partition's gate, first cell on its pin
   * - ``u_ring_gate.u_icg`` in each partition
     - partition origin + (77.004, 0.540)
     - always enabled, behind the tree's buffers
   * - ``u_top_gate.u_icg``
     - 379.458, 88.830
     - top gate
   * - ``u_master_gate.u_icg``
     - 382.806, 88.560
     - always enabled, for ``ring_master``'s ``core_clk`` registers, behind 13 delay buffers
   * - ``u_enable_gate_site0`` to ``u_enable_gate_site3``
     - x = 129.654, 296.838, 464.724 and 632.070, y = 88.020 to 88.830
     - always enabled, on the partition taps
   * - ``u_enable_gate_top``
     - 380.862, 88.830
     - always enabled, on the centre tap
   * - ``site_gate[0].enable`` to ``site_gate[3].enable``
     - x = 132.084, 299.268, 466.992 and 634.068, y = 87.750 to 89.640
     - gate enable registers, 14 delay buffers each
   * - ``top_gate_enable``
     - 383.778, 88.560
     - gate enable register, 19 delay buffers
   * - ``clock_second_root``, ``clock_second_west``, ``clock_second_east``, ``clock_second_centre``
     - x = 379.512, 217.836, 533.358 and 379.458, y = 86.670 to 87.750
     - second trunk
   * - ``clock_leaf_group0`` to ``clock_leaf_group3``, ``clock_leaf_centre``
     - (137.268, 62.910), (293.922, 65.070), (462.996, 65.340), (599.508, 65.340), (372.006, 54.810)
     - leaf taps at the centre of the registers that each serves, with two, one, one, none and five delay buffers
   * - SRAMs of sites 0 and 1 (MY), estimate, even and odd
     - x = 70.308, 104.868, 139.428 and 238.788, 273.348, 307.908, y = 2.160
     - two west of the partition's clock pin and one east of it
   * - SRAMs of sites 2 and 3 (R0), estimate, even and odd
     - x = 502.308, 467.748, 433.188 and 670.788, 636.228, 601.668, y = 2.160
     - two east of the partition's clock pin and one west of it
   * - SRAM gates ``buffers[k].u_sram_*.u_gate.u_icg``
     - beside each SRAM's clock pin, y = 85.860 (sites 0 and 1, site 0's even gate at 86.670) and 86.670 (sites 2 and 3)
     - fed one buffer above the leaf buffer whose place it took, site 0's even gate from the leaf's own input

Insertion delay and skew per region, from the trunk plan report of release 2.1's release run R48, whose top equals the layout of trial R47g. Figures in ps are late rising arrivals with the constraints' derates and without uncertainty, at SS and FF. The trunk ends at the tap, and gate and tree is the rest of the insertion delay. Both modes give the same figures.

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks
     - Latest arrival, SS / FF
     - Skew, SS / FF
     - Trunk, SS / FF
     - Gate and tree, SS / FF
   * - ``u_site0``
     - 5,266
     - 479.6 / 295.1
     - 27.2 / 16.7
     - 237.2 / 153.4
     - 242.4 / 141.6
   * - ``u_site1``
     - 5,266
     - 479.4 / 294.9
     - 27.2 / 16.7
     - 236.9 / 153.2
     - 242.5 / 141.7
   * - ``u_site2``
     - 5,266
     - 476.9 / 292.2
     - 27.2 / 16.7
     - 234.4 / 150.5
     - 242.5 / 141.7
   * - ``u_site3``
     - 5,266
     - 475.9 / 291.3
     - 27.2 / 16.7
     - 233.5 / 149.6
     - 242.5 / 141.7
   * - top, behind the top gate
     - 7,570
     - 530.7 / 323.4
     - 59.7 / 55.1
     - 106.6 / 63.0
     - 424.1 / 260.4
   * - of which behind the top's 89 fine gates
     - 4,347
     - 530.7 / 323.4
     - 58.0 / 54.1
     - 106.6 / 63.0
     - 
   * - top, ``ring_master``'s always-enabled registers
     - 66
     - 486.0 / 276.8
     - 1.8 / 2.0
     - 106.6 / 63.0
     - 379.3 / 213.7
   * - gate enable registers
     - 5
     - 526.3 / 311.5
     - 34.7 / 37.3
     - 236.8 / 153.0
     - 385.0 / 211.1
   * - SRAM clock pins
     - 12
     - 513.7 / 311.3
     - 38.3 / 25.2
     - 106.6 / 63.0
     - 407.2 / 248.3
   * - block
     - 28,717
     - 530.7 / 323.4
     - 81.9 / 55.1
     - 
     - 

A partition's row covers its gated flops and its ring node, with the worse of the two in the trunk and tree columns. Every partition is inside its budgets at both corners, with at most 237.2 ps of trunk against 250, 242.5 ps of gate and tree against 300 and 27.2 ps of skew against 80. The latest sink of the block is now a register of the top behind a fine gate, at 530.7 ps against the 600 ps insertion limit, and the block-wide skew is 81.9 ps against 100. In release 2.0 (run R46) the latest sink was a partition register at 476.3 ps and the block skew 82.1 ps.

The top region follows its own split. Its trunk ends at the centre tap after 106.6 ps against 150. The gates of the top's fine gates put out their edges at 379.8 to 500.7 ps at SS, and the registers behind them arrive 54.6 ps after the latest gate output at most, inside the fine stage's 150 ps, at 472.6 to 530.7 ps, within 7.8 ps of the plain registers' mean (495.5 against 500.9 ps at SS). The whole top region spreads 59.7 ps at SS, against 63.3 ps in R46, and a partition 27.2 ps. The partition taps keep two delay buffers each, as many as the partitions' 250 ps of trunk allow, so the partitions' latest sinks stand 51 ps ahead of the top's.

Every SRAM clock pin arrives ahead of the latest register of the leaf whose buffer its gate replaced, by 4.5 to 20.9 ps at SS and 5.9 to 16.9 ps at FF.

The clock budget holds at 833.3 ps as written, because its limits are insertion and skew in ps and do not scale with the period. The period enters through the gate enables, whose hop is derived above, and through on-chip variation, which charges about 5% of the 531 ps insertion on every path. No useful skew is applied: the tree builder balances every region, and the skew above is what remains.

Power
-----

Power is judged by the sign-off's power check on each level's sustained workload (the bench run ``workload``): the routed netlist runs the workload, every pin's activity is annotated, and the power is computed at TT with the extracted parasitics. The top counts each partition at its own run's figure and each SRAM at 3 mW plus the view's clock-pin energy and leakage. The view has a typical corner only and charges 1.345 pJ at every clock edge, read or not, so SRAM figures are estimates.

Release 1.0 had no clock gate below the five regional gates. The partition took 16.16 mW (run R14), of which 8.47 mW in flip-flops, 3.39 mW in the clock tree, 4.30 mW in logic and 0.07 mW in leakage. About 5,000 of its 6,733 flops were enable flops built as a feedback multiplexer and clocked every cycle, though the partition takes one RE every 3 cycles and the correlator and loop work only in the two DMRS symbols of 14. The top took 161.5 mW (run R16): its own cells 23.1 mW, the four partitions 64.6 mW and the twelve SRAMs 73.8 mW.

Release 1.1 targets, on the same workloads and with every requirement kept:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0
     - Target
   * - ``dpc_site``
     - 16.16 mW
     - at most 12.9 mW (20% less)
   * - ``dpc_top``, its own cells and the four partitions
     - 87.7 mW
     - at most 70 mW (20% less)
   * - ``dpc_top``, the SRAMs and the total
     - 73.8 mW, 161.5 mW
     - reported as estimates

Release 2.0 keeps these targets at 1.2 GHz. Release 2.1 adds one for the top's own cells, at most 19.4 mW on the workload at 1.2 GHz, 20% below release 2.0's 24.3 mW (run R46), with every other target kept (see Gating plan).

Gating plan
~~~~~~~~~~~

The gating plan comes from the activity of the partition's workload. Synthesis groups the registers by shared enable and gives each group of 8 to 64 flops a fine gate. The table gives the groups per unit, measured on the first gated partition (run R18): the enable duty is the static probability of the gate's enable on the workload, and the expected saving is the group's flop power in release 1.0 times one less the duty.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Behind fine gates
     - Gates
     - Enable duty
     - Expected saving (mW)
   * - ``dmrs_corr``
     - 2,777
     - 2,544
     - 40
     - 0.024 and below
     - 3.44
   * - ``fh_ingress`` (``fh_clk``)
     - 1,369
     - 1,314
     - 30
     - 0.03 for the FIFO's entries, up to 0.33
     - 0.62
   * - ``derotator``
     - 769
     - 288
     - 8
     - up to 0.33
     - 0.35
   * - ``chan_est``
     - 466
     - 236
     - 6
     - up to 0.33
     - 0.31
   * - ``freq_loop`` and ``dmrs_pilot``
     - 989
     - 223
     - 7
     - 0.01 and below
     - 0.31
   * - ``ring_node``
     - 363
     - none
     - none
     - always enabled
     - 
   * - partition
     - 6,733
     - 4,605 (68%)
     - 91
     - 85 gates below 0.1, 6 from 0.1 to 0.5
     - 5.03

The flops left ungated are single bits and small groups, registers whose value changes every cycle (pipelines of the derotator and loop), the ring node, and the synchronizers. The ingress FIFO's storage sits on ``fh_clk``, below no regional gate, and takes fine gates of its own.

Release 1.1 left the top's registers on their enables, because its clock stage did not balance gated branches against the rest (run R19 clocked the gated flops at 474 to 687 ps and the others at 415 to 490 ps). Release 2.1 gives the top fine gates as well, with the clock stage of the section "Clock plan". Its target is the top's own cells at most 19.4 mW on the full-slot workload at 1.2 GHz, 20% below release 2.0's 24.3 mW (run R46).

The top's enable table (``make enable-table``, committed as runs/excerpts/enable_table.txt with its generator) lists every group, its enable, where the enable comes from, its duty on the power check's full-slot workload and its expected saving. The duty is the share of cycles with the top gate open in which the gate passes an edge, counted on the synthesized netlist in simulation. The expected saving is the group's flop power in R46 times one less the duty, less 0.512 uW for the gate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Bits behind fine gates
     - Gates
     - Enable and duty
     - Expected saving (mW)
   * - ``combiner``
     - 1,792
     - 35
     - each stage's valid, 0.289; RE information with the first step, 0.072
     - 2.33
   * - transport stages
     - 1,148
     - 20
     - the buffer's word valid, 0.083
     - 1.58
   * - ``align_ctrl``
     - 1,144
     - 24
     - the arriving word's valid, 0.083; the centre ages, 0.998
     - 1.52
   * - ``out_if``
     - 195
     - 5
     - the result's valid, 0.072; the output register's free slot, 1.0 on the workload
     - 0.12
   * - ``sbuf_ctrl`` and ``site_ctrl``
     - 68
     - 5
     - the head index, 0.083; the reset, 1.0
     - 0.06
   * - top
     - 4,347 of 7,724
     - 89
     - 
     - 5.61 against the 4.9 needed

The transport stages and the combiner's pipeline load their data only with their valid from release 2.1, without which they would have no enable at all. ``out_if``'s output register takes its enable from ``dmd_tready``, a port, and passes an edge in every cycle on the workload, whose demodulator never stalls. Its gate saves nothing there, but shuts the register while the demodulator holds the stream.

About 2,760 bits keep their multiplexers, because synthesis finds their enables late: the records, lanes and write data of ``sbuf_ctrl`` and the lanes and bank state of ``cest_ctrl``, whose enables come from the partitions' ``sb_`` and ``ce_`` pins in the same cycle. The partition is release 2.0's and its pins cannot be registered without a combining cycle, so these groups stay outside the saving. Gated, they would save about 3.65 mW more by the table. The top's share of the tree that feeds the partition taps is not counted as recoverable.

Measured by the sign-off's power check in release run R48, the top's own cells take 17.44 mW, 6.84 mW below R46: the flip-flops 6.81 mW (11.88), the clock gates 0.14 mW, the clock buffers 5.53 mW (6.63) and the other logic 4.96 mW (5.72). The gated groups saved 4.97 mW of the 5.61 mW expected. The combiner's groups saved 1.87 mW of 2.33, because their flops switch data in the cycles in which they are clocked, and the transport stages and the centre registers came within 6% of it (runs/excerpts/R48_gating_saving.txt).

Each SRAM gets a gate in its wrapper, enabled by its access. On the release 1.0 workload the symbol SRAMs are accessed in 4 to 8% of cycles and the estimate SRAMs in 8%, so the gates remove about 33.5 mW of the view's clock-pin energy from the SRAM estimate. That figure is a property of the view, not of the design.

Spare cells
-----------

Each level carries spare cells, so that a late fix can be made on the metal layers alone. A spare gate is a placed, powered cell whose inputs are tied and whose output is open. A fix rewires it into the logic without moving any cell. Release 1.3's fix, the saturation of the five event counters, set the mix (see "Counter saturation ECO"). Its gate lists are kept with the run records.

Clusters. The spares stand in clusters, one on a grid over the standard-cell area and denser ones beside the control logic that a fix is most likely to touch:

.. list-table::
   :header-rows: 1

   * - Level
     - Dense clusters
     - Grid
   * - ``dpc_site``
     - two each beside the ring node, the ingress control (``fh_ingress`` without its FIFO entries) and the loop's control registers
     - one every 35 um
   * - ``dpc_top``
     - four beside ``site_ctrl``, two beside ``ring_master`` and ``align_ctrl``, one beside each ``cest_ctrl``
     - one every 40 um, where rows are free of SRAMs and partitions

Clusters keep 4 um clear of the die's edges, where the pins and their buffers stand, so the top has none in its port strip. Every cluster holds its gates, one scan flop of the kind the level uses (``SDFHx1`` in the LVT flavour), one ``TIELO`` and one ``TIEHI``. The gates are of the kit's RVT flavour at size x1, or x2 where the kit has no x1: two-input NAND, NOR, AND and OR, inverters, a buffer, AO21, OA21, AOI21, OAI21, AO22, XOR2 and XNOR2, and three-input NAND and NOR. The kit has no 2:1 multiplexer, so a select is built from AO22 or from AND and OR. NAND, AND and AO inputs tie low and NOR, OR and OA inputs tie high, which leaves each gate in a fixed state. The clusters beside ``site_ctrl`` carry 14 OR2 each for the counter fix, which ORs an overflow term into 24 D pins there, and four more OR2 of the LVT flavour: ``MISMATCH_COUNT``'s D paths have 48.8 ps of setup slack at SS, and an RVT OR stage with 10 um of wire took them to -4.3 ps in the patch's timing, an LVT one to +6.9 ps.

Size. The spare gates make about 1.5% of the cells of each level's synthesized netlist, and at least 1.4%. The fix at ``site_ctrl`` and at each ring node may take at most half of the spares of each type within 40 um of that unit's centre, so a second fix still finds cells.

Flow. The spares are placed after the first global placement, from the placed positions of the logic they serve, and stay fixed while the placer runs again with the scan chains. Spare gates, ties and tie nets are ``dont_touch``, so that neither repair nor the tree builder takes them. Spare flops are not, because the tree builder must drive their clock pins.

Clock. A spare flop hangs on the clock branch of the logic beside it: below the region's gate in general, and on the always-enabled branch beside the ring node and ``ring_master``, where the gate enable registers also sit, because a fix there must keep its clock while the region's gate is closed. The gate coverage check exempts those flops by name, as it exempts the ring node. Each spare flop joins a scan chain of its clock domain, so the scan checks and the skew figures count it. Its D input is tied low and its output drives only its scan path, through the buffers that repair may put on it, to the next scan input or a ``scan_out`` port.

Checks. The spare cell report lists every cluster's place, cells and ties, counts the spares per type, per region and per clock branch, and checks the patch's share near ``site_ctrl`` and the ring node. It fails on a spare input that floats, on a spare gate output with a load, on a spare flop output with a load other than its scan path, and on a cluster without exactly one tie cell of each polarity. Given an applied gate list, it checks by instance and pin that exactly the listed spare pins carry the listed nets, fails on any other loaded spare, and gives the room left per type, flavour and region. Given the room table, it counts for each patched counter pin the free spares of the needed type and flavour within the wire length at which that pin closes, measured from the counter's flop, and fails where a gate of the patch finds none of its own. Its fail demonstration plants each of these faults, an unlisted loaded spare, a missing listed connection and a room shortage among them.

Counter saturation ECO
----------------------

Release 1.3 makes the five event counters saturate at 255. The change is an ECO on release 1.2 (commit e1a8c92). The frozen design's RTL, benches and flow stay as they are. The RTL and test changes are patches in ``eco/`` that make applies to a copy of the sources, and the ECO has its own sign-off configurations in ``eco/signoff/`` with the same limits.

Base. The ECO starts from release 1.2's databases as its release run R38 signed them off. The base stage rebuilds them from commit e1a8c92's own files at four threads and compares them with R38's digests (``flow/eco/R38_digests.txt``): each DEF's text, each GDS with its time stamps cleared and layer by layer, the netlists and the partition's views. A difference fails the stage.

Patch. No tool computes a functional patch, so the fix is written gate by gate at pins of the base netlists and applied to spare cells by connections alone. The generator finds the nets by function in the base (each counter flop's D and QN nets, the reset taps, the adder's carry into bit 2 at ``site_ctrl``, the ring node's event inputs), chooses the nearest free spare of each gate's type and flavour, and checks each patched counter cone against the saturating count with the kit's cell functions before it writes the applied gate list.

- In each ring node the increment is gated by the NAND of the count: an OA21 on ``ERROR_COUNT``'s event and an OR2 on ``LOOP_LATE_COUNT``'s hold term, 15 spares in all.
- At ``site_ctrl`` an overflow term (bits 7:2 all ones, a carry into bit 2, and no reset) is ORed into each of the 24 D pins, 46 spares.

Metal only. The applied list changes connections only. The patched nets are routed alone in a session started from the DEF, with every other net held as special wiring, and spliced back. The stage fails if any net, cell, pin or special net outside the patch differs from the base, clock nets included. The sign-off's frozen check holds outline, ports, pins and their order, placement, clock tree and base layers against the base.

Slack before the patch. Every endpoint that the patch reaches is read on the base in a session of the level's sign-off kind and in flat timing, setup at SS and hold at FF, with the planned spares and their wires and no offset credited. A level goes metal-only only where the worse reading of every endpoint is at least 0. The partition's pins keep at least 51 ps. At ``site_ctrl``, ``LATE_COUNT`` bits 6 and 7 read -2.4 and -1.3 ps: their D nets arrive 70 ps before the edge, an RVT OR stage with its wire takes about 45 ps of that, and the nearest free OR2 stands 9 to 10 um from the flops, while they close only within 5 um. No LVT OR2 stands within that distance. The top is therefore rebuilt in full from the patched RTL, with its pins from the pin file written from R38's layout, and signed off the same way without the frozen check. The partition inside it is the metal-only patched one.


Modes
-----

- ``func``: every clock at its rate, ``scan_en`` at 0.
- ``shift``: every clock at 10 ns, ``scan_en`` at 1, every clock gate open through its test enable. Chains never mix domains and hold at most about 600 flops each.

Verification plan
-----------------

Each level has a self-checking testbench written from this specification and the interface note, with a bit-exact reference model. The runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Checks
   * - workload
     - both
     - full 273-PRB carrier, saturated input, throughput and latency figures, data against the model; at the top a short slot with both DMRS symbols, their loop updates and steady combining, and with ``+full_slot`` the whole slot that power is measured on
   * - resets
     - both
     - each reset alone and all together in mid-traffic, random start, minimum lengths, first-cycle access
   * - enable
     - both
     - enable and disable mid-slot, joining, no false late status, buffer cleared on disable
   * - skew
     - top
     - arrival skew swept up to 512 REs, and cycle by cycle across one RE interval between two sites
   * - late
     - top
     - a 10 us outage of one site, drop, a pause of every stream that lets the backlog drain, and rejoin at the next slot
   * - overrun
     - top
     - 10 PRBs with sites at the full lead, stale estimate banks, drop, ``OVERRUN_COUNT`` and rejoin, every site overrunning at once with each drop 1 to 3 REs after the stall and a pause of every stream after it, then streams that end on a held RE and its ``COMBINE_LATENCY``
   * - mismatch
     - top
     - tag mismatches and ``MISMATCH_COUNT``, a weak-pilot slot whose peak lies at Doppler point 1, and a slot without its first DMRS symbol
   * - backpressure
     - both
     - ``sb_ready`` and ``dmd_tready`` low at random, and the last site disabled under backpressure
   * - ring
     - both
     - reads and writes of every register, resets after odd and even numbers of writes
   * - doppler
     - partition
     - a Doppler step and a delay at each hypothesis, peak and loop checked against the model, and ``PEAK`` read during and after a restart before the next update
   * - reset_sweep
     - partition
     - a core reset at each length and phase, and at its minimum length the site held in restart until the ring side has left its reset
   * - errors
     - partition
     - tag errors, one error and 257 dropped beats taking ``ERROR_COUNT`` to 255 and holding it there, an error on a slot's last beat right before the next slot start, errors on subcarrier 47 of both DMRS symbols after group 0's last pilot, and a core reset after activity

The benches keep small counts of the top's event counters, because ``LATE_COUNT`` past 256 would take about 585,000 cycles and ``LOOP_LATE_COUNT`` counts only updates that the loop's latency assertion forbids. Unit testbenches of ``site_ctrl`` and ``ring_node`` drive the event inputs directly and run every counter to 255 and past it, where it must hold (release 1.2's modules, which wrap, fail them), with several events in one cycle and the 27 and 28-cycle loop updates at the boundary, and read the ring node's counters over the ring. Every bench takes its expected count from one function, so a change of the counting rule changes one line.

A unit testbench of the partition at its ports (``tag_error_tb``) checks tag errors against the interface note's rules with a saturated fronthaul: a failing last beat of a slot, a slot start that meets a FIFO held full by ``sb_ready``, and failing beats around group 0's last pilot. It checks every ``sb_`` tag, ``st_error``, ``ERROR_COUNT``, ``fh_tready`` while beats are dropped, and every estimate against the sums of the ``sb_`` REs.
