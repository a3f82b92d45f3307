set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
proc read_kit_liberty {process args} {
    foreach vt {RVT LVT SLVT} {
        read_liberty {*}$args $::platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$args $::platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$args $::platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$args $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty {*}$args $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
}

# Setup is repaired at the slow corner and hold at the fast one. A timing view is written with its own
# corner alone, because a second corner in the session leaks its clock-to-output into the view.
if {[info exists ::env(VIEW_CORNER)]} {
    read_kit_liberty $::env(VIEW_CORNER)
} else {
    define_corners slow fast
    read_kit_liberty SS -corner slow
    read_kit_liberty FF -corner fast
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

# The router's own extraction gave a long clock net 812 ohm where OpenROAD's, which sign-off uses, gave
# 2,904 ohm, and the fast corner's hold read 40 ps better than at sign-off. OpenROAD extracts the stage's
# DEF instead, with the kit's via resistances.
proc extract_stage {name} {
    set def $::build/$name.extract.def
    write_def $def
    set lefs [list $::platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        lappend lefs $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    if {[info exists ::macro_lefs]} {
        lappend lefs {*}$::macro_lefs
    }
    set ::env(EXTRACT_LEFS) $lefs
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $::build/$name.spef
    exec openroad -exit -no_splash -threads $::env(THREADS) flow/common/extract.tcl >& $::build/$name.extract.log
    file delete $def
    read_spef $::build/$name.spef
}

proc report_stage {name} {
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 10 -format end > $::build/$name.endpoints.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::build/$name.paths.rpt
    report_design_area
}
