R39 and R40: the counter saturation ECO
=======================================

Release 1.3 makes the five event counters saturate at 255 as an ECO on release 1.2 (commit e1a8c92, run
R38). The frozen design's RTL, benches and flow stay as they are. The RTL and test changes are the patches
``eco/counter_saturation.patch`` and ``eco/benches.patch``, which make applies to a copy of the sources in
``build/eco/src``, and the ECO signs off with ``eco/signoff/dpc_site.toml`` and ``eco/signoff/dpc_top.toml``
under the same limits. R39 was a trial of the metal-only patch at both levels in a scratch checkout, and R40
is the release run.

The base
--------

R38's build folder was still on the machine, so its databases could be named exactly. ``make
base-reference`` wrote the digests of R38's routed DEFs (text, no date line in them), GDS (the 12 date
fields of ``BGNLIB`` and every ``BGNSTR`` cleared, then the whole stream and each layer and datatype on its
own), netlists and the partition's views to ``flow/eco/R38_digests.txt``. ``make base`` exports commit
e1a8c92 with ``git archive``, runs its own flow to the partition's views and the top's final stage at four
threads, and fails on any difference. The first rebuild took 551 s and every one of the 13 files equalled
R38's, the synthesized netlists included, so the base of release 1.3 is R38's layout itself and not only a
rebuild of its commit. The GDS of the partition streamed again from R38's DEF has other bytes but the same
cleared digest, and ``make base-digest-demo`` fails on a wire moved by 1 nm (on layer 30/0 alone), a DEF
coordinate changed and a view with a date line.

Flat timing against the top's sign-off
--------------------------------------

R38's worst flat setup path, ``u_combiner.product_square_q[3][1]`` to ``site_sum_gain[21]``, read +10.4 ps
in flat timing and +32.8 ps in the top's sign-off. Both registers are top registers on the
``leaf_centre`` branch, so no partition pin or port budget is on the path. The path was timed in four
sessions: flat timing as committed, a session of the sign-off's kind in OpenROAD and in the router, and flat
timing in OpenROAD. The figure depends on the timer alone: the router reads +10.416 ps flat and with the
partition's views, OpenROAD +32.783 ps both ways, equal to the sign-off's own figure. The router adds by
default a delay where it takes several inputs of a gate to switch together. On the full adder ``_47466_``
its delay report shows the table value that the sign-off takes and then the extra term::

    Table value = 32.325
    Delay = 32.325
    Inputs that switch together: delay 5.970, slew 2.109

.. list-table::
   :header-rows: 1

   * - Term (ps, SS, func)
     - Flat
     - Sign-off
     - Difference
     - Cause
   * - launch clock at ``product_square_q[3][1]/CLK``
     - 425.466
     - 425.253
     - +0.213
     - delay calculation on the trunk's large nets
   * - capture clock, less one period
     - 363.199
     - 363.116
     - +0.083
     - as above
   * - clock reconvergence credit
     - 50.238
     - 50.136
     - +0.102
     - as above
   * - uncertainty, setup time, derates
     - 27.000, 25.666, 0.95/1.05
     - 27.000, 25.668, 0.95/1.05
     - 0
     - both read the committed SDC
   * - parasitics
     - router's extraction
     - sign-off's SS extraction
     - none
     - the files differ in their date line only
   * - data path, CLK to D
     - 813.777
     - 791.435
     - +22.342
     - the joint-input term on the full adders ``_47466_`` (+6.27), ``_47480_`` (+12.27) and ``_47482_``
       (+2.16), and slower edges into the next buffers (+1.3)
   * - slack
     - +10.416
     - +32.783
     - -22.367
     -

The flat side was wrong. Flat timing now sources ``tools/timing.tcl``, which turns the term off. On R38 its
worst setup reads +26.53 ps (``product_k1[1][19]``, sign-off +26.67 ps) and the compared path +32.70 ps.
Hold and the shift mode are unchanged. The flow's own steps keep the term, which only adds margin there.

The patch
---------

