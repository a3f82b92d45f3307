set platform $::env(PLATFORM_DIR)
set level $::env(CLASS_LEVEL)
set corner $::env(CLASS_CORNER)
set out $::env(CLASS_OUT)
set parasitics [expr {[info exists ::env(CLASS_PARASITICS)] ? $::env(CLASS_PARASITICS) : "spef"}]
set_thread_count $::env(THREADS)

proc fail {message} {
    puts "FAIL timing classes $::level $::corner: $message"
    exit 1
}

set inputs [list $::env(CLASS_NETLIST) $::env(CLASS_LIBERTY)]
if {$parasitics eq "spef"} {
    lappend inputs $::env(CLASS_SPEF)
} else {
    lappend inputs $::env(CLASS_DEF)
}
if {$level eq "top"} {
    lappend inputs $::env(CLASS_PARTITION_LEF) $::env(CLASS_PARTITION_LIB)
}
if {$level eq "flat"} {
    lappend inputs $::env(CLASS_PARTITION_NETLIST) $::env(CLASS_PARTITION_SPEF)
}
foreach path $inputs {
    if {$path eq "" || ![file exists $path]} {
        fail "no file '$path'"
    }
}

# LIBRARIES
# One corner a session. The sequential views come from the run-time copy whose clock gates pass the clock
# whatever their enables hold, so that registers behind the always-enabled gates are timed.
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE AO OA} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libraries $::env(CLASS_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
if {$level ne "site"} {
    lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
}
if {$level eq "top"} {
    lappend libraries $::env(CLASS_PARTITION_LIB)
}
foreach library $libraries {
    if {![file exists $library]} {
        fail "no library $library"
    }
    read_liberty $library
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level ne "site"} {
    read_lef $platform/lef/fakeram_256x128.lef
}
if {$level eq "top"} {
    read_lef $::env(CLASS_PARTITION_LEF)
}

# NETLISTS
set design [expr {$level eq "site" ? "dpc_site" : "dpc_top"}]
if {$level eq "flat"} {
    read_verilog $::env(CLASS_PARTITION_NETLIST)
    read_verilog $::env(CLASS_NETLIST)
    link_design -hier dpc_top
} elseif {$parasitics eq "spef"} {
    read_verilog $::env(CLASS_NETLIST)
    link_design $design
} else {
    read_def $::env(CLASS_DEF)
}
if {$level eq "flat" && $parasitics ne "spef"} {
    fail "flat timing needs the extracted parasitics of both levels"
}

# TOP FINE GATES
# The gates that take their clock through the top's regional gate, past buffers and other gates, and clock
# no SRAM. Their enables are a class of their own, read at every corner.
proc pin_of {cell name} {
    get_pins -of_objects $cell -filter "name == $name"
}

proc clock_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        return ""
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {![get_property $driver is_hierarchical]} {
            return $driver
        }
    }
    return ""
}

proc behind_top_gate {gate} {
    set driver [clock_driver [pin_of $gate CLK]]
    for {set step 0} {$driver ne "" && $step < 64} {incr step} {
        set cell [get_cells -of_objects $driver]
        if {[get_full_name $cell] eq $::top_gate} {
            return 1
        }
        set library_cell [get_property $cell liberty_cell]
        if {[string match ICG* [get_property $cell ref_name]]} {
            set driver [clock_driver [pin_of $cell CLK]]
        } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
            set driver [clock_driver [get_pins -of_objects $cell -filter "direction == input"]]
        } else {
            return 0
        }
    }
    return 0
}

