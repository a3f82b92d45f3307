R17 to R28: clock gating, the port strip and the scan ports
==========================================================

These runs decided the shape of release 1.1. Each rebuilt a level at four threads in a scratch build folder
from the committed flow of its day, and timed it with the flow's own reports, a sign-off subset or the
project's flat timing. None of them is a sign-off.

R17: the router at 1 ps on the scan ports
-----------------------------------------

R17 rebuilt the top of release 1.0 (5b02ae0) with the flow reading the sign-off's 1 ps on the scan ports,
to find why R15 did not converge. The router was stopped after 14 iterations at a floor of 13 to 33
spacing violations on M2, M3, M4 and M6. All of them lay in the 3 um between the partitions' north edges and
the die edge, at the north-west corners of ``u_site2`` and ``u_site3``, on fronthaul nets and the buffers that
feed the partitions' ``fh_`` pins. No scan net was among them.

The two-row port strip of the floorplan did not exist. The tap step cuts the rows around macros and drops a
band of fewer than four rows between a macro and the core edge, so about 370 port, slew and hold buffers of
each site went into the top of the channel west of its partition. Global routing was already stuck there at
0 ps, with 24 overflowing edges from its eighth extra pass on (133% at the corner of ``u_site2``); the 1 ps only
changed where timing repair put a few buffers.

The floorplan now records the rows clear of every macro and its halo, cuts the rows, puts the dropped ones
back whole, and then places end caps and taps. About 2,000 port buffers then stood in the strip, global
routing cleared its overflow in 4 passes, and the router reached zero in 8 passes (29 s, against 118 s at
0 ps before).

.. code-block:: text

   1 ps, strip missing    10487 5104 4142 2186 1551 350 178 50 33 33 33 ... 15 13   (stopped)
   1 ps, strip restored    9156 3864 2750 1281 843 6 2 0

R18: the first gated partition
------------------------------

R18 laid out the partition with fine gates inferred by synthesis (ICGx1_ASAP7_75t_L on groups of 8 to 64
flops, ``scan_en`` on their test enables) and ran the sign-off's power check alone on it. The partition fell
from 16.16 to 9.52 mW. ``scripts/gating_power.py`` splits the figures:

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - R14
     - R18
   * - flip-flops
     - 8.469
     - 3.644
   * - clock gates
     - 0.005
     - 0.050
   * - clock tree
     - 3.386
     - 1.707
   * - logic
     - 4.299
     - 4.120
   * - total
     - 16.159
     - 9.521

4,605 of 6,733 flops stood behind 91 fine gates. 85 gates (4,366 flops) had an enable duty below 0.1 on the
workload, 6 gates (239 flops) between 0.1 and 0.5, and none above. The groups' expected saving, their flops'
power in R14 times one less the duty, came to 5.03 mW and the measured one to 4.65 mW; the rest of the
saving is in the tree's buffers and the enable multiplexers that went. The tree builder balanced the gated
branches against the rest: at the clock stage the flops behind fine gates arrived at 239 to 256 ps and those
behind the partition's gate alone at 238 to 250 ps. A second layout with ``-max_skew 20`` changed the
spread little (55.6 against 62.4 ps in the tree builder's own report, derates included) and was not kept.

The same netlist passed equivalence against the RTL, scan shift, reset after shift and the four-state run.
The four-state run failed, as it should, on a copy whose fine gates were held closed (896 of 1,375 cycles
with unknown control outputs).

R19: fine gates at the top
--------------------------

R19 gave the top's registers fine gates as well (44 gates over 1,785 bits; 1,810 bits kept their
multiplexers because their enables came late). The top builds its trees net by net below its own trunk, and
there the tree builder did not balance the gated branches: the flops behind fine gates arrived at 474 to
687 ps, the others behind the top gate at 415 to 490 ps. Its routed setup was -28.6 ps, with hold buffers
stacked on the partitions' estimate outputs. The top's registers keep their enables since; the partitions
alone meet the top's power target.

R20: SRAM gates
---------------

Each SRAM's gate took its leaf buffer's place, fed from the same net. Even the largest size, ICGx5, reached
the SRAM pin 57 to 63 ps after its input, against 30 to 47 ps for the leaf buffer, with 51 ps of slew. Fed
one tree level higher, ICGx5 clocks the SRAMs 1 to 24 ps before their leaf buffers would, and that is how
the flow places them now. The routed top closed at +25.7 ps setup and +17.0 ps hold in the flow, with the
flow at 0 ps on the scan ports and without the restored strip.

R21 and R22: the strip on the gated top
---------------------------------------

R21 added R17's restored strip and 1 ps in the flow. The router left 40 violations after its passes, all
at y = 149.66 to 149.70 um: metal spacing on M5 between signal wires and the core grid's VDD straps, and end
of line rules on M4. Over the strip the M5 straps are stubs two rows long whose ends stand 0.18 um above the
partitions' pins. The floorplan now removes those stubs and their vias (2,021 shapes); the strip's rails are
fed from the straps in the channels.

