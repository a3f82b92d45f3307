source tests/flat/flat_design.tcl

set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
read_mode constraints/dpc_top_$mode.sdc
read_sdc constraints/dpc_top_flat_$mode.sdc

set missing [annotation_gaps $report.annotation]

# WORST PATHS
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set file [open $report w]
puts $file [format "flat timing, mode %s, corner %s" $mode $corner]
puts $file [format "worst setup slack %.2f ps, total negative %.2f ps" $setup [sta::total_negative_slack -max]]
puts $file [format "worst hold slack %.2f ps, total negative %.2f ps" $hold [sta::total_negative_slack -min]]
puts $file "annotation: [expr {[llength $missing] ? [join $missing {, }] : {complete}}]"
close $file
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report

puts [format "flat timing %s %s: setup %.2f ps, hold %.2f ps" $mode $corner $setup $hold]
set failed 0
if {[llength $missing]} {
    puts "FAIL parasitics incomplete: [join $missing {, }]"
    set failed 1
}
if {$setup < 0} {
    puts "FAIL setup slack $setup ps"
    set failed 1
}
if {$hold < 0} {
    puts "FAIL hold slack $hold ps"
    set failed 1
}
if {$failed} {
    exit 1
}
