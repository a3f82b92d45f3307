set summary [lindex $argv 0]
set reports [lrange $argv 1 end]
set failures {}
if {[llength $reports] == 0} {
    lappend failures "no trunk report given"
}

# READ REPORTS
# Every line of the table must parse, and each report must end with its result.
set number {(-?[0-9]+\.[0-9])}
set verdict {(PASS|FAIL)}
set region_pattern "^(.+?) +(\[0-9\]+) +$number +$number +$number +$verdict +$number +(\[0-9\]+) +$verdict"
set split_pattern " +$number +$verdict +$number +$number +(PASS|FAIL|-)\$"
set figure {(-?[0-9]+\.[0-9]|-)}
set gate_pattern "^(.+?) +(\[0-9\]+) +(\[0-9\]+) +$figure +$figure +$figure +$figure +$figure +$figure +$figure +(PASS|FAIL|-)\$"
set sram_pattern "^(\\S+) +(\\S+) +(\\S+) +(leaf|above) +$number +$number +$number +$number +$number +$number +$verdict\$"
set split_pattern_row "^(\\S+) +(fine-gated|plain) +(\[0-9\]+) +$figure +$figure +$figure +$figure +$figure\$"
set regions {}
set classes {}
set srams {}
set split_regions {}
set columns {}
foreach path $reports {
    if {[catch {open $path} file]} {
        lappend failures "$path: unreadable"
        continue
    }
    set lines [split [read $file] \n]
    close $file
    if {![regexp {^trunk plan report, mode (\S+), corner (\S+)$} [lindex $lines 0] -> mode corner]} {
        lappend failures "$path: no title line"
        continue
    }
    set column "$corner $mode"
    if {$column in $columns} {
        lappend failures "$path: a second report of $column"
        continue
    }
    lappend columns $column
    set path_of($column) $path
    set status($column) ""
    set section head
    foreach line $lines {
        if {$section eq "head"} {
            if {[regexp {^region +pins } $line]} {
                set section table
            }
            continue
        }
        if {$section eq "tail" && [regexp {^class +gates +pins } $line]} {
            set section gates
            continue
        }
        if {$section eq "end" && [regexp {^SRAM clock pins against } $line]} {
            set section sram_head
            continue
        }
        if {$section eq "sram_head"} {
            set section [expr {[regexp {^sram +gate +leaf buffer } $line] ? "srams" : "sram_broken"}]
            continue
        }
        if {$section eq "done" && [regexp {^Registers behind fine gates against } $line]} {
            set section split_head
            continue
        }
        if {$section eq "split_head"} {
            set section [expr {[regexp {^region +set +pins } $line] ? "split" : "split_broken"}]
            continue
        }
        if {$section eq "split"} {
            if {$line eq ""} {
                set section complete
            } elseif {[regexp $split_pattern_row $line -> region group pins least mean most spread offset]} {
                set split_figures($column,$region,$group) [list $pins $mean $most $spread $offset]
                if {$region ni $split_regions} {
                    lappend split_regions $region
                }
            } else {
                lappend failures "$path: fine-gated table line not understood: $line"
            }
            continue
        }
        if {$section eq "srams"} {
            if {$line eq ""} {
                set section done
            } elseif {[regexp $sram_pattern $line -> sram gate leaf feed pin register late gate_stage buffer_stage limit mark]} {
                set sram_figures($column,$sram) [list $gate $feed $pin $register $late $mark]
                if {$sram ni $srams} {
                    lappend srams $sram
                }
            } else {
                lappend failures "$path: SRAM table line not understood: $line"
            }
            continue
        }
        if {$section eq "gates"} {
            if {$line eq ""} {
                set section end
            } elseif {[regexp $gate_pattern $line -> class gates pins out_least out_most stage least mean most limit mark]} {
                set gate_figures($column,$class) [list $gates $pins $out_most $stage $most $mark]
                if {$class ni $classes} {
                    lappend classes $class
                }
            } else {
                lappend failures "$path: gate table line not understood: $line"
            }
            continue
        }
        if {$section eq "table"} {
            if {$line eq ""} {
                set section tail
                continue
            }
            if {[regexp {^(.+?) +0  no pins found$} $line -> region]} {
                set figures($column,$region) {0 - - - - FAIL}
            } elseif {[regexp "$region_pattern\$" $line -> region pins least mean most insertion_mark skew limit skew_mark]} {
                set marks [list $insertion_mark $skew_mark]
                set figures($column,$region) [list $pins $most $skew - - $marks]
            } elseif {[regexp "$region_pattern$split_pattern" $line -> region pins least mean most insertion_mark \
                    skew limit skew_mark trunk trunk_mark tree_least tree_most tree_mark]} {
                set marks [list $insertion_mark $skew_mark $trunk_mark $tree_mark]
                set figures($column,$region) [list $pins $most $skew $trunk $tree_most $marks]
            } else {
                lappend failures "$path: table line not understood: $line"
                continue
            }
            if {$region ni $regions} {
                lappend regions $region
            }
            continue
        }
        if {[regexp {^FAIL (.*)$} $line -> failure]} {
            lappend failures "$column: $failure"
        } elseif {[regexp {^result: (passed|failed)$} $line -> result]} {
            set status($column) $result
        }
    }
    if {$section ni {end sram_head sram_broken srams done split_head split_broken split complete}} {
        lappend failures "$path: no complete region and gate tables"
    } elseif {$section ni {done split_head split_broken split complete}} {
        lappend failures "$path: no complete table of SRAM clock pins"
    } elseif {$section ne "complete"} {
        lappend failures "$path: no complete table of fine-gated and plain registers"
    }
    if {$status($column) eq ""} {
        lappend failures "$path: no result line"
    }
}

