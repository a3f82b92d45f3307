Integration notes
=================

Hardwood-DPC is delivered as the hard block ``dpc_top``, 789.750 x 157.950 um in ASAP7. It holds four placed copies of the hardened partition ``dpc_site`` in a row along its north edge, each site's three SRAMs in a band under its partition, and the combining logic at the centre of the south edge. It runs on ``core_clk`` at 1.125 GHz. Ports and registers are in the Hardwood-DPC interface note, and every rule behind them is in the Hardwood-DPC specification. Release 1.0 is built by runs R14 (partition) and R16 (top), and every figure below comes from that run unless its paragraph names another.

Placement in the SoC
--------------------

The block is placed as drawn (R0). Its north edge abuts the Ethernet port block and its south edge the uplink demodulator, with no channel between them. Every signal pin stands on an edge, on M5 along the two long edges and on M4 along the west edge. The east edge has no pin. The neighbours' pins must meet ours at the same positions, which dpc_top.lef gives for every bit.

- North. The fronthaul ports of site K stand directly above ``u_siteK``, in the port block's order from west to east, so that each site's wires drop straight into a two-row strip of port buffers above its partition.
- South. ``dmd_`` and ``core_rst_n`` sit between 13 and 47 um west of the midpoint, and ``core_clk`` at the midpoint itself. The SoC's clock and the demodulator's stream therefore both cross the shared edge with the demodulator.
- West. The ring ports, ``scan_en`` and the 160 scan pins. This edge is not abutted and is reached through the SoC's own routing.
- Signals route on M2 to M7 inside the block, and the abstract blocks M1 to M7 over its whole area. M8 and above are free for the SoC, which joins the block's M7 supply straps from there.

The pin map of run R13 (its layout is the release's up to the scan stitching), with the budget that the SDC of the functional mode and the sign-off limits give each interface outside the block:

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
     - x 57.660 to 97.308
     - ``fh_clk0``
     - 1,150 ps input and output
   * - north
     - ``fh1_t*``, ``fh_clk1``, ``fh_rst_n1``
     - M5
     - x 229.596 to 269.244
     - ``fh_clk1``
     - 1,150 ps input and output
   * - north
     - ``fh2_t*``, ``fh_clk2``, ``fh_rst_n2``
     - M5
     - x 401.532 to 441.180
     - ``fh_clk2``
     - 1,150 ps input and output
   * - north
     - ``fh3_t*``, ``fh_clk3``, ``fh_rst_n3``
     - M5
     - x 573.468 to 613.116
     - ``fh_clk3``
     - 1,150 ps input and output
   * - south
     - ``dmd_tdata``, ``dmd_tuser``, ``dmd_tvalid``, ``dmd_tlast``, ``dmd_tready``
     - M5
     - x 348.396 to 381.612
     - ``core_clk``
     - 355 ps input and output
   * - south
     - ``core_rst_n``, ``core_clk``
     - M5
     - x 363.468 and 394.860
     - 
     - asynchronous reset, clock
   * - west
     - ``ring_in``, ``ring_out``
     - M4
     - y 80.748 to 81.420 and 129.708 to 131.148
     - ``ring_clk``
     - 5 ns input and output
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``scan_en``
     - M4
     - y 86.892, 129.516 and 89.292
     - 
     - clock, asynchronous reset, static in the functional mode
   * - west
     - ``scan_in``, ``scan_out``
     - M4
     - y 1.068 to 156.108
     - each chain's own (see "Scan")
     - none in the functional mode
   * - over the block
     - ``VDD``, ``VSS``
     - M7
     - 73 straps of each, y 2.151 to 155.799
     - 
     - see "Power"

In the ``shift`` mode every port has 4 ns outside the block for input and for output, against its domain's clock at 10 ns. The minimum delay outside is 0 on every port in both modes. Every input is timed from a BUFx4_ASAP7_75t_R driver and every output into 4 fF.

A budget counts from the clock edge as it reaches a reference register of the top, the one nearest the mean arrival over the top's own registers at SS and FF. That register is ``buffers[3].u_transport.estimate_out[32]`` for ``core_clk`` and ``u_ring_master.u_ring_stage.ring_out[7]`` for ``ring_clk``. The fronthaul clocks reach no register of the top, so their budgets count from the ``fh_clkK`` pin.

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

From its pin to the block's 28,586 sinks ``core_clk`` takes 413.7 to 490.7 ps at SS, 444.5 ps on average, and 234.9 to 303.0 ps at FF, 273.9 ps on average (run R13 (its layout is the release's up to the scan stitching), trunk plan report, late arrivals with the 5% derate). The SoC's tree must take the pin as a sink with this insertion delay and balance it against the demodulator's registers, so that both sides of the ``dmd_`` interface work from the same edge. The Liberty views carry the tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin. The figures of each region are in the specification, section "Clock plan".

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