``flow/eco/write_patch.py`` finds every net of the patch by function in the base netlist, never by R34's
names: the count flops by register name, their D and QN nets, the reset leaf (the one leaf that clears all
eight D nets, by three-valued evaluation) and the taps of its buffer tree that already feed the counter's D
gates, the carry into bit 2 from the evaluated cone (``_43726_/Y`` for ``LATE_COUNT``, ``_43772_/Y`` for
``MISMATCH_COUNT``, the complement ``_43792_/CON`` for ``OVERRUN_COUNT``), and the ring node's entries
(``_38558_/A`` on ``st_error`` and ``_38589_/A2`` on the loop limit, the same names as in R34). It checks
each patched counter cone with the kit's cell functions (every leaf of ``OVERRUN_COUNT``, 2,097,152 cases,
and of both ring node counters; a cut of 5 and 4 nets for the other two, as in R34) and writes the applied
gate lists ``flow/dpc_site/patch.tsv`` (15 spares, 48 pin connections) and ``flow/dpc_top/patch.tsv`` (46
spares, 162 pin connections). The fail demonstration swaps one gate's cell in each of four counters, and
each fails its check.

``tests/eco/patch_slack.tcl`` applies the list in a timing session of each level's sign-off kind and in
flat timing on the base, gives every new or changed net a star of straight wires of its planned length, and
reads setup at SS and hold at FF at every endpoint the patch reaches. The figures before the patch equal
R38's sign-off endpoints to 0.04 ps. Worst pin of each counter, the worse of the two sessions:

.. list-table::
   :header-rows: 1

   * - Counter
     - Setup before (ps)
     - Worst after (ps)
     - Closes up to
   * - ``ERROR_COUNT``, each site (OA21, RVT)
     - +395.7
     - +51.3 (hold)
     - 40 um
   * - ``LOOP_LATE_COUNT``, each site (OR2, RVT)
     - +330.2
     - +51.7 (hold)
     - 40 um
   * - ``OVERRUN_COUNT`` (OR2, RVT)
     - +108.6
     - +15.4 (bit 7)
     - 20 um
   * - ``MISMATCH_COUNT`` (OR2, LVT)
     - +41.5
     - +5.9 (bit 7)
     - 10 um
   * - ``LATE_COUNT`` (OR2, RVT)
     - +70.4
     - -2.4 (bit 6), -1.3 (bit 7)
     - 5 um

The first list, with one saturate gate driving all eight ``LATE_COUNT`` OR gates (12.9 fF, 85 ps), missed
by up to 8.0 ps on every bit. These changes were tried, each read in the top's session in 7 s:

.. list-table::
   :header-rows: 1

   * - ``LATE_COUNT`` patch
     - Bits 6 / 7 (ps)
     - Other bits (ps)
   * - one saturate gate for all bits
     - -6.6 / -8.0
     - -7.5 to -0.8
   * - two, for bits 0 to 3 and 4 to 7
     - -1.9 / -1.9
     - +6.5 and more
   * - three, for bits 0 to 2, 3 to 5 and 6, 7 (three loads on the carry)
     - -6.5 / -6.4
     - +1.9 and more
   * - two, with LVT OR gates on bits 6 and 7 (the nearest free ones, 10 um and more away)
     - -5.9 / -6.7
     - +5.9 and more
   * - two, bits 0 to 2 and 3 to 7, spares chosen by the wire from the D net's driver as well (kept)
     - -2.4 / -1.3
     - +5.6 and more
   * - AO21 gates in place of the OR gates of bits 6 and 7
     - -14.7 / -12.2
     - -5.6 and more
   * - bit 7 by an AO21 on its AO33's ``B3`` input, which takes the flop's own QN; bit 6 by OR gates on
       both ``A1`` and ``B`` of its OA211
     - -14.3 / +29.0
     - -3.4 and more
   * - bit 7 as above, bit 6 by an OR2 on its D pin
     - -1.9 to -7.7 / +34 to +41
     - depending on the saturate gates
   * - a spare buffer between the carry and the saturate gates
     - -38.1 / +1.3
     - -38.7 and more

