source flow/dpc_top/setup.tcl

# GLOBAL ROUTE AND REPAIR
# The route must close without overflow, so congestion stops the stage here.
load_stage clock
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

file delete $build/groute.congestion.rpt
global_route -verbose -congestion_report_file $build/groute.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
file delete $build/groute.congestion.rpt
global_route -end_incremental -verbose -congestion_report_file $build/groute.congestion.rpt

# An incremental route can leave a few gcell edges over capacity, which a whole new route clears. Detailed
# routing starts only from a route without overflow. The router writes its congestion report only where
# there is overflow.
if {[file exists $build/groute.congestion.rpt]} {
    puts "groute: overflow left by the incremental route, routing again"
    file rename -force $build/groute.congestion.rpt $build/groute.congestion.incremental.rpt
    global_route -verbose -congestion_report_file $build/groute.congestion.rpt
}
if {[file exists $build/groute.congestion.rpt]} {
    error "global route ends with overflow, see $build/groute.congestion.rpt"
}

estimate_parasitics -global_routing
foreach corner {slow fast} {
    report_clock_skew -corner $corner
    report_clock_latency -corner $corner -include_internal_latency
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage groute
report_cell_usage
save_stage groute
