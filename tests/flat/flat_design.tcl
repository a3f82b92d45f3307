set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set_thread_count $::env(THREADS)

foreach path [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_NETLIST) \
        $::env(FLAT_PARTITION_SPEF)] {
    if {![file exists $path]} {
        puts "flat timing: no file $path"
        exit 1
    }
}

# LIBRARIES
# One corner a session, so that no view of another corner leaks into the clock latencies.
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

# NETLISTS
# The partition enters as its routed netlist, so that all four copies are timed through their own cells.
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier dpc_top

# The netlists link flat, so each copy shows as the cells whose names start with its path.
set partitions {u_site0 u_site1 u_site2 u_site3}
foreach partition $partitions {
    set cells_of($partition) 0
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(u_site[0-3])/} [$inst getName] -> partition]} {
        incr cells_of($partition)
    }
}
foreach partition $partitions {
    if {$cells_of($partition) == 0} {
        puts "flat timing: no cells of $partition"
        exit 1
    }
}
puts "flat timing: partition cells [lmap partition $partitions { set cells_of($partition) }]"

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}

proc read_mode {sdc} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# Every driver inside the four copies and at the top must have its parasitics, or the figures mean little.
# A driver whose net reaches no load has no wire to extract, so it is counted apart.
proc annotation_gaps {file_name} {
    report_parasitic_annotation -report_unannotated > $file_name
    set file [open $file_name]
    set lines [split [read $file] \n]
    close $file
    set gaps {}
    set summary 0
    set section ""
    set loaded {}
    set dangling 0
    foreach line $lines {
        if {[regexp {Found (\d+) (unannotated|partially unannotated) drivers} $line -> drivers kind]} {
            set section $kind
            if {$kind eq "unannotated"} {
                set summary 1
            } elseif {$drivers > 0} {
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
        set net ""
        if {$driver ne ""} {
            set net [get_nets -quiet -of_objects $driver]
        }
        set loads 0
        if {$driver eq ""} {
            set loads 1
        } elseif {$net ne ""} {
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        if {$loads} {
            lappend loaded $name
        } else {
            incr dangling
        }
    }
    if {!$summary} {
        lappend gaps "no annotation summary"
    }
    if {[llength $loaded]} {
        lappend gaps "[llength $loaded] unannotated drivers with loads, such as [join [lrange $loaded 0 2] {, }]"
    }
    puts "annotation: $dangling unannotated drivers without loads left out"
    return $gaps
}
