R54 and R55: release 2.4, a held joining word and the last RE started
=====================================================================

Release 2.3's join rule could take the combined stream back to a slot already sent. A joining site's
word at which it could join reached the head of its buffer while the active sites had no word present.
It was neither discarded nor joined but held, and the late wait counted it as a word waiting, so the
silent active sites were dropped as late 6,800 cycles after it arrived. By then ``align_ctrl`` had
forgotten the last RE started, because release 2.3 forgot it once no RE had started for 6,800 cycles, and
the joining site became active at its held word of a slot already sent. Release 2.2 kept the last RE
started until every site was cleared, which is why it passed these inputs, but it took a site back after
an outage for an earlier slot (release 2.3's mend).

.. list-table::
   :header-rows: 1

   * - Fault (release 2.3)
     - Mend
     - Test that fails on release 2.3
   * - a joining word of a slot not later than the last RE started was held while the active sites were
       silent, counted as waiting, and joined once they were dropped and the last RE started forgotten
     - such a word is discarded whether or not a site is active, and no longer counts as waiting; the last
       RE started is forgotten only after 6,800 cycles in which no RE started and no centre register held
       a word, so a site whose words are still arriving, however far the block's hold-off has left it
       behind, keeps it known
     - ``held_join_tb`` (ORDER, JOIN): cases A to D below

``held_join_tb`` drives ``dpc_top``'s ports at 833.3 ps and checks the order of every RE sent, the RE that
follows the last one of the stopped stream, the sites of every RE after it, ``SITE_ACTIVE`` and
``LATE_COUNT``:

- A: two sites at 2 PRBs, one beat every 6.5 cycles, site 1 the same stream 5,606 cycles behind. Site 0's
  radio head stops after slot s, symbol 6, subcarrier 23. Release 2.3 sends slot s, symbol 0 next, with
  site 1; now slot s + 1, symbol 0, subcarrier 0 follows with site 1, and site 0 is dropped as late once.
- B: four sites at 2 PRBs, site 0 2.3 us behind sites 1 to 3, whose radio heads send nothing for 9,500
  cycles after slot s, symbol 2, subcarrier 18. Release 2.3 drops the three as late and sends slot s,
  symbol 0 with site 0; now the three come back inside the late-site limit of site 0's held word of slot
  s + 1, none is dropped, and slot s goes on with sites 1 to 3.
- C and D: two sites, site 1 9.1 us behind at 3 PRBs and 10.5 us behind at 2 PRBs (saturated fronthaul;
  the lag is given by a later start of its radio head, standing for what the block's hold-off of a
  site's fronthaul can leave). Site 0's stream ends with slot s. Release 2.3 sends slot s, symbol 0 next
  (slot s - 1 in D); now slot s + 1 with site 1. In D site 1's word of slot s reaches the head of its
  buffer about 8,500 cycles after the last RE started, past the late-site limit, which is what a bound in
  time alone cannot order.
- E: four sites at 3 PRBs, a demodulator stall that holds off the fronthaul of sites 0 to 2 while site 3
  is disabled and enabled again, then site 3's stream ends. It passes on release 2.3 too, because this
  stall leaves the other sites only about 3.3 us behind; it guards the stall's path, not the mend.

The issue's own case C (a stall that leaves three sites 9.1 us behind) and case D (tag errors and short
stalls, two sites 3.7 us behind) were not reproduced input for input; cases C, D and E above stand for
them.

``make unit-fail-release-23`` copies every RTL file of the bench's list from commit c1af1b0 and expects
ORDER and JOIN mismatches; all four of A to D fail there. Two faulty copies in ``make unit-fail-demo``
fail the bench: forgetting after 6,800 cycles without a start while words still arrive (case D, ORDER and
JOIN), and discarding a word behind the last RE started only while no site is active (JOIN). The faulty
copy that counted a joining word of the reference's own slot as ahead (release 2.3's demonstration on
``outage_join_tb``) now passes that bench. By reasoning, not by proof or search: once an RE of that slot has
started, such a word is not later than the last RE started and the new rule discards it first, so the
copy differs only while no RE has started since the last RE started was forgotten, and then only in the
cycle of the discard. It was retired from the demonstration, and the README lists it. Every other unit bench and the top bench (20 runs) pass on the
mended RTL; release 2.3's outage case (a lone site back with slot s + 14) still joins at slot s + 15.

