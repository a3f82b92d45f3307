source tests/flat/flat_design.tcl

set mode $::env(FLAT_MODE)
set report $::env(TRUNK_REPORT)
read_mode constraints/dpc_top_$mode.sdc
read_sdc constraints/dpc_top_flat_$mode.sdc

# TARGETS
# Limits in ps, from the Hardwood-DPC specification, section Clock plan
set insertion_limit 600
set block_skew_limit 100
set partition_skew_limit 80
set trunk_limit 250
set tree_limit 300

set failures {}

# CONNECTIVITY
# Pins are collected across the partition boundary, so that a net inside a partition and the top net on
# its port count as one.
proc connected_pins {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    set pins {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set connected [$iterator next]
        if {![get_property $connected is_hierarchical]} {
            lappend pins $connected
        }
    }
    $iterator finish
    return $pins
}

proc driver_of {pin} {
    foreach connected [connected_pins $pin] {
        set direction [get_property $connected direction]
        if {[get_property $connected is_port] ? $direction eq "input" : $direction eq "output"} {
            return $connected
        }
    }
    return ""
}

proc input_of {cell name} {
    return [get_pins -of_objects $cell -filter "direction == input && name == $name"]
}

proc is_repeater {cell} {
    set library_cell [get_property $cell liberty_cell]
    return [expr {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]}]
}

