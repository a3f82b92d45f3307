R41: release 1.3's layouts at 833.333 ps
=========================================

Release 2.0 moves ``core_clk`` from 888.888 ps to 833.333 ps (1.2 GHz). R41 times release 1.3's signed-off
layouts (run R40) at the new period, unchanged, to decide which paths are mended in the RTL and which in
the flow. Nothing was rebuilt. The constraints now take the period from ``constraints/core_period.tcl``.

What was read
-------------

``make timing-classes`` runs ``scripts/timing_classes.tcl`` in the router, one session a level and corner,
four at a time with one thread each, and ``scripts/timing_classes.py`` prints the tables. Each session is of
the sign-off's kind: one corner's Liberty, the routed netlist, the sign-off's SPEF of that corner read before
and again after the committed func SDC (``scan_en`` held at 0), propagated clocks, on-chip variation,
recovery, removal and gating checks. The partition is timed alone, the top with the partition's Liberty
views and LEF, and the flat design with four copies of the partition and their SPEF, as flat timing does.
Setup is read at SS and hold at FF. The sequential views are a run-time copy without the condition on the
clock gates' clock arc, because the timer passes no edge through a gate whose enable is tied high. Every
session found its parasitics complete (521, 754 and 2,814 drivers without loads left out) and no register
without a clock.

A session fails on a missing file, an incomplete annotation, an unclocked register, a class that the level
must have but that has no timed endpoint, or a worst-path report whose terms do not add up to its arrival
and slack. The summary fails on a missing session. ``make timing-classes-fail-demo`` showed each of these
kinds failing::

    FAIL timing classes site SS: parasitics incomplete: 1 unannotated drivers with loads, such as u_ring_node.u_stage.ring_out\[0\]$_DFF_P_/QN
    FAIL timing classes site SS: no file 'build/baseline/R41/fail_demo/missing.v'
    FAIL timing classes: no table build/baseline/R41/fail_demo/site_FF.tsv, so that session failed or did not run

The same sessions at 888.888 ps (``CLASS_PERIOD=888.888``) give the before column below. They read the
partition at +29.02 ps and the top and flat design at +26.85 ps, against the sign-off's +29.10 and +26.94.
The router's timer reads about 0.08 ps below the sign-off's, as in R38. Hold is +10.04 ps in the partition
and flat, and +14.97 ps at the top (``fh3_tuser[13]`` into ``u_site3``), as in the sign-off.

Flat timing itself (``make top-flat-timing``, R40's routed netlists and the router's extraction) read
-28.70 ps setup and +10.04 ps hold at 833.333 ps and failed on the setup line, as it must. The new
``make top-flat-timing-slow-grade`` read +26.85 ps setup, +29.02 ps SS hold and +10.04 ps FF hold at
888.888 ps, equal to R40's flat figures, and the scan port into ``u_site3`` read +64.31 ps as in R40.

Results by class
----------------

The full tables are in runs/excerpts/R41_baseline_classes.txt. Every ``core_clk`` class loses exactly
55.6 ps. The failing classes and those with fixed budgets in ps:

.. list-table::
   :header-rows: 1

   * - Class (setup, SS)
     - Level
     - WNS at 888.9 (ps)
     - WNS at 833.3 (ps)
     - Failing endpoints
     - Worst path depth
     - Cell / wire / clock (ps)
   * - reg to reg in one unit
     - partition
     - +29.02
     - -26.53
     - 120
     - 24
     - 783 / 7 / -46
   * - unit to unit
     - partition
     - +38.52
     - -17.04
     - 90
     - 23
     - 763 / 13 / -53
   * - fine clock gates
     - partition
     - +47.80
     - -7.76
     - 1
     - 18
     - 675 / 3 / -111
   * - reg to reg in one unit
     - top and flat
     - +26.85
     - -28.70
     - 68 (548 flat)
     - 21
     - 736 / 4 / -99
   * - unit to unit
     - top and flat
     - +27.06
     - -28.50
     - 44 (404 flat)
     - 26
     - 767 / 10 / -62
   * - partition pin to top
     - flat
     - +32.84
     - -22.72
     - 3
     - 25
     - 758 / 4 / -72
   * - demodulator ports (355 ps outside)
     - top
     - +44.63
     - -10.93
     - 1 (2 flat)
     - 9
     - 380 / 7 / -84
   * - scan ports in func
     - flat
     - +64.31
     - +8.75
     - 0
     - 18
     - 573 / 117 / -96
   * - port ``sb_ready`` (250 ps outside)
     - partition
     - +131.37
     - +75.81
     - 0
     - 10
     - 393 / 15 / -81
   * - ports ``sb_``, ``ce_``, ``st_`` out (300 ps outside)
     - partition
     - +190.02
     - +134.47
     - 0
     - 6
     - 312 / 13 / -73

