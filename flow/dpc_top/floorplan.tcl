source flow/dpc_top/setup.tcl
source flow/common/scan.tcl

read_top_lef
read_verilog $build/synth/$design.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# MACROS BY SITE
# A partition is site K when its fh_clk pin hangs on the port fh_clkK. An SRAM belongs to the site whose
# partition outputs reach its write data in the fewest cells.
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "dpc_site"} {
        lappend partitions $inst
    } elseif {$master_name eq "fakeram_256x128"} {
        lappend srams $inst
    }
}
if {[llength $partitions] != 4 || [llength $srams] != 12} {
    error "expected 4 partitions and 12 SRAMs, found [llength $partitions] and [llength $srams]"
}

foreach inst $partitions {
    set net [[$inst findITerm fh_clk] getNet]
    set port [lindex [$net getBTerms] 0]
    if {$port eq "" || ![regexp {^fh_clk([0-3])$} [$port getName] -> k]} {
        error "[$inst getName]: fh_clk is not on a port fh_clkK"
    }
    set site_of($k) $inst
}

proc feeding_partition {sram} {
    set frontier {}
    foreach iterm [$sram getITerms] {
        if {[string match wd_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
    set seen {}
    for {set depth 0} {$depth < 8} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[[$driver getMaster] getName] eq "dpc_site"} {
                    return $driver
                }
                if {[dict exists $seen [$driver getName]]} continue
                dict set seen [$driver getName] 1
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return ""
}

for {set k 0} {$k < 4} {incr k} {
    set group($k) {}
}
foreach sram $srams {
    set partition [feeding_partition $sram]
    if {$partition eq ""} {
        error "[$sram getName]: no partition feeds its write data"
    }
    for {set k 0} {$k < 4} {incr k} {
        if {$site_of($k) eq $partition} {
            lappend group($k) $sram
        }
    }
}
for {set k 0} {$k < 4} {incr k} {
    if {[llength $group($k)] != 3} {
        error "site $k has [llength $group($k)] SRAMs, not 3"
    }
    set group($k) [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $group($k)]
}

# OUTLINE
set partition_master [$site_of(0) getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

set area [scan_area $block]
set macro_area [expr {4 * $partition_width * $partition_height + 12 * $sram_width * $sram_height}]
set core_area [expr {$area / $utilization}]

# (aspect * H - 2m) (H - 2m) = core area, solved for the die height H and rounded up to whole rows.
set m $core_margin
set a $aspect
set b [expr {-2 * $m * ($a + 1)}]
set c [expr {4 * $m * $m - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set rows [expr {int(ceil(($height - 2 * $m) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $m}]
set die_width [expr {$aspect * $die_height}]
set core_width [expr {$die_width - 2 * $m}]
lassign $released_die released_width released_height
set released_rows [expr {int(round(($released_height - 2 * $m) / $row_height))}]
set released_utilization [expr {$area / (($released_width - 2 * $m) * $released_rows * $row_height)}]
puts [format "outline: the released die %.3f x %.3f um would hold %.2f%%" $released_width $released_height \
    [expr {100 * $released_utilization}]]
if {abs($released_utilization - $utilization) <= $utilization_tolerance} {
    set rows $released_rows
    set core_height [expr {$rows * $row_height}]
    set die_height $released_height
    set die_width $released_width
    set core_width [expr {$die_width - 2 * $m}]
}
set core_top [expr {$m + $core_height}]
set core_right [expr {$m + $core_width}]

puts [format "outline: cells and macros %.1f um2, of which macros %.1f um2" $area $macro_area]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, %d rows, utilization %.2f%%" \
    $die_width $die_height $core_width $core_height $rows [expr {100 * $area / ($core_width * $core_height)}]]

# The partition sits below a strip of port buffer rows, and the SRAM band below it.
set north_strip [expr {$north_strip_rows * $row_height}]
set partition_y [expr {floor(($core_top - $north_strip - $tap_halo_y - $partition_height) / $macro_grid_y + 1e-6) * $macro_grid_y}]
set band_gap [expr {$partition_y - $m - $sram_height}]
puts [format "outline: %.2f um between the SRAM band and the partitions" $band_gap]
if {$band_gap < 2 * $tap_halo_y + 2 * $row_height} {
    error "the stack of port strip, partition and SRAM does not fit the die height"
}

set spare [expr {$core_width - 4 * $partition_width}]
if {$spare < 0} {
    error "four partitions do not fit the core width"
}
# A partition's pins stand on its own M4 and M5 tracks, so its origin must fall on a common multiple of
# the track pitch and the site width, or the router finds no access to them. Rounding each origin down
# keeps every channel within the limit.
set channel [expr {floor(min($channel_limit, $spare / 5) / $macro_grid) * $macro_grid}]
set inset [expr {floor(($spare - 3 * $channel) / 2 / $macro_grid) * $macro_grid}]
puts [format "outline: channels %.3f um at most, insets %.3f um" $channel $inset]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m $core_right $core_top] \
    -site $site
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
for {set k 0} {$k < 4} {incr k} {
    set x($k) [expr {floor(($m + $inset + $k * ($partition_width + $channel)) / $macro_grid + 1e-6) * $macro_grid}]
    place_macro -macro_name [$site_of($k) getName] -location [list $x($k) $partition_y] -orientation R0 -exact
    $site_of($k) setPlacementStatus FIRM
}

# SRAMS
# Each site's three SRAMs stand under its partition, where its write data leaves the partition's south
# edge. The west sites' SRAMs are mirrored so that every pin edge faces the centre of the block. The
# partition's clock pin stands in the middle of a pin gap, a clearance from the SRAMs on either side,
# which leaves room for the trunk tap and the gate enable register: two SRAMs on the outer side of the
# pin and one on the inner side. Every SRAM's x falls on the M5 strap grid, halfway between two strap
# pairs, and the step from SRAM to SRAM is a whole number of strap pitches.
set pair_width [expr {2 * $m5_strap_width + $m5_strap_spacing}]
set pair_start [expr {$m + $m5_strap_offset - $m5_strap_width / 2}]
set sram_origin [expr {round(($pair_start + $pair_width + ($m5_strap_pitch - $pair_width) / 2) / $site_width) * $site_width}]
set step [expr {ceil(($sram_width + $sram_gap) / $m5_strap_pitch - 1e-6) * $m5_strap_pitch}]
proc sram_grid {x direction} {
    set units [expr {($x - $::sram_origin) / $::m5_strap_pitch}]
    set units [expr {$direction < 0 ? floor($units + 1e-6) : ceil($units - 1e-6)}]
    return [expr {$::sram_origin + $units * $::m5_strap_pitch}]
}
set clock_box [[$partition_master findMTerm core_clk] getBBox]
set clock_offset [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set previous_end $m
for {set k 0} {$k < 4} {incr k} {
    set clock_x [expr {$x($k) + $clock_offset}]
    if {$k < 2} {
        set orientation MY
        set pin_side [sram_grid [expr {$clock_x - $tap_clearance - $sram_width}] -1]
        set positions [list [expr {$pin_side - $step}] $pin_side [expr {$pin_side + $step}]]
    } else {
        set orientation R0
        set pin_side [sram_grid [expr {$clock_x + $tap_clearance}] 1]
        set positions [list [expr {$pin_side + $step}] $pin_side [expr {$pin_side - $step}]]
    }
    set start [tcl::mathfunc::min {*}$positions]
    set end [expr {[tcl::mathfunc::max {*}$positions] + $sram_width}]
    set clear 1
    foreach sram_x $positions {
        if {$clock_x > $sram_x - $tap_clearance - 1e-6 && $clock_x < $sram_x + $sram_width + $tap_clearance + 1e-6} {
            set clear 0
        }
    }
    if {!$clear || $start < $x($k) - 1e-6 || $end > $x($k) + $partition_width + 1e-6 || $start < $previous_end} {
        error "site $k: its SRAMs do not fit under the partition with the clock pin clear of them"
    }
    set previous_end $end
    foreach sram $group($k) sram_x $positions {
        place_macro -macro_name [$sram getName] -location [list $sram_x $m] -orientation $orientation -exact
        $sram setPlacementStatus FIRM
    }
    puts [format "site %d: partition %.3f to %.3f, SRAMs %s at %s, clock pin at %.3f" $k $x($k) \
        [expr {$x($k) + $partition_width}] $orientation [join [lmap value $positions { format %.3f $value }] ", "] $clock_x]
}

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
    # Each fronthaul port stands on the north edge right above the partition pin that it feeds. The clock
    # ports go first and keep the tracks beside them free, because their nets leave the edge for M6 and M7 and
    # the data pins packed around them overflowed one gcell edge there.
    set track_pitch 0.048
    set track_offset 0.012
    set taken {}
    set fronthaul_ports {}
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[regexp {^fh_clk[0-3]$} $name]} {
            set fronthaul_ports [linsert $fronthaul_ports 0 $port]
        } elseif {[regexp {^fh[0-3]_t|^fh_rst_n[0-3]$} $name]} {
            lappend fronthaul_ports $port
        }
    }
    foreach port $fronthaul_ports {
        set name [$port getName]
        regexp {^fh([0-3])_t|^fh_clk([0-3])$|^fh_rst_n([0-3])$} $name -> k1 k2 k3
        set k "$k1$k2$k3"
        set target ""
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm getInst] eq $site_of($k)} {
                set target $iterm
            }
        }
        if {$target eq ""} {
            error "$name does not reach u_site$k"
        }
        set box [$target getBBox]
        set track [expr {round(([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $track_offset) / $track_pitch)}]
        while {[dict exists $taken $track]} {
            incr track
        }
        dict set taken $track 1
        if {[string match fh_clk* $name]} {
            for {set i 1} {$i <= $clock_pin_clearance} {incr i} {
                dict set taken [expr {$track - $i}] 1
                dict set taken [expr {$track + $i}] 1
            }
        }
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list [expr {$track_offset + $track * $track_pitch}] $die_height] \
            -force_to_die_boundary
    }

    set centre [expr {$die_width / 2}]
    place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list [expr {$track_offset + round(($centre - $track_offset) / $track_pitch) * $track_pitch}] 0] \
        -force_to_die_boundary

    set_io_pin_constraint -pin_names [get_ports $pins_south_centre] \
        -region bottom:[expr {$centre - $pins_south_span / 2}]-[expr {$centre + $pins_south_span / 2}]
    set_io_pin_constraint -pin_names [get_ports $pins_west] -region left:*
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1.0
}

