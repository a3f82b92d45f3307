set session $::env(READINESS_SESSION)
set report $::env(READINESS_REPORT)

proc stop {message} {
    puts "ECO READINESS FAIL: $message"
    exit 1
}

# VERDICT
# Run under tclsh once the sessions have written their tables: setup at SS and hold at FF together decide
# whether a pin takes an insertion with the nearest spare of a flavour.
proc read_table {file_name} {
    if {![file exists $file_name]} {
        stop "no session table $file_name"
    }
    set file [open $file_name]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    if {[lindex $lines end] ne "# end"} {
        stop "$file_name is cut short"
    }
    set rows {}
    set meta {}
    foreach line $lines {
        if {[regexp {^# (period|flavours|beside) (.*)$} $line -> key value]} {
            dict set meta $key $value
            continue
        }
        if {[string match "#*" $line]} continue
        set fields [split $line \t]
        if {[lindex $fields 0] eq "level"} {
            set header $fields
            continue
        }
        if {![info exists header] || [llength $fields] != [llength $header]} {
            stop "unreadable line in $file_name: $line"
        }
        set row {}
        foreach key $header value $fields {
            dict set row $key $value
        }
        lappend rows $row
    }
    if {![llength $rows]} {
        stop "$file_name has no row"
    }
    return [list $meta $rows]
}

proc register_base {pin} {
    regsub {\$_[A-Z0-9_]+/D$} $pin {} base
    return $base
}

proc worse {a b} {
    if {$a eq "-"} { return $b }
    if {$b eq "-"} { return $a }
    expr {$a < $b ? $a : $b}
}

if {$session eq "verdict"} {
    set pins {}
    set flavours {}
    set periods {}
    foreach file_name $::env(READINESS_TABLES) {
        lassign [read_table $file_name] meta rows
        lappend periods [dict get $meta period]
        set beside [dict get $meta beside]
        foreach flavour [dict get $meta flavours] {
            if {$flavour ni $flavours} { lappend flavours $flavour }
        }
        foreach row $rows {
            set key [list [dict get $row level] [dict get $row pin]]
            set check [dict get $row check]
            foreach column {unit register gate x y} {
                dict set pins $key $column [dict get $row $column]
            }
            dict set pins $key $check base [dict get $row base]
            dict set pins $key $check beside [dict get $row beside]
            foreach flavour [dict get $meta flavours] {
                foreach column {spare distance after} {
                    dict set pins $key $check $flavour $column [dict get $row ${flavour}_$column]
                }
            }
        }
    }
    set periods [lsort -unique $periods]
    if {[llength $periods] != 1} {
        stop "sessions ran at different core_clk periods: $periods"
    }

    set out [open $report w]
    puts $out "# One-gate insertion on every register D pin of the control units and every enable pin of the top's"
    puts $out "# fine gates, core_clk period $periods ps. Written by tests/eco/readiness.tcl. Setup at SS, hold at FF,"
    puts $out "# in ps, no offset credited; distance from the pin to the spare's cell centre, manhattan, in um."
    puts $out "# beside: a new $beside as close as given. gate: the fine gate on the register's clock path."
    set header [list level unit pin register gate x y setup_base hold_base]
    foreach flavour $flavours {
        lappend header ${flavour}_spare ${flavour}_um ${flavour}_setup ${flavour}_hold
    }
    lappend header beside_setup beside_hold verdict
    puts $out [join $header \t]
    set cannot {}
    set counts {}
    set problems {}
    set outcome {}
    dict for {key entry} $pins {
        lassign $key level pin
        foreach check {setup hold} {
            if {![dict exists $entry $check]} {
                lappend problems "$level $pin: no $check reading"
                dict set entry $check base "-"
                dict set entry $check beside "-"
            }
        }
        set unit [dict get $entry unit]
        set row [list $level $unit $pin [dict get $entry register] [dict get $entry gate] [dict get $entry x] \
            [dict get $entry y] [dict get $entry setup base] [dict get $entry hold base]]
        set takes {}
        set worst_after "-"
        foreach flavour $flavours {
            set spare "-"
            set distance "-"
            set readings {}
            foreach check {setup hold} {
                if {[dict exists $entry $check $flavour]} {
                    set spare [dict get $entry $check $flavour spare]
                    set distance [dict get $entry $check $flavour distance]
                    lappend readings [dict get $entry $check $flavour after]
                } else {
                    lappend readings "-"
                }
            }
            lappend row $spare $distance {*}$readings
            if {$spare eq "-"} continue
            set reading [worse {*}$readings]
            set worst_after [expr {$worst_after eq "-" ? $reading : max($worst_after, $reading)}]
            if {"-" ni $readings && $reading >= 0} {
                lappend takes $flavour
            }
        }
        lappend row [dict get $entry setup beside] [dict get $entry hold beside]
        set base [worse [dict get $entry setup base] [dict get $entry hold base]]
        if {[dict get $entry setup base] eq "-" && [dict get $entry hold base] eq "-"} {
            set verdict "untimed"
        } elseif {[llength $takes]} {
            set verdict "takes [join $takes ,]"
        } elseif {$base ne "-" && $base < 0} {
            set verdict "cannot (base below zero)"
        } else {
            set verdict "cannot"
        }
        lappend row $verdict
        puts $out [join $row \t]
        dict set outcome $key [list $verdict $worst_after [dict get $entry gate]]
        dict incr counts "$level $unit pins"
        if {[string match cannot* $verdict]} {
            dict incr counts "$level $unit cannot"
            lappend cannot [list $level $unit $pin $worst_after $verdict $row]
        }
        if {$verdict eq "untimed"} {
            dict incr counts "$level $unit untimed"
        }
    }
    puts $out "# end"
    close $out

    foreach problem $problems {
        puts "ECO READINESS FAIL: $problem"
    }
    set total 0
    set failing 0
    set enable_total 0
    set enable_failing 0
    dict for {name count} $counts {
        if {![string match "* pins" $name]} continue
        lassign $name level unit
        set misses [expr {[dict exists $counts "$level $unit cannot"] ? [dict get $counts "$level $unit cannot"] : 0}]
        set untimed [expr {[dict exists $counts "$level $unit untimed"] ? [dict get $counts "$level $unit untimed"] : 0}]
        set kind [expr {$unit eq "fine_gate" ? "enable pins" : "D pins"}]
        puts [format "eco readiness %-4s %-11s %5d %s, %4d cannot take a one-gate insertion, %d untimed" $level $unit $count $kind $misses $untimed]
        if {$unit eq "fine_gate"} {
            incr enable_total $count
            incr enable_failing $misses
        } else {
            incr total $count
            incr failing $misses
        }
    }
    puts "eco readiness: pins that cannot take a one-gate insertion with any free spare, worst first"
    foreach item [lsort -real -index 3 [lmap item $cannot { if {[lindex $item 3] eq "-"} { lset item 3 -1e9 }; set item }]] {
        lassign $item level unit pin worst verdict
        puts [format "  %-4s %-11s %-52s best %8s ps  %s" $level $unit $pin [expr {$worst < -1e8 ? "-" : $worst}] $verdict]
    }

    # EARLIER RUN
    # The D pins that could not take an insertion in a reference run, from that run's verdict log, found
    # again by register name without the cell type that synthesis appends, since that changes where a
    # register's enable moved into a fine gate. A pin that takes one now and sits behind a fine gate was
    # freed by the multiplexer that went.
    set reference [expr {[info exists ::env(READINESS_REFERENCE)] ? $::env(READINESS_REFERENCE) : ""}]
    if {$reference ne ""} {
        if {![file exists $reference]} {
            stop "no reference verdict $reference"
        }
        set file [open $reference]
        set reference_lines [split [read $file] \n]
        close $file
        set listed {}
        set stated ""
        foreach line $reference_lines {
            if {[regexp {^  (site|top) +(\S+) +(\S+) +best +(\S+) ps +cannot} $line -> level unit pin best]} {
                lappend listed [list $level $unit $pin $best]
            } else {
                regexp {^ECO READINESS: .* (\d+) cannot take a one-gate insertion} $line -> stated
            }
        }
        if {$stated eq "" || [llength $listed] != $stated} {
            stop "reference verdict $reference lists [llength $listed] pins against its count of '$stated'"
        }
        set by_base {}
        dict for {key result} $outcome {
            lassign $key level pin
            dict set by_base [list $level [register_base $pin]] [list $pin {*}$result]
        }
        set freed_file [file rootname $report]_freed.tsv
        set freed_out [open $freed_file w]
        puts $freed_out "# The D pins that could not take a one-gate insertion in $reference, read again."
        puts $freed_out "# Written by tests/eco/readiness.tcl. best: the best reading over the spares, in ps."
        puts $freed_out [join {level unit reference_pin reference_best pin best gate verdict status} \t]
        set statuses {}
        set freed {}
        foreach item $listed {
            lassign $item level unit pin best
            set key [list $level [register_base $pin]]
            if {![dict exists $by_base $key]} {
                set status gone
                set row [list $level $unit $pin $best - - - - $status]
            } else {
                lassign [dict get $by_base $key] now verdict after gate
                if {[string match cannot* $verdict] || $verdict eq "untimed"} {
                    set status "still $verdict"
                } elseif {$gate ne "-"} {
                    set status "freed, multiplexer went"
                    lappend freed [list $now $best $after $gate]
                } else {
                    set status "freed, no fine gate"
                    lappend freed [list $now $best $after $gate]
                }
                set row [list $level $unit $pin $best $now $after $gate $verdict $status]
            }
            puts $freed_out [join $row \t]
            dict incr statuses $status
        }
        puts $freed_out "# end"
        close $freed_out
        puts "eco readiness: the [llength $listed] D pins that could not take an insertion in $reference"
        dict for {status count} $statuses {
            puts [format "  %-26s %3d" $status $count]
        }
        puts "eco readiness: [llength $freed] of [llength $listed] now take one (table $freed_file)"
        foreach item $freed {
            lassign $item pin best after gate
            puts [format "  %-60s was %8s ps, now %8s ps, behind %s" $pin $best $after $gate]
        }
    }

    if {[llength $problems]} {
        exit 1
    }
    set enable_text [expr {$enable_total ? ", and $enable_total fine gate enable pins, $enable_failing of which cannot" : ""}]
    puts "ECO READINESS: $total D pins read at $periods ps, $failing cannot take a one-gate insertion$enable_text (table $report)"
    exit 0
}

# SESSION
set platform $::env(PLATFORM_DIR)
set corner $::env(READINESS_CORNER)
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set side [expr {$check eq "setup" ? "max" : "min"}]
set level $session
foreach name [list $::env(READINESS_DEF) $::env(READINESS_SPEF) $::env(READINESS_NETLIST)] {
    if {![file exists $name]} {
        stop "$level: no layout file $name"
    }
}

set_thread_count $::env(THREADS)
foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
if {$level eq "top"} {
    foreach name [list $::env(READINESS_PARTITION_LIB) $::env(READINESS_PARTITION_LEF)] {
        if {![file exists $name]} {
            stop "$level: no partition view $name"
        }
    }
    read_liberty $::env(READINESS_PARTITION_LIB)
    read_lef $::env(READINESS_PARTITION_LEF)
}
if {[catch {read_def $::env(READINESS_DEF)} message] || [get_cells -quiet *] eq ""} {
    stop "$level: cannot read $::env(READINESS_DEF): $message"
}

# The SPEF is read again after the constraints, as sign-off does, because the port delays ask for
# arrivals and the timer then keeps the nets' reduced models.
if {[catch {read_spef $::env(READINESS_SPEF)} message]} {
    stop "$level: cannot read $::env(READINESS_SPEF): $message"
}
set ::clock_tree_built 1
read_sdc constraints/$::env(READINESS_DESIGN)_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(READINESS_SPEF)
source tools/timing.tcl

set period [get_property [get_clocks core_clk] period]
if {abs($period - $::env(READINESS_PERIOD)) > 0.01} {
    stop "$level: core_clk period is $period ps, the check asks for $::env(READINESS_PERIOD) ps"
}
puts "eco readiness $level $corner: core_clk period $period ps"

# WIRE VALUES
set rc_file [open $platform/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> wire_resistance wire_capacitance]} {
    stop "no signal wire values in $platform/setRC.tcl"
}

# NETS AND PINS
proc plain {name} { string map {\\ {}} $name }
proc pin_name {pin} { lindex [split [get_full_name $pin] /] end }

proc leaf_pins {net direction} {
    lmap pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
        if {[get_property $pin is_hierarchical]} continue
        set pin
    }
}

