set level $::env(SHARES_LEVEL)
set mode $::env(SHARES_MODE)
set corner $::env(SHARES_CORNER)
set report $::env(SHARES_REPORT)
set budget_sdc $::env(SHARES_BUDGETS)

proc fail {message} {
    puts "FAIL port shares $::level $::mode $::corner: $message"
    exit 1
}

if {$level ni {flat site}} {
    fail "SHARES_LEVEL is '$level', not flat or site"
}
if {$mode ni {func flow}} {
    fail "SHARES_MODE is '$mode', not func or flow"
}
if {$corner ni {SS FF}} {
    fail "SHARES_CORNER is '$corner', not SS or FF"
}
set inputs [list $budget_sdc]
if {$level eq "site"} {
    lappend inputs $::env(SHARES_SITE_NETLIST) $::env(SHARES_SITE_SPEF) $::env(SHARES_SITE_SDC)
}
foreach path $inputs {
    if {$path eq "" || ![file exists $path]} {
        fail "no file '$path'"
    }
}

# PORT GROUPS
# Name, direction, the mode that times it and the partition's ports. scan_en is timed only where the flow
# leaves it free.
set core_scan_in [lmap chain {4 5 6 7 8 9 10 11 12 13 14 15} { string cat "scan_in\[$chain\]" }]
set core_scan_out [lmap chain {4 5 6 7 8 9 10 11 12 13 14 15} { string cat "scan_out\[$chain\]" }]
set groups [list \
    sb_ready input func {sb_ready} \
    core_gate_en input func {core_gate_en} \
    core_site_en input func {core_site_en} \
    scan_in input func $core_scan_in \
    sb_out output func {sb_valid sb_data* sb_antenna* sb_tag*} \
    ce_out output func {ce_valid ce_data* ce_antenna* ce_tag*} \
    st_out output func {st_idle st_restart st_error} \
    scan_out output func $core_scan_out \
    scan_en input flow {scan_en}]

proc in_group {port patterns} {
    foreach pattern $patterns {
        if {$port eq $pattern || ([string first {[} $pattern] < 0 && [string match $pattern $port])} {
            return 1
        }
    }
    return 0
}

# BUDGETS
# The partition's SDC is run in an interpreter of its own in which only the core_clk port delays are
# kept, so that the table shows the budgets that the file holds. Files outside the project are not read.
proc read_budgets {sdc scan_en_free} {
    set reader [interp create]
    $reader eval {
        rename source project_source
        proc source {file} {
            if {[file pathtype $file] eq "relative"} {
                uplevel #0 [list project_source $file]
            }
        }
        proc unknown {args} {}
        proc get_ports {names} { return $names }
        proc at_mean_arrival {clock} { return [list -clock $clock] }
        set budgets {}
        proc record {direction arguments} {
            set clock ""
            set max ""
            set words {}
            for {set index 0} {$index < [llength $arguments]} {incr index} {
                set word [lindex $arguments $index]
                switch -- $word {
                    -clock { set clock [lindex $arguments [incr index]] }
                    -max { set max [lindex $arguments [incr index]] }
                    -reference_pin { incr index }
                    -min - -add_delay {}
                    default { lappend words $word }
                }
            }
            if {$max eq "" || $clock ne "core_clk"} return
            foreach port [lindex $words end] {
                dict set ::budgets $direction $port $max
            }
        }
        proc set_input_delay {args} { record input $args }
        proc set_output_delay {args} { record output $args }
    }
    if {$scan_en_free} {
        $reader eval {set ::flow_scan_en_free 1}
    }
    if {[catch {$reader eval [list source $sdc]} message]} {
        fail "$sdc could not be read for its budgets: $message"
    }
    set budgets [$reader eval {set ::budgets}]
    interp delete $reader
    return $budgets
}

proc group_budget {budgets direction patterns} {
    set values {}
    if {[dict exists $budgets $direction]} {
        dict for {port value} [dict get $budgets $direction] {
            foreach pattern $patterns {
                if {$port eq $pattern || [string match $port $pattern] || [string match $pattern $port]} {
                    lappend values $value
                    break
                }
            }
        }
    }
    return [lsort -unique -real $values]
}

set budgets [read_budgets $budget_sdc [expr {$mode eq "flow"}]]
set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]

