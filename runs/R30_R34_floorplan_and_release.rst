R30 to R34: the top's floorplan held to its plan, the SRAM clock bound, and the release run
===========================================================================================

Release 1.1's first release run, R29, signed off at both levels but failed two of the project's own top
checks, and its floorplan log held 109 PDN-0110 warnings. These runs decided the floorplan and the SRAM
clock fix; R33 was a release run that stopped, and R34 is the release run. The partition is unchanged from R29: its layout in these runs came
from the same commits of its flow and signed off with the same figures.

R29's floorplan, rebuilt
------------------------

The top's floorplan stage of b104c2f was run again on this machine (run R29's inputs). All 109 PDN-0110
warnings stand at x = 59.532 um on VDD: the M5 VDD strap centred at 59.592 um overlaps the end of the VDD
pins of site 0's estimate SRAM, which stops at 59.548 um, by 16 nm, and no via fits. That SRAM had 327 of
its 436 VDD vias. The estimate SRAM of site 2 had a strap over its pins' ends as well, where the vias still
fitted. The cause is the SRAM's x, set on the site grid beside the clock pin with no regard to the strap
pitch; no halo or blockage was involved. The floorplan stage's new via count, run on that database, fails
on both SRAMs (runs/excerpts/R29_supply_vias.txt), and the new PDN-0110 guard of the stage fails on its log.

The same rebuild gave R29's layout again for the power comparison below: its top power check read
100.33 mW, as R29 did.

R30: SRAMs under their partitions, on the strap grid
----------------------------------------------------

Each site's three SRAMs stand within its partition's span: two on the outer side of the partition's
``core_clk`` pin and one on the inner side, with the pin in the middle of a pin gap. Every SRAM's x lies
halfway between two M5 strap pairs and the SRAMs step by eight strap pitches (34.56 um). The clock pin's
x was taken as the partition's centre in this run.

- Floorplan: no PDN-0110, 436 VDD and 440 VSS vias under every SRAM.
- Global route: setup +13.6 ps and hold +10.0 ps after the stage's repair (R29 at the same point: +21.1 /
  +10.0); overflow 5 tracks at the end of the stage's passes (R29: 1), the
  router clean after the detailed route.
- Clock stage, at placement parasitics: every SRAM gate ICGx5_ASAP7_75t_L fed one buffer above its leaf,
  its pin 2.9 to 24.4 ps ahead of the leaf's latest register.
- Routed ECO (router's extraction): setup +24.4 ps, hold +15.6 ps (R29's layout: +24.9 / +14.6).
- No IR estimate was made at global route; the floorplan's drop was judged by R31's sign-off (0.510%).
- Trunk plan report with the router's extraction: block 481.5 ps and 66.2 ps of skew at SS, every SRAM
  clock pin 1.0 to 22.1 ps ahead of the latest register of its leaf.

R31: the partition's real clock pin
-----------------------------------

The partition's ``core_clk`` pin stands 1.4 um west of its centre, so the floorplan reads the pin from the
partition's abstract. The east sites' SRAMs move 4.32 um west; the west sites' stay. This layout went
through the whole sign-off in the project folder (``make -k signoff THREADS=4 SIGNOFF_JOBS=10``, without
--record).

- Global route: setup -73.8 ps and hold -24.9 ps before the stage's repair, +29.3 / +10.0 ps after it; overflow 4 tracks; the tightest
  gcell at 148% (R29: 149%), 3.3% of the die above 100% (R29: 3.8%), 858,477 um of global wire (R29:
  911,565). The detailed router needed 39 passes to reach zero (R29: 9).
- dpc_site SIGNOFF PASS, 28 passed. dpc_top: every check passed but ``record``, whose wire length fell
  6.7% from R29's figure (705,278 against 756,063 um); a run without --record compares with the committed
  figures, so that was expected. Setup +27.1 ps at SS, hold +15.0 ps at FF, IR 0.510%, power 100.33 mW.
