set design $::env(DESIGN)
source flow/$design/setup.tcl

read_db $build/eco.odb
set output $::env(HANDOFF_SDC)

# READ BACK
# A second session reads the written file alone and writes what the timer made of it, for comparison
# with the project's constraints.
if {[info exists ::env(HANDOFF_READ_BACK)]} {
    source $output
    write_sdc -digits 6 $::env(HANDOFF_READ_BACK)
    exit
}

namespace eval handoff {
    namespace eval real {}
    variable calls {}
    variable made
    variable depth 0
    variable constraint_commands {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
        set_propagated_clock set_clock_groups set_clock_sense set_sense set_timing_derate set_case_analysis
        set_logic_zero set_logic_one set_logic_dc set_driving_cell set_drive set_input_transition set_load
        set_input_delay set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path
        set_disable_timing set_max_transition set_max_capacitance set_max_fanout group_path set_ideal_network
        set_data_check set_min_pulse_width set_max_time_borrow set_clock_gating_check set_operating_conditions
        set_wire_load_model
    }
    variable query_commands {
        get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
        all_inputs all_outputs all_clocks all_registers
    }
    # Each of these must carry a written reason in the project's constraints.
    variable exceptions {
        set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups set_case_analysis
        set_disable_timing set_logic_zero set_logic_one set_logic_dc set_clock_sense set_sense
    }
    variable query_of_type {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
        LibertyCell get_lib_cells LibertyPort get_lib_pins LibertyLibrary get_libs}

