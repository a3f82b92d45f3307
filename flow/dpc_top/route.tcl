source flow/dpc_top/setup.tcl

# DETAILED ROUTE
load_stage groute
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $build/route.congestion.rpt

detailed_route -output_drc $build/route.drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1

# The kit's LEF carries no antenna rules, so this check has nothing to measure and says so.
check_antennas -report_file $build/route.antenna.rpt

# FILL
filler_placement $fill_cells
check_placement -verbose

extract_stage route
report_stage route
save_stage route
