source flow/dpc_site/setup.tcl

load_stage placed
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# CLOCK TREE
# The tree is routed on M5 and above, whose resistance is far below the platform's clock estimate.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

# GATES AT THE PIN
# The tree builder puts its root buffer between the core_clk pin and both gates, which stand at the pin.
# It is taken out, so that the partition's gate is the first cell inside the pin and its tree starts there.
# The always-enabled gate keeps the buffers ahead of it that balance its registers with the gated ones.
set port_net [[$block findBTerm core_clk] getNet]
set gate_clock [[$block findInst u_core_gate.u_icg] findITerm CLK]
set root_net [$gate_clock getNet]
if {$root_net ne $port_net} {
    set root_buffer ""
    set loads {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set root_buffer [$iterm getInst]
        } else {
            lappend loads $iterm
        }
    }
    if {[[$root_buffer findITerm A] getNet] ne $port_net} {
        error "the core_clk pin does not drive the tree's root buffer [$root_buffer getName]"
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $port_net
    }
    puts "root buffer [$root_buffer getName] taken out, [llength $loads] loads on the core_clk pin"
    odb::dbInst_destroy $root_buffer
    odb::dbNet_destroy $root_net
}
foreach iterm [$port_net getITerms] {
    puts "core_clk pin drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set_propagated_clock [all_clocks]

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_skew -corner $corner
    report_clock_latency -corner $corner -include_internal_latency
}

# TIMING REPAIR
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage clock
save_stage clock
