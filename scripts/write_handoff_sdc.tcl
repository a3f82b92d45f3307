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
source $constraints
set effective [file rootname $output].project.sdc
write_sdc -digits 6 $effective

# HAND-OFF CONSTRAINTS
set notes [read_comments $constraints]
set stream [open $output w]
puts $stream "# Generated by scripts/write_handoff_sdc.tcl from $constraints, read on $build/eco.odb with the hand-off's [file tail $spef]. Regenerate it rather than edit it."
puts $stream "# A port delay with -reference_pin counts from the clock's arrival at that register, the one nearest the mean"
puts $stream "# arrival over the top's own registers at the slow and fast corners. A clock that reaches no register of the"
puts $stream "# top counts from its port."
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
puts "write_handoff_sdc: $output written, [llength $::handoff::calls] constraints, equal to $constraints on read back"
exit 0
