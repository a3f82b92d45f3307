# Measures the scan_en tree of the whole routed block, flat: the latest and earliest arrival of scan_en
# at any scan flop or clock gate, from the port with no input delay, and the clock arrival at that pin.
# The functional constraints are read as the flow reads them, with scan_en free, so that its paths are
# timed; the figures feed the integration notes' scan_en timing. It is a measurement, not a limit: it fails
# only when it can't measure (missing files, incomplete parasitics, no path from scan_en).
source tests/flat/flat_design.tcl

set report $::env(SCAN_EN_REPORT)
set ::flow_scan_en_free 1
read_mode constraints/dpc_top_func.sdc
read_sdc constraints/dpc_top_flat_func.sdc
# The port's budget is left out, so that the arrivals are the tree's own delay.
set_input_delay -clock core_clk 0 [get_ports scan_en]

set missing [annotation_gaps $report.annotation]
if {[llength $missing]} {
    puts "FAIL parasitics incomplete: [join $missing {, }]"
    exit 1
}

# Every endpoint that scan_en reaches, each by its latest (max) or earliest (min) path.
set file [open $report w]
puts $file [format "scan_en arrival, corner %s, mode func with scan_en free, input delay 0" $corner]
foreach delay {max min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
        puts "FAIL scan_en $delay: no timed path"
        exit 1
    }
    set latest {}
    set earliest {}
    foreach path $paths {
        set arrival [get_property $path arrival]
        set endpoint [get_full_name [get_property $path endpoint]]
        if {$latest eq {} || $arrival > [lindex $latest 0]} {
            set latest [list $arrival $endpoint]
        }
        if {$earliest eq {} || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival $endpoint]
        }
    }
    puts $file [format "%s paths to %d endpoints: latest arrival %.1f ps at %s, earliest %.1f ps at %s" \
        $delay [llength $paths] {*}$latest {*}$earliest]
    puts [format "scan_en arrival %s %s: %d endpoints, latest %.1f ps at %s, earliest %.1f ps at %s" \
        $corner $delay [llength $paths] {*}$latest {*}$earliest]
    if {$delay eq "max"} {
        set farthest [lindex $latest 1]
    }
}
close $file
report_checks -from [get_ports scan_en] -to [get_pins $farthest] -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
