source flow/dpc_top/setup.tcl

load_stage route
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_stage eco_start

# SRAM CLOCK ECO
# The clock stage sizes each SRAM gate at placement parasitics, against the latest register of the leaf
# whose buffer the gate replaced. Routed, a gate can clock its SRAM a little after that register (run R31:
# two SRAMs of site 3, 0.4 ps late at SS with the sign-off's parasitics, which this extraction matched),
# and the Clock plan does not allow that. Such a gate takes the next larger size of sram_gate_cells_routed
# that brings its pin sram_gate_routed_lead ahead, timed on the routed wires of its nets, and the repair
# below legalizes it and routes its nets again. After that round each pin is measured once more.
proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}
proc sram_lateness {} {
    set record [open $::build/sram_leaves.txt]
    set lateness {}
    foreach line [split [read $record] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} continue
        lassign [split [string trim $line] " "] sram_name gate_name leaf_name
        set leaf [$::block findInst $leaf_name]
        set gate [$::block findInst $gate_name]
        if {$leaf eq "NULL" || $gate eq "NULL"} {
            error "$sram_name: its gate $gate_name or leaf buffer $leaf_name is not in the database"
        }
        set registers {}
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend registers [arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {[llength $registers] == 0} {
            error "$sram_name: the leaf net of $leaf_name clocks no register"
        }
        lappend lateness [list $sram_name $gate [expr {[arrival $sram_name/clk] - [tcl::mathfunc::max {*}$registers]}]]
    }
    close $record
    return $lateness
}
# Nets named in a router violation report
proc violation_nets {report} {
    set names {}
    if {![file exists $report]} {
        return $names
    }
    set stream [open $report]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*srcs:} $line]} {
            foreach source [regexp -all -inline {net:\S+} $line] {
                lappend names [string range $source 4 end]
            }
        }
    }
    close $stream
    return [lsort -unique $names]
}
set eco_reroute_rounds 2

set block [ord::get_db_block]
set late_gates {}
foreach entry [sram_lateness] {
    lassign $entry sram_name gate late
    puts [format "sram clock: %s %.1f ps after the latest register of its leaf, %s" $sram_name $late [[$gate getMaster] getName]]
    if {$late > -$sram_gate_routed_lead} {
        lappend late_gates [list $sram_name $gate $late]
    }
}

# PORT REGISTERS
# Sign-off holds every core_clk register (clock gates aside) at a port within 5% of the period of the mean
# arrival of all of them, since the port budgets count from one reference. Scan stitching starts chains in
# the south band, where align_ctrl's centre registers hang on the latest gated trees, so a chain's first
# register can come out late (run R51: two chain heads 46.2 ps after the mean at SS). Such a head trades
# places with the first register further down its chain whose clock arrives within port_register_target
# of the mean, and only scan inputs are reconnected. Moving the head's clock pin instead would hang it on a
# trunk wire whose slew breaks the clock pin limit (run R52: 102 ps), and a buffer of its own behind that
# wire made it later still.
set port_register_spread 30.0
set port_register_target 20.0
set port_register_limit [expr {0.05 * [get_property [get_clocks core_clk] period]}]
set port_skip {core_clk ring_clk fh_clk* *rst* scan_en}

proc skipped_port {name} {
    foreach pattern $::port_skip {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc port_register_arrivals {} {
    set registers {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[skipped_port $name]} continue
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $pins {
            if {[catch {get_cells -of_objects $pin} inst] || ![get_property $inst is_sequential]} continue
            if {[string match ICG* [get_property $inst ref_name]]} continue
            set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
            if {$clock_pin eq ""} continue
            if {"core_clk" ni [lmap clock [get_property $clock_pin clocks] { get_full_name $clock }]} continue
            dict set registers [get_full_name $inst] [get_property $clock_pin arrival_max_rise]
        }
    }
    if {[dict size $registers] == 0} {
        error "no core_clk register found at a port"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
    return [list $mean $registers]
}

proc late_port_registers {} {
    lassign [port_register_arrivals] mean registers
    set late {}
    dict for {name arrival} $registers {
        if {$arrival - $mean > $::port_register_spread} {
            lappend late [list $name [expr {$arrival - $mean}]]
        }
    }
    puts [format "port registers: %d at core_clk ports, mean arrival %.1f ps, %d later than %.1f ps after it" \
        [dict size $registers] $mean [llength $late] $::port_register_spread]
    return $late
}

# The register whose scan input the scan output of inst drives, through hold buffers, or "" at a chain's end
proc scan_successor {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set reader [$iterm getInst]
            set master [[$reader getMaster] getName]
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                return $reader
            }
            if {[string match BUF* $master] || [string match HB* $master]} {
                lappend nets [[$reader findITerm Y] getNet]
            }
        }
    }
    return ""
}

