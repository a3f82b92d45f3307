source flow/dpc_top/setup.tcl

set step $::env(PLACE_STEP)

# GLOBAL PLACEMENT AND CHAINS
if {$step eq "global"} {
    source flow/common/scan.tcl
    source flow/common/spares.tcl
    load_stage floorplan
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set block [ord::get_db_block]

    global_placement -timing_driven -density $placement_density

    insert_spare_cells $block
    stitch_scan_chains $block $scan_chains $scan_chain_limit

    # The chains change the nets, so the placer runs again from the present places.
    global_placement -incremental -timing_driven -density $placement_density
    release_spare_cells $block
    estimate_parasitics -placement
    report_stage global
    save_stage global
}

# REPAIR AND DETAILED PLACEMENT
if {$step eq "repair"} {
    load_stage global
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement

    buffer_ports
    repair_design
    repair_timing -setup
    detailed_placement
    optimize_mirroring
    check_placement -verbose

    estimate_parasitics -placement
    report_stage placed
    report_cell_usage
    save_stage placed
}
