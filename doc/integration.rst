Integration notes
=================

Hardwood-DPC is delivered as the hard block ``dpc_top`` in ASAP7, 762.750 x 152.550 um up to release 1.3. It holds four placed copies of the hardened partition ``dpc_site`` in a row along its north edge, each site's three SRAMs in a band under its partition, and the combining logic at the centre of the south edge. Release 2.0 runs on ``core_clk`` at 1.2 GHz, and releases 1.0 to 1.3 at 1.125 GHz. Ports and registers are in the Hardwood-DPC interface note, and every rule behind them is in the Hardwood-DPC specification.

Release 1.1 cuts the block's power with clock gates below the five regional gates: fine gates on the partition's registers and a gate at every SRAM clock pin (see "Clock gates"). The partition is smaller, so the die shrank from 789.750 x 157.950 um. Release 1.2 adds spare cells at both levels for metal-only fixes (see "Spare cells"), with the same outline and power grid. The pin placer moved 117 pins against R34, among them every ``dmd_`` pin, ``core_rst_n``, ``ring_clk``, ``ring_in`` and the top's own ``scan_out`` bits, along their edges; the pin map below is R38's. The scan chains, the power table and the reference registers below come from release 1.2's run R38; the other figures come from run R34, built from a clean checkout, unless their paragraph names another run, and R38 changed them by a few ps (insertion 482.7 ps at SS, block skew 68.8 ps, SRAM clock pins 6.5 to 30.4 ps ahead of their leaves, runs/R35_R38 record). In R38 both levels signed off (SIGNOFF PASS, 27 and 29 checks passed) and passed every own check, the spare cell report included. In R34 both levels signed off (SIGNOFF PASS, with 27 checks passed for the partition and 29 for the top), and both levels passed every one of the project's own checks. For the partition these are the scan shift simulation, the reset after shift, the gate coverage check, the four-state run, the SLVT share and the floorplan check. For the top they are the scan shift simulation, the reset after shift, the gate coverage check, the SLVT share, the floorplan check, flat timing, the trunk plan report and the IR share.

Release 1.3 makes the five event counters saturate at 255 (see "Counter fix"). Each partition takes the fix on its spare cells by connections alone, and the top was rebuilt from the patched RTL with its pins where release 1.2 placed them. Outline, pins, power grid and partition abstract pins are unchanged. The figures of release 1.3 are in the README and the run records of R40. The paragraphs below keep the runs they name.

Release 2.0 is the 1.2 GHz grade of the block, with release 1.3's function (see "Release 2.0"). Release 2.1 gives the top's own registers fine clock gates, with release 2.0's function, partition, pins and outline (see "Release 2.1"). Release 2.2 mends function faults at the ports of both levels, with release 2.1's pins and outlines (see "Release 2.2"). Release 2.3 mends two faults of the top's joining and estimate rules, with release 2.2's pins, outlines and partition (see "Release 2.3"). Releases 2.4 and 2.5 mend the joining rule again, with the same pins, outlines and partition (see "Release 2.4" and "Release 2.5"). Every figure in the other sections comes from a run of release 1.3 or earlier, at 1.125 GHz.

Placement in the SoC
--------------------

The block is placed as drawn (R0). Its north edge abuts the Ethernet port block and its south edge the uplink demodulator, with no channel between them. Every signal pin stands on an edge, on M5 along the two long edges and on M4 along the west edge. The east edge has no pin. The neighbours' pins must meet ours at the same positions, which dpc_top.lef gives for every bit.

- North. The fronthaul ports of site K stand directly above ``u_siteK``, in the port block's order from west to east, so that each site's wires drop straight into a three-row strip of port buffers above its partition.
- South. ``dmd_`` and ``core_rst_n`` sit between 9 and 45 um west of the midpoint, and ``core_clk`` at the midpoint itself. The SoC's clock and the demodulator's stream therefore both cross the shared edge with the demodulator.
- West. The ring ports, ``scan_en`` and the 160 scan pins. This edge is not abutted and is reached through the SoC's own routing.
- Signals route on M2 to M7 inside the block, and the abstract blocks M1 to M7 over its whole area. M8 and above are free for the SoC, which joins the block's M7 supply straps from there.

The pin map of run R38 (pin centres in its routed DEF), with the budget that the SDC of the functional mode and the sign-off limits give each interface outside the block:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position (um)
     - Clock
     - Budget outside the block
   * - north
     - ``fh0_t*``, ``fh_clk0``, ``fh_rst_n0``
     - M5
     - x 52.908 to 89.292
     - ``fh_clk0``
     - 1,150 ps input and output
   * - north
     - ``fh1_t*``, ``fh_clk1``, ``fh_rst_n1``
     - M5
     - x 220.092 to 256.476
     - ``fh_clk1``
     - 1,150 ps input and output
   * - north
     - ``fh2_t*``, ``fh_clk2``, ``fh_rst_n2``
     - M5
     - x 387.708 to 424.092
     - ``fh_clk2``
     - 1,150 ps input and output
   * - north
     - ``fh3_t*``, ``fh_clk3``, ``fh_rst_n3``
     - M5
     - x 555.324 to 591.708
     - ``fh_clk3``
     - 1,150 ps input and output
   * - south
     - ``dmd_tdata``, ``dmd_tuser``, ``dmd_tvalid``, ``dmd_tlast``, ``dmd_tready``
     - M5
     - x 337.068 to 354.732
     - ``core_clk``
     - 355 ps input and output
   * - south
     - ``core_rst_n``, ``core_clk``
     - M5
     - x 355.404 and 381.372
     - 
     - asynchronous reset, clock
   * - west
     - ``ring_in``, ``ring_out``
     - M4
     - y 83.532 to 84.300 and 124.140 to 124.812
     - ``ring_clk``
     - 5 ns input and output
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``scan_en``
     - M4
     - y 86.988, 123.564 and 92.364
     - 
     - clock, asynchronous reset, static in the functional mode
   * - west
     - ``scan_in``, ``scan_out``
     - M4
     - y 1.068 to 151.404
     - each chain's own (see "Scan")
     - 1 ps in the functional mode (see "Scan")
   * - over the block
     - ``VDD``, ``VSS``
     - M7
     - 70 and 71 straps, y 2.151 to 150.399
     - 
     - see "Power"

