# SCAN TWINS
# DFFHQN and SDFH both drive QN, the complement of what they store, so the swap keeps every reader's
# polarity. The chains then invert at every stage, which the shift patterns must allow for.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> size flavour]} {
        return SDFH${size}_$flavour
    }
    return ""
}

proc scan_area {block} {
    set db [ord::get_db]
    set dbu [$block getDefUnits]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Macros and hardened blocks keep their own registers and scan, so only the kit's cells are swapped.
proc is_kit_cell {master} {
    return [expr {![$master isBlock] && [string match CORE* [$master getType]]}]
}

# The twin has two pins more, so each flop is rebuilt under its own name with its nets.
proc swap_scan_flops {block} {
    set db [ord::get_db]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![is_kit_cell [$inst getMaster]]} continue
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set master [$db findMaster $twin]
        if {$master eq "NULL"} {
            error "no scan twin $twin for [$inst getName]"
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $master $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        incr swapped
    }
    set left 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_kit_cell $master]} continue
        if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
            puts "flop without a scan twin: [$inst getName] ([$master getName])"
            incr left
        }
    }
    if {$left} {
        error "$left flops have no scan twin"
    }
    puts "scan swap: $swapped flops"
    connect_gate_test_enables $block
    return $swapped
}

# FINE CLOCK GATES
# Synthesis infers the fine gates with their test enable tied low. Each takes scan_en instead, so that
# shift runs with every gate open, as the instantiated gates do.
proc connect_gate_test_enables {block} {
    set scan_en [[$block findBTerm scan_en] getNet]
    if {$scan_en eq "NULL"} {
        error "the scan_en port has no net"
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set se [$inst findITerm SE]
        set old [$se getNet]
        if {$old eq $scan_en} continue
        $se disconnect
        $se connect $scan_en
        if {$old ne "NULL"} {
            remove_dead_driver $old
        }
        incr moved
    }
    set left 0
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_en} {
            incr left
        }
    }
    if {$left} {
        error "$left clock gates have a test enable other than scan_en"
    }
    puts "scan: $moved clock gates now take scan_en as their test enable"
    return $moved
}

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin traces back to, through buffers, inverters and
# clock gates.
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return {}
}

proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        lassign $driver kind object
        if {$kind eq "port"} {
            return $object
        }
        set inst [$object getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# A flop whose D cone reaches, within a few gates, a flop of another domain or a reset port is treated as a
# synchronizer's first stage. The cone is searched rather than one driver followed, because a
# synchronizer's clear puts a gate in front of its first stage. Buffers and inverters count as no gate,
# because repair can put a long string of them between a reset port and its synchronizer.
proc is_first_stage {inst domain} {
    set frontier [list [$inst findITerm D]]
    for {set depth 0} {$depth < 6 && [llength $frontier] > 0 && [llength $frontier] < 200} {incr depth} {
        set next {}
        for {set index 0} {$index < [llength $frontier]} {incr index} {
            set iterm [lindex $frontier $index]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set driver [driver_of $net]
            if {$driver eq ""} {
                continue
            }
            lassign $driver kind object
            if {$kind eq "port"} {
                if {[string match *rst_n* $object]} {
                    return 1
                }
                continue
            }
            set source [$object getInst]
            set master_name [[$source getMaster] getName]
            if {[string match SDFH* $master_name] || [string match DFF* $master_name]} {
                if {[clock_root [$source findITerm CLK]] ne $domain} {
                    return 1
                }
                continue
            }
            if {[regexp {^(BUF|INV|HB)} $master_name]} {
                lappend frontier [$source findITerm A]
                continue
            }
            foreach input [$source getITerms] {
                if {[$input isInputSignal]} {
                    lappend next $input
                }
            }
        }
        set frontier $next
    }
    return 0
}

# CHAINS
proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# Removes the tie cell and buffers that drove a port net before the chain took it over.
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq ""} {
            return
        }
        set master_name [[$driver getMaster] getName]
        if {![regexp {^(BUF|TIE)} $master_name]} {
            return
        }
        set next "NULL"
        if {[string match BUF* $master_name]} {
            set next [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Bands of four rows, walked left to right and right to left in turn.
proc order_chain {block flops} {
    set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set level [expr {$y / $band}]
        set along [expr {$level % 2 ? -$x : $x}]
        lappend keyed [list $inst $level $along]
    }
    return [lmap row [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $row 0 }]
}

proc stitch_scan_chains {block chains limit} {
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [clock_root [$inst findITerm CLK]]
        if {$root eq ""} {
            error "no clock port found for [$inst getName]"
        }
        dict lappend domains $root $inst
    }
    foreach root [dict keys $domains] {
        if {![dict exists $chains $root]} {
            error "flops on $root have no chain"
        }
    }

    set scan_en [[$block findBTerm scan_en] getNet]
    dict for {root indices} $chains {
        if {![dict exists $domains $root]} {
            error "no flops on $root for chains $indices"
        }
        set flops [dict get $domains $root]
        set count [llength $flops]
        set per_chain [expr {($count + [llength $indices] - 1) / [llength $indices]}]
        if {$per_chain > $limit} {
            puts "scan: $count flops on $root give chains of $per_chain, over the limit of $limit"
        }

        # One slice of the partition's width per chain
        set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 0] }]]
        set start 0
        foreach index $indices {
            set slice [lmap row [lrange $by_x $start [expr {$start + $per_chain - 1}]] { lindex $row 0 }]
            incr start $per_chain
            set chain [order_chain $block $slice]

            # A chain must not end on a synchronizer's first stage.
            set last [expr {[llength $chain] - 1}]
            for {set i $last} {$i >= 0 && [is_first_stage [lindex $chain $i] $root]} {incr i -1} {}
            if {$i < 0} {
                error "chain $index holds only synchronizer first stages"
            }
            if {$i != $last} {
                set tail [lindex $chain $i]
                set chain [concat [lreplace $chain $i $i] [list $tail]]
            }

            set scan_in [$block findBTerm "scan_in\[$index\]"]
            set net [$scan_in getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_in\[$index\]"]
                $scan_in connect $net
            }
            foreach inst $chain {
                [$inst findITerm SI] connect $net
                [$inst findITerm SE] connect $scan_en
                set net [output_net $block [$inst findITerm QN]]
            }
            set scan_out [$block findBTerm "scan_out\[$index\]"]
            set old [$scan_out getNet]
            $scan_out disconnect
            $scan_out connect $net
            remove_dead_driver $old
            puts "scan chain $index: $root, [llength $chain] flops"
        }
    }
}