Hold at FF does not move with the period and passes in every class. The fronthaul and ring classes are
timed on their own clocks and keep their slack. A fixed budget keeps its outside delay while the inside
window shrinks by the whole 55.6 ps, so the demodulator's 478 ps inside the block lose 10.4% against 6.3%
for a register path. Note that the top session times a partition through its view, so the partition's
clock latency stands in the view's arc (counted as cell delay) and its clock column there reads from the
pin. The flat figures above give the true skew.

What limits each failing class
------------------------------

- Partition, in one unit and between units: logic. The worst path is the correlator lane's product
  (``u_corr.g_lane[0].u_lane.cosine[2]`` to ``product_i[24]``), 24 cells and a chain of full adders, with 46 ps
  of clock that is mostly OCV on the 240 ps tree. The failing endpoints lie in ``u_corr`` (45), ``u_corr`` to
  ``u_loop`` (87), ``u_loop`` with its CORDIC, phase and filter (65), ``u_derotator`` (11) and ``u_pilot`` (2).
  Every one has 26 to 64 ps of skew, which the 80 ps partition limit leaves no room to recover. These are RTL
  fixes: a stage in the lane multiplier and at the correlator's handover to the loop. A stage on the loop's
  way counts against its bound (25 of 27 cycles in R40).
- Partition, fine clock gates: clock. ``clockgate$_6`` gates ``u_loop.u_peak.best_energy`` with an enable
  derived from that register's own next state. The gate's clock pin sees the edge 112 ps before the flop does,
  and its setup is 52 ps::

       8.436  154.163 ^ clockgate$_6/CLK (ICGx1_ASAP7_75t_L)
       1.699  235.675 ^ u_loop.u_peak.best_energy[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -52.294  906.000   library setup time
      -7.760   slack (VIOLATED)

  The enable arrives at 914 ps, about 100 ps before the flop's own input is due, so this is a flow fix (leave that group ungated in
  synthesis, or feed the gate later in the tree).
- Top, in one unit: clock. ``u_combiner.operand_h_i[2][8]`` is clocked from the west SRAM group's leaf tree
  at 463 ps and ``product_square_i[2][22]`` from the centre at 363 ps, so 100 ps of skew stand against a
  736 ps data path. The 65 failing ``u_combiner`` endpoints have 30 to 108 ps of skew and miss by 29 ps at
  most, so a flow fix (the combiner's registers on the centre branch, or balance of the leaf trees) closes
  them without RTL.
- Top, between units: clock on most endpoints. 42 of the 44 start at ``u_ring_master.u_settings`` on the
  always-enabled ``u_master_gate`` branch (443 ps) and end in ``u_align_ctrl`` and ``u_site_ctrl`` with 61 to
  63 ps of skew and misses of 28 ps at most. The worst of them is also 26 cells deep, so the flow fix (launch
  branch balanced to the top gate) should come with a look at that cone in ``u_align_ctrl``.
- Partition pin to top: logic. ``u_site2`` ``ce_tag[8]`` reaches its pin at 564 ps and passes 23 top
  cells to ``buffers[2].u_cest_ctrl.read_stale``. All three failing endpoints are ``read_stale`` of their
  site, from ``ce_tag``, ``sb_valid`` and ``ce_valid``. RTL fix: register those inputs in ``u_cest_ctrl``
  before the stale compare. A cycle there must be checked against the combining bound (14 of 16 cycles in
  R40).
- Demodulator port: the fixed 355 ps budget. ``dmd_tready`` reaches ``u_out_if.dmd_tdata[11]`` after 9 cells,
  of which three are hold buffers (113 ps) and two repair buffers (88 ps), and the hold slack of the class at
  FF is +26.8 ps, so the flow cannot take the hold buffers out. RTL fix: register ``dmd_tready`` at the port
  and let ``u_out_if`` act on the registered ready.
- Scan ports in func still pass (+8.75 ps into ``u_site3``), with 117 ps of wire across the block, and have
  the least margin of the fixed budgets. A flow fix (buffering along the west edge) is the way if a later
  layout loses them.

Unchecked and open
------------------

- Only the func mode was classed. Shift was timed by flat timing alone.
- The sign-off itself was not run at 833.333 ps.
- The stage options of the tool were tried on R40's build folders: the final stage (``CLASS_STAGE=final``,
  final netlists with the router's extraction) gave the same tables, and the top's placed DEF ran with
  estimated parasitics and ideal clocks. The partition's ECO stage failed with no ``eco.v``, because R40's
  partition ECO wrote none. Global-routed and routed stages were not tried, and they take the placement
  estimate, not the routed wires.
- A register class counts each endpoint once, by its worst path, so a path of another register class behind
  it at that endpoint is not seen. The port, gate, SRAM and partition classes are read from paths to and from
  their objects, which the flat design does for the partition classes only through the register classes.
- The demodulator class reads -19.51 ps flat against -10.93 ps at the top, where the sign-off judges it.
  The cause of the difference was not traced.
- The unit lists of failing endpoints and their skew ranges were read in a separate session on R40's layouts,
  not by the tool.