# LAYOUT
if {$level eq "flat"} {
    set ::env(FLAT_CORNER) $corner
    source tests/flat/flat_design.tcl
    source tools/timing.tcl
    if {$mode eq "flow"} {
        set ::flow_scan_en_free 1
    }
    read_mode constraints/dpc_top_func.sdc
    read_sdc constraints/dpc_top_flat_func.sdc

    # The constraints set loads after the parasitics were read, so they are read again.
    read_spef $::env(FLAT_TOP_SPEF)
    foreach partition $partitions {
        read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
    }
    set gaps [annotation_gaps $report.annotation]
} else {
    set platform $::env(PLATFORM_DIR)
    set_thread_count $::env(THREADS)
    foreach vt {RVT LVT SLVT} {
        foreach group {SIMPLE AO OA} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_verilog $::env(SHARES_SITE_NETLIST)
    link_design dpc_site
    read_spef $::env(SHARES_SITE_SPEF)
    source tools/timing.tcl
    if {$mode eq "flow"} {
        set ::flow_scan_en_free 1
    }
    set ::clock_tree_built 1
    read_sdc $::env(SHARES_SITE_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(SHARES_SITE_SPEF)

    # A driver whose net reaches no load has no wire to extract, so it is counted apart.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set gaps {}
    if {[regexp -all {Found \d+ (unannotated|partially unannotated) drivers} $text] != 2} {
        lappend gaps "no annotation summary"
    }
    set section ""
    set loaded {}
    foreach line [split $text \n] {
        if {[regexp {Found (\d+) (unannotated|partially unannotated) drivers} $line -> drivers kind]} {
            set section $kind
            if {$kind ne "unannotated" && $drivers > 0} {
                lappend gaps "$drivers partially unannotated drivers"
            }
            continue
        }
        set name [string trim $line]
        if {$section ne "unannotated" || $name eq ""} continue
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        set loads 1
        if {$driver ne ""} {
            set net [get_nets -quiet -of_objects $driver]
            set loads 0
            if {$net ne "" && $net ne "NULL"} {
                set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
            }
        }
        if {$loads} {
            lappend loaded $name
        }
    }
    if {[llength $loaded]} {
        lappend gaps "[llength $loaded] unannotated drivers with loads, such as [join [lrange $loaded 0 2] {, }]"
    }
}
if {[llength $gaps]} {
    fail "parasitics incomplete: [join $gaps {, }]"
}
set period [expr {[[sta::find_clock core_clk] period] * 1e12}]

# MEAN CLOCK ARRIVAL
# Midway between early and late at the rising-edge core_clk registers of each partition copy, clock
# gates left out, as the partition's constraints count their port budgets.
set copies [expr {$level eq "flat" ? {u_site0 u_site1 u_site2 u_site3} : {""}}]
foreach copy $copies {
    set sum($copy) 0.0
    set sinks($copy) 0
}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set copy ""
    if {$level eq "flat" && ![regexp {^(u_site[0-3])/} $name -> copy]} continue
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no clock arrival at $name"
    }
    set sum($copy) [expr {$sum($copy) + ($early + $late) / 2}]
    incr sinks($copy)
}
foreach copy $copies {
    if {$sinks($copy) == 0} {
        fail "no core_clk register in [expr {$copy eq "" ? "the partition" : $copy}]"
    }
    set mean($copy) [expr {$sum($copy) / $sinks($copy)}]
}

set file [open $report w]
puts $file [format "port shares, %s, mode %s, corner %s (%s), core_clk %.3f ps, budgets of %s" \
    $level $mode $corner $check $period $budget_sdc]
