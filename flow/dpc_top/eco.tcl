source flow/dpc_top/setup.tcl

load_stage route
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_stage eco_start

# TIMING ECO
# The routed top is repaired only where extraction shows setup or hold inside its margin, or the router
# left violations.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]

# The routed repair aims 5 ps past the margin, so that sign-off's fast corner keeps at least 10 ps.
set eco_hold_margin [expr {$hold_margin + 5}]
set drc_count [llength [split [string trim [exec cat $build/route.drc.rpt]] \n]]
puts "eco: extracted setup slack $setup_slack, hold slack $hold_slack, router report lines $drc_count"
if {$setup_slack < $setup_margin || $hold_slack < $eco_hold_margin || $drc_count > 0} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $build/eco.congestion.rpt
    detailed_route -output_drc $build/eco.drc.rpt -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer $route_top_layer -verbose 1
    filler_placement $fill_cells
    check_placement -verbose
    extract_stage eco
} else {
    file copy -force $build/route.drc.rpt $build/eco.drc.rpt
    file copy -force $build/eco_start.spef $build/eco.spef
}

# Buffers of the ECO join the supply nets
global_connect

# REPORTS
foreach corner {slow fast} {
    report_clock_skew -corner $corner
    report_clock_latency -corner $corner -include_internal_latency
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage eco
report_cell_usage
save_stage eco
