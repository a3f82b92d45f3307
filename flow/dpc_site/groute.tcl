source flow/dpc_site/setup.tcl

# GLOBAL ROUTE AND REPAIR
# The route must close without overflow, so congestion stops the stage here.
load_stage clock
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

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
global_route -end_incremental -verbose -congestion_report_file $build/groute.congestion.rpt

estimate_parasitics -global_routing
foreach corner {slow fast} {
    report_clock_skew -corner $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage groute
save_stage groute