set top_fine_gates {}
set top_fine_pins {}
if {$level ne "site"} {
    set top_gate [expr {[info exists ::env(CLASS_TOP_GATE)] ? $::env(CLASS_TOP_GATE) : "u_top_gate.u_icg"}]
    if {[get_cells -quiet [string map {[ \\[ ] \\]} $top_gate]] eq ""} {
        fail "no top gate $top_gate"
    }
    foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
        set name [get_full_name $gate]
        if {$name eq $top_gate || [string match *.u_gate.u_icg $name] || ![behind_top_gate $gate]} continue
        dict set top_fine_gates $name 1
        lappend top_fine_pins [pin_of $gate ENA]
    }
    if {[llength $top_fine_pins] == 0} {
        fail "no fine gate takes its clock through $top_gate"
    }
    puts "timing classes $level $corner: [llength $top_fine_pins] fine gates behind $top_gate"
}

# PARASITICS
proc read_parasitics {} {
    if {$::parasitics ne "spef"} {
        source $::platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        return
    }
    read_spef $::env(CLASS_SPEF)
    if {$::level eq "flat"} {
        foreach partition {u_site0 u_site1 u_site2 u_site3} {
            read_spef -path $partition $::env(CLASS_PARTITION_SPEF)
        }
    }
}
read_parasitics

# CONSTRAINTS
# The SDC's port budgets ask for the mean clock arrival, so the parasitics are read again once it is in.
if {[info exists ::env(CLASS_PERIOD)] && $::env(CLASS_PERIOD) ne ""} {
    set core_period $::env(CLASS_PERIOD)
}
set clocks [expr {[info exists ::env(CLASS_CLOCKS)] ? $::env(CLASS_CLOCKS) : "propagated"}]
set ::clock_tree_built [expr {$clocks eq "propagated"}]
source constraints/${design}_func.sdc
if {$level eq "flat"} {
    source constraints/dpc_top_flat_func.sdc
}
# A placed layout has no clock tree yet, so its clocks stay ideal.
if {$clocks eq "propagated"} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
} elseif {$clocks ne "ideal"} {
    fail "CLASS_CLOCKS is '$clocks', not propagated or ideal"
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_parasitics
source tools/timing.tcl

set period [expr {[[sta::find_clock core_clk] period] * 1e12}]
puts [format "timing classes %s %s: core_clk period %.3f ps" $level $corner $period]

# ANNOTATION
# A driver whose net reaches no load has no wire to extract, so it is counted apart.
set gaps {}
if {$parasitics eq "spef"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {[regexp -all {Found \d+ (unannotated|partially unannotated) drivers} $text] != 2} {
        fail "report_parasitic_annotation gave no summary"
    }
    set section ""
    set loaded {}
    set dangling 0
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
        } else {
            incr dangling
        }
    }
    if {[llength $loaded]} {
        lappend gaps "[llength $loaded] unannotated drivers with loads, such as [join [lrange $loaded 0 2] {, }]"
    }
    set annotation [expr {[llength $gaps] ? [join $gaps {, }] : "complete, $dangling drivers without loads"}]
} else {
    set annotation "estimated from placement"
}
if {$clocks eq "ideal"} {
    append annotation ", ideal clocks"
}
puts "timing classes $level $corner: annotation $annotation"
if {[llength $gaps]} {
    fail "parasitics incomplete: [join $gaps {, }]"
}

# UNCLOCKED REGISTERS
# A register that no clock reaches drops out of every class without a trace. A spare flop whose clock pin
# is tied is the only kind allowed.
set unclocked {}
set registers 0
foreach pin [all_registers -clock_pins] {
    incr registers
    if {[llength [get_property $pin clocks]] == 0 && [sta::pin_sim_logic_value $pin] ni {0 1}} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] of $registers register clock pins have no clock, such as [join [lrange $unclocked 0 2] {, }]"
}

