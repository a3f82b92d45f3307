set platform $::env(PLATFORM_DIR)

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance. The values are the platform's, in kohm, as its RC
# settings give them for estimates.
set settings [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $settings] "\n"] {
    if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer kohm]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kohm}]
        incr vias
    }
}
close $settings
if {$vias == 0} {
    error "no via resistance found in $platform/setRC.tcl"
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
