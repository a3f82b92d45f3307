R48: release 2.1, fine clock gates at the top
=============================================

R48 is the release run of release 2.1: a clean checkout of commit 1b6cdb5 beside the project, an empty build
folder, and ``make -k signoff THREADS=4 SIGNOFF_FLAGS=--record`` with the sign-off's default of six jobs. It
ran from 10:56 to 13:20 and exited with no failure. Nothing else ran on the machine while it ran but the writing of
documents and a few short single-core Python scripts that read finished files (the area by unit, the measured
saving per group and the as-built positions, the last two after the power check had finished). The partition was rebuilt from release 2.0's sources and equals R46's digests in all ten
partition files (``make partition-unchanged``), and the top's routed DEF equals that of trial R47g, which
was built from commit 644daa9 with the same flow.

Sign-off
--------

::

    SIGNOFF PASS dpc_site: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

runs/excerpts/R48_signoff_summary.txt holds both summaries.

.. list-table::
   :header-rows: 1

   * - Figure
     - dpc_site
     - dpc_top
     - R46
   * - setup, SS, func
     - +23.2 ps
     - +24.5 ps
     - +23.2 / +23.5
   * - hold, FF
     - +10.0 ps
     - +15.1 ps
     - +10.0 / +14.8
   * - flat setup and hold at 833.3 ps
     - 
     - +23.1 / +7.2 ps
     - +20.4 / +10.0
   * - flat setup and hold at 888.9 ps
     - 
     - +78.7 / +7.2 ps
     - +76.0 / +10.0
   * - insertion delay, SS / FF (trunk report)
     - 
     - 530.7 / 323.4 ps
     - 476.3 / 291.9
   * - skew, block-wide, top region and within a partition, SS
     - 
     - 81.9, 59.7 and 27.2 ps
     - 82.1, 63.3 and 27.2
   * - static IR drop
     - 0.235%
     - 0.558%, 0.792% together
     - 0.235% / 0.558%, 0.792%
   * - power on the workload (TT)
     - 10.42 mW
     - 99.6 mW, of which SRAMs 40.5, partitions 41.7, own cells 17.4
     - 10.42 / 106.4 (SRAMs 40.4, partitions 41.7, own 24.3)
   * - synthesized cells
     - 32,085
     - 36,640
     - 32,085 / 37,293
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 28 of 30 and 18 of 20, none hungANTS
     - 30 and 19 / 28 and 17
   * - die
     - 9,173 um2 (155.844 x 58.860)
     - 116,358 um2 (762.750 x 152.550)
     - the same

Both outlines and all pins are release 2.0's. The top's netlist with its 89 fine gates fills 52.83% of the
core, 0.33 points above the floorplan check's floor (53.37% with the hold buffers that the floorplan stage
reserves, which the check reports without judging it).

Power
-----

The sign-off's power check on the full-slot workload at 1.2 GHz gives the top 99.6 mW: its own cells 17.44
mW, the four partitions 41.7 mW at their own run's 10.42 mW, and the SRAMs an estimated 40.5 mW. The top's own
cells fell 6.84 mW (28%) from R46's 24.27 mW, against release 2.1's target of at most 19.4 mW, and the top's
own cells and partitions take 59.1 mW against 70 (R46 65.9). ``make gating-saving`` splits the top's own cells
by class (runs/excerpts/R48_gating_saving.txt):

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - R46
     - R48
     - Change
   * - flip-flops (7,724)
     - 11.884
     - 6.810
     - -5.074
   * - clock gates (19, then 108)
     - 0.036
     - 0.140
     - +0.103
   * - clock buffers
     - 6.630
     - 5.525
     - -1.105
   * - other logic
     - 5.722
     - 4.962
     - -0.760
   * - top's own cells
     - 24.272
     - 17.437
     - -6.836

The 89 gated groups measured 4.97 mW of saving against the enable table's 5.61 mW expected. The transport
stages (1.50 against 1.58 mW) and ``align_ctrl``'s centre registers (1.45 against 1.52) came close; the
combiner's groups fell 0.47 mW short (1.87 against 2.33), because their flops switch data in the cycles that
they are clocked, which the table's formula does not take off. The clock buffers' and the logic's share
(1.87 mW together) is the leaf trees that no longer reach the gated flops and the multiplexers that went; the
trees below the fine gates draw 1.31 mW and are counted in the clock buffers.

Clock
-----

The trunk plan report (runs/excerpts/R48_trunk_summary.txt) passes every region at SS and FF in both modes.
The top region spreads 59.7 ps at SS and 55.1 ps at FF (R46 63.3 and 56.9), its 4,347 registers behind fine
gates arrive at 472.6 to 530.7 ps at SS, within 7.8 ps of the plain registers' mean, and the block skews 81.9
ps (R46 82.1). The insertion delay rose by 54 ps, because the top's leaf trees are delayed to match the trees
behind its fine gates, and the latest sink is now a top register behind a fine gate. The partition taps keep
their two delay buffers, as many as the partitions' 250 ps trunk budget allows (237.2 ps used). The gate
enable registers took 14 delay buffers at the partition taps and 19 at the top's.