proc reorder_chain_head {name} {
    set block [ord::get_db_block]
    set head [$block findInst $name]
    set net [[$head findITerm SI] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || !([string match BUF* [[$driver getMaster] getName]] || [string match HB* [[$driver getMaster] getName]])} {
            error "port register $name is late, and is no chain head"
        }
        set net [[$driver findITerm A] getNet]
    }
    lassign [port_register_arrivals] mean registers
    set places 1
    set target ""
    for {set inst [scan_successor $head]} {$inst ne ""} {set inst [scan_successor $inst]} {
        if {[scan_successor $inst] ne "" && [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $mean < $::port_register_target} {
            set target $inst
            break
        }
        incr places
    }
    if {$target eq ""} {
        error "port register $name: no register of its chain arrives within $::port_register_target ps of the mean"
    }

    # The three scan inputs trade nets: the target takes the head's, the head the target's successor's, and
    # that successor the target's, so the chain runs target, head, ..., the successor.
    set after [scan_successor $target]
    set head_net [[$head findITerm SI] getNet]
    set target_net [[$target findITerm SI] getNet]
    set after_net [[$after findITerm SI] getNet]
    foreach inst [list $head $target $after] {
        [$inst findITerm SI] disconnect
    }
    [$target findITerm SI] connect $head_net
    [$head findITerm SI] connect $after_net
    [$after findITerm SI] connect $target_net
    puts [format "port register: %s gives the head of its chain to %s, %d places down" $name [$target getName] $places]
}

set late_ports [late_port_registers]
foreach entry $late_ports {
    puts [format "port register: %s %.1f ps after the mean" {*}$entry]
}

# A port register can also come out early: a chain's last register, or a register at a functional port,
# on one of align_ctrl's ungated leaf trees, which are shorter than the gated trees of its centre registers
# (release 2.4's first trial: u_align_ctrl.credits[0] at dmd_tready and the ends of the chains on
# scan_out[71] to scan_out[73], 42.5 to 47.3 ps before the mean). Such a register gets clock delay buffers
# of its own at its clock pin, one for each balance_step that it lies more than port_register_target before
# the mean, as the clock stage delays a branch. A buffer that drives one clock pin beside it keeps the
# pin's slew, and the repair below takes up the launch that comes later. The buffers' names start with
# port_delay_, since the spare cell report takes every name that starts with spare_ for a spare cell
# (release 2.4's run R55 named them after the register, and the report failed on a spare flop's three).
proc early_port_registers {} {
    lassign [port_register_arrivals] mean registers
    set early {}
    dict for {name arrival} $registers {
        if {$mean - $arrival > $::port_register_spread} {
            lappend early [list $name [expr {$arrival - $mean}]]
        }
    }
    return $early
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc delay_port_register {name offset} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    regsub -all {[^A-Za-z0-9_]} $name _ base
    set count [expr {int(ceil((-$offset - $::port_register_target) / $::balance_step))}]
    for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [list $name/CLK] \
            -location [list [microns $x] [microns $y]] -buffer_name port_delay_${base} -net_name port_delay_${base}
    }
    puts [format "port register: %s %.1f ps before the mean takes %d clock delay buffers" $name [expr {-$offset}] $count]
}

set early_ports [early_port_registers]
foreach entry $early_ports {
    puts [format "port register: %s %.1f ps before the mean" [lindex $entry 0] [expr {-[lindex $entry 1]}]]
}

# TIMING ECO
# The routed top is repaired only where extraction shows setup or hold inside its margin, or the router
# left violations, or an SRAM gate is resized, or a port register moves.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]