# SUMMARY
set file [open $summary w]
puts $file "trunk plan summary of [llength $reports] reports"
puts $file ""
puts $file [format "%-12s %-8s %s" report result file]
foreach column $columns {
    puts $file [format "%-12s %-8s %s" $column $status($column) [file tail $path_of($column)]]
}
puts $file ""
set heading [format "%-24s" ""]
set names [format "%-24s" region]
foreach column $columns {
    append heading [format " %-15s" $column]
    append names [format " %7s %7s" most skew]
}
append heading [format " %-20s" " worst of all"]
append names [format " %7s %7s %-4s" trunk tree result]
puts $file $heading
puts $file $names
foreach region $regions {
    set line [format "%-24s" $region]
    set result PASS
    set trunks {}
    set trees {}
    foreach column $columns {
        if {![info exists figures($column,$region)]} {
            append line [format " %7s %7s" - -]
            set result FAIL
            lappend failures "$column: no row for $region"
            continue
        }
        lassign $figures($column,$region) pins most skew trunk tree marks
        append line [format " %7s %7s" $most $skew]
        if {"FAIL" in $marks} {
            set result FAIL
        }
        if {$trunk ne "-"} {
            lappend trunks $trunk
            lappend trees $tree
        }
    }
    set trunk [expr {[llength $trunks] ? [tcl::mathfunc::max {*}$trunks] : "-"}]
    set tree [expr {[llength $trees] ? [tcl::mathfunc::max {*}$trees] : "-"}]
    append line [format " %7s %7s %-4s" $trunk $tree $result]
    puts $file $line
}
puts $file ""

# SPREAD BY REGION
# The top's gated region beside the partitions' gated regions and the block, from the table above
puts $file "Spread of the top's gated region beside the partitions'"
puts $file [format "%-12s %9s %10s %10s %9s" report top partitions partitions block]
puts $file [format "%-12s %9s %10s %10s %9s" "" gated least most skew]
foreach column $columns {
    set partition_skews {}
    foreach region $regions {
        if {[regexp {^(\S+) gated$} $region -> name] && $name ne "top" && [info exists figures($column,$region)]} {
            set skew [lindex $figures($column,$region) 2]
            if {$skew ne "-"} {
                lappend partition_skews $skew
            }
        }
    }
    set top_skew -
    set block_skew -
    if {[info exists figures($column,top\ gated)]} {
        set top_skew [lindex $figures($column,top\ gated) 2]
    }
    if {[info exists figures($column,block)]} {
        set block_skew [lindex $figures($column,block) 2]
    }
    if {[llength $partition_skews] == 0 || $top_skew eq "-" || $block_skew eq "-"} {
        lappend failures "$column: no gated spread of the top, a partition or the block"
        puts $file [format "%-12s %9s %10s %10s %9s" $column $top_skew - - $block_skew]
        continue
    }
    puts $file [format "%-12s %9s %10s %10s %9s" $column $top_skew [tcl::mathfunc::min {*}$partition_skews] \
        [tcl::mathfunc::max {*}$partition_skews] $block_skew]
}
puts $file ""

