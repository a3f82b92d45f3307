source flow/dpc_site/setup.tcl

load_stage placed
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
# The tree is routed on M5 and above, whose resistance is far below the platform's clock estimate.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# TIMING REPAIR
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage clock
save_stage clock
