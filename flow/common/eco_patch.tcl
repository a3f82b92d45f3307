set design $::env(DESIGN)
source flow/$design/setup.tcl

set step $::env(ECO_STEP)
set work $::env(ECO_WORK)
file mkdir $work

proc read_level_lef {} {
    read_platform_lef
    if {[info exists ::macro_lefs]} {
        foreach lef $::macro_lefs {
            read_lef $lef
        }
    }
}

proc read_patched_nets {} {
    set file [open $::work/patched_nets.txt]
    set names [dict create]
    foreach name [split [string trim [read $file]] \n] {
        dict set names $name 1
    }
    close $file
    return $names
}

# APPLY THE GATE LIST
# Every line is checked against the base before any pin moves, so that a list that does not fit the base
# leaves no half-patched database behind.
if {$step eq "apply"} {
    read_db $::env(ECO_BASE_ODB)
    set block [ord::get_db_block]

    set file [open $::env(ECO_PATCH)]
    set moves {}
    set pins_seen [dict create]
    set spares [dict create]
    set new_nets [dict create]
    set new_drivers [dict create]
    set number 0
    foreach line [split [read $file] \n] {
        incr number
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {[llength $fields] != 7} {
            error "gate list line $number: [llength $fields] columns, not 7"
        }
        lassign $fields gate kind inst_name cell pin net_name base_net
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "gate list line $number: no instance $inst_name in the base"
        }
        if {[[$inst getMaster] getName] ne $cell} {
            error "gate list line $number: $inst_name is a [[$inst getMaster] getName] in the base, not a $cell"
        }
        set is_spare [string match spare_* $inst_name]
        if {($kind eq "spare" && !$is_spare) || ($kind eq "rewire" && $is_spare) || $kind ni {spare rewire}} {
            error "gate list line $number: kind $kind does not fit instance $inst_name"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "gate list line $number: $cell has no pin $pin"
        }
        if {[dict exists $pins_seen $inst_name/$pin]} {
            error "gate list line $number: $inst_name/$pin is listed twice"
        }
        dict set pins_seen $inst_name/$pin 1
        set current [$iterm getNet]
        set current_name [expr {$current eq "NULL" ? "-" : [$current getName]}]
        if {$current_name ne $base_net} {
            error "gate list line $number: $inst_name/$pin is on $current_name in the base, the list says $base_net"
        }
        if {$net_name eq "-" || $net_name eq $base_net} {
            error "gate list line $number: $inst_name/$pin does not move"
        }
        if {[$block findNet $net_name] eq "NULL"} {
            dict lappend new_nets $net_name $number
            if {[$iterm isOutputSignal]} {
                if {$net_name ne "eco_$gate"} {
                    error "gate list line $number: the output of gate $gate must drive eco_$gate, not $net_name"
                }
                dict set new_drivers $net_name $number
            }
        }
        if {$kind eq "spare"} {
            dict set spares $inst_name 1
        }
        lappend moves [list $iterm $net_name $base_net]
    }
    close $file
    if {[llength $moves] == 0} {
        error "gate list $::env(ECO_PATCH) has no connection"
    }

    # Every new net is driven by the output of the gate that it is named after, so that a misspelt net
    # name cannot open a floating net.
    dict for {net_name numbers} $new_nets {
        if {![dict exists $new_drivers $net_name]} {
            error "gate list line [lindex $numbers 0]: new net $net_name is driven by no gate output of the list"
        }
    }

    # A spare that the patch takes has every signal pin listed, so none keeps its tie by oversight.
    foreach inst_name [dict keys $spares] {
        foreach iterm [[$block findInst $inst_name] getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {![dict exists $pins_seen $inst_name/$pin]} {
                error "gate list: spare $inst_name is taken but its pin $pin is not listed"
            }
        }
    }

    # CONNECTIONS
    # Spare gates and their tie nets are dont_touch, which the database also enforces on connections. The
    # flags are lifted for each move alone and set again.
    set patched [dict create]
    set created 0
    foreach move $moves {
        lassign $move iterm net_name base_net
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
            incr created
        }
        set objects [list [$iterm getInst] $net]
        if {$base_net ne "-"} {
            lappend objects [$iterm getNet]
        }
        set kept [lmap object $objects { $object isDoNotTouch }]
        foreach object $objects {
            $object setDoNotTouch 0
        }
        if {$base_net ne "-"} {
            $iterm disconnect
            dict set patched $base_net 1
        }
        $iterm connect $net
        foreach object $objects flag $kept {
            $object setDoNotTouch $flag
        }
        dict set patched $net_name 1
    }

    # The DEF carries no dont_touch, so the flags are listed for the patched database.
    set list [open $work/dont_touch.txt w]
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            puts $list "instance [$inst getName]"
        }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            puts $list "net [$net getName]"
        }
    }
    close $list

    # The patched nets lose their wires here and are routed again as a whole.
    foreach name [dict keys $patched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    set list [open $work/patched_nets.txt w]
    puts $list [join [lsort [dict keys $patched]] \n]
    close $list
    write_def $work/patched.def
    puts "eco apply: [llength $moves] pins moved, [dict size $spares] spares taken, $created nets created,\
        [dict size $patched] patched nets"
}