Timing by class
---------------

The timing table by class (runs/excerpts/R48_timing_classes.txt) has the enables of the top's fine gates as
a class of their own: 89 endpoints, none failing.

.. list-table::
   :header-rows: 1

   * - Top's fine-gate enables
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - top with the partition views (ps)
     - +54.8
     - +121.9
     - +243.9
     - +42.8
   * - flat (ps)
     - +75.6
     - +121.9
     - +253.1
     - +42.8

The worst setup path is ``dmd_tready`` into ``out_if``'s gates (``clockgate$_28``), the only gates whose
enable comes from a port; every other gate's enable is a register of the top one to eight cells away. No
enable came late, so none was computed a cycle earlier in the RTL. Flat timing reads that path 20.8 ps better
than the top, by the same term that made R46's demodulator class read 3 ps lower flat than the top's
sign-off: the port budget counts from the register nearest the mean clock arrival, which flat timing takes
over all 28,717 registers, the partitions' included, and the top over its own. In R46 the two references
stood 20.6 ps apart (``buffers[0].u_sbuf_ctrl.lane[36]`` at 433.8 ps against
``buffers[1].u_cest_ctrl.bank_taken[1]`` at 454.4 ps), and swapping them reproduced each other's slack on
``dmd_tready`` into ``u_out_if.latency[0]`` exactly (41.04 and 20.40 ps); data path, capture clock,
uncertainty and setup time were equal. The 3 ps itself was the flat worst slack against the top's overall
worst, a different path.

ECO readiness
-------------

``make eco-readiness`` reads a one-gate insertion with the nearest free spare of each flavour on every
register D pin of the control units (363 in the partition, 3,779 in the top) and on the enable pins of the top's 89 fine gates
(runs/excerpts/R48_eco_readiness.txt). 37 top D pins cannot take one, 34 in ``sbuf_ctrl`` and 3 in
``align_ctrl`` (R46: 64 of 3,779), and 2 gate enables, those of ``out_if``'s gates on ``dmd_tready``. Of
R46's 64 pins, 63 now take one: 12 because their multiplexer went and the register stands behind a fine
gate (``u_out_if.latency[0:4]``, four ``dmd_tdata`` bits, ``dmd_tuser[9]``, two ``centre_estimate`` bits),
and 51 without a fine gate, by the new placement. ``buffers[1].u_sbuf_ctrl.sb_ready`` still cannot
(-10.1 ps at best).

Mutants and bench CPU
---------------------

The top's mutants check redrew its sample from the changed RTL and caught 28 of 30 mutants and 18 of 20 in
control logic by failing runs (R46: 28 and 17); mutants 24 (the transport stage's reset condition, which the
new data enable makes redundant for the data registers) and 93 were judged equivalent by the sign-off, and no
verdict was "hung". The survivors are 6, 16, 92 and 104, as in R46: 6 and 93 have proofs, 16 and 92 unit
testbenches, and 104 now the ingress unit testbench and a bounding proof (``make proofs``). The partition's
check caught 30 of 30 and 19 of 20, with 106 surviving, which now has its spacing proof and equivalence.

After the release run every bench run with each mutant of the samples was timed one run at a time, the
top's table on one core and the partition's on another (runs/excerpts/R48_bench_cpu_top_mutants.txt and
R48_bench_cpu_site_mutants.txt). The worst passing mutated run is 3.39 s at the top (``workload``, mutant
2) and 4.55 s in the partition (``workload``, mutant 3), and the worst of all are failing runs, 6.21 s
(``backpressure``, mutant 29) and 6.55 s (``workload``, mutant 0). A first pass ran seven runs of each level
side by side on 14 cores; there the same top runs took up to twice the CPU time, and mutant 29's
``resets`` and ``backpressure`` runs went over the check's 10 s before failing (11.45 and 12.90 s). That
table is kept beside the others, since it shows how sharing the machine moves these times.

What failed or went unchecked
-----------------------------

- The enable table was committed after the clock-stage trials R47a to R47h, though before the release
  layout. Synthesis chooses the gates, and the trials changed only the clock stage.
- ``sbuf_ctrl``'s and ``cest_ctrl``'s pin-enabled groups (2,758 bits) keep their multiplexers, and
  ``out_if``'s output register gate and the gates of ``site_ctrl``'s slot register and the age counters save
  nothing on the workload (duty 0.87 to 1.0).
- Survivor 104 is harmless at the outputs only under an argued, unproved assumption on the length of a site
  disable, and the same reasoning shows that a shorter disable could reset the ingress read pointer without a
  write-side restart, in the design as it stands. Survivor 106's last step is a structural check by script.
- Flat hold inside the partitions was not compared term by term with the partition's sign-off.
- The R46 figures of the scan_en arrival and the flat demodulator trace were read on R46's build folder by
  the sessions named in the integration notes and above; they are not part of R48.