foreach copy $copies {
    puts $file [format "mean clock arrival %s: %.2f ps over %d registers" [expr {$copy eq "" ? "dpc_site" : $copy}] \
        $mean($copy) $sinks($copy)]
}

# PARTITION ALONE
# The worst path from or to each group's ports, and the partition's worst slack overall.
if {$level eq "site"} {
    set worst_all [sta::worst_slack -$side]
    puts $file [format "%-13s %-6s %8s %10s %7s  %s" group dir budget slack paths worst]
    foreach {name direction group_mode patterns} $groups {
        if {$group_mode ne $mode} continue
        set ports {}
        foreach port [get_ports *] {
            if {[in_group [get_full_name $port] $patterns]} {
                lappend ports $port
            }
        }
        if {![llength $ports]} {
            fail "no port of group $name"
        }
        set budget [group_budget $budgets $direction $patterns]
        set query [expr {$direction eq "input" ? "-from" : "-to"}]
        set ends [find_timing_paths $query $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $ends]} {
            fail "no $check path of group $name"
        }
        set worst ""
        foreach path_end $ends {
            set slack [expr {[$path_end slack] * 1e12}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set where "[get_full_name [$path_end startpoint]] -> [get_full_name [$path_end endpoint]]"
            }
        }
        puts $file [format "%-13s %-6s %8s %10.2f %7d  %s" $name $direction [join $budget /] $worst [llength $ends] $where]
        puts [format "port shares site %s %s: %s budget %s ps, worst %s slack %.2f ps" $mode $corner $name \
            [join $budget /] $check $worst]
    }
    puts $file [format "partition worst %s slack %.2f ps" $check $worst_all]
    puts [format "port shares site %s %s: partition worst %s slack %.2f ps" $mode $corner $check $worst_all]
    close $file
    exit 0
}

# The router's get_property mistakes some path objects for others, so paths are read by their methods.
proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return ""
    }
    return [get_full_name $clock]
}

