set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner of the three flavours. Every library is in ps and fF, so the order sets no unit.
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(SYNTH_MACRO_LIBS) {
    read_liberty $macro
}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELL CHOICE
# The weakest sizes crowd the pins, as in the platform's own list.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Flops are LVT only, faster than RVT and out of the SLVT share. Their scan twins replace them after the
# floorplan, so no flop may lack one: DFFHQx4 and the set/reset flop have none.
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# DESIGN
set sources [split [string trim [read [open $::env(SYNTH_SOURCES)]]] "\n"]
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach module $::env(SYNTH_BLACKBOX) {
        lappend boxes -blackbox $module
    }
}
read_rtl -top $top {*}$boxes {*}$sources

# Registers keep their names and polarity, so that equivalence and the sign-off netlist check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# The clock gates are instantiated. The always-enabled one would be folded into a wire without this.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

set ::flow_scan_en_free 1
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# FINE CLOCK GATES
# Register groups of eight bits or more that share an enable get a clock gate of the kit below the
# level's own gate, up to 64 bits behind one gate, and the layout builds the tree behind each. The ring
# node and the ring master stay on their always-enabled branches. An enable that synthesis finds late
# (in the top, those from the partitions' sb_ and ce_ pins) keeps its multiplexer.
if {$top eq "dpc_site"} {
    set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -max_bits 64 -except {u_ring_node.*}
} else {
    set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -max_bits 64 -except {u_ring_master.*}
}

# SYNTHESIS
synthesize -stages $out/stages

report_results
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.txt
write_netlist $out/$top.v
