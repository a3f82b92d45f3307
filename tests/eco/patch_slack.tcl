set session $::env(SLACK_SESSION)
set report $::env(SLACK_REPORT)

# VERDICT
# Run under tclsh once the six sessions have written their tables: the worse reading of each endpoint over
# its two sessions decides, setup at SS and hold at FF.
proc read_table {file_name} {
    if {![file exists $file_name]} {
        puts "patch slack: no table $file_name"
        exit 1
    }
    set file [open $file_name]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    if {[lindex $lines end] ne "# end"} {
        puts "patch slack: $file_name is cut short"
        exit 1
    }
    set rows {}
    foreach line $lines {
        if {[string match "#*" $line]} continue
        set fields [split $line \t]
        if {[lindex $fields 0] eq "session"} {
            set header $fields
            continue
        }
        if {![info exists header] || [llength $fields] != [llength $header]} {
            puts "patch slack: unreadable line in $file_name: $line"
            exit 1
        }
        set row {}
        foreach key $header value $fields {
            dict set row $key $value
        }
        lappend rows $row
    }
    return [list $header $rows]
}

proc worse {a b} {
    if {$a eq "-"} { return $b }
    if {$b eq "-"} { return $a }
    expr {$a < $b ? $a : $b}
}

if {$session eq "verdict"} {
    set entries {}
    set lengths {}
    foreach file_name $::env(SLACK_TABLES) {
        lassign [read_table $file_name] header rows
        set lengths [lmap key [lsearch -all -inline -glob $header wire_*] { string range $key 5 end }]
        foreach row $rows {
            set key [list [dict get $row level] [dict get $row endpoint]]
            set check [dict get $row check]
            dict set entries $key role [dict get $row role]
            dict set entries $key gate [dict get $row gate]
            dict set entries $key flavour [dict get $row flavour]
            foreach column [concat before after [lmap length $lengths { string cat wire_ $length }]] {
                set old "-"
                if {[dict exists $entries $key $check $column]} {
                    set old [dict get $entries $key $check $column]
                }
                dict set entries $key $check $column [worse $old [dict get $row $column]]
            }
            set seen {}
            if {[dict exists $entries $key sessions]} {
                set seen [dict get $entries $key sessions]
            }
            dict set entries $key sessions [lappend seen "[dict get $row session]:$check"]
        }
    }

    set out [open $report w]
    puts $out "# Slack of the endpoints that the counter patch reaches, the worse of the sign-off's kind of session and flat timing."
    puts $out "# Written by tests/eco/patch_slack.tcl from the session tables; times in ps, wire lengths in um."
    puts $out [join [list level endpoint role gate flavour setup_before setup_after hold_before hold_after worst_after closes_up_to_um sessions verdict] \t]
    set failing {}
    set passed 0
    dict for {key entry} $entries {
        lassign $key level endpoint
        set sessions [lsort -unique [dict get $entry sessions]]
        set problems {}
        foreach check {setup hold} {
            if {![dict exists $entry $check]} {
                lappend problems "no $check reading"
                foreach column {before after} { dict set entry $check $column "-" }
            }
        }
        # A counter D pin must be read in both sessions at both corners.
        if {[dict get $entry role] eq "counter"} {
            foreach needed {site_or_top:setup site_or_top:hold flat:setup flat:hold} {
                lassign [split $needed :] kind check
                set found 0
                foreach seen $sessions {
                    lassign [split $seen :] name side
                    if {$side eq $check && (($kind eq "flat" && $name eq "flat") || ($kind ne "flat" && $name ne "flat"))} {
                        set found 1
                    }
                }
                if {!$found} { lappend problems "no $needed reading" }
            }
        }
        set after [worse [dict get $entry setup after] [dict get $entry hold after]]
        if {$after eq "-"} {
            lappend problems "no reading after the patch"
        } elseif {$after < 0} {
            lappend problems "negative slack"
        }
        set closes none
        foreach length $lengths {
            set setup "-"
            set hold "-"
            if {[dict exists $entry setup wire_$length]} { set setup [dict get $entry setup wire_$length] }
            if {[dict exists $entry hold wire_$length]} { set hold [dict get $entry hold wire_$length] }
            set reading [worse $setup $hold]
            if {$reading ne "-" && $reading >= 0} {
                set closes $length
            } else {
                break
            }
        }
        set verdict [expr {[llength $problems] ? "fail ([join $problems {, }])" : "metal-only"}]
        puts $out [join [list $level $endpoint [dict get $entry role] [dict get $entry gate] [dict get $entry flavour] \
            [dict get $entry setup before] [dict get $entry setup after] [dict get $entry hold before] \
            [dict get $entry hold after] $after $closes [join $sessions ,] $verdict] \t]
        if {[llength $problems]} {
            lappend failing "$level $endpoint: [join $problems {, }]"
            puts "FAIL $level $endpoint: worst $after ps after the patch, [join $problems {, }]"
        } else {
            incr passed
            puts "metal-only $level $endpoint: worst $after ps after the patch, closes up to $closes um"
        }
    }
    close $out
    if {[dict size $entries] == 0} {
        puts "patch slack: no endpoint read"
        exit 1
    }
    # A level that the release rebuilds in full is read all the same, and its misses are the reason.
    set metal_only {site top}
    if {[info exists ::env(SLACK_METAL_ONLY)]} {
        set metal_only $::env(SLACK_METAL_ONLY)
    }
    set status 0
    foreach level {site top} {
        set misses [lsearch -all -inline -glob $failing "$level *"]
        if {[llength $misses] == 0} {
            puts "patch slack $level: every endpoint closes, metal-only allowed"
        } elseif {$level in $metal_only} {
            puts "patch slack $level: [llength $misses] endpoints fail, and the release patches this level metal-only:"
            foreach line $misses { puts "  $line" }
            set status 1
        } else {
            puts "patch slack $level: [llength $misses] endpoints fail, so this level is rebuilt in full:"
            foreach line $misses { puts "  $line" }
        }
    }
    exit $status
}