proc source_through_repeaters {pin} {
    set driver [driver_of $pin]
    while {$driver ne "" && ![get_property $driver is_port] && [is_repeater [get_cells -of_objects $driver]]} {
        set driver [driver_of [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
    }
    return $driver
}

# PARTITIONS
# The netlists link with the partition copies as the only hierarchical cells of the top.
set partitions [lsort [lmap cell [get_cells -quiet -filter "is_hierarchical" *] { get_full_name $cell }]]
if {[llength $partitions] == 0} {
    lappend failures "no partition in the flat netlist"
}

proc partition_of {name} {
    if {[regexp {^([^/]+)/} $name -> head] && $head in $::partitions} {
        return $head
    }
    return top
}

# CLOCK GATES
# Gates are classed by their depth on core_clk. The gates nearest the port stand at the trunk taps: a
# regional gate for the top and one for each partition, and the always-enabled branches beside them.
# Below a regional gate sit the fine gates, the SRAM gates and the always-enabled copies that balance
# the ungated sinks. Only a regional gate's enable must come from a register through buffers alone.
proc gates_above {pin} {
    set gates {}
    set driver [driver_of $pin]
    while {$driver ne "" && ![get_property $driver is_port]} {
        set cell [get_cells -of_objects $driver]
        if {[get_property [get_property $cell liberty_cell] is_clock_gate]} {
            lappend gates [get_full_name $cell]
            set driver [driver_of [input_of $cell CLK]]
        } elseif {[is_repeater $cell]} {
            set driver [driver_of [get_pins -of_objects $cell -filter "direction == input"]]
        } else {
            return [list $gates "" [get_full_name $cell]]
        }
    }
    return [list $gates [expr {$driver eq "" ? "" : [get_full_name $driver]}] ""]
}

proc is_tied_high {pin} {
    set source [source_through_repeaters $pin]
    return [expr {$source ne "" && ![get_property $source is_port] &&
        [get_property [get_property $source liberty_port] function] eq "1"}]
}

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set other_clock_gates 0
set deeper {}
foreach gate [get_cells -quiet -hierarchical -filter "is_clock_gate" *] {
    set name [get_full_name $gate]
    set gate_cell($name) $gate
    lassign [gates_above [input_of $gate CLK]] above root blocker
    if {$blocker ne ""} {
        lappend failures "$name: clock passes through $blocker"
        continue
    }
    if {$root ne "core_clk"} {
        incr other_clock_gates
        continue
    }
    set tied($name) [is_tied_high [input_of $gate ENA]]
    if {[llength $above] == 0} {
        set kind($name) [expr {$tied($name) ? "always" : "regional"}]
    } else {
        lappend deeper [list $name [lindex $above end]]
    }
}

foreach entry $deeper {
    lassign $entry name head
    if {$kind($head) eq "regional"} {
        set kind($name) [expr {$tied($name) ? "copy" : "fine"}]
    } elseif {$tied($name)} {
        set kind($name) copy
    } else {
        set kind($name) misplaced
        lappend failures "$name: gate with a live enable below always-enabled $head"
    }
}

set regional_gates {}
foreach name [lsort [array names kind]] {
    if {$kind($name) eq "regional"} {
        lappend regional_gates $name
    }
}
foreach region [concat top $partitions] {
    set found [llength [lsearch -all [lmap name $regional_gates { partition_of $name }] $region]]
    if {$found != 1} {
        lappend failures "$region: $found regional gates at a trunk tap, not one"
    }
}

set enable_registers {}
foreach name $regional_gates {
    set source [source_through_repeaters [input_of $gate_cell($name) ENA]]
    if {$source eq ""} {
        lappend failures "$name: enable has no driver"
    } elseif {[get_property $source is_port]} {
        lappend failures "$name: enable comes from port [get_full_name $source]"
    } else {
        set source_cell [get_full_name [get_cells -of_objects $source]]
        if {[dict exists $registers $source_cell]} {
            dict set enable_registers $source_cell $name
        } else {
            lappend failures "$name: enable comes from $source_cell, not from a register"
        }
    }
}

# TAPS
# The trunk ends at the nets that feed the regional gates. Every load of such a net is a tap, also for the
# always-enabled branches beside the gate.
set taps {}
foreach name $regional_gates {
    foreach pin [connected_pins [input_of $gate_cell($name) CLK]] {
        if {[get_property $pin direction] eq "input"} {
            dict set taps $pin 1
        }
    }
}

# Walks from a clock pin towards the port and returns the gates passed, nearest first, and the tap.
proc trace_clock {pin} {
    if {[dict exists $::taps $pin]} {
        return [list {} $pin]
    }
    set driver [driver_of $pin]
    if {$driver eq "" || [get_property $driver is_port]} {
        return {{} {}}
    }
    if {[info exists ::traced($driver)]} {
        return $::traced($driver)
    }
    set cell [get_cells -of_objects $driver]
    set library_cell [get_property $cell liberty_cell]
    if {[get_property $library_cell is_clock_gate]} {
        lassign [trace_clock [input_of $cell CLK]] gates tap
        set result [list [linsert $gates 0 [get_full_name $cell]] $tap]
    } elseif {[is_repeater $cell]} {
        set result [trace_clock [get_pins -of_objects $cell -filter "direction == input"]]
    } else {
        lappend ::failures "clock passes through [get_full_name $cell] ([get_property $cell ref_name])"
        set result {{} {}}
    }
    set ::traced($driver) $result
    return $result
}

# REGIONS
# Each sink goes to the region of the gate nearest the trunk on its path. The SRAM clock pins form a
# region of their own, and each partition also counts as a whole.
set region_names {}
foreach partition $partitions {
    lappend region_names "$partition gated" "$partition ring node"
}
lappend region_names "top gated" "top ring node" "gate enable registers" "SRAM clock pins"
set whole_names [concat [lmap partition $partitions { string cat $partition " whole" }] block]
foreach region [concat $region_names $whole_names] {
    set sinks($region) {}
    set roots($region) {}
    set tap_of($region) {}
}

# The SRAMs count as registers too, so each pin is taken once.
set sink_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    dict set sink_pins $pin 0
}
set sram_count 0
foreach sram [get_cells -quiet -hierarchical -filter "is_memory" *] {
    incr sram_count
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {[get_property [get_property $pin liberty_port] is_clock]} {
            dict set sink_pins $pin 1
        }
    }
}

