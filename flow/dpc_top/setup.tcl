set design dpc_top
set sdc constraints/dpc_top_func.sdc

# CELLS
# Flops stay LVT and the clock gates stay as instantiated. The weakest sizes crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFH*_R SDFH*_SL SDFL* DHL* DLL* ICG*}

source flow/common/setup.tcl

# MACRO VIEWS
# The partition's views come from its routed database, one Liberty view a corner. The SRAM has a typical
# view only, which serves both corners.
set partition_lef $::env(PARTITION_LEF)
set partition_lib $::env(PARTITION_LIB)
set partition_lib_fast $::env(PARTITION_LIB_FAST)
read_liberty -corner slow $platform/lib/NLDM/fakeram_256x128.lib
read_liberty -corner fast $platform/lib/NLDM/fakeram_256x128.lib
read_liberty -corner slow $partition_lib
read_liberty -corner fast $partition_lib_fast

set macro_lefs [list $platform/lef/fakeram_256x128.lef $partition_lef]

proc read_top_lef {} {
    read_platform_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
}

# FLOORPLAN
# Starting utilization counts the top's cells at their scan twins' area, the SRAMs and the partitions'
# footprints, over the core area of a 5:1 die.
set utilization 0.53
set aspect 5.0
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# A margin of 2.16 um is a whole number of rows and of M4 tracks, so the SRAMs flush with the south core
# edge have their pins on track.
set core_margin 2.16

# The released die stays while the netlist fills its core within the floorplan check's tolerance, so that
# the block remains a drop-in for the chip's floorplan. Otherwise the outline is derived again.
set released_die {762.750 152.550}
set utilization_tolerance 0.005
set north_strip_rows 3
set channel_limit 12.0

# Partition origins fall on the M4 and M5 track grid, so that its pins lie on the top's tracks. In x the
# grid is also a whole number of sites.
set macro_grid 0.432
set macro_grid_y 0.048

# Each site's three SRAMs stand side by side under its partition, with their pins towards the centre of
# the block. The gap in front of each pin edge takes that SRAM's hold buffers and keeps its rows wide
# enough for taps. The partition's clock pin stands in one of these gaps, at least a clearance from
# either SRAM, since the trunk tap and the gate enable register go beside it.
set sram_gap 16.2
set tap_clearance 4.32
set hold_buffers_per_input 5

# PINS
# Vertical pins on M5 for the long edges, horizontal pins on M4 for the short ones.
set pin_layer_vertical M5
set pin_layer_horizontal M4
# Pins are placed from the pin file written from release 1.2's layout, so that a rebuild keeps them
# where they were. An empty PIN_FILE hands them to the pin placer.
set pin_file [expr {[info exists ::env(PIN_FILE)] ? $::env(PIN_FILE) : "flow/dpc_top/pins.tcl"}]
set clock_pin_clearance 4
set pins_south_centre {dmd_tdata* dmd_tvalid dmd_tlast dmd_tready dmd_tuser* core_rst_n}
set pins_south_span 120.0
set pins_west {ring_clk ring_rst_n ring_in* ring_out* scan_en scan_in* scan_out*}

# TAPS
# The partitions' obstructions reach their edges, so one row stays clear above and below each macro and
# the port strip starts above that row.
set tap_distance 25
set tap_halo_x 1.08
set tap_halo_y 0.27

# POWER GRID
# The core's M5 straps, VSS and VDD in pairs. Every SRAM's x falls halfway between two pairs and its
# SRAM-to-SRAM step is a whole number of pitches, so that each strap over an SRAM crosses its M4 supply
# pins whole and gets its vias.
set supply_layer M7
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 4.32
set m5_strap_offset 1.08

# ROUTING
# Clock nets that reach no register keep to M6 and M7, which gives the trunk its layers.
set signal_layers M2-M7
set clock_layers M6-M7
set route_bottom_layer M2
set route_top_layer M7
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# PLACEMENT
set placement_density 0.60

# SPARE CELLS
# The site controller, alignment and estimate buffers sit below the top gate. Spare flops beside the
# ring master go on its always-enabled branch with the gate enable registers.
set spare_pitch 40.0
set spare_cluster_width 4.0
set spare_edge_keepout 4.0
set spare_dense_offset 6.0
set spare_flop SDFHx1_ASAP7_75t_L
set spare_branches {top u_top_gate.u_icg master u_master_gate.u_icg}
set spare_grid_branch top