# SESSION
set platform $::env(PLATFORM_DIR)
set corner $::env(SLACK_CORNER)
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set side [expr {$check eq "setup" ? "max" : "min"}]
set lengths $::env(SLACK_LENGTHS)

if {$session eq "flat"} {
    set ::env(FLAT_CORNER) $corner
    source tests/flat/flat_design.tcl
    read_mode constraints/dpc_top_func.sdc
    read_sdc constraints/dpc_top_flat_func.sdc
    set lists [list top $::env(SLACK_TOP_PATCH) ""]
    foreach partition {u_site0 u_site1 u_site2 u_site3} {
        lappend lists site $::env(SLACK_SITE_PATCH) $partition/
    }
} else {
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
    if {$session eq "top"} {
        read_liberty $::env(SLACK_PARTITION_LIB)
        read_lef $::env(SLACK_PARTITION_LEF)
        set lists [list top $::env(SLACK_TOP_PATCH) ""]
    } else {
        set lists [list site $::env(SLACK_SITE_PATCH) ""]
    }
    read_def $::env(SLACK_DEF)

    # The SPEF is read again after the constraints, as sign-off does, because the port delays ask for
    # arrivals and the timer then keeps the nets' reduced models.
    read_spef $::env(SLACK_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/$::env(SLACK_DESIGN)_func.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(SLACK_SPEF)
}
source tools/timing.tcl

# WIRE VALUES
set rc_file [open $platform/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> wire_resistance wire_capacitance]} {
    puts "patch slack: no signal wire values in $platform/setRC.tcl"
    exit 1
}
puts "patch slack: signal wire $wire_resistance kohm and $wire_capacitance fF per um"

# GATE LISTS
proc plain {name} { string map {\\ {}} $name }

# Edits can renew the timer's objects, so pins are kept by name and looked up at each use.
proc find_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_pins -quiet [plain $name]]
    }
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
        puts "patch slack: no pin $name"
        exit 1
    }
    return $pin
}

proc net_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    expr {$net in {"" NULL} ? "-" : [plain [get_full_name $net]]}
}