    # The line of the project's constraints that made the call, or 0 for a call from elsewhere, such as
    # the helper that the constraints source.
    proc site {} {
        set frame [info frame [expr {[info frame] - 2}]]
        if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::handoff::source} {
            return [dict get $frame line]
        }
        return 0
    }

    proc record {command args} {
        variable depth
        set line [site]
        if {$depth == 0 && $line} {
            if {$command in {set_input_delay set_output_delay}} {
                set args [functional_reference $args]
            }
            lappend ::handoff::calls [list $line $command $args]
        }
        incr depth
        set call [list ::handoff::real::$command {*}$args]
        catch {uplevel 1 $call} result options
        incr depth -1
        return -options $options $result
    }

    proc query {command args} {
        set call [list ::handoff::real::$command {*}$args]
        set result [uplevel 1 $call]
        if {$result ne ""} {
            set ::handoff::made($result) [list $command {*}$args]
        }
        return $result
    }

    # REFERENCE REGISTERS
    # A later fix may take a spare flop, so a port delay never counts from one. Where the constraints
    # name a spare flop (every spare cell is named spare_*), the functional register nearest the same
    # mean arrival takes its place. The mean stays over every register of the clock, as the constraints
    # measure it, macros and clock gates left out.
    variable replaced {}

    proc spare_pin {pin} {
        string match spare_* [get_full_name [$pin instance]]
    }

    proc functional_reference {arguments} {
        variable replaced
        set at [lsearch -exact $arguments -reference_pin]
        if {$at < 0 || ![spare_pin [lindex $arguments $at+1]]} {
            return $arguments
        }
        set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
        if {![dict exists $replaced $clock]} {
            dict set replaced $clock [nearest_functional $clock [lindex $arguments $at+1]]
        }
        lset arguments $at+1 [lindex [dict get $replaced $clock] 0]
        return $arguments
    }

    # Arrival of the rising edge at each corner, midway between early and late
    proc register_arrivals {clock} {
        set scenes [lmap scene [sta::scenes] { $scene name }]
        set head "([get_name [lindex [real::get_clocks $clock] 0]] ^) r "
        set arrivals {}
        foreach pin [real::all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [$pin instance]
            if {[get_property $cell is_macro]} continue
            set gate 0
            foreach output [real::get_pins -of_objects $cell -filter "direction == output"] {
                if {[sta::is_clock $output]} { set gate 1 }
            }
            if {$gate} continue
            set times {}
            foreach scene $scenes {
                with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
                set at [string first $head $text]
                if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
                    lappend times [expr {($early + $late) / 2}]
                }
            }
            if {[llength $times] == [llength $scenes]} {
                dict set arrivals $pin $times
            }
        }
        return $arrivals
    }

    proc nearest_functional {clock spare} {
        set arrivals [register_arrivals $clock]
        if {![dict size $arrivals]} {
            error "handoff: $clock reaches no register, yet the constraints count from [get_full_name $spare]"
        }
        set sums {}
        foreach times [dict values $arrivals] {
            if {![llength $sums]} {
                set sums $times
                continue
            }
            set sums [lmap sum $sums time $times { expr {$sum + $time} }]
        }
        set means [lmap sum $sums { expr {$sum / [dict size $arrivals]} }]
        set ranked {}
        dict for {pin times} $arrivals {
            set off 0.0
            foreach time $times mean $means {
                set off [expr {max($off, abs($time - $mean))}]
            }
            lappend ranked [list $off [get_full_name $pin] $pin [spare_pin $pin]]
        }
        set ranked [lsort -real -index 0 [lsort -index 1 $ranked]]

        # The constraints' own choice must come out nearest in this measure too, or the two disagree.
        set spare_name [get_full_name $spare]
        set first [lindex $ranked 0]
        set own [lsearch -exact -index 1 $ranked $spare_name]
        if {$own < 0 || [lindex $ranked $own 0] - [lindex $first 0] > 0.001} {
            error "handoff: $clock: the constraints count from $spare_name, but [lindex $first 1] is nearer the mean here"
        }
        set functional [lsearch -exact -index 3 -inline $ranked 0]
        if {$functional eq ""} {
            error "handoff: every register of $clock is a spare flop, and the hand-off never counts from one"
        }
        lassign $functional off name pin
        puts [format "handoff: %s counts from %s, %.3f ps off the mean at worst, in place of the spare flop %s (%.3f ps); %d registers, %d of them spare flops, mean %s ps" \
            $clock $name $off $spare_name [lindex $ranked $own 0] [llength $ranked] [llength [lsearch -all -index 3 $ranked 1]] \
            [join [lmap mean $means { format %.3f $mean }] /]]
        return [list $pin $off]
    }

    foreach command $constraint_commands {
        if {[info commands ::$command] eq ""} continue
        rename ::$command ::handoff::real::$command
        interp alias {} ::$command {} ::handoff::record $command
    }
    foreach command $query_commands {
        if {[info commands ::$command] eq ""} continue
        rename ::$command ::handoff::real::$command
        interp alias {} ::$command {} ::handoff::query $command
    }

    # A pattern list in braces, each name bare, unless a name needs quoting of its own.
    proc pattern {words} {
        if {$words eq ""} {
            return "{}"
        }
        if {[llength $words] == 1 && [lindex $words 0] eq $words && ![regexp {[\[\]$\\\s{}";]} $words]} {
            return $words
        }
        foreach word $words {
            if {[regexp {[\s{}\\]} $word]} { return [list $words] }
        }
        return "{[join $words { }]}"
    }

    proc render_query {call} {
        set words [list [lindex $call 0]]
        foreach word [lrange $call 1 end] {
            if {[string match -* $word]} {
                lappend words $word
            } else {
                lappend words [pattern $word]
            }
        }
        return "\[[join $words { }]\]"
    }

    # An argument that holds design objects is written as the query that finds them.
    proc render {word} {
        variable made
        variable query_of_type
        if {[info exists made($word)]} {
            return [render_query $made($word)]
        }
        set types {}
        foreach item $word {
            if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $item -> type]} {
                set types {}
                break
            }
            dict lappend types $type [get_full_name $item]
        }
        if {![dict size $types]} {
            return [pattern $word]
        }
        set queries {}
        dict for {type names} $types {
            if {![dict exists $query_of_type $type]} { error "no query for a $type object" }
            lappend queries [render_query [list [dict get $query_of_type $type] [lsort -dictionary -unique $names]]]
        }
        return [join $queries { }]
    }
}