# An inserted gate costs a control register's D path about 31 ps at SS even beside it (readiness check on
# R40's layout at 833.3 ps), so the two-input gates of the clusters and the grid are LVT. Clusters of their
# own beside the symbol buffers, the output interface and the alignment's centre registers took room from
# those registers' logic and cost the placed top 18 ps in a trial of the 2.0 netlist, so there are none.
# The site controller's clusters keep the OR gates that release 1.3's counter fix planned.
# Five gates a grid cluster keep the spares at about 1.5% of the synthesized cells.
set spare_anchors {
    site_ctrl   {^u_site_ctrl\.}               4 top    counter
    ring_master {^u_ring_master\.}             2 master dense
    align       {^u_align_ctrl\.}              2 top    dense
    cest0       {^buffers\[0\]\.u_cest_ctrl\.} 1 top    dense
    cest1       {^buffers\[1\]\.u_cest_ctrl\.} 1 top    dense
    cest2       {^buffers\[2\]\.u_cest_ctrl\.} 1 top    dense
    cest3       {^buffers\[3\]\.u_cest_ctrl\.} 1 top    dense
}
set spare_mixes {
    grid {
        NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1 AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1 AO21x1_ASAP7_75t_R 1
    }
    counter {
        NAND2x1_ASAP7_75t_L 4 NOR2x1_ASAP7_75t_L 7 AND2x2_ASAP7_75t_L 2 OR2x2_ASAP7_75t_R 14
        INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 2 OA21x2_ASAP7_75t_R 1
        AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1
        XNOR2x1_ASAP7_75t_R 1 NAND3x1_ASAP7_75t_R 1 NOR3x1_ASAP7_75t_R 1 OR2x2_ASAP7_75t_L 4
    }
    dense {
        NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 3 AND2x2_ASAP7_75t_L 2 OR2x2_ASAP7_75t_L 2
        INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 2 OA21x2_ASAP7_75t_R 1
        AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1
    }
}

# SCAN
# Bits 0 to 63 pass through to the partitions' own chains. The top's flops take bit 64 on ring_clk and
# bits 65 to 79 on core_clk.
set scan_chains {ring_clk {64} core_clk {65 66 67 68 69 70 71 72 73 74 75 76 77 78 79}}
set scan_chain_limit 600

# CLOCK TREE
# LVT buffers, as the flops
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set clock_delay_buffer BUFx2_ASAP7_75t_L
# The trunk is held 35 ps inside its budget of 250 ps. Flat timing of the routed trunk read up to 25 ps
# more than the placement estimate that the balance uses.
set trunk_limit 215
set balance_step 15
set balance_limit 16
# The top gate's enable register stands on the centre tap, about 370 ps ahead of the registers behind the
# top gate once their fine gates' trees are built, which takes more than 16 delay buffers.
set enable_balance_limit 28
set balance_sample 300

# SRAM clock gates, smallest first, with how late after the latest register of its leaf buffer and at
# what slew each may clock its SRAM's pin. The Clock plan allows the gate no more delay than the buffer.
# The two largest sizes serve an SRAM whose nearest register lies far from its pin, as site 2's estimate
# SRAM did at 8.2 um on the 2.0 netlist, where the x5 gate was still 6.9 ps late.
set sram_gate_cells {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
# The gate leads by 4 ps at the placement estimate, because the routed wires put site 3's estimate SRAM,
# 18 um from its nearest register, 3.0 ps later than estimated in a trial of the 2.0 netlist. A gate may
# then need a feed two levels up the tree.
set sram_gate_late -4
set sram_gate_feed_levels 3
set sram_gate_slew 60
set hold_margin 10

# ROUTED ECO
# Flat timing read the worst setup path up to 11 ps below the router's own extracted figure.
set setup_margin 25
# SRAM gates that the routed wires leave less than this far ahead of their leaf's latest register take a
# larger size from this list, smallest first.
set sram_gate_routed_lead 1.0
set sram_gate_cells_routed {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