set lines {}
foreach {level file_name prefix} $lists {
    if {![file exists $file_name]} {
        puts "patch slack: no gate list $file_name"
        exit 1
    }
    set file [open $file_name]
    set count 0
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string match "#*" $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 7 || [lindex $fields 1] ni {spare rewire}} {
            puts "patch slack: unreadable line in $file_name: $line"
            exit 1
        }
        lassign $fields gate kind instance cell pin net base_net
        set net_path [expr {$net eq "-" ? "-" : "$prefix$net"}]
        set base_path [expr {$base_net eq "-" ? "-" : "$prefix$base_net"}]
        lappend lines [dict create level $level prefix $prefix gate $gate kind $kind cell $cell \
            pin [get_full_name [find_pin $prefix$instance/$pin]] net $net_path base_net $base_path]
        incr count
    }
    close $file
    if {$count == 0} {
        puts "patch slack: $file_name lists no connection"
        exit 1
    }
}

proc leaf_pins {net direction} {
    lmap pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == $direction"] {
        if {[get_property $pin is_hierarchical]} continue
        set pin
    }
}

proc driver_of {net} {
    set drivers [leaf_pins $net output]
    if {[llength $drivers] != 1} {
        puts "patch slack: net $net has [llength $drivers] drivers"
        exit 1
    }
    return [lindex $drivers 0]
}

proc is_tie {pin} {
    string match TIE* [get_property [get_property $pin instance] ref_name]
}

proc pin_name {pin} { lindex [split [get_full_name $pin] /] end }

# ENDPOINTS
# The counter flops are those whose D pin the patch rewires and those whose outputs it reads. Every
# endpoint that a rewired pin or a net with a new load reaches is read too, since the load slows its driver.
set endpoints {}
proc add_endpoint {pin level role gate flavour} {
    set name [plain [get_full_name $pin]]
    if {[dict exists $::endpoints $name]} {
        if {$role eq "counter"} {
            dict set ::endpoints $name role counter
            dict set ::endpoints $name gate $gate
            dict set ::endpoints $name flavour $flavour
        }
        return
    }
    dict set ::endpoints $name [dict create pin $name level $level role $role gate $gate flavour $flavour]
}

set drivers_read {}
foreach line $lines {
    set pin [find_pin [dict get $line pin]]
    if {[dict get $line kind] eq "rewire"} {
        set gate [dict get $line gate]
        set flavour [lindex [lmap other $lines {
            if {[dict get $other gate] ne $gate || [dict get $other kind] ne "spare"} continue
            dict get $other cell
        }] 0]
        if {[pin_name $pin] eq "D"} {
            add_endpoint $pin [dict get $line level] counter $gate $flavour
        }
        foreach end [get_fanout -from $pin -endpoints_only] {
            add_endpoint $end [dict get $line level] reached $gate $flavour
        }
    }
    foreach net [list [dict get $line net] [dict get $line base_net]] {
        if {$net eq "-" || [get_nets -quiet $net] eq ""} continue
        set driver [driver_of $net]
        if {[is_tie $driver] || [dict exists $drivers_read [get_full_name $driver]]} continue
        dict set drivers_read [get_full_name $driver] 1
        set instance [get_property $driver instance]
        set data [get_pins -quiet [get_full_name $instance]/D]
        if {$data ne "" && [pin_name $driver] in {Q QN}} {
            add_endpoint $data [dict get $line level] counter - -
        }
        foreach end [get_fanout -from $driver -endpoints_only] {
            add_endpoint $end [dict get $line level] reached - -
        }
    }
}

# The D pins of the counter flops that the patch reads have no rewire line of their own in the partition,
# so they take the gate of the rewired pin that reaches them.
dict for {name entry} $endpoints {
    if {[dict get $entry gate] ne "-"} continue
    foreach line $lines {
        if {[dict get $line kind] ne "rewire"} continue
        if {[lsearch -exact [lmap end [get_fanout -from [find_pin [dict get $line pin]] -endpoints_only] { plain [get_full_name $end] }] $name] >= 0} {
            dict set endpoints $name gate [dict get $line gate]
            dict set endpoints $name flavour [lindex [lmap other $lines {
                if {[dict get $other gate] ne [dict get $line gate] || [dict get $other kind] ne "spare"} continue
                dict get $other cell
            }] 0]
            break
        }
    }
}