``scan_en`` at 1 selects the shift path of every chain and opens every clock gate through its test enable. Shift runs at 100 MHz, with the tester driving ``core_clk``, ``fh_clk0`` to ``fh_clk3`` and ``ring_clk`` at 10 ns. Chains never mix clock domains.

In the functional mode ``scan_en`` must be held at 0, and the SoC holds the scan inputs static. Those ports are timed there with no delay outside the block and carry no data. Each ``scan_out`` follows the last flop of its chain, so the SoC leaves it to its test logic and times nothing from it.

The chains of run R13 (its layout is the release's up to the scan stitching), as the layout stitched them and as traced in the hand-off netlists:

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
     - 438 each
   * - 16K+15
     - ``u_siteK`` chain 15
     - ``core_clk``
     - 434
   * - 64
     - top
     - ``ring_clk``
     - 83
   * - 65 to 78
     - top
     - ``core_clk``
     - 505 each
   * - 79
     - top
     - ``core_clk``
     - 496

Each partition holds 6,733 scan flops and the top 7,649, which makes 34,581 in the block. The kit's scan flops have only an inverted output, and the other cells on each chain leave its polarity unchanged. A chain with an odd number of flops (bits 16K+1 to 16K+3 and 64 to 78) therefore shifts its data out inverted.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are 73 M7 straps of each net, running north to south over the whole block, 0.544 um wide, in pairs 0.16 um apart at a pitch of 10.8 um. The SoC's grid joins them from M8. Inside, the partitions' grids use M1 and M2 rails and M5 and M6 straps with their pins on M6, and the top's M7 straps join those pins.

The 2% static IR drop per rail is shared between the levels, since their drops add. A partition has 0.5% and the top 1.5%, each measured from that level's own supply pins with every SRAM taken as 3 mW. The last whole sign-offs measured 0.241% in the partition (run R14) and 0.642% at the top, 0.882% for the two levels together. The SoC's own drop down to the block's M7 pins comes on top of these. The top's power on the testbench's sustained workload was 161.5 mW (run R16). It is an estimate, because it rests on the 3 mW per SRAM.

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

The kit has one set of RC rules, so the slow, typical and fast SPEF of a level hold one extraction, made by OpenROAD's ``extract_parasitics`` with the kit's rcx_patterns.rules and the vias' resistances. The hand-off takes the sign-off's extraction where that was made on a DEF identical to the routed one, and the flow's extraction of the routed ECO stage otherwise. SPEF_SOURCES.txt in the hand-off names the source of each file. On the layout of run R13 (its layout is the release's up to the scan stitching) the two extractions of each level are identical but for their date line.

For flat analysis with ``dpc_site.v`` linked in, the SoC adds constraints/dpc_top_flat_func.sdc or constraints/dpc_top_flat_shift.sdc to that mode's SDC. They bound the partitions' ingress FIFO crossings, which the partitions' Liberty views hide at the top.

The hand-off check reads every view back against the others (pins of the LEF, GDS, Liberty and netlist, each SDC on the netlist, and the nets of each SPEF), and passed its 14 checks in run R13 (its layout is the release's up to the scan stitching).

Timing
------

Slack in runs R14 and R16, with extracted parasitics, 5% OCV and the uncertainty above. Setup is worst at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Setup, ``func`` (ps)
     - Hold, ``func`` (ps)
     - Setup, ``shift`` (ps)
     - Hold, ``shift`` (ps)
   * - ``dpc_site`` sign-off
     - +20.8
     - +13.1
     - +5,184.9
     - +13.1
   * - ``dpc_top`` sign-off, partitions by their views
     - +11.1
     - +15.1
     - +4,476.1
     - +15.1
   * - flat timing, four partitions in place
     - +10.9
     - +13.2
     - +4,455.2
     - +13.2

The worst hold path of the top and of the flat timing starts at a scan input, timed with no delay outside the block.

Limits of the kit
-----------------

The sign-off had to accept these limits of the ASAP7 kit:

- ``fakeram_256x128`` has typical timing only and no layout. Timing uses its typical view at SS and FF with twice the derate, and DRC takes the SRAMs by their LEF pins. The SoC's sign-off needs a real memory's views in their place.
- The kit has no LVS deck. The sign-off traced the GDS's metal to the cells' pins and extracted no device.
- M6 and M7 allow widths of 0.032, 0.16, 0.288 um and wider, so there is no double width. The ``core_clk`` trunk uses 0.16 um at double spacing.
- The fast-corner Liberty of four RVT cells (XOR2x1, XOR2x2, XNOR2x1 and XNOR2x2) does not match the slow one's arc groups from A to Y. It holds a non-unate group that the slow view lacks. The timer loads the slow view first, passes that group by at FF (warning STA-1122), and times those arcs at FF with the groups that both views share.
- The kit has no antenna rules, so the sign-off's antenna check does not apply.