# CLASSES
set labels {
    unit        "reg to reg in one unit"
    unit_unit   "unit to unit"
    part_out    "partition pin to top"
    part_in     "top to partition pin"
    part_part   "partition to partition"
    sram_out    "SRAM out"
    sram_in     "SRAM in"
    sb_ready    "port sb_ready"
    gate_en     "port core_gate_en"
    site_en     "port core_site_en"
    core_out    "ports sb_/ce_/st_ out"
    fronthaul   "fronthaul ports"
    demodulator "demodulator ports"
    ring        "ring ports"
    reset       "reset ports"
    port_other  "other ports"
    gate_region "regional clock gates"
    gate_fine   "fine clock gates"
    gate_top    "top fine gate enables"
    gate_sram   "SRAM clock gates"
    crossing    "clock crossings"
    scan        "scan ports in func"
    other       "other paths"
}
switch $level {
    site {
        set required {unit unit_unit sb_ready gate_en site_en core_out fronthaul ring reset gate_fine crossing scan}
    }
    top {
        set required {unit unit_unit part_out part_in sram_out sram_in fronthaul demodulator ring reset gate_region gate_top gate_sram crossing scan}
    }
    flat {
        set required {unit unit_unit part_out part_in sram_out sram_in fronthaul demodulator ring reset gate_region gate_fine gate_top gate_sram crossing scan}
    }
}
# Crossings and resets are bounded for setup alone, with hold false.
set setup_only {crossing reset}

# The unit is the first level of hierarchy below the level, with a generate loop's index kept with the
# instance inside it (buffers[2].u_sbuf_ctrl). In flat timing it is prefixed by the partition copy.
proc unit_of {name} {
    set prefix ""
    if {[regexp {^(u_site[0-3])/(.*)$} $name -> partition rest]} {
        set prefix "$partition/"
        set name $rest
    }
    set parts [split $name .]
    if {[llength $parts] == 1} {
        return [expr {[string match spare_* $name] ? "${prefix}spare" : "${prefix}-"}]
    }
    set unit [lindex $parts 0]
    if {![string match u_* $unit] && [regexp {\[\d+\]$} $unit]} {
        append unit .[lindex $parts 1]
    }
    return $prefix$unit
}

proc port_class {name} {
    switch -glob -- $name {
        scan_in* - scan_out* { return scan }
        sb_ready { return sb_ready }
        core_gate_en { return gate_en }
        core_site_en { return site_en }
        sb_* - ce_* - st_* { return core_out }
        fh_rst_n* - core_rst_n - ring_rst_n { return reset }
        fh* { return fronthaul }
        dmd_* { return demodulator }
        ring_* { return ring }
    }
    return port_other
}

proc gate_class {name} {
    if {[dict exists $::top_fine_gates $name]} {
        return gate_top
    }
    set tail [lindex [split $name /] end]
    if {[string match {clockgate$*} $tail]} {
        return gate_fine
    }
    if {[string match *.u_gate.u_icg $tail]} {
        return gate_sram
    }
    return gate_region
}

proc partition_of {name} {
    if {[regexp {^(u_site[0-3])(/|$)} $name -> partition]} {
        return $partition
    }
    return ""
}

# A path takes the first class that fits, in the order of the branches below.
proc classify {start end launch capture} {
    foreach pin [list $start $end] {
        if {[$pin is_top_level_port] && [port_class [get_full_name $pin]] eq "scan"} {
            return scan
        }
    }
    foreach pin [list $start $end] {
        if {[$pin is_top_level_port]} {
            return [port_class [get_full_name $pin]]
        }
    }
    if {$launch ne $capture && $launch ne ""} {
        return crossing
    }
    set start_inst [$start instance]
    set end_inst [$end instance]
    set start_name [get_full_name $start_inst]
    set end_name [get_full_name $end_inst]
    set end_cell [$end_inst liberty_cell]
    if {$end_cell ne "NULL" && [string match ICG* [$end_cell name]]} {
        return [gate_class $end_name]
    }
    set start_cell [$start_inst liberty_cell]
    if {$start_cell ne "NULL" && [$start_cell name] eq "fakeram_256x128"} {
        return sram_out
    }
    if {$end_cell ne "NULL" && [$end_cell name] eq "fakeram_256x128"} {
        return sram_in
    }
    if {$::level eq "top"} {
        set start_part [expr {$start_cell ne "NULL" && [$start_cell name] eq "dpc_site"}]
        set end_part [expr {$end_cell ne "NULL" && [$end_cell name] eq "dpc_site"}]
        if {$start_part && $end_part} {
            return part_part
        } elseif {$start_part} {
            return part_out
        } elseif {$end_part} {
            return part_in
        }
    }
    if {$::level eq "flat"} {
        set start_part [partition_of $start_name]
        set end_part [partition_of $end_name]
        if {$start_part ne $end_part} {
            if {$start_part ne "" && $end_part ne ""} {
                return part_part
            }
            return [expr {$start_part ne "" ? "part_out" : "part_in"}]
        }
    }
    set start_unit [unit_of $start_name]
    if {$start_unit eq [unit_of $end_name]} {
        return unit
    }
    return unit_unit
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return ""
    }
    return [get_full_name $clock]
}