proc reading {name} {
    set slack [get_property [find_pin $name] slack_$::side]
    if {$slack eq "" || abs($slack) > 1e6} { return "-" }
    format %.2f $slack
}

set before {}
dict for {name entry} $endpoints {
    dict set before $name [reading [dict get $entry pin]]
}
puts "patch slack: [dict size $endpoints] endpoints read before the patch"

# APPLY
foreach line $lines {
    set pin [find_pin [dict get $line pin]]
    set found [net_of $pin]
    if {$found ne [plain [dict get $line base_net]]} {
        puts "patch slack: [get_full_name $pin] is on $found, the list says [dict get $line base_net]"
        exit 1
    }
    if {$found ne "-"} {
        disconnect_pin [get_nets -quiet -of_objects $pin] $pin
    }
    set net [dict get $line net]
    if {[get_nets -quiet $net] eq ""} {
        make_net $net
    }
    if {![connect_pin $net $pin]} {
        puts "patch slack: cannot connect [get_full_name $pin] to $net"
        exit 1
    }
}

# PLANNED WIRES
# Each patched net is a star of straight branches from its driver, each as long as the manhattan distance
# to its load. The DEF sessions measure the branches and write them down, and flat timing reads them.
set patched {}
foreach line $lines {
    foreach net [list [dict get $line net] [dict get $line base_net]] {
        if {$net eq "-" || [get_nets -quiet $net] eq ""} continue
        if {[is_tie [driver_of $net]]} continue
        dict set patched $net [dict get $line prefix]
    }
}

