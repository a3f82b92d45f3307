R49 and R50: release 2.2, function mends at the ports
=====================================================

Release 2.2 mends seven function faults found at the ports of both levels with input that the interface
note and the specification allow, the symbol buffer's saturated ages of held REs (``COMBINE_LATENCY``), and
the reason of the ingress error count's crossing entry. Each mend has a test at the ports or in its unit
that fails on release 2.1's RTL (``make unit-fail-release`` copies every RTL file of the test's list from
commit 1b6cdb5 and expects the named mismatches). R49 holds the development runs on this machine and the
trial layouts, R50 the release run.

.. list-table::
   :header-rows: 1

   * - Fault (release 2.1)
     - Mend
     - Test that fails on release 2.1
   * - after a late wait or a drop the backlog left ``dmd_`` at one RE every 4 to 6 cycles
     - ``align_ctrl`` starts REs at least 12 cycles apart (a 4-bit count and one flop)
     - ``out_spacing_tb`` (SPACING); the top bench asserts the spacing while ``dmd_tready`` stays high
   * - a slot start that met a full ingress FIFO was taken and dropped, and the whole next slot with it
     - while the ingress waits, a beat right after a ``tlast`` waits for a free entry
     - ``tag_error_tb`` (RE, ERROR_PULSES, ERROR_COUNT); partition bench run ``errors``
   * - a silent active site held up a joining site until software disabled it
     - a joining site's held, joinable word counts as a word waiting for the late-site timeout
     - ``late_join_tb`` (LATE_COUNT, SITE_ACTIVE, OUTPUT)
   * - an active site whose stream skipped a slot was combined from a bank it never wrote
     - a bank holds a slot only once both DMRS symbols of it were written since the restart
     - ``stream_break_tb`` (SITES, OVERRUN_COUNT)
   * - a complete group's estimates were lost when its last subcarrier failed the tag check
     - estimates go out after antenna 3 of the group's last pilot (position 46)
     - ``tag_error_tb`` (ESTIMATE_TAG, ESTIMATE_COUNT); partition bench run ``errors``
   * - with no site active, a joining site took the stream back to a slot already sent
     - a lone joiner is taken only at a slot later than the last RE started
     - ``join_order_tb`` (ORDER)
   * - ``dmd_tlast`` in mid-symbol when the lowest active site's stream broke there
     - a symbol record closed by the next symbol's first RE flags no last word
     - ``stream_break_tb`` (TLAST)
   * - ``COMBINE_LATENCY`` 255 for a held RE with two newer words behind it
     - the buffer keeps a saturating age for each of its 22 newest words
     - ``sbuf_age_tb`` (AGE, TAG)

The model needed two changes: the estimate rule (position 46, or the symbol's last subcarrier for a
shorter last group) and the stale-bank rule (anything but slot n - 1 is stale). The bench gained a check
that REs offered while ``dmd_tready`` stays high are at least 12 cycles apart, and the partition bench's
``errors`` run the two port cases. With the start spacing, the backlog that the ``late`` and ``overrun``
runs build drains only as fast as their saturated streams arrive slower than one word every 12 cycles,
and at their 4 and 10 PRBs the sites' lead then overran the estimates (13 and 17 drops, missing REs), so
both runs now pause every stream for 6 us after the drop. Every check and run was kept, and both benches
stay within their budgets (top 20 of 20, partition 15 of 15 in R50).

R49: development and trial runs
-------------------------------

R49 ran on this machine before the release run, with four layout threads.

- The flow rebuilt release 2.1's partition (commit 3a7f726, whose partition sources are 1b6cdb5's) equal
  to R46's digests in all ten files, so the machine builds what R48's did.
- Partition trial, commit 5cb6034 (the partition's release sources): routed and ECO stages, router
  extraction +19.6 ps setup and +10.1 ps hold; the release run's partition equals it.
- Functional sign-off subsets at commit 710a512 (``--only lock,design,bench,coverage,mutants``): top
  bench 20 of 20, coverage 99.0% of lines, mutants 28 of 30 and 18 of 20; partition bench 15 of 15,
  mutants 30 of 30 and 18 of 20. The top's survivors are 6, 15, 92 and 104 (15 is R48's 16); the
  partition's are 90, new, in the slot-start mend of ``fh_tready``, and 107 (R48's 106).
- Top trial T2, commit 710a512: synthesis 41,637 cells (R48 36,640), router extraction +25.0 ps setup and
  +15.0 ps hold after the ECO stage. The project's own checks on it passed (scan shift, reset after
  shift, gate coverage, SLVT share, four-state run, their fail demonstrations, floorplan at 53.43%)
  except the spare cell report: 525 spare gates were 1.26% of the larger netlist, below the 1.4% floor.
  The grid's clusters then took an AND2 and an OR2 more (commit 92c50fe).