- Own checks of the top: scan shift, reset after shift, gate coverage, SLVT share, the floorplan check and
  flat timing (+25.6 ps setup at SS, +9.3 ps hold at FF) passed. The trunk plan report failed: with the
  sign-off's parasitics the clock pins of site 3's estimate and odd SRAMs arrived 0.4 ps after the latest
  register of their leaves at SS (the estimate SRAM 0.1 ps at FF). At placement the clock stage had put them
  3.3 and 3.2 ps ahead. The router's extraction of the ECO stage gives the same figures to 0.1 ps, and its
  SPEF equals the sign-off's but for the date line. The hand-off stopped on the integration SDC, whose
  reference registers follow the layout.

R32: the routed SRAM clock ECO
------------------------------

The routed ECO stage measures every SRAM clock pin against its leaf on its own extraction. A gate less
than 1 ps ahead takes the next larger size, every SRAM is measured again after each step, and the repair
round then legalizes the cells and routes their nets again; after the round each pin is measured once
more and the stage fails on a late one. In the first try the two late gates of site 3 went to
ICGx6p67DC_ASAP7_75t_L, and the even SRAM's gate on the same feed net fell 1.4 ps late; the stage failed
as written. Measuring every SRAM after each step took all three of site 3's gates to ICGx6p67DC.

- Routed ECO: every SRAM clock pin 8.2 to 29.1 ps ahead of its leaf at SS; setup +26.9 ps, hold +15.5 ps
  at the router's extraction; router clean.
- Own checks on this layout, with the router's extraction for the trunk plan report: scan shift (80
  chains), reset after shift in each clock domain, gate coverage, SLVT share, floorplan check, flat timing
  (+25.6 ps at SS, +10.1 ps hold at FF) and the trunk plan report passed.
- The integration SDC was written again on this layout and committed.
- The fail demonstrations ran on this layout (runs/excerpts/R32_fail_demos.txt): the floorplan check
  caught an SRAM in another site's span, a port strip a row short and an SRAM beside its partition's clock
  pin; the via count caught one via taken out; the trunk plan report caught a stage behind an SRAM's gate, a
  stage in front of another's, gates of the smallest size and a missing leaf record, among its 13 cases.
  Its first run missed the case of an unreadable SRAM row, because the demonstration broke the SRAM's name
  rather than a figure; the demonstration was corrected, not the check.

R33: a release run, stopped
---------------------------

A clean checkout of 655bfef beside the project with an empty build folder, ``make -k signoff THREADS=4
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``. The partition signed off (SIGNOFF PASS, 27 passed) and passed its
own checks, and both routed DEFs came out equal to R32's but for their date lines, with no PDN-0110 in the
top's floorplan log. In the top's sign-off the mutants check stopped with an error: the bench run
``workload`` passed once and then, run again under the check's CPU limit of 10 s, did not finish. That run
takes 9.0 s of CPU alone on this machine; ten copies side by side took 7.4 to 11.4 s each, and four took
6.4 to 9.4 s. A mutants check run alone on the same sources passed (456 s). The limit did not change with
the configuration's patience (tried at 4, then set back to 2). The run was stopped there, and R34 started
from the same commit with six sign-off jobs in place of ten, so that fewer runs share the machine. The
limit is the sign-off's; nothing in the design or the bench was changed for it, and the risk stays while
the workload takes 9 s.

R34: the release run
--------------------

A clean checkout of 655bfef beside the project with an empty build folder, ``make -k signoff THREADS=4
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``, which exited 0. Both routed DEFs equal R32's but for their date
lines. Excerpts are in runs/excerpts/R34_*.

- dpc_site SIGNOFF PASS (27 passed), dpc_top SIGNOFF PASS (29 passed), lock included; the mutants check of
  the top passed (2,056 s).