R22, with the stubs gone, routed to zero, but its timing did not close: -55.7 ps at the routed ECO, on
``scan_out[37]`` (21 BUFx2 along the strip from ``u_site2`` to the west edge) and on the combiner's products.
The routed repair made no step (every step was taken back), and a repair with a higher price on delay did not
move it either.

R23: which change broke timing
------------------------------

Two variants of R22 ran side by side from the same commit:

.. list-table::
   :header-rows: 1

   * - Variant
     - Routed ECO setup / hold (ps)
     - Router
   * - R22, strip restored, 1 ps in the flow
     - -55.7 / +11.9
     - 0 violations
   * - strip restored, 0 ps in the flow
     - +25.0 / +15.7
     - 0 violations
   * - strip missing, 1 ps in the flow
     - not reached
     - 64 passes, still 11 to 111 violations at its fourth start (stopped)

With 0 ps the scan ports do not appear among the flow's endpoints, and flat timing of that layout with the
sign-off's 1 ps gives them +40.2 ps at SS (worst ``scan_out[56]``), with +7.8 ps of setup overall. The flow
therefore kept 0 ps on the scan ports for a while, with sign-off at 1 ps, as in release 1.0. R27 and R28
later showed that the miss came from ``scan_en``.

R24 and R25: the port strip's supply
------------------------------------

R24 was the first release run, a clean checkout of 683ebf2 with ``make -k signoff``. The partition signed off
(SIGNOFF PASS, 27 passed) with every own check passing. The top's ``ir`` check failed: 1.85% on VDD and 2.73%
on VSS against 1.5%, every cell over the limit in the top row of the port strip. With R21's stubs gone, the
strip's rails were fed only through the channels, up to 78 um away. Its last four timing checks (``clocks``,
``sdc``, ``constrained``, ``exceptions``), the own checks of the top and the hand-off did not run to the end,
because the checkout was replaced during the run; those failures say nothing about the design.

R25 kept the stubs except within 0.5 um of a partition pin along the edge (the pins take the west 38 um of
each partition's north edge). The router reached zero in 10 passes, and the routed ECO closed at +25.4 ps
setup and +15.2 ps hold in the flow. The sign-off's power and ir checks alone gave VSS 0.52% and VDD 1.55%,
again in the strip (10.8 mV at a ``ring_clk`` buffer). The core's M6 pitch puts a VSS strap across the strip
and no VDD strap, and the stubs have no M6 above them, so VDD still came from the channels. The strip now
takes three rows, and a VDD strap of its own on M6 runs between the VSS strap and the partitions.

R26 and R27: the strip's VDD strap
----------------------------------

Both were release runs stopped once their top layout, rebuilt the same way in the working build, showed
that they could not pass. R26 put the VDD strap 0.09 um above the partitions: the router left 51 violations,
shorts on M6 between signal wires and the partitions' edges and end-of-line rules beside them. R27 put the
strap halfway between the partitions and the VSS strap. It routed to zero in 10 passes, but its timing
missed: -159.8 ps after the clock tree and -64.9 ps at the routed ECO, on ``u_combiner`` products whose
launching and capturing registers stand under different leaf trees.

R28 tested two causes on R27's layout, each in a scratch build:

- SRAM gates ahead of the balance, so that it counts their load on the leaf trees. The slacks were R27's to
  the last digit (-159.8 ps after the tree, -64.9 ps at the routed ECO), so the order was not the cause.
  The flow keeps it, since the balance then sees the final load.
- A higher price on delay in the repair after global routing (the repair's own advice). It still stopped
  at -109.8 ps: its worst path, and the one it judged every step by, was ``scan_en`` to ``u_site3/scan_en``.

The flow times ``scan_en`` against one ``core_clk`` period, so that its buffer tree is built for the
fastest case. In release 1.1 the partition's ``scan_en`` pin also feeds the test enables of the fine gates,
whose check is against the gates' early clock, and the wire from the west edge to ``u_site3`` came out
160 ps short. With that path stuck, the repair stopped for the whole top, and whether the combiner closed
depended on the placement. Sign-off holds ``scan_en`` at 0 in the functional mode and times its changes in
the shift mode at 10 ns, so the flow now gives it two periods. The next layout closed at every stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - R27 setup (ps)
     - with two periods on ``scan_en`` (ps)
   * - detailed placement
     - -20.4
     - +33.0
   * - clock tree
     - -159.8
     - +19.6
   * - global route
     - -109.8
     - +24.9
   * - routed ECO, setup / hold
     - -64.9 / +13.9
     - +26.3 / +14.9

The router reached zero in 15 passes on that layout.

With ``scan_en`` given two periods, the same flow with the sign-off's 1 ps on the scan ports (the last part
of R28) closed as well: +21.1 ps after global routing, +24.9 ps setup and +14.6 ps hold at the routed ECO,
and the router reached zero in 7 passes. The flow has read 1 ps since, and the constraints no longer split
the scan-port delay between the flow and the sign-off. R22's miss came from ``scan_en``, not from the 1 ps.