# WORST PATH TERMS
# The worst path of a class is reported again, clock expanded, and split into its terms: launch and
# capture latency, outside delay at a port, cell and wire delay on the data path, uncertainty, pessimism
# removal and the check itself. The terms must add up to the reported arrival and slack.
proc path_terms {path_end side} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set from [expr {[$start is_top_level_port] ? [get_ports [get_full_name $start]] : [get_cells [get_full_name [$start instance]]]}]
    set to [expr {[$end is_top_level_port] ? [get_ports [get_full_name $end]] : [get_pins [get_full_name $end]]}]
    sta::redirect_string_begin
    report_checks -path_delay $side -from $from -to $to -format full_clock_expanded -fields {input_pin} -digits 3
    set text [sta::redirect_string_end]

    set start_inst [expr {[$start is_top_level_port] ? "" : [get_full_name [$start instance]]}]
    set end_inst [expr {[$end is_top_level_port] ? "" : [get_full_name [$end instance]]}]
    set start_port [expr {[$start is_top_level_port] ? [get_full_name $start] : ""}]
    set section arrival
    set edge 0.0
    set launch 0.0
    set input_delay 0.0
    set output_delay 0.0
    set cell 0.0
    set wire 0.0
    set capture_edge ""
    set capture 0.0
    set uncertainty 0.0
    set pessimism 0.0
    set check 0.0
    set in_data 0
    set previous ""
    set instances {}
    set arrival ""
    set slack ""
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((.*)\)\s*$} $line -> delay time sense pin what]} {
            set inst [expr {[string first / $pin] < 0 ? "" : [string range $pin 0 [string last / $pin]-1]}]
            if {$section eq "arrival"} {
                if {$what eq "in" && $pin eq $start_port} {
                    set in_data 1
                    set input_delay [expr {$input_delay + $delay}]
                } elseif {!$in_data} {
                    set launch [expr {$time - $edge}]
                    if {$inst ne "" && $inst eq $start_inst} {
                        set in_data 1
                    }
                } elseif {$inst ne "" && $inst eq $previous} {
                    set cell [expr {$cell + $delay}]
                    if {$inst ne $start_inst && $inst ne $end_inst} {
                        dict set instances $inst 1
                    }
                } else {
                    set wire [expr {$wire + $delay}]
                }
                set previous $inst
            } else {
                set capture [expr {$time - $capture_edge}]
            }
        } elseif {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time]} {
            if {$section eq "arrival"} {
                set arrival $time
                set section required
            }
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(.*\S)\s*$} $line -> delay time what]} {
            switch -glob -- $what {
                "clock * edge)" {
                    if {$section eq "arrival"} {
                        set edge $time
                    } else {
                        set capture_edge $time
                    }
                }
                "input external delay" {
                    set launch [expr {$time - $delay - $edge}]
                    set input_delay [expr {$input_delay + $delay}]
                    set in_data 1
                }
                "max_delay" - "min_delay" {
                    set capture_edge $time
                }
                "clock uncertainty" {
                    set uncertainty $delay
                }
                "clock reconvergence pessimism" {
                    set pessimism $delay
                }
                "output external delay" {
                    set output_delay [expr {-$delay}]
                }
                "library * time" - "clock gating * time" - "recovery time" - "removal time" {
                    set check $delay
                }
            }
        } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> value]} {
            set slack $value
        }
    }
    if {$arrival eq "" || $slack eq ""} {
        fail "no clock-expanded report for [get_full_name $start] -> [get_full_name $end]"
    }
    if {$capture_edge eq ""} {
        set capture_edge $edge
    }
    set expected [expr {[$path_end slack] * 1e12}]
    if {abs($slack - $expected) > 0.01} {
        fail "report of [get_full_name $end] gave slack $slack ps against $expected ps"
    }
    set sum [expr {$edge + $launch + $input_delay + $cell + $wire}]
    if {abs($sum - $arrival) > 0.05} {
        fail "terms of [get_full_name $end] add up to $sum ps against an arrival of $arrival ps"
    }
    set required [expr {$capture_edge + $capture + $uncertainty + $pessimism + $check - $output_delay}]
    set margin [expr {$side eq "max" ? $required - $arrival : $arrival - $required}]
    if {abs($margin - $slack) > 0.05} {
        fail "terms of [get_full_name $end] give a slack of $margin ps against $slack ps"
    }
    # The clock term is capture less launch latency, with uncertainty and pessimism removal as the check
    # takes them. It helps setup where positive and hurts hold where positive.
    set skew [expr {$capture - $launch}]
    set clock [expr {$skew + $uncertainty + $pessimism}]
    return [dict create launch $launch capture $capture skew $skew clock $clock outside [expr {$input_delay + $output_delay}] cell $cell \
                wire $wire uncertainty $uncertainty pessimism $pessimism check $check depth [dict size $instances] \
                text $text]
}