proc net_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    expr {$net in {"" NULL} ? "" : $net}
}

proc driver_of {net} {
    set drivers [concat [leaf_pins $net output] [get_ports -quiet -of_objects $net -filter "direction == input"]]
    if {[llength $drivers] != 1} {
        return ""
    }
    return [lindex $drivers 0]
}

proc is_tie {pin} {
    if {[string match *_p_Port $pin]} { return 0 }
    string match TIE* [get_property [get_property $pin instance] ref_name]
}

proc pin_centre {pin} {
    if {[string match *_p_Port $pin]} {
        set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    } else {
        set box [[sta::sta_to_db_pin $pin] getBBox]
    }
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

proc cell_centre {inst} {
    set box [[sta::sta_to_db_inst $inst] getBBox]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_capacitance {pin} {
    if {[string match *_p_Port $pin]} { return 0.0 }
    get_property [get_property $pin liberty_port] capacitance
}

# STAR WIRES
# Each touched net is a star of straight branches from its driver, each as long as the manhattan distance
# to its load, as the patch's slack models a patched net. A branch is a uniform line cut into ten
# sections. Its first three admittance moments give the driver's pi load, and each load gets the branch's
# own Elmore delay.
proc set_star {driver lengths} {
    set y1 0.0
    set y2 0.0
    set y3 0.0
    set elmore {}
    dict for {load length} $lengths {
        set pin_cap [pin_capacitance $load]
        set resistance [expr {$::wire_resistance * $length / 10.0}]
        set capacitance [expr {$::wire_capacitance * $length / 10.0}]
        set m1 $pin_cap
        set m2 0.0
        set m3 0.0
        for {set section 0} {$section < 10} {incr section} {
            set m3 [expr {$m3 - 2.0 * $resistance * $m1 * $m2 + $resistance * $resistance * $m1 * $m1 * $m1}]
            set m2 [expr {$m2 - $resistance * $m1 * $m1}]
            set m1 [expr {$m1 + $capacitance}]
        }
        set y1 [expr {$y1 + $m1}]
        set y2 [expr {$y2 + $m2}]
        set y3 [expr {$y3 + $m3}]
        set total_resistance [expr {$::wire_resistance * $length}]
        dict set elmore $load [expr {$total_resistance * ($::wire_capacitance * $length / 2.0 + $pin_cap)}]
    }
    if {$y2 > -1e-9 || $y3 <= 1e-12} {
        sta::set_pi_model $driver $y1 0.0 0.0
    } else {
        set far [expr {$y2 * $y2 / $y3}]
        sta::set_pi_model $driver [expr {$y1 - $far}] [expr {-$y3 * $y3 / ($y2 * $y2 * $y2)}] $far
    }
    dict for {load delay} $elmore {
        sta::set_elmore $driver $load $delay
    }
}

# A net is annotated when the timer has a reduced model of its driver from the SPEF.
proc annotated {driver} {
    expr {[sta::find_pi_elmore $driver rise $::side] ne ""}
}

proc reading {pin} {
    set slack [get_property $pin slack_$::side]
    if {$slack eq "" || abs($slack) > 1e6} { return "-" }
    format %.2f $slack
}

# SPARES
# A free spare is one whose inputs all sit on tie cells and whose output drives nothing.
set spare_types [split $::env(READINESS_TYPES)]
set flavour_names {R RVT L LVT SL SLVT}
set spares {}
foreach inst [get_cells -quiet spare_*] {
    set master [get_property $inst ref_name]
    if {![regexp {^([A-Z]+[0-9]*)x[0-9p]+[a-z]*_ASAP7_75t_([A-Z]+)$} $master -> type vt]} continue
    if {$type ni $spare_types} continue
    set inputs {}
    set output ""
    set free 1
    foreach pin [get_pins -of_objects $inst] {
        set net [net_of $pin]
        if {[get_property $pin direction] eq "input"} {
            if {$net eq "" || [driver_of $net] eq "" || ![is_tie [driver_of $net]]} {
                set free 0
            }
            lappend inputs [pin_name $pin] [expr {$net eq "" ? "" : [get_full_name $net]}]
        } elseif {[get_property $pin direction] eq "output"} {
            if {$net ne "" && [llength [leaf_pins $net input]]} {
                set free 0
            }
            set output [list [pin_name $pin] [expr {$net eq "" ? "" : [get_full_name $net]}]]
        }
    }
    if {!$free || [llength $inputs] != 4 || $output eq ""} continue
    set flavour [dict get $flavour_names $vt]
    dict set spares $flavour [get_full_name $inst] [dict create master $master type $type \
        centre [cell_centre $inst] inputs $inputs output $output]
}
set flavours [lsort [dict keys $spares]]
if {![llength $flavours]} {
    stop "$level: no free two-input spare gate ($spare_types) in $::env(READINESS_DEF)"
}
foreach flavour $flavours {
    puts "eco readiness $level $corner: [dict size [dict get $spares $flavour]] free $flavour two-input spare gates"
}

# REGISTERS
set units {}
foreach {unit pattern} $::env(READINESS_UNITS) {
    dict set units $unit $pattern
}
set registers {}
foreach inst [all_registers -edge_triggered] {
    set name [plain [get_full_name $inst]]
    if {[string match spare_* $name]} continue
    dict for {unit pattern} $units {
        if {[regexp $pattern $name]} {
            dict lappend registers $unit $inst
            break
        }
    }
}
dict for {unit pattern} $units {
    if {![dict exists $registers $unit]} {
        stop "$level: no register of $unit (pattern $pattern)"
    }
}

# FINE GATES
# The gates that take their clock through the top's regional gate, past buffers and other gates, and
# clock no SRAM. Their enable pins are read as the D pins are, and each register records the fine gate
# nearest it on its clock path. An empty READINESS_TOP_GATE leaves the enables out, as the partition does.
proc gate_on_clock {pin} {
    if {$pin eq ""} {
        return ""
    }
    set net [net_of $pin]
    for {set step 0} {$net ne "" && $step < 64} {incr step} {
        set driver [driver_of $net]
        if {$driver eq "" || [string match *_p_Port $driver]} {
            return ""
        }
        set inst [get_property $driver instance]
        set master [get_property $inst ref_name]
        if {[string match ICG* $master]} {
            return $inst
        }
        set library_cell [get_property $inst liberty_cell]
        if {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} {
            return ""
        }
        set net [net_of [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]]
    }
    return ""
}

proc clock_pin {inst} {
    get_pins -of_objects $inst -filter "name == CLK"
}

set top_gate [expr {[info exists ::env(READINESS_TOP_GATE)] ? $::env(READINESS_TOP_GATE) : ""}]
set fine_gates {}
if {$top_gate ne ""} {
    if {[get_cells -quiet $top_gate] eq ""} {
        stop "$level: no top gate $top_gate"
    }
    foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
        if {[get_full_name $gate] eq $top_gate} continue
        set above [gate_on_clock [clock_pin $gate]]
        while {$above ne "" && [get_full_name $above] ne $top_gate} {
            set above [gate_on_clock [clock_pin $above]]
        }
        if {$above eq ""} continue
        set output_net [net_of [get_pins -of_objects $gate -filter "name == GCLK"]]
        set memory 0
        if {$output_net ne ""} {
            foreach load [leaf_pins $output_net input] {
                if {[get_property [get_property $load instance] ref_name] eq "fakeram_256x128"} {
                    set memory 1
                }
            }
        }
        if {!$memory} {
            dict set fine_gates [plain [get_full_name $gate]] $gate
        }
    }
    if {[dict size $fine_gates] == 0} {
        stop "$level: no fine gate takes its clock through $top_gate"
    }
    puts "eco readiness $level $corner: [dict size $fine_gates] fine gates behind $top_gate"
}

proc fine_gate_of {inst} {
    set gate [gate_on_clock [clock_pin $inst]]
    while {$gate ne ""} {
        if {[dict exists $::fine_gates [plain [get_full_name $gate]]]} {
            return [plain [get_full_name $gate]]
        }
        set gate [gate_on_clock [clock_pin $gate]]
    }
    return "-"
}

# BASE
set pins {}
set skipped {}
set unannotated {}
dict for {unit members} $registers {
    foreach inst $members {
        set data ""
        set output ""
        foreach pin [get_pins -of_objects $inst] {
            set name [pin_name $pin]
            if {$name eq "D"} { set data $pin }
            if {$name in {Q QN} && [get_property $pin direction] eq "output" && $output eq ""} { set output $pin }
        }
        if {$data eq "" || $output eq ""} {
            dict incr skipped $unit
            continue
        }
        set net [net_of $data]
        set driver [expr {$net eq "" ? "" : [driver_of $net]}]
        set entry [dict create unit $unit register [get_property $inst ref_name] pin $data output $output \
            net $net driver $driver centre [pin_centre $data] base [reading $data] gate [fine_gate_of $inst]]
        dict set pins [plain [get_full_name $data]] $entry
    }
}
puts "eco readiness $level $corner: [dict size $pins] register D pins of [join [dict keys $units] {, }]"
dict for {unit count} $skipped {
    puts "eco readiness $level $corner: $count registers of $unit without a D pin or an output left out"
}

# A gate enable has no register output beside it, so its insertion takes both inputs from the enable net.
set enables 0
dict for {name gate} $fine_gates {
    set enable [get_pins -of_objects $gate -filter "name == ENA"]
    set net [net_of $enable]
    set driver [expr {$net eq "" ? "" : [driver_of $net]}]
    dict set pins [plain [get_full_name $enable]] [dict create unit fine_gate register [get_property $gate ref_name] \
        pin $enable output "" net $net driver $driver centre [pin_centre $enable] base [reading $enable] \
        gate [fine_gate_of $gate]]
    incr enables
}
if {$enables} {
    puts "eco readiness $level $corner: $enables enable pins of the fine gates"
}

dict for {name entry} $pins {
    set driver [dict get $entry driver]
    if {$driver eq "" || [is_tie $driver]} continue
    if {![annotated $driver]} {
        lappend unannotated "[get_full_name $driver] (D net of $name)"
    }
    if {[dict get $entry output] ne "" && [net_of [dict get $entry output]] ne "" && ![annotated [dict get $entry output]]} {
        lappend unannotated "[get_full_name [dict get $entry output]] (output of $name)"
    }
}
if {[llength $unannotated]} {
    stop "$level: [llength $unannotated] nets without extracted parasitics, first [lindex $unannotated 0]"
}

# INSERTION
# Each insertion puts a gate of the spare's master in front of the D pin. The D net drives its first input
# and the register's own output its second, so that input's wire is as long as the spare's distance. The
# D net, the register's output net and the gate's output net become stars with the branch lengths of the
# spare's place. A new copy of the gate stands in for the spare, so that one spare can serve several pins
# of a batch.
proc nearest {flavour centre} {
    set best ""
    set best_distance 1e9
    dict for {name spare} [dict get $::spares $flavour] {
        set distance [manhattan $centre [dict get $spare centre]]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    list $best [format %.1f $best_distance]
}

dict for {flavour members} $spares {
    dict for {name spare} $members {
        set places {}
        foreach pin [get_pins -of_objects [get_cells $name]] {
            dict set places [pin_name $pin] [pin_centre $pin]
        }
        dict set spares $flavour $name places $places
    }
}

set beside_master $::env(READINESS_BESIDE_MASTER)
set beside_length $::env(READINESS_BESIDE_UM)
if {[llength [get_lib_cells -quiet */$beside_master]] != 1} {
    stop "no library cell $beside_master"
}

# Gates by master, made once and used again in every batch
set pool {}
proc gate_of {master index} {
    set name "readiness_${master}_$index"
    set gate [get_cells -quiet $name]
    if {$gate eq ""} {
        set gate [make_instance $name [get_lib_cells */$master]]
    }
    set inputs {}
    set output ""
    foreach pin [get_pins -of_objects $gate] {
        if {[get_property $pin direction] eq "input"} {
            lappend inputs [pin_name $pin] $pin
        } else {
            set output [list [pin_name $pin] $pin]
        }
    }
    list $gate $inputs $output
}

# JOBS
# A pin and the kind of gate put in front of it. An insertion changes the load of the D net's driver and
# of the register's output, so it moves the readings of every endpoint that these reach. Pins whose
# insertions could move each other's readings go into different batches.
set timed {}
dict for {name entry} $pins {
    set driver [dict get $entry driver]
    if {$driver eq "" || [is_tie $driver]} continue
    set reach {}
    foreach from [list $driver [dict get $entry output]] {
        if {$from eq ""} continue
        foreach end [get_fanout -from $from -endpoints_only] {
            set end_name [plain [get_full_name $end]]
            if {$end_name ne $name && [dict exists $pins $end_name]} {
                dict set reach $end_name 1
            }
        }
    }
    dict set timed $name [dict keys $reach]
}
set neighbours {}
dict for {name reach} $timed {
    foreach other $reach {
        dict set neighbours $name $other 1
        dict set neighbours $other $name 1
    }
}

set jobs {}
dict for {name reach} $timed {
    set centre [dict get $pins $name centre]
    foreach flavour $flavours {
        lassign [nearest $flavour $centre] spare distance
        lappend jobs [list $name $flavour $spare $distance]
    }
    lappend jobs [list $name beside "" $beside_length]
}

set batches {}
set blocked {}
set members {}
foreach job $jobs {
    set name [lindex $job 0]
    set index 0
    while {[dict exists $blocked $index $name]} {
        incr index
    }
    dict lappend batches $index $job
    dict set blocked $index $name 1
    if {[dict exists $neighbours $name]} {
        foreach other [dict keys [dict get $neighbours $name]] {
            dict set blocked $index $other 1
        }
    }
}
puts "eco readiness $level $corner: [llength $jobs] insertions on [dict size $timed] timed D pins in [dict size $batches] batches"

proc branch {a b} { format %.2f [manhattan $a $b] }

set readings {}
set stars {}
set start [clock seconds]
dict for {index batch} $batches {
    set used {}
    set edits {}
    foreach job $batch {
        lassign $job name kind spare distance
        set entry [dict get $pins $name]
        set data [dict get $entry pin]
        set net [dict get $entry net]
        set driver [dict get $entry driver]
        set output [dict get $entry output]
        if {$kind eq "beside"} {
            set master $beside_master
        } else {
            set master [dict get $spares $kind $spare master]
        }
        dict incr used $master
        lassign [gate_of $master [dict get $used $master]] gate inputs gate_output
        lassign [dict values $inputs] first second
        lassign $gate_output output_name gate_pin

        set made_output 0
        set enable [expr {$output eq ""}]
        set output_net [expr {$enable ? $net : [net_of $output]}]
        if {$output_net eq ""} {
            set output_net [make_net readiness_output_${index}_[llength $edits]]
            connect_pin $output_net $output
            set made_output 1
        }
        disconnect_pin $net $data
        set gate_net [make_net readiness_gate_${index}_[llength $edits]]
        connect_pin $net $first
        connect_pin $output_net $second
        connect_pin $gate_net $gate_pin
        connect_pin $gate_net $data

        # Branch lengths
        set data_place [pin_centre $data]
        set driver_place [pin_centre $driver]
        set output_place [expr {$enable ? $driver_place : [pin_centre $output]}]
        if {$kind eq "beside"} {
            set first_length [expr {[branch $driver_place $data_place] + $beside_length}]
            set second_length [expr {$enable ? $first_length : $beside_length}]
            set gate_length $beside_length
        } else {
            set places [dict get $spares $kind $spare places]
            lassign [dict keys $inputs] first_name second_name
            set first_length [branch $driver_place [dict get $places $first_name]]
            set second_length [branch $output_place [dict get $places $second_name]]
            set gate_length [branch [dict get $places $output_name] $data_place]
        }
        set lengths {}
        foreach load [leaf_pins $net input] {
            if {$load eq $first} {
                dict set lengths $load $first_length
            } elseif {$enable && $load eq $second} {
                dict set lengths $load $second_length
            } else {
                dict set lengths $load [branch $driver_place [pin_centre $load]]
            }
        }
        dict set stars $driver $lengths
        if {!$enable} {
            set lengths {}
            foreach load [leaf_pins $output_net input] {
                dict set lengths $load [expr {$load eq $second ? $second_length : [branch $output_place [pin_centre $load]]}]
            }
            if {$output eq $driver} {
                dict set stars $driver [dict merge [dict get $stars $driver] $lengths]
            } else {
                dict set stars $output $lengths
            }
        }
        dict set stars $gate_pin [dict create $data $gate_length]
        lappend edits [list $name $kind $spare $distance $data $net $first $second $gate_pin $gate_net $output $output_net $made_output]
    }
    dict for {driver lengths} $stars {
        set_star $driver $lengths
    }
    set stars {}

    foreach edit $edits {
        lassign $edit name kind spare distance data
        dict set readings $name $kind [list $spare $distance [reading $data]]
    }

    # Undo, and the extraction read again
    foreach edit $edits {
        lassign $edit name kind spare distance data net first second gate_pin gate_net output output_net made_output
        disconnect_pin $gate_net $data
        disconnect_pin $gate_net $gate_pin
        delete_net $gate_net
        disconnect_pin $net $first
        disconnect_pin $output_net $second
        connect_pin $net $data
        if {$made_output} {
            disconnect_pin $output_net $output
            delete_net $output_net
        }
    }
    read_spef $::env(READINESS_SPEF)
    puts "eco readiness $level $corner: batch $index, [llength $batch] insertions, [expr {[clock seconds] - $start}] s"
}

# Every base reading must come back once the insertions are undone, or one of them leaked into the next.
set leaks {}
dict for {name entry} $pins {
    set again [reading [dict get $entry pin]]
    set base [dict get $entry base]
    if {$again ne $base && ($again eq "-" || $base eq "-" || abs($again - $base) > 0.05)} {
        lappend leaks "$name $base then $again"
    }
}
if {[llength $leaks]} {
    stop "$level $corner: [llength $leaks] base readings changed after the insertions, first [lindex $leaks 0]"
}

# TABLE
set out [open $report w]
puts $out "# One-gate insertion on register D pins and fine gate enables, session $level at $corner ($check), in ps."
puts $out "# Written by tests/eco/readiness.tcl."
puts $out "# period $period"
puts $out "# flavours $flavours"
puts $out "# beside $beside_master at $beside_length um"
set header [list level check unit pin register gate x y base]
foreach flavour $flavours {
    lappend header ${flavour}_spare ${flavour}_distance ${flavour}_after
}
lappend header beside
puts $out [join $header \t]
dict for {name entry} $pins {
    lassign [dict get $entry centre] x y
    set row [list $level $check [dict get $entry unit] $name [dict get $entry register] [dict get $entry gate] \
        [format %.2f $x] [format %.2f $y] [dict get $entry base]]
    foreach kind [concat $flavours beside] {
        if {[dict exists $readings $name $kind]} {
            lassign [dict get $readings $name $kind] spare distance after
        } else {
            lassign {- - -} spare distance after
        }
        if {$kind eq "beside"} {
            lappend row $after
        } else {
            if {$spare ne "-"} { set spare "[plain $spare] [dict get $spares $kind $spare master]" }
            lappend row $spare $distance $after
        }
    }
    puts $out [join $row \t]
}
puts $out "# end"
close $out
puts "eco readiness $level $corner: [dict size $pins] D and enable pins written in [expr {[clock seconds] - $start}] s, base readings unchanged after every batch"