# GATES BELOW THE REGIONAL GATES
set heading [format "%-30s" ""]
set names [format "%-30s" class]
foreach column $columns {
    append heading [format " %-27s" $column]
    append names [format " %5s %5s %7s %7s" gates pins output sinks]
}
append names [format " %-4s" result]
puts $file $heading
puts $file $names
if {[llength $classes] == 0} {
    lappend failures "no gate row in any report"
}
foreach class $classes {
    set line [format "%-30s" $class]
    set result -
    foreach column $columns {
        if {![info exists gate_figures($column,$class)]} {
            append line [format " %5s %5s %7s %7s" - - - -]
            set result FAIL
            lappend failures "$column: no gate row for $class"
            continue
        }
        lassign $gate_figures($column,$class) gates pins out_most stage most mark
        append line [format " %5s %5s %7s %7s" $gates $pins $out_most $most]
        if {$mark eq "FAIL"} {
            set result FAIL
        } elseif {$mark eq "PASS" && $result ne "FAIL"} {
            set result PASS
        }
    }
    append line [format " %-4s" $result]
    puts $file [string trimright $line]
}
puts $file ""

# FINE-GATED AGAINST PLAIN REGISTERS
set heading [format "%-19s" ""]
set names [format "%-19s" "region and set"]
foreach column $columns {
    append heading [format " %-29s" $column]
    append names [format " %5s %7s %7s %7s" pins mean most spread]
}
append names [format " %7s" offset]
puts $file "Registers behind fine gates against the plain registers of their region"
puts $file $heading
puts $file $names
if {[llength $split_regions] == 0} {
    lappend failures "no row of fine-gated or plain registers in any report"
}
foreach region $split_regions {
    foreach group {fine-gated plain} {
        set line [format "%-19s" "$region $group"]
        set offsets {}
        foreach column $columns {
            if {![info exists split_figures($column,$region,$group)]} {
                append line [format " %5s %7s %7s %7s" - - - -]
                lappend failures "$column: no $group row for $region"
                continue
            }
            lassign $split_figures($column,$region,$group) pins mean most spread offset
            append line [format " %5s %7s %7s %7s" $pins $mean $most $spread]
            if {$offset ne "-"} {
                lappend offsets $offset
            }
        }
        set offset -
        foreach value $offsets {
            if {$offset eq "-" || abs($value) > abs($offset)} {
                set offset $value
            }
        }
        append line [format " %7s" $offset]
        puts $file [string trimright $line]
    }
}
puts $file ""

# SRAM CLOCK PINS AGAINST THEIR LEAVES
set heading [format "%-36s" ""]
set names [format "%-36s" sram]
foreach column $columns {
    append heading [format " %-15s" $column]
    append names [format " %7s %7s" pin late]
}
append names [format " %7s %-4s" worst result]
puts $file "SRAM clock pins against the registers of their leaves"
puts $file $heading
puts $file $names
if {[llength $srams] == 0} {
    lappend failures "no SRAM clock pin in any report"
}
foreach sram $srams {
    set line [format "%-36s" $sram]
    set result PASS
    set lates {}
    foreach column $columns {
        if {![info exists sram_figures($column,$sram)]} {
            append line [format " %7s %7s" - -]
            set result FAIL
            lappend failures "$column: no SRAM row for $sram"
            continue
        }
        lassign $sram_figures($column,$sram) gate feed pin register late mark
        append line [format " %7s %7s" $pin $late]
        lappend lates $late
        if {$mark ne "PASS"} {
            set result FAIL
        }
    }
    set worst [expr {[llength $lates] ? [tcl::mathfunc::max {*}$lates] : "-"}]
    append line [format " %7s %-4s" $worst $result]
    puts $file $line
}
puts $file ""
puts $file "Figures in ps from each report. Most is the largest insertion delay of the region, and the result"
puts $file "fails where any report fails one of its figures. In the gate table, output is the latest arrival at"
puts $file "the outputs of the class's gates and sinks the latest arrival at the pins behind them, and the result"
puts $file "is that of the reports that judge the class. In the SRAM table, pin is the arrival at the SRAM's"
puts $file "clock pin and late that less the arrival at the latest register of its leaf, which the Clock plan"
puts $file "allows to be 0.0 ps at most. The fine-gated and plain registers are those of a region's gated set,"
puts $file "split by whether a fine gate stands on their clock path. Offset is the fine-gated mean less the plain"
puts $file "mean, the largest of any report, and the rows carry no limit of their own."
puts $file ""
foreach failure $failures {
    puts $file "FAIL $failure"
}
puts $file "result: [expr {[llength $failures] ? "failed" : "passed"}]"
close $file

foreach failure $failures {
    puts "FAIL $failure"
}
puts "trunk summary: [expr {[llength $failures] ? "failed" : "passed"}], see $summary"
exit [expr {[llength $failures] ? 1 : 0}]