# COMMENTS
# Each line of the constraints gets the section heading above it, the last comment under that heading,
# which is written out with it, and the comment that opens its own paragraph, which an exception must
# have as its reason.
proc read_comments {file} {
    set stream [open $file]
    set lines [split [read $stream] "\n"]
    close $stream
    set section ""
    set reason {}
    set own {}
    set block {}
    set notes [dict create]
    set number 0
    foreach line $lines {
        incr number
        set text [string trim $line]
        if {[string match #* $text]} {
            lappend block [string trim [string range $text 1 end]]
            continue
        }
        set opening {}
        set closed [llength $block]
        if {$closed} {
            if {[regexp {^[A-Z][A-Z0-9_ ,/&-]*$} [lindex $block 0]]} {
                set section [lindex $block 0]
                set opening [lrange $block 1 end]
            } else {
                set opening $block
            }
            set reason $opening
            set block {}
        }
        if {$text eq ""} {
            set own {}
            continue
        }
        if {$closed} {
            set own $opening
        }
        dict set notes $number [list $section $reason $own]
    }
    return $notes
}

proc write_comment {stream lines} {
    foreach line $lines {
        puts $stream "# $line"
    }
}

# PROJECT CONSTRAINTS
# Read as the sign-off reads them: the routed layout with its parasitics, the clock tree built, and
# no flow variable set.
set constraints $::env(HANDOFF_CONSTRAINTS)
set spef $::env(HANDOFF_SPEF)
set ::handoff::source [file normalize $constraints]
read_spef $spef
set ::clock_tree_built 1
if {[catch {source $constraints} error]} {
    puts "write_handoff_sdc: $constraints failed: $error"
    exit 1
}
set effective [file rootname $output].project.sdc
write_sdc -digits 6 $effective

# HAND-OFF CONSTRAINTS
set notes [read_comments $constraints]
set stream [open $output w]
puts $stream "# Generated by scripts/write_handoff_sdc.tcl from $constraints, read on $build/eco.odb with the hand-off's [file tail $spef]. Regenerate it rather than edit it."
puts $stream "# A port delay with -reference_pin counts from the clock's arrival at that register, the functional register"
puts $stream "# nearest the mean arrival over the top's own registers at the slow and fast corners. It is never a spare flop,"
puts $stream "# which a later fix may take. A clock that reaches no register of the top counts from its port."
puts $stream ""
puts $stream "# UNITS"
puts $stream "set_units -time ps -capacitance fF"

set missing {}
set last_section ""
set last_reason {}
foreach call $::handoff::calls {
    lassign $call line command arguments
    lassign [dict get $notes $line] section reason own
    if {$command in $::handoff::exceptions && ![llength $own]} {
        lappend missing "$constraints:$line $command"
    }
    if {$section ne $last_section} {
        puts $stream ""
        write_comment $stream [list $section]
        write_comment $stream $reason
    } elseif {$reason ne $last_reason} {
        puts $stream ""
        write_comment $stream $reason
    }
    set last_section $section
    set last_reason $reason
    puts $stream [join [list $command {*}[lmap word $arguments { ::handoff::render $word }]] { }]
}

puts $stream ""
puts $stream "# CLOCK TREE"
puts $stream "# The block is routed, so its clocks are propagated."
puts $stream "set_propagated_clock \[all_clocks\]"
close $stream

if {[llength $missing]} {
    file delete $output
    puts "write_handoff_sdc: exceptions without a written reason:"
    puts [join $missing "\n"]
    exit 1
}

# ROUND TRIP
# The written file is read back in a session of its own and must give the timer the same constraints.
set read_back [file rootname $output].read_back.sdc
if {[catch {
    exec env HANDOFF_READ_BACK=$read_back [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr
} error]} {
    puts "write_handoff_sdc: the read back session failed: $error"
    exit 1
}
if {[catch {exec diff $effective $read_back} difference]} {
    puts "write_handoff_sdc: $output does not give the constraints of $constraints:"
    puts [join [lrange [split $difference "\n"] 0 40] "\n"]
    exit 1
}
file delete $effective $read_back
set replaced [dict keys $::handoff::replaced]
set source_name [expr {[llength $replaced] ? "$constraints with functional reference registers for [join $replaced {, }]" : $constraints}]
puts "write_handoff_sdc: $output written, [llength $::handoff::calls] constraints, equal to $source_name on read back"
exit 0