set ungated 0
set untapped 0
dict for {pin is_sram} $sink_pins {
    set name [get_full_name $pin]
    lassign [trace_clock $pin] gates tap
    if {[llength $gates] == 0} {
        incr ungated
        continue
    }
    if {$tap eq ""} {
        incr untapped
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set trunk [get_property $tap arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6 || ![string is double -strict $trunk]} {
        lappend failures "$name: no core_clk arrival"
        continue
    }
    set root [lindex $gates end]
    set partition [partition_of $root]
    set cell [get_full_name [get_cells -of_objects $pin]]
    foreach gate [lrange $gates 0 end-1] {
        lappend behind($gate) [list $is_sram $arrival]
    }
    set nearest [lindex $gates 0]
    if {$is_sram && [llength $gates] > 1 && [info exists kind($nearest)] && $kind($nearest) in {fine copy}} {
        set kind($nearest) SRAM
    }
    if {$is_sram} {
        set region "SRAM clock pins"
    } elseif {[dict exists $enable_registers $cell]} {
        set region "gate enable registers"
        if {$kind($root) ne "always"} {
            lappend failures "$cell: gate enable register behind regional gate $root"
        }
    } elseif {$kind($root) eq "always"} {
        set region "$partition ring node"
    } else {
        set region "$partition gated"
        set group plain
        foreach gate [lrange $gates 0 end-1] {
            if {[info exists kind($gate)] && $kind($gate) eq "fine"} {
                set group fine-gated
            }
        }
        lappend register_sets($partition,$group) $arrival
    }
    set sample [list $arrival $trunk]
    lappend sinks($region) $sample
    lappend sinks(block) $sample
    if {$partition ne "top"} {
        set whole "$partition whole"
        lappend sinks($whole) $sample
    }
    if {$root ni $roots($region)} {
        lappend roots($region) $root
    }
    set tap_name [get_full_name $tap]
    if {$tap_name ni $tap_of($region)} {
        lappend tap_of($region) $tap_name
    }
}
if {$ungated} {
    lappend failures "$ungated core_clk sinks behind no clock gate"
}
if {$untapped} {
    lappend failures "$untapped core_clk sinks reached without passing a tap"
}
if {$sram_count == 0} {
    lappend failures "no SRAM found"
}
set missing_registers [expr {[llength $regional_gates] - [dict size $enable_registers]}]
if {$missing_registers} {
    lappend failures "$missing_registers regional gates without an enable register of their own"
}

# SRAM CLOCK PINS AGAINST THEIR LEAVES
# The Clock plan: an SRAM gate replaces a buffer of the top's tree, adds no stage, and is no slower than
# that buffer. The clock stage records, for each SRAM, its gate and the leaf buffer whose place the gate
# took. The gate must drive the SRAM's clock pin directly and be fed from that buffer's input net or from
# the net one buffer above it, and the pin must arrive no later than the latest register on the buffer's
# output net, compared at 0.1 ps.
set sram_late_limit 0.0
set sram_rows {}
set sram_leaves $::env(TRUNK_SRAM_LEAVES)
set recorded {}
proc plain {name} {
    return [string map {\\ {}} $name]
}
set memories {}
foreach sram [get_cells -quiet -hierarchical -filter "is_memory" *] {
    dict set memories [plain [get_full_name $sram]] $sram
}
set gates_by_name {}
foreach name [array names gate_cell] {
    dict set gates_by_name [plain $name] $gate_cell($name)
}
if {[catch {open $sram_leaves} file]} {
    lappend failures "no record of the SRAM gates' leaf buffers: $sram_leaves"
} else {
    set lines [split [read $file] \n]
    close $file
    set register_clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set register_clock_pins [get_full_name $pin] 1
    }
    foreach line $lines {
        if {[string trim $line] eq "" || [string match #* $line]} continue
        if {[llength $line] != 3} {
            lappend failures "SRAM leaf record line not understood: $line"
            continue
        }
        lassign [lmap word [split [string trim $line] " "] { plain $word }] sram_name gate_name leaf_name
        if {![dict exists $memories $sram_name]} {
            lappend failures "SRAM leaf record names $sram_name, which is no SRAM of the netlist"
            continue
        }
        dict set recorded $sram_name 1
        set sram [dict get $memories $sram_name]
        set gate [expr {[dict exists $gates_by_name $gate_name] ? [dict get $gates_by_name $gate_name] : ""}]
        set leaf [get_cells -quiet [string map {[ \\[ ] \\]} $leaf_name]]
        set clock_pin [get_pins -of_objects $sram -filter "direction == input && is_clock"]
        if {$gate eq "" || $leaf eq "" || [llength $clock_pin] != 1} {
            lappend failures "$sram_name: its gate $gate_name or its leaf buffer $leaf_name is not in the netlist"
            continue
        }
        if {![get_property [get_property $gate liberty_cell] is_clock_gate] || ![is_repeater $leaf]} {
            lappend failures "$sram_name: $gate_name is no clock gate or $leaf_name no buffer"
            continue
        }
        set driver [driver_of $clock_pin]
        if {$driver eq "" || [get_full_name [get_cells -of_objects $driver]] ne [get_full_name $gate]} {
            set by [expr {$driver eq "" ? "nothing" : [get_full_name [get_cells -of_objects $driver]]}]
            lappend failures "$sram_name: clock pin driven by $by, not directly by its gate $gate_name"
            continue
        }
        set leaf_input [get_pins -of_objects $leaf -filter "direction == input"]
        set leaf_output [get_pins -of_objects $leaf -filter "direction == output"]
        set feed [driver_of [input_of $gate CLK]]
        set feed_level ""
        if {$feed ne "" && $feed eq [driver_of $leaf_input]} {
            set feed_level leaf
        } elseif {$feed ne "" && [set above [driver_of $leaf_input]] ne "" && ![get_property $above is_port]} {
            set above_cell [get_cells -of_objects $above]
            if {[is_repeater $above_cell] && $feed eq [driver_of [get_pins -of_objects $above_cell -filter "direction == input"]]} {
                set feed_level above
            }
        }
        if {$feed_level eq ""} {
            lappend failures "$sram_name: its gate is fed neither beside its leaf buffer $leaf_name nor one buffer above it"
            continue
        }
        set registers {}
        foreach connected [connected_pins $leaf_output] {
            if {[dict exists $register_clock_pins [get_full_name $connected]]} {
                lappend registers $connected
            }
        }
        if {[llength $registers] == 0} {
            lappend failures "$sram_name: the leaf net of $leaf_name clocks no register"
            continue
        }
        set arrivals [lmap register $registers { get_property $register arrival_max_rise }]
        set pin_arrival [get_property $clock_pin arrival_max_rise]
        set gate_in [get_property [input_of $gate CLK] arrival_max_rise]
        set leaf_in [get_property $leaf_input arrival_max_rise]
        if {[lsearch -not -regexp [concat $arrivals [list $pin_arrival $gate_in $leaf_in]] {^-?[0-9.]+(e[-+]?[0-9]+)?$}] >= 0} {
            lappend failures "$sram_name: no core_clk arrival at its pin, gate or leaf"
            continue
        }
        set latest [tcl::mathfunc::max {*}$arrivals]
        set late [expr {$pin_arrival - $latest}]
        set mark [expr {[format %.1f $late] <= $sram_late_limit ? "PASS" : "FAIL"}]
        if {$mark eq "FAIL"} {
            lappend failures [format "%s: SRAM clock pin at %.1f ps, %.1f ps after the latest register of its leaf %s" \
                $sram_name $pin_arrival $late $leaf_name]
        }
        lappend sram_rows [format "%-36s %-18s %-42s %-5s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %-4s" $sram_name \
            [get_property $gate ref_name] $leaf_name $feed_level $pin_arrival $latest $late \
            [expr {$pin_arrival - $gate_in}] [expr {$latest - $leaf_in}] $sram_late_limit $mark]
    }
}
dict for {sram_name sram} $memories {
    if {![dict exists $recorded $sram_name]} {
        lappend failures "$sram_name: no leaf buffer recorded for its gate"
    }
}

# GATES BELOW THE REGIONAL GATES
# Every fine gate and copy must drive a core_clk sink. An SRAM gate is the nearest gate of an SRAM clock
# pin and takes the place of that SRAM's leaf buffer, so it drives that pin alone. The SRAM gates' row
# takes its verdict from the table of SRAM clock pins against their leaves.
set gate_rows {}
foreach region [concat $partitions top] {
    foreach class {fine copy SRAM} {
        set members($region,$class) {}
    }
}
foreach name [lsort [array names kind]] {
    if {$kind($name) ni {fine copy SRAM}} {
        continue
    }
    if {![info exists behind($name)]} {
        lappend failures "$name: $kind($name) gate drives no core_clk sink"
        continue
    }
    set pins [llength $behind($name)]
    set srams [llength [lsearch -all -index 0 $behind($name) 1]]
    if {$kind($name) eq "SRAM" && ($pins != 1 || $srams != 1)} {
        lappend failures "$name: SRAM gate drives $srams SRAM clock pins and [expr {$pins - $srams}] flops"
    }
    set output [get_pins -of_objects $gate_cell($name) -filter "direction == output"]
    set out_arrival [get_property $output arrival_max_rise]
    set in_arrival [get_property [input_of $gate_cell($name) CLK] arrival_max_rise]
    if {![string is double -strict $out_arrival] || abs($out_arrival) > 1e6 || ![string is double -strict $in_arrival]} {
        lappend failures "$name: no core_clk arrival at the gate"
        continue
    }
    lappend members([partition_of $name],$kind($name)) [list $name $out_arrival [expr {$out_arrival - $in_arrival}]]
}

proc figure {value} {
    return [expr {$value eq "-" ? "-" : [format %.1f $value]}]
}

set class_names {fine "fine gates" copy "always-enabled copies" SRAM "SRAM gates"}
foreach region [concat $partitions top] {
    foreach class {fine copy SRAM} {
        if {$class eq "SRAM" && $region ne "top" && [llength $members($region,$class)] == 0} {
            continue
        }
        set gates $members($region,$class)
        set pins {}
        foreach gate $gates {
            foreach sample $behind([lindex $gate 0]) {
                lappend pins [lindex $sample 1]
            }
        }
        # The SRAM row judges every SRAM clock pin, gated or not.
        if {$class eq "SRAM"} {
            set pins [lmap sample $sinks(SRAM clock pins) { lindex $sample 0 }]
        }
        set out_least -
        set out_most -
        set stage -
        set least -
        set mean -
        set most -
        if {[llength $gates]} {
            set out_least [tcl::mathfunc::min {*}[lmap gate $gates { lindex $gate 1 }]]
            set out_most [tcl::mathfunc::max {*}[lmap gate $gates { lindex $gate 1 }]]
            set stage [tcl::mathfunc::max {*}[lmap gate $gates { lindex $gate 2 }]]
        }
        if {[llength $pins]} {
            set least [tcl::mathfunc::min {*}$pins]
            set mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
            set most [tcl::mathfunc::max {*}$pins]
        }
        set limit -
        set mark -
        if {$class eq "SRAM"} {
            if {$most eq "-"} {
                set mark FAIL
                lappend failures "$region SRAM gates: no SRAM clock pin"
            } elseif {[llength $sram_rows] == $sram_count && [lsearch -glob $sram_rows "* FAIL"] < 0} {
                set mark PASS
            } else {
                set mark FAIL
            }
        }
        lappend gate_rows [format "%-30s %6d %6d %7s %7s %7s %7s %7s %7s %7s %-4s" \
            "$region [dict get $class_names $class]" [llength $gates] [llength $pins] [figure $out_least] [figure $out_most] \
            [figure $stage] [figure $least] [figure $mean] [figure $most] [figure $limit] $mark]
    }
}

# FINE-GATED AND PLAIN REGISTERS
# The registers of each region's gated set, split by whether a fine gate stands on their clock path below
# the regional gate. The rows carry no limit of their own, because the region's row judges the set whole.
set split_rows {}
foreach region [concat $partitions top] {
    set figures {}
    foreach group {fine-gated plain} {
        set arrivals [expr {[info exists register_sets($region,$group)] ? $register_sets($region,$group) : {}}]
        if {[llength $arrivals]} {
            set least [tcl::mathfunc::min {*}$arrivals]
            set most [tcl::mathfunc::max {*}$arrivals]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            dict set figures $group [list [llength $arrivals] $least $mean $most [expr {$most - $least}]]
        } else {
            dict set figures $group {0 - - - -}
        }
    }
    set fine_mean [lindex [dict get $figures fine-gated] 2]
    set plain_mean [lindex [dict get $figures plain] 2]
    set offset [expr {$fine_mean eq "-" || $plain_mean eq "-" ? "-" : $fine_mean - $plain_mean}]
    dict for {group values} $figures {
        lassign $values pins least mean most spread
        lappend split_rows [format "%-8s %-10s %6d %7s %7s %7s %7s %7s" $region $group $pins [figure $least] \
            [figure $mean] [figure $most] [figure $spread] [figure [expr {$group eq "plain" ? "-" : $offset}]]]
    }
}

# FIGURES
# A region is judged on its insertion delay, its skew and the split at its tap. A partition as a whole
# and the block are judged on insertion delay and skew alone.
set parasitic_gaps [annotation_gaps $report.annotation]
foreach gap $parasitic_gaps {
    lappend failures "parasitics incomplete: $gap"
}

set rows {}
foreach region [concat $region_names $whole_names] {
    set samples $sinks($region)
    if {[llength $samples] == 0} {
        lappend failures "$region: no pins found"
        lappend rows [format "%-24s %6d  no pins found" $region 0]
        continue
    }
    set arrivals [lmap sample $samples { lindex $sample 0 }]
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$most - $least}]
    set skew_limit $block_skew_limit
    if {[lindex $region 0] in $partitions} {
        set skew_limit $partition_skew_limit
    }
    set checks [list insertion $most $insertion_limit skew $skew $skew_limit]
    if {$region in $region_names} {
        set trunk [tcl::mathfunc::max {*}[lmap sample $samples { lindex $sample 1 }]]
        set trees [lmap sample $samples { expr {[lindex $sample 0] - [lindex $sample 1]} }]
        set tree_least [tcl::mathfunc::min {*}$trees]
        set tree_most [tcl::mathfunc::max {*}$trees]
        lappend checks trunk $trunk $trunk_limit
        # The plan budgets the gate and tree of a partition only; the top's tree is balanced to the
        # partitions' whole insertion and is judged by that.
        if {[lindex $region 0] in $partitions} {
            lappend checks "gate and tree" $tree_most $tree_limit
        }
    }
    set marks {}
    foreach {figure value limit} $checks {
        if {$value <= $limit} {
            lappend marks PASS
        } else {
            lappend marks FAIL
            lappend failures [format "%s: %s %.1f ps over %d" $region $figure $value $limit]
        }
    }
    set row [format "%-24s %6d %7.1f %7.1f %7.1f %-4s %7.1f %5d %-4s" $region [llength $samples] \
        $least $mean $most [lindex $marks 0] $skew $skew_limit [lindex $marks 1]]
    if {$region in $region_names} {
        set tree_mark [expr {[llength $marks] > 3 ? [lindex $marks 3] : "-"}]
        append row [format " %7.1f %-4s %7.1f %7.1f %-4s" $trunk [lindex $marks 2] $tree_least $tree_most $tree_mark]
    }
    lappend rows [string trimright $row]
}

