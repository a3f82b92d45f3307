R46: release 2.0 at 833.3 ps
============================

R46 is the release run of release 2.0: a clean checkout of commit 1046b39 beside the project, an empty
build folder, and ``make -k signoff THREADS=4 SIGNOFF_FLAGS=--record`` with the sign-off's default of six
jobs. It ran from 04:29 to 06:32 and exited with no failure. Both levels were built in full from the
sources, signed off at 833.3 ps, and every own check passed. Nothing else ran on the machine while the
sign-off's mutants checks ran, but for one helper script parsing DEF files on two cores.

The databases equal R45's in all 13 digested files (DEF text, GDS layer by layer, netlists and the
partition's views), compared with ``flow/eco/digest.py`` against R46's list, so the flow repeated exactly at
four threads. ``flow/eco/R46_digests.txt`` is the base reference for a later metal-only ECO on this release.

Sign-off
--------

::

    SIGNOFF PASS dpc_site: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

runs/excerpts/R46_signoff_summary.txt holds both summaries.

.. list-table::
   :header-rows: 1

   * - Figure
     - dpc_site
     - dpc_top
     - R40 (888.9 ps)
   * - setup, SS, func
     - +23.2 ps
     - +23.5 ps
     - +29.1 / +26.9
   * - hold, FF
     - +10.0 ps
     - +14.8 ps
     - +10.0 / +15.0
   * - flat setup and hold at 833.3 ps
     - 
     - +20.4 / +10.0 ps
     - 
   * - flat setup and hold at 888.9 ps
     - 
     - +76.0 / +10.0 ps
     - +26.9 / +10.0
   * - insertion delay, SS / FF (trunk report)
     - 
     - 476.3 / 291.9 ps
     - 484.6 / 297.1
   * - skew, block-wide and within a partition, SS
     - 
     - 82.1 and 27.2 ps
     - 69.2 and 23.0
   * - static IR drop
     - 0.235%
     - 0.558%, 0.792% together
     - 0.251% / 0.519%, 0.770%
   * - power on the workload (TT)
     - 10.42 mW
     - 106.4 mW, of which SRAMs 40.4, partitions 41.7, own cells 24.3
     - 9.69 / 101.2 (SRAMs 40.3, partitions 38.8, own 22.1)
   * - synthesized cells
     - 32,085
     - 37,293
     - 32,642 (ECO reference) / 36,223
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 28 of 30, 17 of 20
     - 30 and 19 / 27 and 17
   * - die
     - 9,173 um2 (155.844 x 58.860)
     - 116,358 um2 (762.750 x 152.550)
     - the same

Both outlines are release 1.3's. The partition's netlist holds 57.87% of its core and the top's 52.99%,
inside the floorplan checks' 0.5 points, so the block is a drop-in and its pins come from the pin files.

Flat timing at 833.3 ps reads 3 ps below the top's sign-off, on the demodulator class (``dmd_tready`` in,
+20.4 ps flat), which also read lower flat than at the top in R41; the cause was not traced. The table by
class of the sign-off's extraction is in runs/excerpts/R46_timing_classes.txt. Flat setup rose by 49 ps at 888.9 ps against R40,
since the layout was closed 55.6 ps tighter. The block-wide skew rose from 69.2 to 82.1 ps. The top's gated
region spreads 63.3 ps, and the partitions' latest sinks sit 19 ps after the top's, against the 100 ps limit.

Own checks
----------

Scan shift (16 and 80 chains), reset after shift in every domain, gate coverage, the four-state run, SLVT
share (13.2% of the top's own cells, 20.7% in the partitions, 18.4% of the block), both floorplan checks,
the spare cell report and its fail demonstration, the unit testbenches and their fail demonstrations, the
readout check's fail demonstration, flat timing in both modes, the trunk plan report, IR share, the ECO
readiness check, the two proofs, the timing table by class and the hand-off read-back (14 of 14) passed.

ECO readiness
-------------

On the release layout 64 of 4,142 control D pins cannot take a one-gate insertion with any free spare
(runs/excerpts/R46_eco_readiness.txt): 46 in ``sbuf_ctrl`` (``sb_ready`` of sites 1 and 3, the record
registers of sites 0 and 1), 10 in ``out_if`` (``latency`` and ``dmd_tdata``), 6 in ``align_ctrl`` and two
counter bits of ``site_ctrl`` (``late_count[6]`` among them). The partition's ``ring_node`` takes one on
every pin. An insertion costs about 31 ps at SS even beside the register, so these pins need slack rather
than spares, and a later fix on them would not be metal-only. The spare gates are 480 (1.50%) in the
partition and 525 (1.41%) at the top, with LVT two-input gates in every cluster and in the top's grid.

Mutants
-------

Every catch at the top was a failing run. Mutant 9 (``u_combiner.site_last`` held at 0) failed at the top
bench's own watchdog after 300 us, with no output beat, which counts as a failing run and not as a hang;
no run ended as "hung". Survivors: at the top 6 and 93, which ``make proofs`` shows to change no output,
16, which the ``late_timeout`` unit testbench catches, 92, which the ``ring_node`` unit testbench catches,
and 104, which has neither test nor proof; in the partition 106, which has neither. Mutant 15 of R40 was
caught by the top bench in R46's draw. The benches' CPU times with mutants selected are in
runs/excerpts/R46_bench_cpu_top_mutants.txt and R46_bench_cpu_site_mutants.txt.

Not checked
-----------

The as-built per-region table of the specification and its positions come from this run; the integration
notes' scan enable arrival was not measured again. Flat hold inside the partitions was not compared term by
term with the partition's sign-off.
