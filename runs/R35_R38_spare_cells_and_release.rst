R35 to R38: spare cells at both levels, and the release run
===========================================================

Release 1.2 adds spare cells to release 1.1's layouts, a testbench that catches the mutants that 1.1 left
surviving, unit testbenches of the event counters, and a cheaper top workload run. R35 to R37 were trial
layouts of both levels in a scratch checkout beside the project, at four threads, each judged at placement
and global route before the detailed route, and R38 is the release run. Release 1.1's figures are run
R34's.

The counter patch first
-----------------------

The spare mix was set from release 1.3's counter patch, written gate by gate at pins of R34's netlists
before any spare was placed (runs/excerpts/R34_counter_patch_gate_list.txt). At ``site_ctrl`` each counter
takes 15 cells: three NOR2 and two NAND2 find the old bits 7:2 all ones from the flops' QN pins, one more
gate joins the adder's carry into bit 2 and the reset, and eight OR2 put the term on the D pins after the
reset gating. In each ring node the event is gated by the NAND of the count, 7 cells for ``ERROR_COUNT``
and 8 for ``LOOP_LATE_COUNT``. The D paths' slack was read with R34's sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - Counter
     - Worst setup, R34 (ps)
     - With an RVT OR2 and 10 um of wire
     - With an LVT OR2
     - With 40 um of wire
   * - ``MISMATCH_COUNT``
     - +48.8
     - -4.3
     - +6.9
     - -64.0
   * - ``LATE_COUNT``
     - +67.6
     - +10.2
     - +22.3
     - -40.7
   * - ``OVERRUN_COUNT``
     - +158.6
     - +97.0
     - +107.9
     - +52.4
   * - ``ERROR_COUNT``, ``LOOP_LATE_COUNT``
     - +396.6, +265.8
     - +387.7, +264.8
     - 
     - 

So the ``site_ctrl`` clusters must stand beside the counters' flops (x 329.7 to 337.5 um, y 77.2 to 84.5
um in R34) and carry LVT OR gates as well as RVT ones. The ring node's patch closes by wire alone. The patch
takes 12 NOR2, 6 NAND2, 1 AND2 and 26 OR2 at ``site_ctrl`` and 9 NOR2, 4 NAND2, 1 OA21 and 1 OR2 at each
ring node (tests/spares/patch_plan.tsv).

R35: first spares
-----------------

Clusters on a 35 um grid at both levels and beside the control logic: in the partition 8 grid clusters of
30 gates and 6 dense ones of 40 (480 gates), at the top 73 grid clusters of 8 gates and 12 dense ones of
30 (944 gates). Every cluster also holds an ``SDFHx1`` LVT scan flop and one tie cell of each polarity.

- Partition: 522 spare cells with ties and flops, placed at most 2.0 um from their cluster's place (1.4 um
  in R34). Setup and hold at each stage match R34's within a few ps (placed +13.1 / +0.05 ps against +10.4 /
  +0.19, global route +14.4 / +10.0 against +14.4 / +10.0), the global route's overflow 2 tracks as in R34,
  and the routed ECO +28.9 / +10.0 ps (R34: +25.6 / +10.1). The sign-off's placement, structure, crossings,
  equivalence, routing and RTL checks passed on this layout, the equivalence with ``scan_en`` at 0 and the
  scan outputs left out as for release 1.1. The gate coverage check, scan shift, reset after shift, SLVT
  share and the four-state run passed.
- Partition power on the workload, with the release 1.1 bench: 9.694 mW against R34's 9.521 (+1.8%), of
  which flops +0.089 mW (the 14 spare flops are clocked every cycle), logic +0.068 mW and clock tree +0.013
  mW (scripts/gating_power.py).
- Top: setup +27.2 ps and hold +14.9 ps after the routed ECO (R34's flow: +26.9 / +15.5). Scan shift (80
  chains), reset after shift, gate coverage, SLVT share, the floorplan check, flat timing and the trunk plan
  report with the router's extraction passed.
- The spare cell report failed on the top: the patch needs 26 OR2 and only 28 stood within 40 um of
  ``site_ctrl``. The top also had 2.6% spare gates, far above the plan's 1.5%.

