source tests/flat/flat_design.tcl

set report $::env(TRUNK_REPORT)
read_mode constraints/dpc_top_func.sdc

# Budgets of the architecture plan, section Clock plan, in ps
set insertion_limit 600
set trunk_limit 250
set partition_tree_limit 300
set block_skew_limit 100
set partition_skew_limit 80

# REGIONS
# A register belongs to the partition copy whose path its name starts with, and otherwise to the top.
set regions {u_site0 u_site1 u_site2 u_site3 top}
foreach region $regions {
    set arrivals($region) {}
}
foreach pin [get_pins [all_registers -clock core_clk -clock_pins]] {
    set name [get_full_name $pin]
    set region top
    regexp {^(u_site[0-3])/} $name -> region
    lappend arrivals($region) [get_property $pin arrival_max_rise]
}

# Trunk ends: the first cells on each partition's core_clk pin, and the top gate's clock pin.
proc earliest {pins} {
    set times [lmap pin $pins { get_property $pin arrival_max_rise }]
    return [tcl::mathfunc::min {*}$times]
}
foreach region {u_site0 u_site1 u_site2 u_site3} {
    set trunk($region) [earliest [get_pins -of_objects [get_nets $region/core_clk] -filter "direction == input"]]
}
set trunk(top) [earliest [get_pins -of_objects [get_cells u_top_gate.*] -filter "direction == input && name == CLK"]]

# REPORT
set failures [lmap gap [annotation_gaps $report.annotation] { string cat "parasitics incomplete: " $gap }]
set file [open $report w]
puts $file [format "trunk plan report, corner %s, func mode, flat timing through the routed netlists" $corner]
puts $file [format "%-8s %9s %8s %8s %8s %8s %8s %10s" region registers trunk tree_min tree_max insertion skew mean]
set everything {}
foreach region $regions {
    set times $arrivals($region)
    if {[llength $times] == 0} {
        lappend failures "no core_clk registers in region $region"
        continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$high - $low}]
    lappend everything {*}$times
    puts $file [format "%-8s %9d %8.1f %8.1f %8.1f %8.1f %8.1f %10.1f" $region [llength $times] $trunk($region) \
        [expr {$low - $trunk($region)}] [expr {$high - $trunk($region)}] $high $skew $mean]
    if {$high > $insertion_limit} {
        lappend failures [format "%s: insertion delay %.1f ps over %d" $region $high $insertion_limit]
    }
    if {$trunk($region) > $trunk_limit} {
        lappend failures [format "%s: trunk %.1f ps over %d" $region $trunk($region) $trunk_limit]
    }
    if {$region ne "top"} {
        if {$high - $trunk($region) > $partition_tree_limit} {
            lappend failures [format "%s: gate and tree %.1f ps over %d" $region [expr {$high - $trunk($region)}] $partition_tree_limit]
        }
        if {$skew > $partition_skew_limit} {
            lappend failures [format "%s: skew %.1f ps over %d" $region $skew $partition_skew_limit]
        }
    }
}
if {[llength $everything]} {
    set low [tcl::mathfunc::min {*}$everything]
    set high [tcl::mathfunc::max {*}$everything]
    puts $file [format "%-8s %9d %8s %8s %8s %8.1f %8.1f" block [llength $everything] - - - $high [expr {$high - $low}]]
    if {$high - $low > $block_skew_limit} {
        lappend failures [format "block: skew %.1f ps over %d" [expr {$high - $low}] $block_skew_limit]
    }
}
puts $file ""
puts $file "Arrivals are the late rising clock arrivals at register clock pins, uncertainty and CRPR left out."
foreach failure $failures {
    puts $file "FAIL $failure"
}
close $file
report_clock_skew -clock core_clk >> $report

foreach failure $failures {
    puts "FAIL $failure"
}
puts "trunk report $corner: [expr {[llength $failures] ? "failed" : "passed"}], see $report"
if {[llength $failures]} {
    exit 1
}
