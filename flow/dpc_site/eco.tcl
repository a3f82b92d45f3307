source flow/dpc_site/setup.tcl

load_stage route
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_stage eco_start

# TIMING ECO
# The routed partition is repaired only where extraction shows a setup miss or hold inside the margin.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts "eco: extracted setup slack $setup_slack, hold slack $hold_slack"
if {$setup_slack < 0 || $hold_slack < $hold_margin} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $build/eco.congestion.rpt
    detailed_route -output_drc $build/eco.drc.rpt -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer $route_top_layer -verbose 1
    filler_placement $fill_cells
    check_placement -verbose
    extract_stage eco
}

# REPORTS
foreach corner {slow fast} {
    report_clock_skew -corner $corner
    report_clock_latency -corner $corner -include_internal_latency
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage eco
save_stage eco
