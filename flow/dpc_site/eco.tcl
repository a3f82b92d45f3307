source flow/dpc_site/setup.tcl

load_stage clock
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# TIMING ECO
# Sizing only, so that placed cells keep their sites and the tree keeps its buffers.
repair_timing -setup -skip_buffering -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage eco
save_stage eco
