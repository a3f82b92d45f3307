set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# NETLIST
# Fill and tap cells carry no signal and have no timing view, so the netlist leaves them out.
if {![info exists ::env(HANDOFF_CORNER)]} {
    read_db $::env(HANDOFF_DB)
    set physical {}
    foreach name [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
        set master [[ord::get_db] findMaster $name]
        set signals [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]
        if {![llength $signals]} {
            lappend physical $name
        }
    }
    puts "netlist: leaving out [join $physical {, }]"
    write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
    exit
}

# TIMING VIEW
# One corner a session, so that no other corner leaks into the model.
set corner $::env(HANDOFF_CORNER)
set process $::env(HANDOFF_PROCESS)
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(HANDOFF_PARTITION_LIB)
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The functional constraints are read as for the partition's views: without the ports' driving cell,
# which the model would count into every arc, and with scan enable free, so that the scan ports keep
# their arcs.
set design $::env(DESIGN)
set view_sdc [file rootname $::env(HANDOFF_LIBERTY)].sdc
set source [open $::env(HANDOFF_CONSTRAINTS)]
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
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner $::env(HANDOFF_LIBERTY)
file delete $view_sdc