R36: the mix from the patch
---------------------------

The four clusters beside ``site_ctrl`` took a mix of their own with 14 RVT and 4 LVT OR2 each, the other
dense clusters 20 gates, and the top's grid went to 40 um with 5 gates a cluster (716 gates, 88 clusters).

- Top: the spare cell report passed, the patch taking 26 of 78 OR2, 12 of 37 NOR2 and 6 of 25 NAND2 within
  40 um of ``site_ctrl``. Setup and hold +25.2 / +14.8 ps after the routed ECO; the detailed router reached
  zero in 9 passes.
- The routed picture showed the grid clusters of the top's port strip, above the partitions, spread along
  its three rows by the legalizer and crowding the port buffers. Spare gates were still 2.0% of the cells.
- The partition's layout equals R37's. Its whole sign-off, run with release 1.1's bench in the scratch
  checkout, passed every check that depends on the layout: placement, size, structure, equivalence,
  crossings, routing, LVS, parasitics, electrical, slack, corners, clocks, exceptions, SDC, grid, power and
  IR.

R37: grid of three, clear of the edges
--------------------------------------

The top's grid clusters went to three gates (NAND2, NOR2, AO21), and every cluster keeps 4 um from the
die's edges, which leaves the top's port strip free. This is the mix and flow of the release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, R34
     - Partition, R37
     - Top, R34
     - Top, R37
   * - spare gates (share of the synthesized cells)
     - 
     - 480 (1.49%)
     - 
     - 525 (1.45%)
   * - spare clusters and flops
     - 
     - 14
     - 
     - 75
   * - setup / hold after repair at placement (ps)
     - +10.4 / +0.19
     - +13.1 / +0.05
     - +37.4 / -13.8
     - +32.5 / -15.0
   * - setup / hold after the clock tree (ps)
     - +19.8 / +9.7
     - +23.0 / +9.9
     - +19.1 / +10.0
     - +21.0 / +10.0
   * - setup / hold after global route and its repair (ps)
     - +14.4 / +10.0
     - +14.4 / +10.0
     - +29.3 / +10.0
     - +14.2 / +10.1
   * - overflow after global route (tracks)
     - 2
     - 2
     - 4
     - 5
   * - utilization after placement
     - 60%
     - 60%
     - 55%
     - 55%
   * - setup / hold after the routed ECO (ps, router's extraction)
     - +25.6 / +10.1
     - +28.9 / +10.0
     - +26.9 / +15.5
     - +25.5 / +14.9

- The hold figures at placement are before the clock tree, with ideal clocks; hold is repaired after it.
- The spare cell report passed at both levels. Patch room: at ``site_ctrl`` the patch takes 26 of 76 OR2,
  12 of 37 NOR2, 6 of 25 NAND2 and 1 of 12 AND2 within 40 um; at the ring node 9 of 52 NOR2, 4 of 49 NAND2,
  1 of 18 OA21 and 1 of 32 OR2.
- The pictures (doc/images) box every cluster. The partition's stand on its 35 um grid and beside the ring
  node, the ingress control and the loop's control registers; the top's lie in the SRAM band's gaps and
  channels, in the channels between the partitions and beside ``site_ctrl`` at the block's centre.

The testbench
-------------

The testbench was unlocked for this release. Each mutant that release 1.1 left surviving was rerun against
the new benches of e1a8c92, with the mutants folder's own bench build and run commands
(runs/excerpts/R38_mutant_reruns.txt):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Release 1.2
   * - dpc_site 17, 109
     - the ring side's core reset synchronizer held released, or its reset held low
     - caught by ``reset_sweep``: after a core reset of minimum length the site left restart 12.9 ns after the third ``ring_clk`` edge, quicker than an enable allows (48 to 54 ns without the mutant)
   * - dpc_site 106
     - the phase sum's end marker held at 1
     - survives. The CORDIC is loaded after every antenna and restarted by each load, so the last load gives the same angle at the same time. A formal check of ``freq_loop`` found no difference in 31 cycles from reset, too short for a loop update, and its unbounded attempts (PDR, k-induction) gave no answer in 26 minutes; it is listed as open
   * - dpc_top 6
     - bit 2 of the subcarrier ignored in ``symbol_first``
     - survives the benches; proved to change no output of ``dmrs_corr`` under the interface's order of the symbol stream (``make proofs``)
   * - dpc_top 8
     - site 3's overrun drops left out of ``OVERRUN_COUNT``
     - caught by ``overrun``: every site overrunning at once reads 0x0C for 0x0D
   * - dpc_top 92
     - bit 5 of ``LOOP_LATE_COUNT`` held at 0
     - out of reach of any bench run, since the loop's latency assertion forbids a late update; covered by the ``ring_node`` unit testbench, whose copy with the same change fails at the 32nd late update
   * - dpc_top 93
     - the estimate buffer's stale flag loaded on every cycle
     - survives the benches; proved to change no output: with every input free from reset, the flag is equal whenever ``arrive_valid`` reads it (``make proofs``)
   * - dpc_top 17 (CI's draw)
     - the peak search never choosing Doppler point 1
     - caught by ``mismatch``: PEAK reads 0x23 for 0x13 after the weak-pilot slot
   * - dpc_top 104 (CI's draw)
     - a failed beat counted while the ingress is disabled
     - survives. Every disable raises ``rst_gated`` in the cycle ``pass_enable`` falls, so the read side is in restart and the extra count never reaches ``st_error``; no proof was made, because the path crosses from ``fh_clk`` to ``core_clk``. Listed as open
   * - dpc_top 105 (CI's draw)
     - the peak point loaded without its apply condition
     - caught by ``mismatch``, as 17

Every run with no mutant passed on both benches. In R34 the sign-off had called dpc_top 17 and 104 caught
because their ``workload`` runs reached the check's CPU limit of 10 s. They still do, as does every top
mutant's ``workload`` run: selecting a mutant in the mutated netlist raised the run from 35.43 G to 57.75 G
instructions (mutant 6, counted once), so the sign-off's "hung" verdicts on the top's ``workload`` run say
nothing of the bench.

Bench gaps of R6-4: the ``overrun`` run stalls one site's stream at symbol 12, so all four partitions write
group 0 of the next slot during it and are dropped at once. Each drop must come 1 to 3 REs after the stall,
and the first stale read is of group 0, so a drop one cycle late combines an overwritten estimate. A copy of
``site_ctrl`` with the drop registered one cycle late failed the run with a data mismatch and four window
errors. In the slots of release 1.1's overrun case a late drop could not be seen, because site 3 paced the
combining there.

Counters: ``ERROR_COUNT`` runs past 256 in the partition's ``errors`` run (one tag error, 257 dropped beats,
read 0x01 over the ring). The unit testbenches of ``site_ctrl`` and ``ring_node`` run all five counters past
256 (``make unit-tests``, 0.3 s each on the simulator); both benches and the unit tests take the expected
count from one function, which the next release changes to saturation. The unit fail demonstration made
seven faulty copies fail, among them counters that saturate, site 3's overrun drops left out and bit 5 of
``LOOP_LATE_COUNT`` held at 0.

Cost of the top's ``workload`` run: its stimulus and every port of ``dpc_top`` were traced at every edge of
the six clocks before and after the change, and the 3,154,571 lines are equal. The bench's own cost is small:
without the model and checkers at all the run takes 3.6% fewer instructions, and about 75 to 80% is the
design's own evaluation. The restructured clocks, port checks and waits took the run from 34.26 G to
32.50 G instructions (5.1%). On this machine it took 7.75 s of CPU in a timed run beside the partition's
sign-off (runs/excerpts/R38_bench_cpu_times.txt), against 9.0 s measured alone for release 1.1; repeated
timings of one binary spread from 6.7 to 16.2 s with the machine's load. The target of about 5 s was not
reached, and it cannot be reached by the bench's own cost. All twelve top runs took 29.3 s together and
the partition's ten 7.0 s.

R38: the release run
--------------------

A clean checkout of e1a8c92 beside the project with an empty build folder, ``make -k signoff THREADS=4
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``, which exited 0 after 116 minutes. The routed partition equals
R37's; both levels' layouts are those of R37's flow and mix. Excerpts are in runs/excerpts/R38_*.

- dpc_site SIGNOFF PASS (27 passed) and dpc_top SIGNOFF PASS (29 passed), lock included. runs/signoff.csv
  was renewed from this run.
- Own checks of both levels passed: scan shift (16 and 80 chains, every spare flop on them), reset after
  shift, gate coverage with the spare flops beside the ring node and ``ring_master`` exempted by name, the
  partition's four-state run, SLVT share, both floorplan checks, flat timing, the trunk plan report with the
  sign-off's parasitics, the spare cell report of both levels and its fail demonstration, the unit
  testbenches, the IR share (0.770% together) and the hand-off (14 of 14 views, integration SDCs equal to
  the committed ones).
- The top's floorplan log has no PDN-0110, and each SRAM has 436 VDD and 440 VSS vias.

.. list-table::
   :header-rows: 1

   * - Figure
     - R34 (release 1.1)
     - R38 (release 1.2)
     - Limit
   * - setup at SS, partition / top / flat (ps)
     - +25.6 / +27.1 / +25.6
     - +29.1 / +26.7 / +10.4
     - >= 0
   * - hold at FF, partition / top / flat (ps)
     - +10.1 / +15.5 / +10.1
     - +10.0 / +14.9 / +10.0
     - >= 0
   * - ``core_clk`` insertion at SS / FF (ps)
     - 475.6 / 290.6
     - 482.7 / 294.1
     - <= 600
   * - skew, block-wide / in a partition (ps)
     - 72.7 / 22.2
     - 68.8 / 23.0
     - <= 100 / <= 80
   * - SRAM clock pins ahead of their leaf's latest register, SS / FF (ps)
     - 8.2 to 29.1 / 4.3 to 19.6
     - 6.5 to 30.4 / 7.1 to 25.2
     - >= 0
   * - power, partition (mW)
     - 9.52
     - 9.69
     - <= 12.9
   * - power, top's own cells and the partitions (mW)
     - 60.1
     - 61.1 (own cells 22.3, partitions 38.8)
     - <= 70
   * - power with the SRAMs, estimate (mW)
     - 100.3
     - 101.4 (SRAMs 40.3)
     - 
   * - static IR drop, partition / top / together
     - 0.237% / 0.510% / 0.747%
     - 0.251% / 0.519% / 0.770%
     - 0.5% / 1.5% / 2%
   * - die area (um2)
     - 9,173 and 116,358
     - 9,173 and 116,358
     - <= 10,256 and 124,742
   * - spare gates and flops
     - 
     - 480 and 14 a partition, 525 and 75 at the top
     - about 1.5%

- Power by class against R34 (runs/excerpts/R38_power_by_class.txt): the partition's flops +0.089 mW for
  its 14 spare flops, its logic +0.068 mW; the top's flops +0.126 mW, its clock tree +0.360 mW (+6.4%, 75
  more sinks) and its logic -0.157 mW.
- Flat timing's worst setup path is a top combiner path, ``u_combiner.product_square_q[3][1]`` to
  ``site_sum_gain[21]``, at +10.4 ps; the top's own sign-off times the same path at +32.8 ps. In R34 the
  flat worst was the partition's. The difference between the two sessions on one top path was not
  examined.
- The mutants checks passed: the partition 30 of 30 and 19 of 20 caught, survivor 106; the top 30 of 30 and
  20 of 20. At the top 48 of the 51 drawn mutants were called caught because their ``workload`` run reached
  the check's CPU limit ("hung"), two by a failing run (``workload``, ``mismatch``) and one was proved
  equivalent. As shown above, any mutant selected in the mutated netlist makes that run too slow for the
  limit, so the top's mutants figure does not measure its bench; the reruns of the listed survivors, in
  every run but ``workload``, stand in for it.
- The top's synthesized netlist has 36,250 cells against R34's 36,108 from the same RTL and script. Top synthesis also reads
  the partition's timing view, which changed with the spares; that this is the cause was not checked.