# REPORT
set file [open $report w]
puts $file "trunk plan report, mode $mode, corner $corner"
puts $file "flat timing of the routed top with the routed partition in each of [llength $partitions] places"
puts $file ""
puts $file [format "%-24s %6s %-28s %-18s %-12s %-20s" "" "" "      insertion delay" "      skew" "   trunk" "     gate and tree"]
puts $file [format "%-24s %6s %7s %7s %7s %-4s %7s %5s %-4s %7s %-4s %7s %7s %-4s" \
    region pins least mean most $insertion_limit ps limit "" ps $trunk_limit least most $tree_limit]
foreach row $rows {
    puts $file $row
}
puts $file ""
puts $file "Figures in ps are late rising clock arrivals at the sinks, with the constraints' derates and without"
puts $file "uncertainty or CRPR. The trunk ends at the tap, the load on the net that feeds a regional gate where"
puts $file "the sink's path leaves it. Gate and tree is the rest of the insertion delay. Each verdict compares"
puts $file "the figure to its left with the limit in the heading."
puts $file ""
puts $file [format "%-30s %6s %6s %-15s %7s %-23s %s" "" "" "" "   gate output" "stage" "     behind the gates" "  SRAM limit"]
puts $file [format "%-30s %6s %6s %7s %7s %7s %7s %7s %7s %7s %-4s" class gates pins least most most least mean most limit ""]
foreach row $gate_rows {
    puts $file [string trimright $row]
}
puts $file ""
puts $file "Gate output is the late arrival at the outputs of the gates of the class, stage the largest delay from"
puts $file "a gate's clock input to its output. Behind the gates are the sinks that any gate of the class clocks."
puts $file "The SRAM row takes every SRAM clock pin and passes when each passes in the table below."
puts $file ""
puts $file "SRAM clock pins against the registers of the leaf whose buffer their gate replaced"
puts $file [format "%-36s %-18s %-42s %-5s %7s %7s %7s %7s %7s %7s %-4s" sram gate "leaf buffer" feed pin register late \
    gate buffer limit ""]