proc pin_centre {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

set branches {}
if {$session eq "flat"} {
    foreach file_name [list $::env(SLACK_TOP_WIRES) $::env(SLACK_SITE_WIRES)] {
        if {![file exists $file_name]} {
            puts "patch slack: no wire table $file_name"
            exit 1
        }
        set file [open $file_name]
        foreach line [split [read $file] \n] {
            if {$line eq "" || [string match "#*" $line]} continue
            lassign [split $line \t] level driver load length
            dict set measured $level [list $driver $load] $length
        }
        close $file
    }
} else {
    set wires [open $::env(SLACK_WIRES) w]
    puts $wires "# Branch lengths of the patched nets of $::env(SLACK_DESIGN), from each driver to each load, manhattan, in um."
    puts $wires "# Written by tests/eco/patch_slack.tcl from the base's DEF with the patch applied."
}
dict for {net prefix} $patched {
    set driver [driver_of $net]
    set level [expr {$prefix eq "" && $session ne "site" ? "top" : "site"}]
    if {$session eq "flat" && [regexp {^u_site[0-3]/} [get_full_name $driver]]} { set level site }
    set loads [leaf_pins $net input]
    if {![llength $loads]} {
        puts "patch slack: patched net $net has no load"
        exit 1
    }
    foreach load $loads {
        set key [list [plain [string range [get_full_name $driver] [string length $prefix] end]] \
                      [plain [string range [get_full_name $load] [string length $prefix] end]]]
        if {$session eq "flat"} {
            if {![dict exists $measured $level $key]} {
                puts "patch slack: no measured branch [join $key { to }]"
                exit 1
            }
            set length [dict get $measured $level $key]
        } else {
            lassign [pin_centre $driver] x0 y0
            lassign [pin_centre $load] x1 y1
            set length [format %.2f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
            puts $wires [join [list $level {*}$key $length] \t]
        }
        dict set branches $net [get_full_name $load] $length
    }
}
if {$session ne "flat"} {
    close $wires
}

# A branch is a uniform line ending in its pin, cut into ten sections. Its first three admittance
# moments give the driver's pi load, and each load gets the branch's own Elmore delay.
proc pin_capacitance {pin} {
    get_property [get_property $pin liberty_port] capacitance
}

proc set_wire {net} {
    set driver [driver_of $net]
    set y1 0.0
    set y2 0.0
    set y3 0.0
    dict for {load length} [dict get $::branches $net] {
        set load_pin [get_pins $load]
        set pin_cap [pin_capacitance $load_pin]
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
        dict set elmore $load_pin [expr {$total_resistance * ($::wire_capacitance * $length / 2.0 + $pin_cap)}]
    }
    if {$y2 > -1e-9 || $y3 <= 1e-12} {
        sta::set_pi_model $driver $y1 0.0 0.0
    } else {
        set far [expr {$y2 * $y2 / $y3}]
        sta::set_pi_model $driver [expr {$y1 - $far}] [expr {-$y3 * $y3 / ($y2 * $y2 * $y2)}] $far
    }
    dict for {load_pin delay} $elmore {
        sta::set_elmore $driver $load_pin $delay
    }
}

dict for {net prefix} $patched {
    set_wire $net
}

set after {}
dict for {name entry} $endpoints {
    dict set after $name [reading [dict get $entry pin]]
}

# PATHS
# The worst paths to the pins that SLACK_PATHS names, after the patch, for a diagnosis.
if {[info exists ::env(SLACK_PATHS)] && $check eq "setup"} {
    foreach name $::env(SLACK_PATHS) {
        report_checks -path_delay max -to [find_pin $name] -fields {slew cap fanout input_pins} -digits 2
    }
}

# WIRE SWEEP
# The gate at each rewired pin is moved away from the base logic that it joins: its output branches and the
# branches from base drivers to its inputs take the swept length, and branches from the patch's other gates
# keep theirs. Spare room is counted from the counter flops, so this stands for every such gate placed that
# far away at once.
set swept_gates [lsort -unique [lmap line $lines { if {[dict get $line kind] ne "rewire"} continue; dict get $line gate }]]
set spare_cells [lsort -unique [lmap line $lines {
    if {[dict get $line kind] ne "spare"} continue
    join [lrange [split [dict get $line pin] /] 0 end-1] /
}]]
set sweep {}
foreach length $lengths {
    set touched {}
    foreach line $lines {
        if {[dict get $line kind] ne "spare" || [dict get $line gate] ni $swept_gates} continue
        set pin [find_pin [dict get $line pin]]
        set net [dict get $line net]
        if {[get_property $pin direction] eq "output"} {
            dict for {load old} [dict get $branches $net] {
                dict set branches $net $load $length
            }
        } else {
            set driver [get_full_name [get_property [driver_of $net] instance]]
            if {$driver in $spare_cells} continue
            dict set branches $net [get_full_name $pin] $length
        }
        dict set touched $net 1
    }
    dict for {net _} $touched {
        set_wire $net
    }
    dict for {name entry} $endpoints {
        dict set sweep $name $length [reading [dict get $entry pin]]
    }
}

# TABLE
set out [open $report w]
puts $out "# Slack before and after the counter patch, session $session at $corner ($check), in ps."
puts $out "# Written by tests/eco/patch_slack.tcl. wire_N: the rewired gates N um from the base logic that they join."
puts $out [join [concat session corner check level endpoint role gate flavour before after [lmap length $lengths { string cat wire_ $length }]] \t]
set missing 0
set untimed 0
dict for {name entry} $endpoints {
    set level [dict get $entry level]
    if {[dict get $entry role] ne "counter" && [dict get $before $name] eq "-" && [dict get $after $name] eq "-"} {
        incr untimed
        continue
    }
    set key [expr {$level eq "site" ? [regsub {^u_site[0-3]/} $name {}] : $name}]
    set row [list $session $corner $check $level $key [dict get $entry role] [dict get $entry gate] \
        [dict get $entry flavour] [dict get $before $name] [dict get $after $name]]
    foreach length $lengths {
        lappend row [dict get $sweep $name $length]
    }
    puts $out [join $row \t]
    if {[dict get $entry role] eq "counter" && [dict get $after $name] eq "-"} {
        puts "FAIL $name: no $check reading after the patch"
        set missing 1
    }
}
puts $out "# end"
close $out
set counters [llength [lmap entry [dict values $endpoints] { if {[dict get $entry role] ne "counter"} continue; set entry }]]
puts "patch slack $session $corner: $counters counter D pins and [expr {[dict size $endpoints] - $counters - $untimed}] other endpoints read, $untimed reached pins without a check left out"
if {$missing} {
    exit 1
}