The top bench package needed no change, and ``outage_join_tb``'s comments now say that the last RE started
is forgotten after a pause in which no word reaches a centre register.

R54: trial layouts of the top
-----------------------------

R54 built the top at commit 58328d5 in the development folder, with the partition of R51's folder (equal
to R50's digests), four threads. The ECO stage stopped on its own check::

    Error: eco.tcl, 301 port register u_align_ctrl.credits[0]$_DFF_P_: -42.6 ps from the mean arrival after the ECO

At the flow's extraction four port registers of ``core_clk`` came 42.5 to 47.3 ps before the mean of the 125
(500.4 ps), and a fifth 30.9 ps: ``u_align_ctrl.credits[0]`` at ``dmd_tready`` and the last registers of the
chains on ``scan_out[71]`` to ``scan_out[73]`` and ``scan_out[66]`` (``older[3]``, ``older[2]``,
``spare_grid_9_3_flop``, ``spare_grid_5_3_flop``). They hang on ``align_ctrl``'s ungated leaf trees
(``leaf_centre_clock``, leaves 18, 27 and 28), which are shorter than the gated trees of its centre
registers; the changed ``align_ctrl`` logic moved them enough to pass 5% of the period. Commit 75a50a6 gives
the ECO stage a step for early port registers: one BUFx2 at the register's own clock pin for each 15 ps
that it lies beyond 20 ps before the mean (two for the four, one for the fifth), as the clock stage delays a
branch. R54's second trial ran the stage again on the same routed top: the five came to within 12.1 ps of
the mean (each buffer about 20 ps), all 125 lay within -26.8 and +23.4 ps of it, and setup and hold at the
flow's extraction were +24.7 and +15.0 ps.

The hand-off constraints count their port budgets from the sequential pin nearest the mean arrival, so
they change with the layout. scripts/write_handoff_sdc.tcl was run on R54's routed top with the sign-off's
SS extraction of it (``signoff run --only parasitics`` into a folder of its own) and with the flow's; both
gave the same files, with ``buffers[2].u_cest_ctrl.track_second_count[2]`` for ``core_clk`` and
``u_ring_master.u_snapshot.ring_values[19]`` for ``ring_clk``, and they were committed with 75a50a6.

R55: release run
----------------

R55 is the release run of release 2.4: a clean checkout of commit 75a50a6 beside the project, an empty build
folder, and ``make -k signoff THREADS=4 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10``, from 12:53 to 16:13
(3 h 21 min).

- The partition was rebuilt equal to R50's digests in all seven files and signed off (SIGNOFF PASS, 27
  checks, setup +19.7 ps, hold +10.1 ps, 10.32 mW), and every one of its own checks passed, the unit
  testbenches with ``held_join_tb``, ``make unit-fail-release-23`` and the fail demonstrations among them.