- Own checks of both levels passed: scan shift (16 and 80 chains), reset after shift, gate coverage, SLVT
  share, the partition's four-state run, both floorplan checks, flat timing, the trunk plan report with the
  sign-off's parasitics (every SRAM pin 8.2 to 29.1 ps ahead of its leaf at SS, 4.3 to 19.6 ps at FF), the
  IR share (0.747% together) and the hand-off (14 of 14 views, integration SDCs equal to the committed ones).
- The top's floorplan log has no PDN-0110, and each SRAM has 436 VDD and 440 VSS vias.

.. list-table::
   :header-rows: 1

   * - Figure
     - R29
     - R34
   * - top setup SS / hold FF (ps)
     - +25.2 / +14.6
     - +27.1 / +15.5
   * - flat setup SS / hold FF (ps)
     - +24.9 / +10.1
     - +25.6 / +10.1
   * - insertion SS / FF, block skew SS (ps)
     - 488.8 / 303.6, 75.7
     - 475.6 / 290.6, 72.7
   * - latest SRAM clock pin at SS (ps)
     - 483.2
     - 448.1, 8.2 ps or more ahead of its leaf
   * - top power: own cells, partitions, SRAMs, total (mW)
     - 22.0, 38.1, 40.3, 100.3
     - 22.0, 38.1, 40.3, 100.3
   * - top IR drop, together with the partition
     - 0.519%, 0.757%
     - 0.510%, 0.747%
   * - top wire length (um)
     - 756,063
     - 704,961

Power by class against R29's layout (runs/excerpts/R34_top_power_by_class.txt) moved by less than 0.1 mW in
every class: the clock tree rose 0.05 mW with the larger site 3 gates and the logic fell 0.05 mW with the
shorter wires. The partition is unchanged (9.52 mW).

After the release: measurements on R34's layout
------------------------------------------------

Two figures of the integration notes were measured afterwards on R34's routed netlists and sign-off
parasitics, with no change to the layout or the sign-off:

- The ``scan_en`` tree, flat, by tests/flat/scan_en_arrival.tcl (``make top-scan-en-arrival``): it reaches
  28,849 scan flops and clock gates of ``core_clk`` 259.9 to 1,231.7 ps after the port at SS and 146.0 to
  642.1 ps at FF (runs/excerpts/R34_scan_en_arrival.txt). The notes had given about 1.3 ns from no run. The
  router's extraction of the same layout gives the same figures.
- The SRAM term of the top's power, 40.28 mW, from the power check's instance table: 36.0 mW fixed (3 mW
  each), 2.70 mW clock-pin energy, 1.55 mW leakage and 0.03 mW switching. The notes had explained only
  38.7 mW of it.

Mutant survivors of R34 and of CI's draw
----------------------------------------

R34's mutants check passed at both levels (partition 29 of 30 and 18 of 20 caught, one more proved
equivalent; top 28 of 30 and 18 of 20) and left these survivors, read from its notes:

- dpc_site 17 and 109: ``u_ring_node.u_ring_core_reset`` held released, or its reset held low.
- dpc_site 106: ``u_loop.u_phase.low_end`` held at 1.
- dpc_top 6: bit 2 of ``u_site3.u_corr.tap_subcarrier`` held at 0 in ``symbol_first``.
- dpc_top 8: ``u_site_ctrl.overrun_drop[3]`` left out of ``overrun_count`` (site 3's drops uncounted).
- dpc_top 92: bit 5 of ``u_site1.u_ring_node.loop_late_count`` held at 0.
- dpc_top 93: ``buffers[2].u_cest_ctrl.read`` held at 1 as the load condition of ``read_stale``.

CI's run of the mutants check on the top (commit ab6679a) drew a different set and also left
dpc_top 17 (``point_energy[1] > top_energy`` held false in ``u_site1.u_loop.u_peak``), 104
(``u_site3.u_ingress.u_write.enable_sync`` held at 1 in ``fail_beat``) and 105 (the condition that loads
``u_site1.u_loop.peak_point`` held true). The testbench is locked in release 1.1, so no test was added for
any of them; the README lists them as open.