Bits 6 and 7 arrive from their OA211 and AO33 70 ps before the edge. An RVT OR2 with its wire takes 45 ps of
that, and the nearest free OR2 stands 9 to 10 um from the flops, while both bits close within 5 um. No LVT
OR2 stands within 10 um. So the top cannot take the fix on its spares: it lacked an OR2 within 5 um of
``u_site_ctrl.late_count[6]`` and ``[7]`` (at x 333.8 um, y 75.9 and 76.4 um), or an LVT one within about
10 um. The partition's pins keep 51 ps or more. By the plan's rule the partition is patched metal-only and
the top is rebuilt in full from the patched RTL, with its pins from ``flow/dpc_top/pins.tcl``. The room table
(``tests/spares/patch_room.tsv``) is written from the slack table for the partition's pins alone.

R39: trial of the metal-only patch
----------------------------------

The first lists were applied to the base in a scratch checkout. The patched nets are routed alone: the stage
holds every other net as special wiring with its exact shapes (42,044 nets in the partition, 75,056 at the
top), routes the patched ones and splices their wiring into the patched DEF. Then it compares the result
with the base and fails on any other difference.

.. list-table::
   :header-rows: 1

   * - R39
     - dpc_site
     - dpc_top (first list)
   * - patched nets (new)
     - 37 (15)
     - 99 (45)
   * - router markers
     - 0
     - 0
   * - patched wire, base to routed
     - 109.6 to 362.6 um
     - 191.1 to 1,043.1 um
   * - apply, route, splice and extract, final views
     - 38 s
     - 125 s
   * - comparison with the base
     - 149,638 components, 259 pins, 42,044 other nets (553 clock) identical
     - 1,678,234 components, 647 pins, 75,056 other nets (524 clock) identical

The partition's sign-off of R39 (``eco/signoff/dpc_site.toml``) gave SIGNOFF PASS with 28 passed: frozen
7 of 7 (``cells_added`` 0, ``cells_moved`` 0, ``cells_resized`` 0, ``nets_rerouted`` 37), equivalence of the
patched netlist with the resynthesized RTL 5 of 5, setup +29.0 ps and hold +10.0 ps, power 9.69 mW. The top
was not signed off metal-only, because its list does not close (above). A trial of the top's full rebuild in
another scratch checkout gave setup +26.6 ps and hold +15.0 ps after its ECO stage and passed the sign-off's
size, structure, equivalence, crossings, placement, LVS, gate-level simulation and RTL checks that were run.

Benches under mutants
---------------------

Every run of both benches was timed with twelve mutants of each level's draw selected (runs/excerpts/
R40_bench_cpu_top_mutants.txt, R40_bench_cpu_site_mutants.txt, and R38_bench_cpu_top_mutants.txt for
release 1.2's bench). The top's ``workload`` run combines a short slot that keeps both DMRS symbols, their
loop updates and steady combining, and still prints ``combine_latency_cycles 14`` and
``out_interval_cycles 12.000``. Runs stop at their 40th error. ``+full_slot`` restores release 1.2's slot,
which the power check runs through the ``[power]`` workload key; its FIGURE and RESULT lines and every
port's edges equal R38's workload run.

.. list-table::
   :header-rows: 1

   * - Top run (CPU s)
     - 1.2 plain
     - 1.2 worst passing mutant
     - 1.3 plain
     - 1.3 worst passing mutant
     - 1.3 worst failing mutant
   * - ``workload``
     - 6.44
     - 9.98
     - 3.22
     - 4.78
     - 5.13
   * - ``resets``
     - 1.77
     - 3.14
     - 1.53
     - 3.69
     - 8.15
   * - ``fullbuffer``
     - 3.09
     - 6.25
     - 4.18
     - 4.73
     - 6.52
   * - ``ring``
     - 1.53
     - 3.09
     - 2.17
     - 4.23
     - 8.47
   * - ``overrun``
     - 3.18
     - 6.36
     - 2.34
     - 6.37
     - 8.39

