set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set_dont_use $dont_use

# STAGE FILES
proc read_platform_lef {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
}

proc read_constraints {} {
    set ::flow_scan_en_free 1
    read_sdc $::sdc
    source $::platform/setRC.tcl
}

proc load_stage {name} {
    read_db $::build/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    write_verilog $::build/$name.v
}

proc report_stage {name} {
    report_tns
    report_wns
    report_worst_slack -max
    report_checks -path_delay max -group_path_count 10 -format end > $::build/$name.endpoints.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::build/$name.paths.rpt
    report_design_area
}