# DIRECTED CLASSES
set directed {scan sb_ready gate_en site_en core_out fronthaul demodulator ring reset port_other gate_region gate_fine gate_top gate_sram sram_out sram_in}
set queries [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]]
set gate_pins {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "ENA"} {
            lappend gate_pins $pin
        }
    }
}
if {[llength $gate_pins] == 0} {
    fail "no clock gate enable pins found"
}
lappend queries [list -to $gate_pins]
if {$level ne "site"} {
    set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128" *]
    if {[llength $srams] != 12} {
        fail "[llength $srams] SRAMs found, 12 expected"
    }
    lappend queries [list -from $srams] [list -to [get_pins -of_objects $srams -filter "direction == input"]]
}
if {$level eq "top"} {
    set partitions [get_cells -quiet -filter "ref_name == dpc_site" *]
    if {[llength $partitions] != 4} {
        fail "[llength $partitions] partition instances found, 4 expected"
    }
    lappend queries [list -from $partitions] [list -to [get_pins -of_objects $partitions -filter "direction == input"]]
    lappend directed part_out part_in part_part
}
# Flat, a partition's pins are hierarchical. The paths through them are read again for the same reason,
# since a hold path from the top into a partition can lie behind a worse one inside it at every endpoint.
if {$level eq "flat"} {
    set inputs {}
    set outputs {}
    foreach partition {u_site0 u_site1 u_site2 u_site3} {
        lappend inputs {*}[get_pins -quiet $partition/* -filter "direction == input"]
        lappend outputs {*}[get_pins -quiet $partition/* -filter "direction == output"]
    }
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
        fail "no pins of the partitions found in the flat design"
    }
    lappend queries [list -through $inputs] [list -through $outputs]
    lappend directed part_out part_in part_part
}
puts "timing classes $level $corner: [llength $gate_pins] clock gate enables"

# TABLES
set table [open $out.tsv.part w]
puts $table [format "# %s %s, core_clk %.3f ps, annotation %s" $level $corner $period $annotation]
set paths [open $out.paths.rpt w]
puts $table [join {level corner check class label endpoints failing wns_ps tns_ps depth cell_ps wire_ps skew_ps clock_ps outside_ps check_ps startpoint endpoint} \t]
puts $paths [format "timing classes %s %s, core_clk %.3f ps, annotation %s" $level $corner $period $annotation]
set missing {}
foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        fail "no $check endpoints"
    }
    foreach key [dict keys $labels] {
        set count($key) 0
        set failing($key) 0
        set tns($key) 0.0
        set worst($key) ""
    }
    foreach path_end $ends {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        set launch [clock_name [get_property $path_end startpoint_clock]]
        set capture [clock_name [get_property $path_end endpoint_clock]]
        set key [classify $start $end $launch $capture]
        set slack [expr {[$path_end slack] * 1e12}]
        incr count($key)
        if {$slack < 0} {
            incr failing($key)
            set tns($key) [expr {$tns($key) + $slack}]
        }
        if {$worst($key) eq "" || $slack < $worst_slack($key)} {
            set worst($key) $path_end
            set worst_slack($key) $slack
        }
    }
    puts [format "timing classes %s %s %s: %d endpoints" $level $corner $check [llength $ends]]

    # Port, gate, SRAM and partition classes are read again from the paths that start or end at their
    # objects, so that a path hidden at its endpoint behind a worse one of another class still counts.
    set found {}
    foreach query $queries {
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$query] {
            set start [get_property $path_end startpoint]
            set end [get_property $path_end endpoint]
            set key [classify $start $end [clock_name [get_property $path_end startpoint_clock]] \
                [clock_name [get_property $path_end endpoint_clock]]]
            if {$key ni $directed} continue
            set id [list $key [get_full_name $end]]
            if {![dict exists $found $id] || [$path_end slack] < [[dict get $found $id] slack]} {
                dict set found $id $path_end
            }
        }
    }
    # Every path into a top fine gate's enable counts in that class, also one from a port, which keeps
    # its place in the port's class too.
    if {[llength $top_fine_pins]} {
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -to $top_fine_pins] {
            set id [list gate_top [get_full_name [get_property $path_end endpoint]]]
            if {![dict exists $found $id] || [$path_end slack] < [[dict get $found $id] slack]} {
                dict set found $id $path_end
            }
        }
    }
    foreach key $directed {
        set count($key) 0
        set failing($key) 0
        set tns($key) 0.0
        set worst($key) ""
    }
    dict for {id path_end} $found {
        set key [lindex $id 0]
        set slack [expr {[$path_end slack] * 1e12}]
        incr count($key)
        if {$slack < 0} {
            incr failing($key)
            set tns($key) [expr {$tns($key) + $slack}]
        }
        if {$worst($key) eq "" || $slack < $worst_slack($key)} {
            set worst($key) $path_end
            set worst_slack($key) $slack
        }
    }
    foreach {key label} $labels {
        if {$count($key) == 0} {
            if {$key in $required && !($check eq "hold" && $key in $setup_only)} {
                lappend missing "$check $label"
            }
            continue
        }
        set terms [path_terms $worst($key) $side]
        set start [get_full_name [get_property $worst($key) startpoint]]
        set end [get_full_name [get_property $worst($key) endpoint]]
        puts $table [join [list $level $corner $check $key $label $count($key) $failing($key) \
            [format %.2f $worst_slack($key)] [format %.2f $tns($key)] [dict get $terms depth] \
            {*}[lmap term {cell wire skew clock outside check} { format %.2f [dict get $terms $term] }] $start $end] \t]
        puts $paths "\n#### $check, $label: worst of $count($key) endpoints, $failing($key) failing"
        puts $paths [dict get $terms text]
    }
}
close $table
close $paths
if {[llength $missing]} {
    fail "no timed endpoint in required classes: [join $missing {, }]"
}
file rename -force $out.tsv.part $out.tsv
puts "timing classes $level $corner: table in $out.tsv"
