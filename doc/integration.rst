Integration notes
=================

Hardwood-DPC is delivered as the hard block ``dpc_top``, which holds four placed copies of the hardened partition ``dpc_site`` and 12 SRAMs. These notes give what the SoC needs to place, connect, constrain and bring up the block. Ports and registers are in the interface note, and every rule behind them is in the specification.

Placement in the SoC
--------------------

- The outline is a 5:1 rectangle. Its north edge abuts the Ethernet port block and its south edge the uplink demodulator.
- The fronthaul ports of site K (``fhK_``, ``fh_clkK``, ``fh_rst_nK``) sit on the north edge above ``u_siteK``, west to east.
- ``dmd_`` sits at the centre of the south edge, with ``core_clk`` at the south midpoint and ``core_rst_n`` beside it.
- ``ring_``, ``scan_en`` and the scan chains sit on the west edge.
- Signals route up to M7 inside the block. M8 and above are free over the block except where the SoC's grid joins the block's M7 straps.

Views
-----

``make handoff`` builds the views of the routed top: GDS, abstract LEF, Liberty at the slow, typical and fast corners (each written from a session with only that corner loaded), the netlist, SPEF at each corner and the SDC of both modes. The SRAM views are the kit's ``fakeram_256x128`` with typical timing only, so every figure that rests on them is an estimate.

Clocks and constraints
----------------------

The six clocks (``core_clk``, ``fh_clk0`` to ``fh_clk3``, ``ring_clk``) are mutually asynchronous, and the block's own crossings are bounded inside it. The constraints of both modes are in constraints/, arranged by clock and interface.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the block
   * - ``fhK_t*``
     - ``fh_clkK``
     - 1,150 ps input and output
   * - ``dmd_t*``
     - ``core_clk``
     - 355 ps input and output
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 5 ns input and output
   * - every port in the ``shift`` mode
     - its chain's clock at 10 ns
     - 4 ns

Budgets count from the mean clock arrival at the block's port registers. Each port is timed with a BUFx4 driver and 4 fF of load. The core clock's uncertainty is 27 ps for setup and 8 ps for hold, and timing carries 5% OCV, with 10% on the SRAMs.

Resets and bring-up
-------------------

Each reset is asynchronous at its port and active low. The minimum lengths are 40 ns for ``core_rst_n`` and ``ring_rst_n`` and 20.48 ns for each ``fh_rst_nK``. The ring's reset ends two ``ring_clk`` edges after ``ring_rst_n`` rises, and a frame may start at the next edge.

After reset every site is disabled, its gate is closed once the partition reports idle, and the top's gate closes too. A typical bring-up over the ring:

1. Write each site's ``SCRAMBLE_ID`` and ``SEED`` (low byte first), and its loop gains if the defaults do not suit.
2. Write ``SITE_ENABLE`` with the sites that have a train in range.
3. Read ``SITE_ACTIVE`` until the enabled sites are combined. A site joins at the first slot after it has written one complete slot of estimates.

A ``core_clk`` reset alone restores every ring setting by a full transfer, and a ``ring_clk`` reset alone disables every site. A fronthaul reset of one site acts as a disable and re-enable of that site.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on M7 straps over the whole block. The partitions' grids use M1 and M2 rails and M5 and M6 straps with their pins on M6, and the top joins them from M7. The static IR drop is shared between the levels: 0.5% inside a partition and 1.5% at the top, with each SRAM taken as 3 mW.

Scan
----

``scan_en`` at 1 selects the shift path of every chain and opens every clock gate through its test enable. Shift runs at 100 MHz. Chains never mix clock domains, and each holds at most 600 flops.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
   * - ``scan_in[16K+15:16K]``
     - ``u_siteK``: bit 16K on ``ring_clk``, the next three on ``fh_clkK``, the other twelve on ``core_clk``
   * - ``scan_in[64]``
     - the top's ``ring_clk`` chain
   * - ``scan_in[79:65]``
     - the top's ``core_clk`` chains

The scan flops of the kit have an inverted output only, so a chain may invert. The chain lengths and their inversion follow from the netlist, which the scan shift check traces.
