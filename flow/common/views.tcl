set design $::env(DESIGN)
source flow/$design/setup.tcl

read_db $build/eco.odb
set views $::env(VIEWS_DIR)

# ABSTRACT
# The session without a view corner writes the abstract, which holds no timing.
if {![info exists ::env(VIEW_CORNER)]} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    exit
}

# TIMING VIEW
# The model would count the ports' driving cell into every arc, so the constraints are read without it.
# Scan stays free, as in the flow, so that the view keeps the scan ports' arcs.
set view_sdc $views/${design}_$::env(VIEW_NAME).sdc
set source [open $sdc]
set copy [open $view_sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line]} {
        puts $copy $line
    }
}
close $source
close $copy

set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_sdc $view_sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_stage view_$::env(VIEW_NAME)
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$::env(VIEW_NAME) $views/${design}_$::env(VIEW_NAME).lib