In the ``shift`` mode every port has 4 ns outside the block for input and for output, against its domain's clock at 10 ns. The minimum delay outside is 0 on every port in both modes. Every input is timed from a BUFx4_ASAP7_75t_R driver and every output into 4 fF.

A budget counts from the clock edge as it reaches a reference register of the top. This is the functional register nearest the mean arrival over the top's own registers at SS and FF, and never a spare flop, because a later fix may take one. Where the constraints' own nearest register is a spare flop, the hand-off generator takes the functional register nearest the same mean (on R38's top it named ``buffers[2].u_sbuf_ctrl.u_write_buffer.write_data[5]`` in place of the spare flop ``spare_grid_11_0_flop``, 0.38 ps apart at SS). Release 1.3 rebuilds the top, and on its routed top the hand-off SDC names ``buffers[2].u_cest_ctrl.lane[91]`` for ``core_clk`` and ``u_ring_master.u_snapshot.ring_values[21]`` for ``ring_clk``. The hand-off target writes the SDC again and compares it with the committed files. The fronthaul clocks reach no register of the top, so their budgets count from the ``fh_clkK`` pin.

Clocks
------

The six clocks are mutually asynchronous, and the SoC must constrain them so, each in an asynchronous group of its own. No timing arc of the block runs from one clock to another, because every crossing is synchronized inside. The block's own constraints bound each crossing within one ``core_clk`` period and check no hold on it. The crossings lie between ``ring_clk`` and ``core_clk`` in ``ring_master`` and in each partition's ring node, and between ``fh_clkK`` and ``core_clk`` in the ingress FIFO of ``u_siteK``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Reaches
   * - ``core_clk``
     - south midpoint
     - the trunk, which feeds the gates of the four partitions and the top
   * - ``fh_clk0`` to ``fh_clk3``
     - north, above ``u_siteK``
     - the fronthaul side of ``u_siteK``'s ingress, with its chains 1 to 3
   * - ``ring_clk``
     - west
     - the ring logic of ``ring_master`` and of every partition's ring node

Every clock carries 27 ps of setup uncertainty and 8 ps of hold uncertainty. Timing uses 5% OCV on cells and wires, and 10% on the SRAMs' own delays because their view is typical only.

From its pin to the block's 28,586 sinks ``core_clk`` takes 402.8 to 475.6 ps at SS, 454.6 ps on average, and 228.1 to 290.6 ps at FF, 277.3 ps on average (run R34, trunk plan report, late arrivals with the 5% derate). The skew is 72.7 ps at SS and 62.5 ps at FF block-wide, and at most 22.2 ps within a partition. The latest sinks are partition registers behind their regional gates, and the earliest are registers behind the top gate. The SRAM clock pins arrive at 412.9 to 448.1 ps at SS and 250.9 to 278.4 ps at FF. Each SRAM gate stands in place of a leaf buffer, and the trunk plan report allows its SRAM's clock pin to arrive no later than the latest register on that leaf's net, at SS and at FF with the sign-off's parasitics. Every SRAM pin leads that register by 8.2 to 29.1 ps at SS and by 4.3 to 19.6 ps at FF. The SoC's tree must take the ``core_clk`` pin as a sink with this insertion delay and balance it against the demodulator's registers, so that both sides of the ``dmd_`` interface work from the same edge. The Liberty views carry the tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin. The figures of each region are in the specification, section "Clock plan".

Clock gates
~~~~~~~~~~~

Every clock gate of the block is the kit's integrated clock gate with ``scan_en`` on its test enable. In the routed netlists of R34 the test enable of each of the 93 gates of the partition and the 19 of the top is driven from the ``scan_en`` port through buffers alone at the top, and through buffers and pairs of inverters in the partition.

.. list-table::
   :header-rows: 1

   * - Gate
     - Cell
     - Number
     - Enable
     - Clocks
   * - regional
     - ICGx1_ASAP7_75t_R
     - 5, one at each partition's ``core_clk`` pin and one for the top's logic
     - registered output of ``ring_master``
     - every ``core_clk`` flop of its region except the ring node's
   * - fine, ``core_clk``
     - ICGx1_ASAP7_75t_L
     - 62 in each partition, below its regional gate
     - logic of the group's own unit, inferred by synthesis
     - 3,347 of the partition's 5,091 flops behind its regional gate
   * - fine, ``fh_clkK``
     - ICGx1_ASAP7_75t_L
     - 29 in each partition
     - as above
     - 1,258 of the partition's 1,279 ``fh_clk`` flops
   * - SRAM
     - ICGx5_ASAP7_75t_L, ICGx6p67DC_ASAP7_75t_L at site 3
     - 12, one beside each SRAM's clock pin in place of a leaf buffer
     - the SRAM's access (its chip enable)
     - one SRAM clock pin

The remaining gates are always enabled and balance the ring nodes, ``ring_master`` and the gate enable registers. The top's own registers keep their enables and have no fine gate. ``core_clk`` propagates through every gate, so the SoC's constraints need no clock beyond the six port clocks.

In the functional mode a fine gate opens in every cycle in which one of its flops can change, its resets and restarts included, so the ports behave as in release 1.0. The sign-off's equivalence check compares each netlist with the RTL at ``scan_en`` = 0 and passed at both levels in R34. A fine gate adds at most 32.8 ps to the partition's clock path at SS, and an SRAM gate at most 64.4 ps. The routed ECO gives an SRAM gate the next larger size while the routed wires leave its pin less than 1 ps ahead of its leaf's latest register. It took the three gates of site 3 (``buffers[3]``) to ICGx6p67DC_ASAP7_75t_L, because in run R31 the routed wires had left two of their pins 0.4 ps late. The other nine are ICGx5_ASAP7_75t_L.

An SRAM's clock pin sees an edge only in a cycle that reads or writes it. On the testbench's sustained workload the symbol SRAMs are accessed in 4.1 to 7.7% of cycles and the estimate SRAMs in 8.3% (measured on the activity of release 1.0, run R14). This matters outside the block in three ways:

- Test. The SRAMs are in no chain. In shift every SRAM gate is open, and the enables follow the shifting flops, so an SRAM can be read or written at any shift edge and its contents must be taken as lost after a scan load. In capture (``scan_en`` at 0) an SRAM is clocked only when the loaded state requests an access in that cycle. The SoC's test generation must therefore model the gates, and a pattern that tests a path into or out of an SRAM must set that SRAM's access. The block is signed off only in ``func`` and in ``shift`` at 10 ns, with ``scan_en`` constant in each. A capture at speed is timed by the ``func`` mode once ``scan_en`` is at 0, but the sign-off times no switching of ``scan_en`` (see "Scan").
- Memory test. A gate's enable is the wrapper's access input, the same signal that drives the SRAM's chip enable. A test collar that drives the SRAM's pins directly, below the wrapper, must also open the gate (by ``scan_en`` or the wrapper's enable), or the SRAM will see no clock.
- Views. Each SRAM gate was sized against the clock pin of the kit's ``fakeram_256x128``. A real memory with another clock pin load must be timed again at its gate, and the SRAM's clock-pin energy in any power view scales with the access rate, not with the clock.

Spare cells
-----------

Release 1.2 adds spare cells for metal-only fixes: 480 spare gates in 14 clusters in each partition and 525 in 75 clusters at the top, each cluster with one ``TIELO``, one ``TIEHI`` and one ``SDFHx1_ASAP7_75t_L`` scan flop (specification, section "Spare cells"). Their inputs are tied and their outputs open, so they change no function, and the sign-off's equivalence check compares the netlists with the RTL as before. Every spare flop is a sink of ``core_clk`` and a link of a scan chain, which the chain lengths and sink counts below include. A spare flop's D input is tied low, so after one functional clock it holds 0. Spare gates, tie cells and tie nets are ``dont_touch`` in the layout databases, and an SoC-level ECO that takes a spare must reconnect its inputs from the tie nets. The next release uses them for the counter fix, whose gate list is kept with the run records.

Counter fix
-----------

In release 1.3 ``ERROR_COUNT``, ``LOOP_LATE_COUNT``, ``LATE_COUNT``, ``MISMATCH_COUNT`` and ``OVERRUN_COUNT`` hold at 255 in place of wrapping, so a count never wraps.

Each partition's layout is release 1.2's (run R38, equal to it in every digest) with 15 spare cells taken from the two clusters beside the ring node and two existing pins moved. No cell was added, moved or resized, and only the 37 patched nets were routed again:

.. list-table::
   :header-rows: 1

   * - Cells
     - Change
   * - ``spare_ring_1_4``, ``_5``, ``_8`` to ``_11``, ``_31``
     - ``ERROR_COUNT``: four NOR2 and two NAND2 find a full count from the QN pins, and an OA21 passes the event only below 255
   * - ``spare_ring_0_5`` to ``_8``, ``_12``, ``_18``, ``spare_ring_1_7``, ``_12``
     - ``LOOP_LATE_COUNT``: five NOR2 and two NAND2 find a full count, and an OR2 makes it look like an update within the limit
   * - ``_38558_`` pin A, ``_38589_`` pin A2
     - moved from the event and limit nets to the outputs of the OA21 and OR2

Taken spare gates keep ``dont_touch``, and their tie nets lose the taken inputs. The applied gate list is ``flow/dpc_site/patch.tsv``. The top's own cells, spares, scan chains and clock tree are new, from the rebuild, and its pin map is R38's. Digests of the release's DEFs, GDS, netlists and partition views are in runs/excerpts/R40_digests.txt, so a received view can be matched to the release.

Release 2.0
-----------

Release 2.0 runs ``core_clk`` at 1.2 GHz (833.333 ps) with release 1.3's function, ports and registers. The block still takes one RE per site every 3 cycles and sends one combined RE every 12, which is 100 M REs/s against the carrier's 91.7 M. A part of release 2.0 also serves the 1.125 GHz clock plan, because every ``core_clk`` path is single-cycle or bounded by one period. A longer period only adds setup margin, and hold does not depend on the period (specification, section "Clock plan"). Flat timing is also reported at 888.9 ps. Releases 1.0 to 1.3 stay buildable at their commits.

What changes for the chip:

- The period. The SoC's ``core_clk`` constraint and every bound in the table below become 833.333 ps. A chip on the 1.125 GHz plan keeps 888.888 ps in all of them.
- The late-site timeout. A site is dropped as late after 6,800 cycles without a word, in place of 6,400, which is 5.67 us at 1.2 GHz and 6.04 us at 1.125 GHz (specification, section "Times counted in cycles"). The registers and their meaning do not change.
- The interfaces. The budgets outside the block stay in ps (fronthaul 1,150 ps, demodulator 355 ps, ring 5 ns), so the block keeps 55.6 ps less of each period at the ``dmd_`` ports. The reset minimum lengths stay 40 ns, 20.48 ns and 40 ns, and shift stays at 10 ns.
- The outline. Each level keeps release 1.3's outline while its 2.0 netlist fills it within the floorplan check's tolerance, so that the block stays a drop-in for the chip's floorplan. Otherwise the outline is derived again by the specification's rule, and the pins keep their edges and their order.
- The views. Liberty, SPEF and the hand-off SDC are written from the release layout.

In release run R46 the partition's netlist fills 57.87% of release 1.3's core and the top's 52.99%, so both outlines stay (die 762.750 x 152.550 um, partitions 155.844 x 58.860 um) and no pin moves. The chip sees the block at 833.3 ps with the same footprint, pins and supply connections as release 1.3. The top's sign-off reads +23.5 ps setup and +14.8 ps hold, flat timing +20.4 ps and +10.0 ps, and flat timing on the 1.125 GHz plan +76.0 ps and +10.0 ps. The ``core_clk`` insertion delay is 476.3 ps at SS and the block-wide skew 82.1 ps (specification, section "As built").

The constraint bounds of one ``core_clk`` period:

.. list-table::
   :header-rows: 1

   * - File
     - Constraint
     - Bounds
   * - constraints/dpc_site_func.sdc
     - maximum delay from ``core_rst_n``
     - the wire from the port to the partition's reset synchronizers
   * - constraints/dpc_site_func.sdc
     - maximum delay from ``fh_clk`` to ``core_clk``
     - the ingress FIFO's write pointer and drop count in Gray code and its restart state, against the words they cover
   * - constraints/dpc_site_func.sdc
     - maximum delay from ``core_clk`` to ``fh_clk``
     - the FIFO's read pointer in Gray code and the restart and enable levels
   * - constraints/dpc_site_func.sdc
     - maximum delay from ``ring_clk`` to ``core_clk``
     - the ring node's registers against their toggle request
   * - constraints/dpc_site_func.sdc
     - maximum delay from ``core_clk`` to ``ring_clk``
     - the ring node's read-only snapshot and the handshakes' acknowledge and ask bits
   * - constraints/dpc_top_func.sdc
     - maximum delay from ``core_rst_n``
     - the wire from the port to the reset synchronizers of ``ring_master`` and the partitions
   * - constraints/dpc_top_func.sdc
     - maximum delay from ``ring_clk`` to ``core_clk``
     - ``ring_master``'s registers against their toggle
   * - constraints/dpc_top_func.sdc
     - maximum delay from ``core_clk`` to ``ring_clk``
     - ``ring_master``'s read-only snapshot
   * - constraints/dpc_top_flat_func.sdc
     - maximum delay from ``fh_clk0`` to ``fh_clk3`` to ``core_clk``
     - the partitions' ingress FIFO crossings, when the partitions' netlists are linked in
   * - constraints/dpc_top_flat_func.sdc
     - maximum delay from ``core_clk`` to ``fh_clk0`` to ``fh_clk3``
     - the same crossings back to the fronthaul clocks
   * - constraints/handoff/dpc_top_func.sdc
     - the three bounds of constraints/dpc_top_func.sdc above
     - as there, written out on the routed top

The ``core_clk`` clock of the partition and of the top, and every bound above in the project's constraints, read the variable ``core_period`` from constraints/core_period.tcl. It is 833.333 ps unless a report of the 1.125 GHz plan has set it to 888.888 before reading the constraints. The top's scan ports in ``func`` are timed against their own domain's clock with 1 ps outside the block, so they follow the period without a bound of their own. The hand-off SDC holds literal values, because the hand-off target writes it out on the routed top with the period in force. Release 2.0's hand-off SDC is therefore written again on the release layout, with 833.333 ps in the clock and in its three bounds, and the hand-off check compares it with the committed copy in constraints/handoff/.

The partition's port budgets (``sb_ready``, ``core_gate_en``, ``core_site_en``, its ``core_clk`` scan ports and its outputs) share each ``core_clk`` period between the partition and the top. They lie inside the block and change nothing at its pins. We split them again at 833.3 ps from flat timing of the first full layout of release 2.0 (run R42, ``make port-shares``). Each budget is the top's worst share of its group over the four partitions, counted from the partition's mean clock arrival, plus half of what the whole path leaves, rounded to 5 ps. In three output groups the top's worst port and the partition's worst port differ, so no single budget gives both sides their share. There the budget is the largest that leaves the partition 10 ps, and the top's worst ports (``sb_valid`` and ``sb_antenna`` into ``u_cest_ctrl``, ``st_idle`` into ``u_site_ctrl``, ``scan_out[4]``) take more than their budget and close in the top's own timing. Release 1.3's budgets were set by hand and lay well below the top's real shares at the outputs.

.. list-table::
   :header-rows: 1

   * - Port group
     - Release 1.3 budget (ps)
     - Top's worst share, R42 (ps)
     - Release 2.0 budget (ps)
   * - ``sb_ready``
     - 250
     - 188.0
     - 285
   * - ``core_gate_en``
     - 150
     - 393.7
     - 455
   * - ``core_site_en``
     - 300
     - 425.9
     - 510
   * - ``scan_in[4]`` to ``[15]``
     - 300
     - 491.5
     - 505
   * - ``sb_`` outputs
     - 300
     - 573.6
     - 515
   * - ``ce_`` outputs
     - 300
     - 621.0
     - 630
   * - ``st_`` outputs
     - 300
     - 486.0
     - 450
   * - ``scan_out[4]`` to ``[15]``
     - 300
     - 603.6
     - 495

Release 2.1
-----------

Release 2.1 recovers power in the top's own cells at 1.2 GHz. Synthesis gives the top's registers fine clock gates below the top gate, as release 1.1 gave the partition's, and the transport stages and the combiner's pipeline load their data only with a valid word. Function, ports, registers, latencies and the partition are release 2.0's: the partition is rebuilt from the same sources and equals run R46's databases, and the top reads its views as before. The release run is R48.

What changes for the chip:

- Clock gates. The top has 89 fine gates (ICGx1_ASAP7_75t_L) over 4,347 of its 7,724 flops, each with ``scan_en`` on its test enable, so shift runs with every gate open. The ring master, the gate enable registers and the spare flops beside ``ring_master`` keep their always-enabled branches. The gates' enables come from registers of the top, except ``out_if``'s output register, whose enable is ``dmd_tready``. The SoC's own scan and clock-gating checks must count the gates of both levels (specification, section "Gating plan").
- Power. The top's own cells take 17.44 mW on the workload at 1.2 GHz in place of 24.3 mW, and the top's own cells and partitions together 59.1 mW in place of 65.9 mW. The block with its SRAMs is estimated at 99.6 mW (R46 106.4).
- Clock. The insertion delay from the ``core_clk`` pin rises from 476.3 ps to 530.7 ps at SS (291.9 to 323.4 ps at FF), because the top's leaf trees are delayed to match the trees behind its fine gates, and the latest sinks are now registers of the top. The SoC's tree must take the block's pin with the new insertion delay, which the Liberty views carry. The block-wide skew is 81.9 ps at SS (R46 82.1).
- Timing. The port budgets and bounds are release 2.0's. The top's sign-off reads +24.5 ps setup and +15.1 ps hold, flat timing +23.1 ps and +7.2 ps, and flat timing on the 1.125 GHz plan +78.7 ps and +7.2 ps. The hand-off SDC was written again, because the registers nearest the mean arrival, from which its port budgets count, are now ``buffers[1].u_sbuf_ctrl.u_write_buffer.write_data[66]`` for ``core_clk`` and ``u_ring_master.u_snapshot.ring_values[35]`` for ``ring_clk``.
- Pins, outline, power grid and supply connections are unchanged: the block is a drop-in for release 2.0.

Release 2.2
-----------

Release 2.2 mends seven function faults at the ports, the saturated ``COMBINE_LATENCY`` of held REs and the reason of the ingress error count's crossing entry (README, "What is closed and what is open"). Pins, outlines, power grid, supply connections, clocks, resets, scan ports and registers are release 2.1's, so the block is a drop-in for it. Both levels were rebuilt and signed off in run R50.

What changes for the chip:

- Fronthaul. While a site waits for a slot start, ``fh_tready`` is low for a beat right after a ``tlast`` until the ingress FIFO has a free entry, because that beat may be a slot start. Otherwise it is high while the site waits, as before (interface note, "Fronthaul stream").
- Demodulator stream. No two REs leave less than 12 ``core_clk`` cycles apart while ``dmd_tready`` stays high, also after a late wait or a drop. REs that the demodulator held back with ``dmd_tready`` low may still follow each other in consecutive cycles. ``dmd_tlast`` marks only a symbol's last subcarrier.
- Sites. A silent active site is dropped as late against a joining site's held word, a site whose stream skipped a slot is dropped on stale estimates (``OVERRUN_COUNT``) and rejoins, and a site joining with no site active never takes the stream back to a slot already sent. Software that counted drops should expect these.
- Timing. The top's sign-off reads +24.9 ps setup and +15.0 ps hold, the partition's +19.7 ps and +10.1 ps, flat timing +19.7 ps and +10.1 ps. The hand-off SDC was written again, because the sequential pins nearest the mean arrival, from which its port budgets count, are now the clock pin of ``buffers[1].u_sram_estimate.u_ram`` for ``core_clk`` and ``u_ring_master.u_snapshot.ring_values[35]`` for ``ring_clk``. The budgets are unchanged.
- Power. The top's own cells take 19.70 mW on the workload at 1.2 GHz (release 2.1 17.44 mW), the top's own cells and partitions 61.0 mW, and the block with its SRAMs an estimated 101.5 mW. Each partition takes 10.32 mW.
- Spares. The top carries 651 spare gates (release 2.1 525) in the same 75 clusters, each grid cluster with an AND2 and an OR2 more.

Release 2.3
-----------

Release 2.3 mends two faults at the top's ports (README, "What is closed and what is open"). The partition is release 2.2's, rebuilt from the same sources and equal to run R50's databases. Pins, outlines, power grid, supply connections, clocks, resets, scan ports and registers are release 2.2's, so the block is a drop-in for it. Run R51 rebuilt both levels from an empty build folder and signed off the partition; its top failed the sign-off's port skew. Run R53 rebuilt the top from its ECO stage in R51's build folder, with the ECO stage's chain head step added, and signed it off.

What changes for the chip:

- Allocations. A slot with more PRBs than the slot before it has no estimates of that slot for its higher groups. A site is dropped at its first word in such a group, ``OVERRUN_COUNT`` counts it, the rest of the slot is combined from the other active sites, and the site rejoins at the next slot (interface note, "Requests that meet"). A scheduler that widens the allocation from one slot to the next should expect one such drop for each combined site.
- Joining. Once no RE has started for the late-site limit, the block forgets the last RE started, so a site that comes back alone after an outage joins at its first complete slot.
- Scan. The layout's ECO stage reorders the start of two chains of the top, so that every register at a ``core_clk`` port stays within the sign-off's spread of their mean arrival. The chains on ``scan_in[72]`` and ``scan_in[78]`` start at ``u_align_ctrl.centre_estimate[363]`` and ``centre_estimate[457]``, and the registers that stitching had put first come second. Chain lengths and ports are unchanged, and the SoC's patterns follow the netlist's order, as for every release.
- Timing. The port budgets and bounds are release 2.2's. The figures of the top come from run R53 (README, "Targets and results").

Release 2.4
-----------

Release 2.4 mends one fault at the top's ports, a joining site that could take the combined stream back to a slot already sent (README, "What is closed and what is open"). The partition is release 2.3's, rebuilt from the same sources and equal to run R50's databases. Pins, outlines, power grid, supply connections, clocks, resets, scan ports and registers are release 2.3's, so the block is a drop-in for it. Run R55 built both levels from an empty build folder and signed them off; in that run the top's spare cell report failed on the names of three clock delay buffers, and the checks after it in the recipe were run from R55's folder afterwards (README).

What changes for the chip:

- Joining. A joining site discards every word of a slot that is not later than the last RE started, whether or not a site is active, and the block forgets the last RE started only after 6,800 cycles in which no RE started and no site's buffer held a word. A site that comes back alone after an outage of every stream still joins at its first complete slot. Slots are compared modulo 20, so the order holds while a joining site lags the last RE started by fewer than 10 slots; a demodulator that holds ``dmd_tready`` low for that long while another site runs on can leave a larger lag.
- Clock. The layout's ECO stage puts two ``BUFx2_ASAP7_75t_L`` clock delay buffers at the clock pin of ``u_align_ctrl.credits[0]`` (the register of ``dmd_tready``) and of the last registers of the chains on ``scan_out[71]`` to ``scan_out[73]``, and one at that of ``scan_out[66]``, so that every register at a ``core_clk`` port stays within 5% of the period of their mean arrival. Chain order and lengths are unchanged.
- Timing. The port budgets and bounds are release 2.3's. The hand-off constraints now count the ``core_clk`` budgets from ``buffers[2].u_cest_ctrl.track_second_count[2]`` and the ``ring_clk`` budgets from ``u_ring_master.u_snapshot.ring_values[19]``, the sequential pins nearest each clock's mean arrival in R55's layout. The figures of both levels come from run R55 (README, "Targets and results").

Release 2.5
-----------

Release 2.5 mends one fault at the top's ports: a site that joined after a long demodulator stall could be combined with the active sites' words of another slot (README, "What is closed and what is open"). The partition is release 2.4's, rebuilt from the same sources. Pins, outline, power grid, supply connections, clocks, resets, scan ports and the ring's registers are release 2.4's, so the block is a drop-in for it. Run R58 built both levels from an empty build folder and signed them off (README).

What changes for the chip:

- Joining after a hold-off. The block counts, in periods of 1,024 cycles, the time for which it held off an active site's fronthaul (a full symbol buffer): a demodulator stall that outlasts the buffers, or the buffers filling behind a late site. Up to 4,096 cycles of it since the last pause of every stream change nothing. Beyond that a site that restarts, that has no word for about 33,000 cycles, whose stream jumps slots, or that passes a slot it could not join, stays out of the combination until its own stream shows that the slots are long enough for the counted hold-off (at most 5 slots in the counted time plus about 9,200 cycles), or until every stream has paused for 6,800 cycles. With the carrier's 0.5 ms slots this takes one measurement of about 10 us plus the counted time; with continuous traffic and a stall of many slots, a site enabled or reset during or after the stall does not join until the streams pause. ``SITE_ACTIVE`` shows which sites are combined.
- Scan. The top's chains also hold the registers of the lead tracking in ``align_ctrl`` and a hold-off flag beside each site's buffer; ports and the number of chains are unchanged, and the SoC's patterns follow the netlist's order, as for every release.
- Timing. The port budgets and bounds are release 2.4's. The hand-off constraints now count the ``core_clk`` budgets from ``buffers[2].u_transport.word_out[108]`` and the ``ring_clk`` budgets from ``u_ring_master.ring_site_enable[3]``, the sequential pins nearest each clock's mean arrival in this layout. The figures of both levels come from run R58 (README, "Targets and results").

Resets and bring-up
-------------------

Each reset is active low and asynchronous at its pin. Inside, each domain samples it through a two-flop synchronizer that drives synchronous resets, because no scan flop of the kit has an asynchronous reset. Every clock must therefore run while any reset is asserted. A reset shorter than its minimum can leave logic unreset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum assertion
   * - ``core_rst_n``
     - ``core_clk``
     - 40 ns (4 ``ring_clk`` cycles)
   * - ``fh_rst_n0`` to ``fh_rst_n3``
     - ``fh_clkK``
     - 20.48 ns (8 ``fh_clk`` cycles)
   * - ``ring_rst_n``
     - ``ring_clk``
     - 40 ns (4 ``ring_clk`` cycles)

The resets need no order. Any one can be asserted and released alone, during traffic, or together with the others. At power-up the SoC holds every reset asserted for at least its minimum length with every clock running. Inside the block each reset pin reaches its synchronizers within one period of its own domain, so the SoC's reset needs no timing of its own beyond the length. The ring's reset ends two ``ring_clk`` edges after ``ring_rst_n`` rises, and a frame may start at the next edge.

After reset every site is disabled, its gate is closed once the partition reports idle, and the top's gate closes too. A typical bring-up over the ring:

1. Write each site's ``SCRAMBLE_ID`` and ``SEED`` (low byte first), and its loop gains if the defaults do not suit.
2. Write ``SITE_ENABLE`` with the sites that have a train in range.
3. Read ``SITE_ACTIVE`` until the enabled sites are combined. A site joins at the first slot after it has written one complete slot of estimates.

A ``core_clk`` reset alone restores every ring setting by a full transfer, and a ``ring_clk`` reset alone disables every site. A fronthaul reset of one site acts as a disable and re-enable of that site.

Scan
----

``scan_en`` at 1 selects the shift path of every chain and opens every clock gate through its test enable: the regional gates, the fine gates and the SRAM gates. Shift runs at 100 MHz, with the tester driving ``core_clk``, ``fh_clk0`` to ``fh_clk3`` and ``ring_clk`` at 10 ns. Chains never mix clock domains.

In the functional mode ``scan_en`` must be held at 0, and the SoC holds the scan inputs static. Those ports carry no data there, and both the sign-off and the layout flow time them with at most 1 ps outside the block and a minimum of 0. Each ``scan_out`` follows the last flop of its chain, so the SoC leaves it to its test logic and times nothing from it.

The Liberty views carry the setup and hold of ``scan_en`` against each clock, and the SoC must meet them where it switches ``scan_en``. In release 2.1's slow view (run R48) the setup against ``core_clk`` is 686.9 to 791.1 ps, less than one period, where R34's was 879.7 to 965.2 ps and R46's 826.5 to 957.1 ps. Against R46 the latest ``scan_en`` arrival came 148 ps earlier and the ``core_clk`` insertion delay 54 ps later. The layout flow times ``scan_en`` against two ``core_clk`` periods. Measured flat on R48's layout with its sign-off parasitics (``make top-scan-en-arrival``, part of the top's own checks from release 2.1), ``scan_en`` reaches the 29,069 scan flops and clock gates of ``core_clk`` between 218.3 and 1,086.8 ps after the port at SS, and between 126.3 and 698.0 ps at FF (R46: 28,980 sinks, 249.1 to 1,235.2 ps and 125.3 to 632.8 ps; R34: 28,849 sinks, 259.9 to 1,231.7 ps and 146.0 to 642.1 ps). The latest SS arrival is at a register of ``u_site1``'s correlator, the earliest at ``buffers[0].u_sbuf_ctrl``. The SoC must therefore switch ``scan_en`` at least the view's setup time before the first ``core_clk`` edge that must see the new value. On release 2.2's layout (run R50) ``scan_en`` reaches its 29,747 sinks of ``core_clk`` between 320.1 and 998.2 ps after the port at SS and between 160.0 and 535.3 ps at FF, by the same command. The view's setup figures above are R48's and were not read again on R50's views.

The chains of run R38, as the layout stitched them and as traced in its routed netlists, spare flops included. In R38 the shift simulation passed on every chain of both levels (16 in the partition and 80 at the top), and so did the reset after shift in each clock domain.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chain
     - Domain
     - Flops
   * - 16K
     - ``u_siteK`` chain 0
     - ``ring_clk``
     - 202
   * - 16K+1 and 16K+2
     - ``u_siteK`` chains 1 and 2
     - ``fh_clkK``
     - 427 each
   * - 16K+3
     - ``u_siteK`` chain 3
     - ``fh_clkK``
     - 425
   * - 16K+4 to 16K+14
     - ``u_siteK`` chains 4 to 14
     - ``core_clk``
     - 439 each
   * - 16K+15
     - ``u_siteK`` chain 15
     - ``core_clk``
     - 437
   * - 64
     - top
     - ``ring_clk``
     - 83
   * - 65 to 78
     - top
     - ``core_clk``
     - 510 each
   * - 79
     - top
     - ``core_clk``
     - 501

Each partition holds 6,747 scan flops (14 of them spares) and the top 7,724 (75 spares), which makes 34,712 in the block. The kit's scan flops have only an inverted output, and the other cells on each chain leave its polarity unchanged. A chain with an odd number of flops (bits 16K+1 to 16K+15, 64 and 79) therefore shifts its data out inverted. The spare flops changed the parity of the partition's ``core_clk`` chains and of the top's, so release 1.1's patterns do not apply.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are 70 M7 straps of ``VDD`` and 71 of ``VSS``, running north to south over the whole block, 0.544 um wide, in pairs 0.16 um apart at a pitch of 10.8 um. The SoC's grid joins them from M8. Inside, the partitions' grids use M1 and M2 rails and M5 and M6 straps with their pins on M6, and the top's M7 straps join those pins. Each SRAM stands halfway between two of the top's M5 strap pairs, so every crossing of a strap with the SRAM's M4 supply pins holds a via (436 on ``VDD`` and 440 on ``VSS`` for each SRAM in run R34).

The 2% static IR drop per rail is shared between the levels, since their drops add. A partition has 0.5% and the top 1.5%, each measured from that level's own supply pins with every SRAM taken as 3 mW. The SoC's own drop down to the block's M7 pins comes on top of these.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
   * - ``dpc_site``
     - 0.5%
     - 0.237%
     - 0.230%
   * - ``dpc_top``
     - 1.5%
     - 0.510%
     - 0.489%

Taking the worse rail of each level, the two levels drop 0.747% together in R34 and 0.770% in R38, within the 2%.

Power on the testbench's sustained workload at TT, from the sign-off's power check. The top counts each partition at its own run's figure and each SRAM at 3 mW plus its view's clock-pin energy and leakage, so the SRAM term and the total are estimates. The targets are release 1.1's (specification, section "Power").

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Release 1.0 (R14, R16)
     - Release 1.1 (R34)
     - Release 1.2 (R38)
     - Target
   * - ``dpc_site``
     - 16.16
     - 9.52
     - 9.69
     - at most 12.9
   * - ``dpc_top``, its own cells
     - 23.1
     - 21.97
     - 22.30
     - 
   * - ``dpc_top``, its own cells and the four partitions
     - 87.7
     - 60.06
     - 61.08
     - at most 70
   * - SRAMs, estimate
     - 73.8
     - 40.28
     - 40.28
     - reported
   * - ``dpc_top`` total, estimate
     - 161.5
     - 100.34
     - 101.35
     - reported

Of the SRAM term, 36.0 mW is the fixed 3 mW per SRAM. The other 4.28 mW is what the power check's instance table of R34 gives the twelve SRAMs from their view: 2.70 mW of clock-pin energy (36.1 mW in release 1.0, and now only the edges of access cycles), 1.55 mW of leakage (0.129 mW each) and 0.03 mW of switching on the wires at their pins.

Views
-----

``make handoff`` builds the views from the routed databases of both levels.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Rests on
   * - dpc_top.gds
     - the routed top with the partitions' layout and the kit's cells
     - the SRAM cells hold only the outline and pins of the kit's ``fakeram_256x128`` abstract, because the kit has no SRAM layout
   * - dpc_top.lef
     - abstract with the pins on the edges, the supply straps on M7 and obstructions over M1 to M7
     - the routed top
   * - dpc_top_slow.lib, dpc_top_typical.lib, dpc_top_fast.lib
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
     - the kit's cells and the partition's view of that corner, the top's SPEF and the functional SDC with the scan enable free and no driving cell, each corner in a session of its own. The SRAM arcs come from the typical view at every corner
   * - dpc_top.v, dpc_site.v
     - netlists of both levels without fill and tap cells
     - the routed databases
   * - dpc_top_slow.spef and the other five
     - parasitics of each level at each corner
     - one extraction per level, as below
   * - dpc_top_func.sdc, dpc_top_shift.sdc
     - stand-alone constraints of both modes with propagated clocks
     - constraints/dpc_top_func.sdc and constraints/dpc_top_shift.sdc, written out on the routed top and equal to the committed files in constraints/handoff/

Every figure that rests on the SRAM's typical-only view is an estimate. That covers the timing into and out of the SRAMs at every corner and the power.

The kit has one set of RC rules, so the slow, typical and fast SPEF of a level hold one extraction, made by OpenROAD's ``extract_parasitics`` with the kit's rcx_patterns.rules and the vias' resistances. The hand-off takes the sign-off's extraction where that was made on a DEF identical to the routed one, and the flow's extraction of the routed ECO stage otherwise. SPEF_SOURCES.txt in the hand-off names the source of each file.

For flat analysis with ``dpc_site.v`` linked in, the SoC adds constraints/dpc_top_flat_func.sdc or constraints/dpc_top_flat_shift.sdc to that mode's SDC. They bound the partitions' ingress FIFO crossings, which the partitions' Liberty views hide at the top.

The hand-off check reads every view back against the others (pins of the LEF, GDS, Liberty and netlist, each SDC on the netlist, and the nets of each SPEF). It passed its 14 checks on release 1.0 (run R16) and its 14 checks on the views of R34.

Timing
------

Slack in run R34, with extracted parasitics, 5% OCV and the uncertainty above. Setup is worst at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Setup, ``func`` (ps)
     - Hold, ``func`` (ps)
     - Setup, ``shift`` (ps)
     - Hold, ``shift`` (ps)
   * - ``dpc_site`` sign-off
     - +25.6
     - +10.1
     - +5,275.0
     - +10.1
   * - ``dpc_top`` sign-off, partitions by their views
     - +27.1
     - +15.5
     - +3,692.2
     - +15.5
   * - flat timing, four partitions in place
     - +25.6
     - +10.1
     - +3,521.4
     - +10.1

The worst setup path of the top's sign-off runs from the ``ce_tag`` output of ``u_site1`` into the estimate controller of site 1, and its worst hold path is a scan path inside the symbol buffer controller of site 3. In flat timing the worst hold path lies inside the partitions, on the same path as in the partition's own sign-off (into ``u_derotator.data_2[30]``). The worst flat setup path also lies inside the partitions, on the partition's own worst setup path (in the correlator, into ``u_corr.g_lane[1].u_lane.product_q[24]``). With the sign-off's 1 ps outside the block the scan ports keep +76.5 ps of setup at SS and +30.9 ps of hold at FF in flat timing. In the ``shift`` mode the worst setup path of both the top's sign-off and flat timing is ``ring_out[7]``, which leaves the ring node of ``u_site3`` and crosses the block to the west edge.

Limits of the kit
-----------------

The sign-off had to accept these limits of the ASAP7 kit:

- ``fakeram_256x128`` has typical timing only and no layout. Timing uses its typical view at SS and FF with twice the derate, and DRC takes the SRAMs by their LEF pins. The SoC's sign-off needs a real memory's views in their place, and its SRAM gates must be timed again with them (see "Clock gates").
- The kit has no LVS deck. The sign-off traced the GDS's metal to the cells' pins and extracted no device.
- M6 and M7 allow widths of 0.032, 0.16, 0.288 um and wider, so there is no double width. The ``core_clk`` trunk uses 0.16 um at double spacing.
- The fast-corner Liberty of four RVT cells (XOR2x1, XOR2x2, XNOR2x1 and XNOR2x2) does not match the slow one's arc groups from A to Y. It holds a non-unate group that the slow view lacks. The timer loads the slow view first, passes that group by at FF (warning STA-1122), and times those arcs at FF with the groups that both views share.
- The kit has no antenna rules, so the sign-off's antenna check does not apply.
