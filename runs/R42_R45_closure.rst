R42 to R45: closing release 2.0 at 833.3 ps
============================================

The baseline (run R41) timed release 1.3's layouts at 833.3 ps and found every ``core_clk`` class 55.6 ps
short. It read the partition's correlator lane and the correlator-to-loop paths as logic-bound (24 and 23
cells deep), the top's combiner and ring master launches as clock-bound, ``read_stale`` in ``u_cest_ctrl``
and the ``dmd_`` ports as logic-bound. These four runs rebuilt both levels in full from the 2.0 sources at
four threads, each from the committed files of its moment, and judged each change at placement and global
route before routing. No RTL change was made, because the flow at the new period, from synthesis on, closed every
logic-bound class of R41 with margin. The table by class of R42 shows it.

R42: the first full rebuild
---------------------------

Synthesis at 833.3 ps gave the partition 32,085 cells (release 1.2's partition, which 1.3 kept, had 32,251)
and 4,684 um2, so the netlist fills release 1.3's core at 58.28%, inside the floorplan check's 0.5 points.
Both floorplans now keep the released outline in that case, and the pins come from the pin file as before.
The partition routed at +22.5 ps setup and +10.0 ps hold in the sign-off's own timing (``--only`` its
timing groups), with a core_clk skew of 18.8 ps.

The top stopped twice on flow rules, not on timing:

- The clock stage found no SRAM gate size that clocks site 2's estimate SRAM no later than its leaf
  (6.9 ps late with the largest of the list, its nearest register 8.2 um from the pin). The list gained the
  two larger sizes that the routed ECO already used.
- The routed ECO's 4,100 hold buffers crowded the port strip beside ``u_site0``'s north-west corner, and
  the incremental route kept five shorts there through all its passes, while the stage passed. The ECO
  now takes the wires of every net that a violation names, routes them again at most twice, and fails on
  any violation left. One round cleared them.

Rebuilt so, the top read +25.8 ps setup and +14.9 ps hold in the sign-off's timing groups, with 62.9 ps of
block skew. ``make timing-classes`` on R42's final netlists and the router's extraction:

.. list-table::
   :header-rows: 1

   * - Class (setup, SS)
     - Level
     - R41 (1.3 at 833.3)
     - R42
     - What answered it
   * - reg to reg in one unit
     - partition
     - -26.53
     - +22.47
     - synthesis at the period (the lane product now passes; the worst path is ``u_loop``'s energy, 20 cells)
   * - unit to unit
     - partition
     - -17.04
     - +29.93
     - synthesis at the period
   * - fine clock gates
     - partition
     - -7.76
     - +46.40
     - the new netlist, placement and tree (R41's gate was not traced by name in R42)
   * - reg to reg in one unit
     - top
     - -28.70
     - +26.28
     - synthesis, tree and repair (``u_combiner``, not traced further)
   * - unit to unit
     - top
     - -28.50
     - +25.86
     - synthesis, tree and repair
   * - partition pin to top
     - flat
     - -22.72
     - +26.71
     - synthesis and repair at the period
   * - demodulator ports
     - top
     - -10.93
     - +52.22 (+40.63 flat)
     - synthesis and repair
   * - scan ports in func
     - flat
     - +8.75
     - +41.68
     - the new layout's repair (168 ps of wire on the worst path)

Flat hold was +10.01 ps. Setup in flat timing read +22.47 ps, equal to the partition alone, so the top's
paths were not the worst of the flat design. The readiness check on R42 found 31 of 4,142 control D pins
that cannot take a one-gate insertion, against 308 on R40's layout at the new period.

R43: spare clusters of their own
--------------------------------

The readiness check on R40's layout asked for LVT two-input gates beside the registers with least slack,
so R43 added seven LVT clusters beside the symbol buffers' record and head registers, the output
interface's ``dmd_`` registers and the alignment's centre registers, and cut the site controller's OR
gates. The clusters stand at the centroid of those registers, and they took room from the logic of those
registers: placed setup fell from +45.2 ps to +27.4 ps. The routed ECO then stopped on site 3's estimate
SRAM, whose gate was 1.1 ps late on the routed wires with the largest size, 18 um from its nearest
register. With the SRAM rule below, the run went on and ended at -21.9 ps (``scan_out[59]`` across the
block, with ``u_cest_ctrl``, ``u_align_ctrl`` and ``u_site_ctrl`` endpoints behind it), which the ECO's
repair did not recover. R43 was dropped::

    scan_out[59] (output)                1202.30 1224.20  -21.90 (VIOLATED)
    buffers[1].u_cest_ctrl.track_valid$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1191.35 1204.54  -13.19 (VIOLATED)
    u_site_ctrl.late_count[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1180.33 1190.71  -10.38 (VIOLATED)

Two fixes came out of it. The SRAM gates now lead their leaf by 4 ps at the placement estimate and may be
fed up to two tree levels higher, since the routed wires put that SRAM 3.0 ps later than estimated. The
spare clusters stay where release 1.3 put them, and their two-input gates and the grid's become LVT.

R44: LVT spares in the old clusters
-----------------------------------

Same cluster places as R42, with LVT two-input gates. The global placement differed from R42's and the
placed stage read +10.9 ps, but the routed ECO ended at +25.5 ps setup and +14.9 ps hold with no router
violation.

R45: the partition's budgets split again
----------------------------------------

``make port-shares`` measured the top's and the partition's share of every path through a partition pin
in flat timing of R42, and the partition's budgets were set from them (integration notes, "Release 2.0").
Synthesized with them, the partition has 5,175 um2 of cells with scan twins (57.87% of the kept core), and
routed at +23.2 ps setup and +10.0 ps hold in the sign-off's timing groups, with 24.1 ps of skew. The top,
rebuilt on the new views, read -45.3 ps after detailed routing and +21.9 ps after the routed ECO, with 14.8
ps of hold. Its sign-off timing passed the slack, corners, parasitics and electrical checks. The hand-off
SDC was regenerated on R45 and its read-back passed 14 of 14.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top placed
     - Top after routed ECO
     - Partition routed
   * - R42
     - full rebuild at 833.3 ps, SRAM gate sizes, ECO reroute
     - +45.2
     - +25.5 / +14.9
     - +22.5 / +10.0
   * - R43
     - spare clusters of their own, SRAM gate lead
     - +27.4
     - -21.9 / +14.9
     - as R42
   * - R44
     - LVT spares in the old clusters
     - +10.9
     - +25.5 / +14.9
     - as R42
   * - R45
     - partition budgets split at 833.3 ps
     - +28.7
     - +21.9 / +14.8
     - +23.0 / +10.0

Placed slack moved by 35 ps between runs whose inputs differed only in the spare cells' flavour, so we
judged changes at the routed ECO, which every kept run reached within 4 ps of the others.

Not checked here: the sign-off's clock and constraint checks of the top on R45 (stopped to free the machine
for the release run), shift mode by class, and any run at another thread count.
