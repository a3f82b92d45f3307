set design dpc_site
set sdc constraints/dpc_site_func.sdc

# CELLS
# Flops stay LVT and the clock gates stay as instantiated. The weakest sizes crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFH*_R SDFH*_SL SDFL* DHL* DLL* ICG*}

source flow/common/setup.tcl

# FLOORPLAN
# The partition is sized from its synthesized area, with each flop counted at its scan twin's area.
set utilization 0.58
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set core_margin 0.540

# The released core outline stays while the netlist fills it within the floorplan check's tolerance, so
# that the partition remains a drop-in. Otherwise the outline is derived again from the netlist.
set released_core {154.764 57.780}
set utilization_tolerance 0.005

# The height follows the top's stack: the die is 5:1 at 53% utilization, and the partition sits between
# a two-row port strip on the north edge and the 84 um SRAMs of the south band.
set top_utilization 0.53
set top_aspect 5.0
set top_cells 17000                  ;# the plan's estimate
set top_hold_buffers 8300            ;# about five for each SRAM input
set sram_area [expr {12 * 16.72 * 84.0}]
set sram_height 84.0
set sram_gap 2.0
set top_margin 1.08
set north_strip [expr {2 * $row_height}]
set channel 12.0

# PINS
# Vertical pins on M5 for the long edges, horizontal pins on M4 for the short ones.
set pin_layer_vertical M5
set pin_layer_horizontal M4
# Pins are placed from the pin file written from release 1.2's layout, so that a rebuild keeps them
# where they were. An empty PIN_FILE hands them to the pin placer.
set pin_file [expr {[info exists ::env(PIN_FILE)] ? $::env(PIN_FILE) : "flow/dpc_site/pins.tcl"}]
set pins_north {fh_clk fh_rst_n fh_tdata* fh_tvalid fh_tlast fh_tuser* fh_tready}
set pins_south {sb_* ce_* st_* core_rst_n core_site_en}
set pins_south_centre {core_clk core_gate_en}
set pins_west {ring_clk ring_rst_n ring_in* scan_en scan_in* scan_out*}
set pins_east {ring_out*}

# POWER GRID
set supply_layer M6

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set route_bottom_layer M2
set route_top_layer M6

# Fillers must match the threshold flavour of the cells beside them, so each flavour has its own.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# PLACEMENT
set placement_density 0.68

# SPARE CELLS
# Every core flop hangs below the core gate but the ring node's, whose spare flops go on its
# always-enabled branch.
set spare_pitch 35.0
set spare_cluster_width 4.0
set spare_edge_keepout 4.0
set spare_dense_offset 6.0
set spare_flop SDFHx1_ASAP7_75t_L
set spare_branches {core u_core_gate.u_icg node u_ring_gate.u_icg}
set spare_grid_branch core
set spare_anchors {
    ring    {^u_ring_node\.}                              2 node dense
    ingress {^u_ingress\.(u_read\.|u_write\.(?!entry_))} 2 core dense
    loop    {^u_loop\.(?!g_|u_)}                          2 core dense
}
set spare_mixes {
    grid {
        NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4 AND2x2_ASAP7_75t_R 3 OR2x2_ASAP7_75t_R 3
        INVx1_ASAP7_75t_R 3 INVx2_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 2
        OA21x2_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1
        XOR2x1_ASAP7_75t_R 1 XNOR2x1_ASAP7_75t_R 1 NAND3x1_ASAP7_75t_R 1 NOR3x1_ASAP7_75t_R 1
    }
    dense {
        NAND2x1_ASAP7_75t_R 6 NOR2x1_ASAP7_75t_R 6 AND2x2_ASAP7_75t_R 5 OR2x2_ASAP7_75t_R 4
        INVx1_ASAP7_75t_R 4 INVx2_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 3
        OA21x2_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 1
        XOR2x1_ASAP7_75t_R 1 XNOR2x1_ASAP7_75t_R 1 NAND3x1_ASAP7_75t_R 1
    }
}

# CLOCK TREE
# LVT buffers, as the flops
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set hold_margin 10

# SCAN
# The ingress FIFO's storage alone fills two chains, so fh_clk has three.
set scan_chains {ring_clk {0} fh_clk {1 2 3} core_clk {4 5 6 7 8 9 10 11 12 13 14 15}}
set scan_chain_limit 600