# ROUTE THE PATCHED NETS
# The session starts from the patched DEF, because this edit crashes in a session read from the database.
# Every other net becomes special, with its routed shapes copied as special wires, so that global and
# detailed routing see it as fixed metal and cannot move it. Only the patched nets are left to route.
if {$step eq "route"} {
    read_level_lef
    read_def $work/patched.def
    set block [ord::get_db_block]
    set patched [read_patched_nets]

    set held 0
    set shapes 0
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[dict exists $patched [$net getName]]} {
            if {[$net getWire] ne "NULL"} {
                error "patched net [$net getName] still has its old wire"
            }
            continue
        }
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set special [odb::dbSWire_create $net ROUTED]
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $special $via $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        incr held
    }
    puts "eco route: $held nets held as special wiring with $shapes shapes, [dict size $patched] nets to route"

    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -verbose -congestion_report_file $work/route.congestion.rpt
    detailed_route -output_drc $work/route.drc.rpt -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer $route_top_layer -verbose 1

    # ROUTER RESULTS
    # A report that holds text but no marker this script can read counts as a failure, not as zero.
    set markers 0
    set report [open $work/route.drc.rpt]
    set text [read $report]
    close $report
    foreach line [split $text \n] {
        if {[string match "violation type*" [string trim $line]]} {
            incr markers
        }
    }
    if {$markers == 0 && [string trim $text] ne ""} {
        error "eco route: $work/route.drc.rpt is not empty but lists no marker that could be read"
    }
    set total 0
    set unrouted {}
    set lengths [open $work/patched_lengths.txt w]
    foreach name [lsort [dict keys $patched]] {
        set net [$block findNet $name]
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
        if {$pins > 1 && $wire eq "NULL"} {
            lappend unrouted $name
        }
        set total [expr {$total + $length}]
        puts $lengths [format "%s\t%d\t%.3f" $name $pins [expr {double($length) / [$block getDefUnits]}]]
    }
    close $lengths
    set total_um [expr {double($total) / [$block getDefUnits]}]
    puts [format "eco route: %d router markers, patched nets' wire %.3f um" $markers $total_um]
    if {[llength $unrouted]} {
        error "eco route: patched nets left without wiring: [join $unrouted { }]"
    }
    if {$markers > 0} {
        error "eco route: the router left $markers markers, see $work/route.drc.rpt"
    }
    write_def $work/routed.def
}

# PATCHED DATABASE
# The spliced DEF becomes the stage's database, from which the final views are written as after any other
# stage. Its extraction feeds the flat timing and the hand-off.
if {$step eq "final"} {
    read_level_lef
    read_def $::env(ECO_SPLICED_DEF)
    set block [ord::get_db_block]
    set list [open $work/dont_touch.txt]
    set flags 0
    foreach line [split [string trim [read $list]] \n] {
        set kind [lindex [split $line " "] 0]
        set name [string range $line [string length "$kind "] end]
        set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
        if {$object eq "NULL"} {
            error "dont_touch $kind $name of the base is not in the patched design"
        }
        $object setDoNotTouch 1
        incr flags
    }
    close $list
    puts "eco final: $flags dont_touch flags of the base set again"
    write_db $build/eco.odb
    extract_stage eco
}