- The top's routed DEF equals R54's second trial byte for byte. It signed off::

      SIGNOFF PASS dpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  with setup +25.0 ps at SS, hold +15.0 ps at FF, port skew of ``core_clk`` 37.7 ps at SS against 41.7
  (``u_align_ctrl.centre_estimate[191]``, the head of the chain on ``scan_in[70]``, 37.7 ps after the mean;
  the flow's extraction had it 23.4 ps after), block skew 80.0 ps, 101.66 mW on the workload, static IR drop
  0.553%, 10,155.9 um2 of standard cells, and mutants 28 of 30 and 18 of 20 (survivors 6, 15, 92 and 104,
  the same changes as R53's 6, 15, 92 and 105; none hung at ten jobs).
- The top's own checks passed up to the spare cell report: scan shift (80 chains, 19,581 bits), reset after
  shift on every clock, gate coverage, the fine gates, the four-state run, their fail demonstrations, the SLVT
  share (10.6% own cells, 16.5% block), the floorplan check (53.46%), flat timing at 833.3 ps (setup +19.72 ps,
  hold +10.05 ps), the trunk plan report and its fail demonstration (insertion 539.9 ps at SS and 328.8 ps at
  FF, block 87.9 ps, top region 85.5 ps, partitions 19.6 ps) and the ``scan_en`` arrival (29,816 sinks, 186.4
  to 1,131.9 ps at SS). The spare cell report then failed::

      spare_grid_5_3_flop_port_delay54074: spare cell name not parsed
      spare_grid_9_3_flop_port_delay54068: spare cell name not parsed
      spare_grid_9_3_flop_port_delay54069: spare cell name not parsed
      SPARES FAIL: 3 findings on dpc_top, first: spare_grid_5_3_flop_port_delay54074: spare cell name not parsed

  The new step named each delay buffer after its register, and the report takes every name that starts
  with ``spare_`` for a spare cell. Its other figures held: 651 of 651 spare gates free, 1.55% of the
  synthesized cells, 75 spare flops. The failure ended the top's own-check recipe, so the ECO readiness
  check, the proofs, flat timing at 888.9 ps, the timing table by class and the IR share check did not run
  in R55. ``make -k`` went on to the hand-off, whose constraints equalled the committed ones and whose check
  passed its 14 items, and to the release's digests.
- The checks that R55 skipped were run next, from R55's build folder at the same commit, with the
  arguments that the own-check recipe gives them: the proofs passed, flat timing at 888.9 ps gave setup
  +75.28 ps and hold +10.05 ps, the timing table by class and its fail demonstration passed, and the IR
  share check passed (0.799% together, of 2.0%). The ECO readiness check and its fail demonstration passed:
  no register D pin of the partition's ring node lacks room for a one-gate insertion, and at the top 85 of
  4,470 control D pins and 1 of 89 fine-gate enables cannot take one with any free spare (R50: 29 and 0),
  most of them ``buffers[0].u_sbuf_ctrl.record_length`` bits, down to -44.6 ps.

R56: the delay buffers renamed
------------------------------

Commit 30b6a48 names the delay buffers ``port_delay_*``. R56 ran that ECO stage in the development folder
on R54's routed top: the placements equal R55's (the sorted list of every component's place and
orientation, and the count of route segments), and the top's spare cell report passes (651 spare gates,
1.55%, 75 spare flops in 75 clusters). The renamed flow has not been signed off.

Not run or not met
------------------

- Release 2.4 was built and signed off at both levels in one run (R55), but one of the top's own checks
  failed in it, the spare cell report on three buffer names, and the checks after it in the recipe ran
  only afterwards from the same folder. A run of the renamed flow (commit 30b6a48) from an empty folder
  did not fit in the session.
- The port skew of ``core_clk`` is 37.7 ps at sign-off against 41.7, where the flow's extraction read 23.4 ps
  for the same register; the ECO stage's triggers (30 ps) leave less margin than they seem to.
- The top's own power is 19.91 mW on the workload (flops 8.010, gates 0.149, clock tree 6.464, logic 5.286),
  against release 2.1's target of 19.4 mW (R53 19.66 mW).
- The bench CPU tables were timed after the run on R55's mutated netlists, four runs side by side per table and both tables at once: worst passing run with a mutant 7.47 s at the top and 6.13 s in the partition, under the 10 s limit (runs/excerpts/R55_bench_cpu_*_mutants.txt). Four runs of the top with mutant 29 selected took 10.95 to 13.01 s, over that limit (marked O), where R50's one-at-a-time table had them up to 10.04 s.