These were measured with a load average of 7 to 12 beside them. The worst run with a mutant is 8.47 s,
under the check's 10 s but not under half of it: mutant 10 stops the output, so its runs end at their own
time-outs, and the ``overrun`` run with mutant 6 takes 6.37 s. In the top's mutants check of a trial
checkout, every one of the 44 catches was a failing run (``BENCH FAIL``), none a hang.

R40: the release run
--------------------

A clean checkout of commit 6f94675 beside the project, with an empty build folder, ran ``make -k signoff
THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` from 23:44 to 01:58 and exited with no failure. Nothing
else ran beside it after its base stage. A first start of the same run on the commit before was stopped in
its base stage, when a trial showed that the top's SLVT check and the partition's floorplan check looked for
a placed partition, which an ECO's partition does not have.

- Base: all 13 files equal to R38's digests (runs/excerpts/R40_digests.txt holds the release's own).
- Partition: the patch's slack on the base passed at every endpoint (the top's failed on ``LATE_COUNT`` bits
  6 and 7 at -2.42 and -1.34 ps, so the top was rebuilt), the gate lists written again equalled the
  committed ones, the stage's comparison found 149,638 components, 259 pins and 42,044 other nets (553 clock
  nets) identical, and the router left no marker. SIGNOFF PASS with 28 passed, frozen 7 of 7 (0 cells
  added, removed, resized or moved, 37 nets rerouted), equivalence 5 of 5.
- Top: rebuilt from the patched RTL, its 645 signal pins equal to R38's. Its ECO stage inserted 4,178 hold
  buffers (4,212 in R38) and ended at +26.55 and +14.97 ps. SIGNOFF PASS with 29 passed.
- Own checks: every one passed at both levels, and the hand-off's read-back 14 of 14.

.. list-table::
   :header-rows: 1

   * - Figure
     - R38 (release 1.2)
     - R40 (release 1.3)
   * - setup, partition / top / flat (ps)
     - +29.1 / +26.7 / +10.4
     - +29.1 / +26.9 / +26.9
   * - hold, partition / top / flat (ps)
     - +10.0 / +14.9 / +10.0
     - +10.0 / +15.0 / +10.0
   * - insertion at SS / FF (ps)
     - 482.7 / 294.1
     - 484.6 / 297.1
   * - skew, block / partition (ps)
     - 68.8 / 23.0
     - 69.2 / 23.0
   * - SRAM pins ahead of their leaf, SS / FF (ps)
     - 6.5 to 30.4 / 7.1 to 25.2
     - 5.1 to 30.2 / 4.3 to 21.9
   * - power, partition (mW)
     - 9.69
     - 9.69
   * - power, top's own cells and partitions (mW)
     - 61.1
     - 60.9 (own 22.1, partitions 38.8)
   * - power with the SRAMs (mW)
     - 101.4
     - 101.2
   * - IR, partition / top / together (%)
     - 0.251 / 0.519 / 0.770
     - 0.251 / 0.519 / 0.770
   * - synthesized cells, partition / top
     - 32,251 / 36,250
     - 32,642 (the patched RTL, reference only) / 36,223
   * - mutants caught, top (all / control)
     - 51 of which 48 "hung"
     - 27 of 30 / 17 of 20, every catch a failing run
   * - mutants caught, partition (all / control)
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20

The flat figure changed because flat timing no longer counts the router's joint-input term (above). The
power check ran release 1.2's full slot (``+full_slot``), so its figures compare with R38's.

The top's survivors are dpc_top 6 and 93, proved harmless by ``make proofs``; 15 and 16, which R38 had
counted as "hung" and which no run catches (``COMBINE_LATENCY`` is checked as a range, and no run times a
late drop to the cycle); 92, reached only by the ``ring_node`` unit testbench; and 104, argued unobservable.
The partition's is dpc_site 106, as in R38.

Not done: the partition's figures of the bench CPU table were taken on R38's mutated netlists, whose counters
still wrap, so their ``errors`` column does not apply to release 1.3. Flat hold inside the partitions was not
compared term by term. The specification's per-region as-built table is still R34's; the R40 figures are in
runs/excerpts/R40_trunk_summary.txt.
