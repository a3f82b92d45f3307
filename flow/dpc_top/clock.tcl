source flow/dpc_top/setup.tcl

load_stage placed
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers
# around them, and every SRAM input would then need hold buffers. Their clock pins leave the net for the
# tree and join the leaf net of the nearest register on the same clock after it.
set sram_clock {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set iterm [$inst findITerm clk]
    dict set sram_clock [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
}

# CLOCK TREE
# The tree is routed on M5 and above, whose resistance is far below the platform's clock estimate.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable

proc clock_source_net {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set source [[clock_source_net $clock_pin] getName]
    lassign [$inst getLocation] x y
    dict lappend leaves $source [list $x $y [$clock_pin getNet]]
}

dict for {name source} $sram_clock {
    set sram [$block findInst $name]
    if {![dict exists $leaves $source]} {
        error "no register shares the clock net $source of $name"
    }
    set pin [[$sram findITerm clk] getBBox]
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $source] {
        lassign $leaf x y net
        set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    [$sram findITerm clk] connect $best
    puts [format "%s: clock from %s, %.1f um from its register" $name [$best getName] [expr {double($best_distance) / [$block getDefUnits]}]]
}
set_propagated_clock [all_clocks]

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# TIMING REPAIR
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage clock
report_cell_usage
save_stage clock
