source flow/dpc_site/setup.tcl
source flow/common/scan.tcl

read_platform_lef
read_verilog $build/synth/$design.v
link_design $design
read_constraints

set block [ord::get_db_block]

# OUTLINE
# The top's core holds four partitions, twelve SRAMs and its own cells at the top's utilization, on a
# 5:1 outline. The partition takes the height that is left between the port strip and the SRAM band.
set area [scan_area $block]
set cell_count [llength [$block getInsts]]
set footprint [expr {$area / $utilization}]
set top_cell_area [expr {($top_cells + $top_hold_buffers) * $area / $cell_count}]
set top_core_area [expr {(4 * $footprint + $sram_area + $top_cell_area) / $top_utilization}]
set top_height [expr {sqrt($top_core_area / $top_aspect)}]
set top_width [expr {$top_aspect * $top_height}]
set stack_height [expr {$top_height - $sram_height - $sram_gap - $north_strip - 2 * $top_margin}]

# Four partitions and three channels must also fit across the top. Where they would not, the height
# grows until they do, and the top's outline takes the difference.
set row_height_needed [expr {4 * $footprint / ($top_width - 3 * $channel)}]
set core_height [expr {max($stack_height, $row_height_needed)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($footprint / $core_height / $site_width) * $site_width}]
lassign $released_core released_width released_height
set released_utilization [expr {$area / ($released_width * $released_height)}]
puts [format "outline: the released core %.3f x %.3f um would hold %.2f%%" $released_width $released_height \
    [expr {100 * $released_utilization}]]
if {abs($released_utilization - $utilization) <= $utilization_tolerance} {
    set core_width $released_width
    set core_height $released_height
}
puts [format "outline: cells %.1f um2, footprint %.1f um2, top %.1f x %.1f um" $area $footprint $top_width $top_height]
puts [format "outline: stack leaves %.2f um, a row of four needs %.2f um, core %.3f x %.3f um" \
    $stack_height $row_height_needed $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site
source $platform/openRoad/make_tracks.tcl

# SCAN FLOPS
swap_scan_flops $block

# PINS
if {$pin_file ne ""} {
    source $pin_file

    # A pin file holds positions, so a changed outline would leave pins off the die's edge.
    set die [$block getDieArea]
    set unplaced {}
    set off_edge {}
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        set pins [$port getBPins]
        if {[llength $pins] == 0} {
            lappend unplaced [$port getName]
            continue
        }
        set box [[lindex $pins 0] getBBox]
        set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
        set on_edge [expr {[$box xMin] == [$die xMin] || [$box yMin] == [$die yMin] || [$box xMax] == [$die xMax] || [$box yMax] == [$die yMax]}]
        if {!$inside || !$on_edge} {
            lappend off_edge [$port getName]
        }
    }
    if {[llength $unplaced] > 0} {
        error "$pin_file places no pin for [llength $unplaced] ports, such as [lindex $unplaced 0]"
    }
    if {[llength $off_edge] > 0} {
        error "$pin_file leaves [llength $off_edge] pins off the die's edge, such as [lindex $off_edge 0]"
    }
} else {
    set centre [expr {$die_width / 2}]
    set_io_pin_constraint -pin_names [get_ports $pins_south_centre] -region bottom:[expr {$centre - 1.5}]-[expr {$centre + 1.5}]
    set_io_pin_constraint -pin_names [get_ports $pins_south] -region bottom:*
    set_io_pin_constraint -pin_names [get_ports $pins_north] -region top:*
    set_io_pin_constraint -pin_names [get_ports $pins_west] -region left:*
    set_io_pin_constraint -pin_names [get_ports $pins_east] -region right:*
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1.0
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# CLOCK GATES
# The partition's gate is the first cell inside the core_clk pin, and the always-enabled copy stands
# beside it, so that both trees start at the pin.
proc free_spot {block row x width} {
    set site_width [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
    for {set step 0} {$step < 200} {incr step} {
        set taken 0
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
            set box [$inst getBBox]
            if {[$box yMin] <= $row_y && [$box yMax] > $row_y && [$box xMin] < $x + $width && [$box xMax] > $x} {
                set taken 1
                break
            }
        }
        if {!$taken} {
            return $x
        }
        set x [expr {$x + $site_width}]
    }
    error "no free site near the core_clk pin"
}

set bottom_row [lindex [lsort -integer -index 1 [lmap row [$block getRows] { list $row [lindex [$row getOrigin] 1] }]] 0 0]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core_gate [$block findInst u_core_gate.u_icg]
set ring_gate [$block findInst u_ring_gate.u_icg]
set gate_width [[$core_gate getMaster] getWidth]

set x [free_spot $block $bottom_row [expr {$pin_x - $gate_width / 2}] $gate_width]
$core_gate setOrient [$bottom_row getOrient]
$core_gate setLocation $x [lindex [$bottom_row getOrigin] 1]
$core_gate setPlacementStatus FIRM
set x [free_spot $block $bottom_row [expr {$x + $gate_width}] $gate_width]
$ring_gate setOrient [$bottom_row getOrient]
$ring_gate setLocation $x [lindex [$bottom_row getOrigin] 1]
$ring_gate setPlacementStatus FIRM
puts [format "clock gates at %.3f um, core_clk pin at %.3f um" [expr {double([lindex [$core_gate getLocation] 0]) / [$block getDefUnits]}] \
    [expr {double($pin_x) / [$block getDefUnits]}]]

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

save_stage floorplan