foreach row $sram_rows {
    puts $file [string trimright $row]
}
puts $file ""
puts $file "Pin is the late arrival at the SRAM's clock pin and register the latest at the registers on the leaf"
puts $file "buffer's output net; late is the one less the other and may be at most the limit. Gate is the gate's"
puts $file "stage, from its clock input to the pin, and buffer the leaf buffer's, from its input to that register."
puts $file "Feed says whether the gate is fed beside the leaf buffer or one buffer above it."
puts $file ""
puts $file "Registers behind fine gates against the plain registers of their region"
puts $file [format "%-8s %-10s %6s %7s %7s %7s %7s %7s" region set pins least mean most spread offset]
foreach row $split_rows {
    puts $file [string trimright $row]
}
puts $file ""
puts $file "The registers of a region's gated set, without its SRAM clock pins, are fine-gated where a fine gate"
puts $file "stands on their clock path below the regional gate and plain otherwise (spare flops included). Spread"
puts $file "is most less least, and offset the fine-gated mean less the plain mean. The region's row above judges"
puts $file "both sets together."
puts $file "Parasitics: top $::env(FLAT_TOP_SPEF), partition $::env(FLAT_PARTITION_SPEF)"
puts $file "[llength $regional_gates] regional gates: [join $regional_gates { }]"
puts $file "$other_clock_gates clock gates on other clocks are not part of the trunk plan."
puts $file ""
puts $file [format "%-24s %s" region "gates nearest the trunk, and taps"]
foreach region $region_names {
    if {[llength $roots($region)]} {
        puts $file [format "%-24s %s" $region [join $roots($region) " "]]
        puts $file [format "%-24s %s" "" [join $tap_of($region) " "]]
    }
}
puts $file ""
foreach failure $failures {
    puts $file "FAIL $failure"
}
puts $file "result: [expr {[llength $failures] ? "failed" : "passed"}]"
close $file

foreach failure $failures {
    puts "FAIL $failure"
}
puts "trunk report $mode $corner: [expr {[llength $failures] ? "failed" : "passed"}], see $report"
if {[llength $failures]} {
    exit 1
}