# TAPS
# The row cut drops a band of fewer than four rows between a macro and the core edge, which took the
# port strip above the partitions and sent their port buffers into the channel corners. Rows clear of
# every macro and its halo are put back whole before the end caps and taps go in.
set clear_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set clear 1
    foreach inst [concat $partitions $srams] {
        set macro [$inst getBBox]
        if {[$box yMax] > [$macro yMin] - $tap_halo_y * $dbu && [$box yMin] < [$macro yMax] + $tap_halo_y * $dbu} {
            set clear 0
            break
        }
    }
    if {$clear} {
        lappend clear_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] [$row getSiteCount] [$row getSpacing]]
    }
}

cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $tap_halo_x -halo_width_y $tap_halo_y

set restored 0
foreach clear $clear_rows {
    lassign $clear name site origin_x origin_y orient sites spacing
    set pieces {}
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] == $origin_y} {
            lappend pieces $row
        }
    }
    if {[llength $pieces] == 1 && [[lindex $pieces 0] getSiteCount] == $sites} {
        continue
    }
    foreach row $pieces {
        odb::dbRow_destroy $row
    }
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
    incr restored
}
puts "taps: $restored rows put back whole after the row cut"

place_endcaps -left_edge TAPCELL_ASAP7_75t_R -right_edge TAPCELL_ASAP7_75t_R
place_tapcells -master TAPCELL_ASAP7_75t_R -distance $tap_distance

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M7 straps cross everything. V6 cuts stand 78 nm apart, since the kit's rule deck wants 45 nm between
# them and pdngen's default array leaves 34.
define_pdn_grid -name core -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch \
    -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.16