# FLAT SHARES
# Every path through a group's pins of one copy is split at the partition pin. The net that crosses it
# counts to the top in both directions, so the arrival on the inside is read at the first cell within the
# partition for an input and at the partition's driver for an output. Each share is counted from the
# copy's mean clock arrival, so that top share + partition share + slack = capture edge - uncertainty.
proc shares {copy direction pins side mean} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 -endpoint_path_count 4]
    set rows {}
    set skipped 0
    set crossings {}
    foreach path_end $ends {
        if {[clock_name [$path_end startpoint_clock]] ne "core_clk" || [clock_name [$path_end endpoint_clock]] ne "core_clk"} {
            incr skipped
            continue
        }
        set points [$path_end points]
        set names [lmap point $points { get_full_name [$point pin] }]
        set inside [lmap name $names { string match $copy/* $name }]
        set boundary ""
        for {set index 1} {$index < [llength $points]} {incr index} {
            set before [lindex $inside [expr {$index - 1}]]
            set here [lindex $inside $index]
            if {$direction eq "input" && !$before && $here} {
                set boundary $index
            } elseif {$direction eq "output" && $before && !$here} {
                set boundary [expr {$index - 1}]
                break
            }
        }
        if {$boundary eq ""} {
            fail "no $direction crossing of $copy on the path to [lindex $names end]"
        }
        set at [expr {[[lindex $points $boundary] arrival] * 1e12}]
        set arrival [expr {[$path_end data_arrival_time] * 1e12}]
        set capture_arrival [expr {[$path_end target_clk_arrival] * 1e12}]
        set edge [expr {[$path_end target_clk_time] * 1e12}]
        set margin [expr {[$path_end margin] * 1e12}]
        # The pessimism removal comes signed as it is added to the required time: up for setup, down for hold.
        set pessimism [expr {[$path_end check_crpr] * 1e12}]
        set slack [expr {[$path_end slack] * 1e12}]
        set outside [expr {$at - $mean}]
        if {$side eq "max"} {
            set onward [expr {$arrival - $at + $margin - ($capture_arrival - $edge - $mean) - $pessimism}]
            set uncertainty [expr {$capture_arrival + $pessimism - $margin - $arrival - $slack}]
        } else {
            set onward [expr {$arrival - $at - ($capture_arrival - $edge - $mean) - $margin - $pessimism}]
            set uncertainty [expr {$arrival - $slack - $capture_arrival - $margin - $pessimism}]
        }
        if {$direction eq "input"} {
            set top $outside
            set partition $onward
        } else {
            set top $onward
            set partition $outside
        }
        lappend rows [list $top $partition $slack $uncertainty $edge [lindex $names 0] [lindex $names end]]
        dict set crossings [[lindex $points $boundary] pin] 1
    }
    return [list $rows $skipped [dict keys $crossings]]
}

proc worse {side a b} {
    if {$a eq ""} { return $b }
    return [expr {$side eq "max" ? max($a, $b) : min($a, $b)}]
}

puts $file [format "%-13s %-6s %-8s %7s %9s %9s %9s %7s %6s  %s" group dir copy budget top_ps part_ps slack_ps paths edge worst_path]
set summary {}
set crossing_checks {}
set by_port {}
foreach {name direction group_mode patterns} $groups {
    if {$group_mode ne $mode} continue
    set budget [group_budget $budgets $direction $patterns]
    if {![llength $budget]} {
        fail "no core_clk -max budget for group $name in $budget_sdc"
    }
    set group_top ""
    set group_part ""
    set group_slack ""
    set group_uncertainty {}
    set group_edge 0.0
    foreach copy $copies {
        set pins {}
        foreach pin [get_pins $copy/*] {
            set port [string range [get_full_name $pin] [string length $copy/] end]
            if {[in_group $port $patterns] && [get_property $pin direction] eq $direction} {
                lappend pins $pin
            }
        }
        if {![llength $pins]} {
            fail "no pin of group $name on $copy"
        }
        set rows {}
        set skipped 0
        set crossings {}
        foreach pin $pins {
            set port [string range [get_full_name $pin] [string length $copy/] end]
            lassign [shares $copy $direction [list $pin] $side $mean($copy)] pin_rows pin_skipped pin_crossings
            incr skipped $pin_skipped
            lappend crossings {*}$pin_crossings
            foreach row $pin_rows {
                lappend rows $row
                lassign $row row_top row_part row_slack
                set key [list $name $port]
                if {![dict exists $by_port $key]} {
                    dict set by_port $key [list $row_top $row_part $row_slack]
                } else {
                    lassign [dict get $by_port $key] port_top port_part port_slack
                    dict set by_port $key [list [worse $side $port_top $row_top] [worse $side $port_part $row_part] \
                        [expr {min($port_slack, $row_slack)}]]
                }
            }
        }
        if {![llength $rows]} {
            fail "no core_clk $check path through group $name of $copy"
        }
        set top ""
        set part ""
        set slack ""
        set edges {}
        foreach row $rows {
            lassign $row row_top row_part row_slack row_uncertainty row_edge start end
            set top [worse $side $top $row_top]
            set part [worse $side $part $row_part]
            if {$slack eq "" || $row_slack < $slack} {
                set slack $row_slack
                set where "$start -> $end"
            }
            lappend group_uncertainty [format %.2f $row_uncertainty]
            lappend edges [format %.1f $row_edge]
            set group_edge [expr {max($group_edge, $row_edge)}]
        }
        lappend crossing_checks $name $copy $crossings [expr {$mean($copy) + ($direction eq "input" ? $top : $part)}]
        set group_top [worse $side $group_top $top]
        set group_part [worse $side $group_part $part]
        set group_slack [expr {$group_slack eq "" ? $slack : min($group_slack, $slack)}]
        puts $file [format "%-13s %-6s %-8s %7s %9.2f %9.2f %9.2f %7d %6s  %s" $name $direction $copy [join $budget /] \
            $top $part $slack [llength $rows] [join [lsort -unique $edges] /] $where]
        if {$skipped} {
            puts $file "    $skipped paths of other clocks left out"
        }
    }
    set group_uncertainty [lsort -unique -real $group_uncertainty]
    if {[llength $group_uncertainty] != 1} {
        fail "group $name: the shares do not add up to one uncertainty ([join $group_uncertainty {, }] ps)"
    }
    lappend summary $name $direction $budget $group_top $group_part $group_slack [lindex $group_uncertainty 0] $group_edge
}

# The paths are listed by endpoint, so the arrival at each crossing is checked against the pin's own. The
# pins are read only after the last path search, because the router's paths found after a read of a pin's
# arrival lose their points.
foreach {name copy crossings path_arrival} $crossing_checks {
    set pin_arrival ""
    foreach crossing $crossings {
        foreach edge {rise fall} {
            if {[catch {get_property $crossing arrival_${side}_$edge} value]} {
                fail "no arrival at [get_full_name $crossing]: $value"
            }
            if {[string is double -strict $value]} {
                set pin_arrival [worse $side $pin_arrival $value]
            }
        }
    }
    if {$pin_arrival eq "" || ($side eq "max" ? $pin_arrival - $path_arrival : $path_arrival - $pin_arrival) > 0.5} {
        fail [format "group %s of %s: the paths reach the partition pin at %.2f ps, its crossing pins at %s ps" \
            $name $copy $path_arrival $pin_arrival]
    }
}

# BY PORT
# The worst of the four copies for each port. A port's top and partition share leave exactly its own
# slack, so a group whose worst shares come from different ports leaves less than its worst path.
puts $file ""
puts $file [format "%-13s %-22s %9s %9s %9s" group port top_ps part_ps slack_ps]
dict for {key values} $by_port {
    puts $file [format "%-13s %-22s %9.2f %9.2f %9.2f" {*}$key {*}$values]
}

# PROPOSAL
# Setup: the worst top and the worst partition share of the four copies leave the combined slack
# edge - uncertainty - top - partition, which is split in half. The budget is the top's worst share plus
# that half, rounded to 5 ps. Where the top gives a group more than one period (scan_en in the flow), the
# partition times it in one, so the extra periods come off the budget. Hold: the -min budget of 0 holds while the top's earliest share is not
# below it.
puts $file ""
if {$side eq "max"} {
    puts $file [format "%-13s %-6s %7s %9s %9s %9s %9s %9s %9s %9s" group dir budget top_ps part_ps slack_ps combined half proposed top_keeps]
} else {
    puts $file [format "%-13s %-6s %7s %9s %9s %9s %9s" group dir min top_ps part_ps slack_ps min_holds]
}
foreach {name direction budget top part slack uncertainty edge} $summary {
    if {$side eq "max"} {
        set combined [expr {$edge - $uncertainty - $top - $part}]
        set half [expr {$combined / 2}]
        set proposed [expr {5 * round(($top - ($edge - $period) + $half) / 5.0)}]
        puts $file [format "%-13s %-6s %7s %9.2f %9.2f %9.2f %9.2f %9.2f %9d %9.2f" $name $direction [join $budget /] \
            $top $part $slack $combined $half $proposed [expr {$proposed + $edge - $period - $top}]]
        puts [format "port shares flat %s %s: %s %s, budget %s ps, top %.2f ps, partition %.2f ps, slack %.2f ps, combined %.2f ps, proposed %d ps" \
            $mode $corner $name $direction [join $budget /] $top $part $slack $combined $proposed]
    } else {
        puts $file [format "%-13s %-6s %7s %9.2f %9.2f %9.2f %9s" $name $direction 0 $top $part $slack [expr {$top >= 0 ? "yes" : "no"}]]
        puts [format "port shares flat %s %s: %s %s, top %.2f ps, partition %.2f ps, hold slack %.2f ps, -min 0 %s" \
            $mode $corner $name $direction $top $part $slack [expr {$top >= 0 ? "holds" : "does not hold"}]]
    }
}
close $file