- Top trial T3, commit 92c50fe: 651 spare gates (1.56%), router extraction +24.5 ps and +15.0 ps; the
  readiness check read 4,820 control D pins and 89 gate enables, with 29 D pins and no enable unable to
  take a one-gate insertion.
- The mutant proofs stopped on ``sbuf_ctrl``'s new ``words_apart`` assertion, which the proof of mutant 93
  did not know of; it now drops that assertion with the others (commit c834361).
- The release run was started twice before R50 and stopped: at 99c53d4 after six minutes, once the
  proof failure above was found, and at c834361 during the partition's sign-off (every check passed by
  then), once T2's spare share was found short.
- The top bench's 12 runs under the simulator in four states, with the RTL assertions, all passed on
  release 2.2's RTL. On release 2.1's RTL the same ``late`` run had failed there (site 3 dropped on stale
  estimates at slot 6, symbol 13), though it passes in the sign-off's two-state build; its cause was not
  found.
- An uncommitted probe on the partition bench timed the figures that the specification and interface
  note now give (loop hold, transfers after a disable, error pulse latency, enable to the end of restart).

R50: release run
----------------

R50 is the release run of release 2.2: a clean checkout of commit 92c50fe beside the project, an empty
build folder, and ``make -k signoff THREADS=4 SIGNOFF_FLAGS=--record`` with the sign-off's default of six
jobs. It ran from 00:14 to 03:38 and exited with one failure, the hand-off step (below). Beside it ran the bench CPU tables (one run at
a time on a core of its own, after each level's mutants check had finished), from 03:27 the CI command on
a clean clone of a later commit, and the writing of documents.

::

    SIGNOFF PASS dpc_site: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

runs/excerpts/R50_signoff_summary.txt holds both summaries.

.. list-table::
   :header-rows: 1

   * - Figure
     - dpc_site
     - dpc_top
     - R48
   * - setup, SS, func
     - +19.7 ps
     - +24.9 ps
     - +23.2 / +24.5
   * - hold, FF
     - +10.1 ps
     - +15.0 ps
     - +10.0 / +15.1
   * - flat setup and hold at 833.3 ps
     - 
     - +19.7 / +10.1 ps
     - +23.1 / +7.2
   * - flat setup and hold at 888.9 ps
     - 
     - +75.3 / +10.1 ps
     - +78.7 / +7.2
   * - insertion delay, SS / FF (trunk report)
     - 
     - 511.9 / 319.7 ps
     - 530.7 / 323.4
   * - skew, block-wide, top region and within a partition, SS
     - 
     - 78.5, 73.4 and 19.6 ps
     - 81.9, 59.7 and 27.2
   * - static IR drop
     - 0.246%
     - 0.553%, 0.799% together
     - 0.235% / 0.558%, 0.792%
   * - power on the workload (TT)
     - 10.32 mW
     - 101.5 mW, of which SRAMs 40.5, partitions 41.3, own cells 19.70
     - 10.42 / 99.6 (SRAMs 40.5, partitions 41.7, own 17.44)
   * - synthesized cells
     - 32,634
     - 41,621
     - 32,085 / 36,640
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 28 of 30 (3 of them hung) and 18 of 20
     - 30 and 19 / 28 and 18, none hung
   * - die
     - 9,173 um2
     - 116,358 um2
     - the same

The partition's setup fell 3.5 ps and its starting utilization rose to 58.50%, the edge of the
floorplan check's band, with 549 more synthesized cells for two small changes of the ingress and the
channel estimator; the router's placement of the larger netlist explains the rest, which we did not
trace further. The top's own cells grew by 4,981 synthesized cells, most of them the 704 age flops with
their incrementers and selects.

Power
-----

The top's own cells take 19.70 mW on the workload against release 2.1's target of 19.4 mW, which this
release misses by 0.30 mW (``scripts/gating_power.py build/signoff/dpc_top``,
runs/excerpts/R50_power_by_class.txt):

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - R48
     - R50
     - Change
   * - flip-flops (7,724, then 8,402)
     - 6.810
     - 7.891
     - +1.081
   * - clock gates (108)
     - 0.140
     - 0.149
     - +0.009
   * - clock buffers
     - 5.525
     - 6.438
     - +0.913
   * - other logic
     - 4.962
     - 5.227
     - +0.265
   * - top's own cells
     - 17.437
     - 19.705
     - +2.268

The age flops alone take 1.128 mW (instances named ``newest_age`` in the power check's table). Their
enables come from ``complete``, which follows the partitions' ``sb_`` pins, so synthesis keeps
multiplexers on them, as on the other groups fed from those pins, and they stay on the top gate's branch
with its clock in every cycle; the clock buffers' growth is that branch's larger tree. Gating them needs
ages that load only on a registered completion, with a new layout and sign-off.

Clock
-----

The trunk plan report (runs/excerpts/R50_trunk_summary.txt) passes every region at SS and FF in both
modes. The latest sink arrives at 511.9 ps at SS (R48 530.7), the block spreads 78.5 ps (R48 81.9), the
partitions 19.6 ps each (R48 27.2) and the top region 73.4 ps (R48 59.7), since the 704 ungated age flops
join the top gate's plain leaves.

Mutants and bench CPU
---------------------

The top's mutants check caught 28 of 30 mutants and 18 of 20 in control logic. 25 of the 28 failed a run
and 3 hung past the check's CPU limit: 5 (a read pointer bit of site 3's ingress inverted, ``workload``),
24 (the transport stage's reset condition, which R48 judged equivalent, ``overrun``) and 27 (site 0's
clock held at 0, ``resets``). The survivors are 6, 15 (R48's 16), 92 and 104, and 93 was judged
equivalent; the proofs of 6, 93 and 104 pass (``make proofs``). The partition's check caught 30 of 30 and
18 of 20: 107 is R48's 106, with its proofs, and 90 is new. It holds ``fh_tready`` high after a ``tlast``
while the FIFO is full, so a slot start can be written over the oldest entry; the partition bench's case
does not meet a full FIFO there, and ``tag_error_tb`` fails on the same change (its slot start held by a
full FIFO never waited).

After the release run every bench run with each mutant of the samples was timed one run at a time, the
top's table on one core and the partition's on another, with the machine otherwise idle
(runs/excerpts/R50_bench_cpu_top_mutants.txt and R50_bench_cpu_site_mutants.txt). The worst passing
mutated run is 5.81 s at the top (``fullbuffer``, mutant 16) and 5.12 s in the partition (``workload``,
mutant 3), against the check's 10 s (R48: 3.39 and 4.55 s). The worst of all at the top is mutant 29's
``overrun`` run, 10.04 s before it failed, over the limit: the ``overrun`` run is longer by its 6 us pause,
and mutant 29 is caught by other runs. The partition's worst is 7.91 s (``doppler``, mutant 0, failing).
A first pass of the top's table overlapped the CI command (15 threads); there the same runs took up to
11.21 s, and that table is kept beside the others. The partition's first pass ran beside the top's
sign-off and read within 0.5 s of the idle one.

ECO readiness
-------------

``make eco-readiness`` read a one-gate insertion on 4,820 control D pins of the top (R48 3,779; the 704
age flops are in ``sbuf_ctrl``) and 363 of the partition, and on the 89 enable pins of the top's fine
gates (runs/excerpts/R50_eco_readiness.txt). 29 top D pins cannot take one (27 in ``sbuf_ctrl``, one each
in ``align_ctrl`` and ``site_ctrl``), and no gate enable (R48: 37 and 2). The grid clusters' new LVT AND2
and OR2 are among the spares that the check tries.

Hand-off
--------

The hand-off step regenerated the integration SDCs and found them different from the committed ones:
commit 99c53d4 had written them from trial T2's layout, and the spare change moved the ``core_clk``
register nearest the mean arrival, from which the port budgets count, to the clock pin of
``buffers[1].u_sram_estimate.u_ram`` (the ``ring_clk`` one went back to R48's
``u_ring_master.u_snapshot.ring_values[35]``). The delays are unchanged. Commit bb1bb0d holds the regenerated
files. On R50's build folder at bb1bb0d, ``make handoff release-digests THREADS=4`` reported every flow stage's
inputs unchanged, wrote the views again and read back all 14 (runs/excerpts/R50_digests.txt are R50's
databases). Release 2.2 is commit bb1bb0d. The base stage of a later metal-only ECO now defaults to it, with
R50's digests in flow/eco/R50_digests.txt.

Not run or not met
------------------

- The top's own power misses release 2.1's 19.4 mW target by 0.30 mW (above).
- The power by class has no measured saving per gated group for R50, since ``make gating-saving`` reads
  R46's build folder, which this machine does not hold.
- The area by unit against R48 was not made, for the same reason; the synthesized and routed totals above
  come from R50's cell report and sign-off.
- The bench CPU tables were first timed while the sign-off and later the CI command ran, and timed again
  with the machine otherwise idle (below).