# Over the port strip the core's M6 pitch leaves a VSS strap and no VDD one, so the strip's VDD rails were
# fed from the channels alone and dropped 1.55% (run R25). The strip takes a third row, and a VDD strap of
# its own runs between that VSS strap and the partitions.
# It stands halfway between them, so that signal wires on M6 keep tracks on either side. Placed 0.09 um
# above the partitions, it left the router 51 shorts against their edges (run R26).
set strip_vss_bottom [expr {$m + 1.08 + floor(($core_top - $m - 1.08) / 4.32) * 4.32 - 0.144}]
set strip_vdd_y [expr {($partition_y + $partition_height + $strip_vss_bottom) / 2}]
add_pdn_stripe -grid core -layer M6 -nets VDD -width 0.16 -pitch 4.32 -number_of_straps 1 -offset [expr {$strip_vdd_y - $m}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

define_pdn_grid -name sram -macro -cells fakeram_256x128 -halo {1.08 0 1.08 0}
add_pdn_connect -grid sram -layers {M4 M5}

define_pdn_grid -name partition -macro -cells dpc_site -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# SRAM SUPPLY VIAS
source flow/dpc_top/supply_vias.tcl
if {[check_supply_vias $srams]} {
    error "SRAM supply nets lack vias where M5 straps cross their pins"
}

# PORT STRIP
# Over the port strip above each partition the M5 straps are stubs of two rows, whose ends stand 0.18 um
# above the partition's pins. Wires into those pins broke spacing to the stubs, and the router did not
# clear it (run R21). The stubs within 0.5 um of a pin along the edge go with their vias. The rest stay,
# because the strip's rails carry the port buffers and the fronthaul clock roots, and fed from the channels
# alone their drop reached 1.85% (run R24).
set pin_clearance [expr {round(0.5 * $dbu)}]
set die_top [[$block getDieArea] yMax]
set pin_spans {}
foreach inst $partitions {
    if {[$inst getOrient] ne "R0"} {
        error "[$inst getName]: the port strip assumes an unrotated partition"
    }
    lassign [$inst getLocation] origin_x origin_y
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box yMax] < [$master getHeight] - $dbu} continue
                lappend pin_spans [list [expr {$origin_x + [$box xMin] - $pin_clearance}] \
                    [expr {$origin_x + [$box xMax] + $pin_clearance}] [expr {$origin_y + [$master getHeight]}]]
            }
        }
    }
}
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                set top_layer [[$via getTopLayer] getName]
            } else {
                set top_layer [[$sbox getTechLayer] getName]
            }
            if {$top_layer ni {M3 M4 M5}} continue
            foreach span $pin_spans {
                lassign $span low high edge
                if {[$sbox xMax] > $low && [$sbox xMin] < $high && [$sbox yMin] >= $edge && [$sbox yMax] <= $die_top} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
}
puts "power grid: $removed strap and via shapes taken out over [llength $pin_spans] partition pins in the port strip"

set_routing_layers -signal $signal_layers -clock $clock_layers

# HOLD BUFFER ROOM
# Every SRAM input is expected to take about five hold buffers once the clock tree is in.
set free_area [expr {$core_width * $core_height - $macro_area}]
set cell_area [expr {$area - $macro_area}]
set sram_inputs 0
foreach sram $srams {
    foreach iterm [$sram getITerms] {
        if {[$iterm isInputSignal]} {
            incr sram_inputs
        }
    }
}
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_area [expr {$hold_buffers_per_input * $sram_inputs * [microns [$hold_master getWidth]] * [microns [$hold_master getHeight]]}]
set hold_share [expr {($cell_area + $hold_area) / $free_area}]
puts [format "hold buffers: %d SRAM inputs, about %d buffers of %.1f um2, cells %.1f um2, free area %.1f um2 (%.1f%% used with them)" \
    $sram_inputs [expr {$hold_buffers_per_input * $sram_inputs}] $hold_area $cell_area $free_area [expr {100 * $hold_share}]]
if {$hold_share > $placement_density} {
    error "the top's cells and the SRAM hold buffers would fill more than the placement density of the free area"
}

save_stage floorplan