# The routed repair aims 5 ps past the margin, so that sign-off's fast corner keeps at least 10 ps.
set eco_hold_margin [expr {$hold_margin + 5}]
set drc_count [llength [split [string trim [exec cat $build/route.drc.rpt]] \n]]
puts "eco: extracted setup slack $setup_slack, hold slack $hold_slack, router report lines $drc_count"
if {$setup_slack < $setup_margin || $hold_slack < $eco_hold_margin || $drc_count > 0 || [llength $late_gates]
        || [llength $late_ports] || [llength $early_ports]} {
    remove_fillers
    global_route -start_incremental
    # A larger gate loads its feed, which can delay a neighbour's gate on the same net, so every SRAM is
    # measured again after each step and the steps go on until all lead or no larger size is left.
    set late_now $late_gates
    while {[llength $late_now]} {
        foreach entry $late_now {
            lassign $entry sram_name gate late
            set next [expr {[lsearch $sram_gate_cells_routed [[$gate getMaster] getName]] + 1}]
            if {$next == 0 || $next >= [llength $sram_gate_cells_routed]} {
                error [format "%s: no larger gate than %s, %.1f ps late on the routed wires" $sram_name \
                    [[$gate getMaster] getName] $late]
            }
            set master [lindex $sram_gate_cells_routed $next]
            $gate swapMaster [[ord::get_db] findMaster $master]
            puts [format "sram clock: %s gate resized to %s, %.1f ps late on the routed wires before" $sram_name $master $late]
        }
        set late_now {}
        foreach entry [sram_lateness] {
            if {[lindex $entry 2] > -$sram_gate_routed_lead} {
                lappend late_now $entry
            }
        }
    }
    foreach entry $late_ports {
        reorder_chain_head [lindex $entry 0]
    }
    foreach entry $early_ports {
        delay_port_register {*}$entry
    }
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $build/eco.congestion.rpt
    detailed_route -output_drc $build/eco.drc.rpt -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer $route_top_layer -verbose 1

    # The incremental route can leave a few shorts where hold buffers crowd the port strip, as it did
    # beside u_site0's north-west corner on the 2.0 netlist (five shorts that its later passes did not
    # clear). The nets named in the violations lose their wires and are routed again, at most twice.
    for {set round 1} {$round <= $eco_reroute_rounds} {incr round} {
        set names [violation_nets $build/eco.drc.rpt]
        if {[llength $names] == 0} break
        puts "eco: reroute round $round takes the wires of [llength $names] nets in violations"
        global_route -start_incremental
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental -congestion_report_file $build/eco.congestion.rpt
        detailed_route -output_drc $build/eco.drc.rpt -bottom_routing_layer $route_bottom_layer \
            -top_routing_layer $route_top_layer -verbose 1
    }
    set left [violation_nets $build/eco.drc.rpt]
    if {[llength $left]} {
        error "the routed ECO leaves violations on [llength $left] nets, such as [lindex $left 0]"
    }
    filler_placement $fill_cells
    check_placement -verbose
    extract_stage eco
} else {
    file copy -force $build/route.drc.rpt $build/eco.drc.rpt
    file copy -force $build/eco_start.spef $build/eco.spef
}

# Buffers of the ECO join the supply nets
global_connect

foreach entry [sram_lateness] {
    lassign $entry sram_name gate late
    puts [format "sram clock after the ECO: %s %.1f ps after the latest register of its leaf, %s" $sram_name $late \
        [[$gate getMaster] getName]]
    if {$late > 0.05} {
        error "$sram_name: its clock pin still arrives after the latest register of its leaf"
    }
}

lassign [port_register_arrivals] mean registers
dict for {name arrival} $registers {
    if {abs($arrival - $mean) > $port_register_limit} {
        error [format "port register %s: %.1f ps from the mean arrival after the ECO" $name [expr {$arrival - $mean}]]
    }
}
set late_after [late_port_registers]

# REPORTS
foreach corner {slow fast} {
    report_clock_skew -corner $corner
    report_clock_latency -corner $corner -include_internal_latency
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage eco
report_cell_usage
save_stage eco
