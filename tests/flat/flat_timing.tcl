source tests/flat/flat_design.tcl
source tools/timing.tcl

set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)

# FLAT_PERIOD sets core_clk before the constraints are read, as for the 1.125 GHz plan (888.888 ps). A
# report of that plan only prints negative slack, since the sign-off judges the constraints' own period.
set report_only [expr {[info exists ::env(FLAT_REPORT_ONLY)] && $::env(FLAT_REPORT_ONLY) eq "1"}]
if {[info exists ::env(FLAT_PERIOD)] && $::env(FLAT_PERIOD) ne ""} {
    set ::core_period $::env(FLAT_PERIOD)
}
read_mode constraints/dpc_top_$mode.sdc
read_sdc constraints/dpc_top_flat_$mode.sdc

set missing [annotation_gaps $report.annotation]

# WORST PATHS
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set file [open $report w]
set period [expr {[[sta::find_clock core_clk] period] * 1e12}]
puts $file [format "flat timing, mode %s, corner %s, core_clk %.3f ps" $mode $corner $period]
puts $file [format "worst setup slack %.2f ps, total negative %.2f ps" $setup [sta::total_negative_slack -max]]
puts $file [format "worst hold slack %.2f ps, total negative %.2f ps" $hold [sta::total_negative_slack -min]]
puts $file "annotation: [expr {[llength $missing] ? [join $missing {, }] : {complete}}]"

# SCAN PORTS
# In the functional mode the scan ports carry no data but are still timed at zero outside delay.
foreach delay {max min} {
    set worst {}
    set where {}
    foreach path [concat [find_timing_paths -from [get_ports scan_in*] -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] \
                         [find_timing_paths -to [get_ports scan_out*] -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]] {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
            set where "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
    }
    if {$worst eq {}} {
        puts $file "scan ports $delay: no timed path"
        puts "FAIL scan ports $delay: no timed path"
        set scan_failed 1
    } else {
        puts $file [format "scan ports %s: worst slack %.2f ps (%s)" $delay $worst $where]
        puts [format "flat timing %s %s: scan ports %s slack %.2f ps (%s)" $mode $corner $delay $worst $where]
    }
}
close $file
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report

puts [format "flat timing %s %s: core_clk %.3f ps, setup %.2f ps, hold %.2f ps" $mode $corner $period $setup $hold]
set failed [info exists scan_failed]
if {[llength $missing]} {
    puts "FAIL parasitics incomplete: [join $missing {, }]"
    set failed 1
}
foreach {check slack} [list setup $setup hold $hold] {
    if {$slack < 0 && $report_only} {
        puts "flat timing $mode $corner: $check slack $slack ps below zero, reported only"
    } elseif {$slack < 0} {
        puts "FAIL $check slack $slack ps"
        set failed 1
    }
}
if {$failed} {
    exit 1
}
