source flow/dpc_top/setup.tcl

load_stage placed
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc find_icg {prefix} {
    foreach inst [$::block getInsts] {
        if {[string match "$prefix.*" [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "no clock gate under $prefix"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc make_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    $net setSigType CLOCK
    return $net
}

# Places a cell at a point given in microns, on the nearest site of a row. Legalisation follows later.
proc place_near {inst x y} {
    set x [expr {round($x / $::site_width) * $::site_width}]
    set y [expr {round(($y - $::core_margin) / $::row_height) * $::row_height + $::core_margin}]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

proc clock_buffer {name master x y input output} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    place_near $inst $x $y
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# OUTLINE
set die [$block getDieArea]
set centre [microns [expr {([$die xMin] + [$die xMax]) / 2}]]

set partitions {}
set sram_top 0
set srams {}
set sram_gate_names {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "dpc_site"} {
        lappend partitions $inst
    } elseif {$master_name eq "fakeram_256x128"} {
        lappend srams $inst
        set sram_top [expr {max($sram_top, [microns [[$inst getBBox] yMax]])}]
    }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
set partition_bottom [microns [[[lindex $partitions 0] getBBox] yMin]]
for {set k 0} {$k < 4} {incr k} {
    set pin [[[lindex $partitions $k] findITerm core_clk] getBBox]
    set pin_x($k) [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
}

# The trunk runs in the rows between the SRAM band and the partitions, and the second trunk four rows
# below it.
set trunk_y [expr {($sram_top + $partition_bottom) / 2}]
set second_y [expr {$trunk_y - 4 * $row_height}]
puts [format "trunk: rows at %.3f and %.3f um, SRAM band to %.3f um, partitions from %.3f um" \
    $trunk_y $second_y $sram_top $partition_bottom]

# SRAM CLOCK GATES
# Each SRAM's gate leaves the top gate's net for the tree and later joins the net that feeds the leaf
# buffer of the nearest register, in that buffer's place. Left in, the gates would get a tree of their
# own, clocked well ahead of the registers around them.
set core_port_net [[$block findBTerm core_clk] getNet]
set top_gate [find_icg u_top_gate]
set top_clock_net [[$top_gate findITerm GCLK] getNet]
foreach sram $srams {
    set gate [$block findInst [file rootname [$sram getName]].u_gate.u_icg]
    if {$gate eq "NULL"} {
        error "[$sram getName]: no clock gate in its wrapper"
    }
    if {[[$gate findITerm GCLK] getNet] ne [[$sram findITerm clk] getNet]} {
        error "[$sram getName]: clock pin is not driven by its gate [$gate getName]"
    }
    set iterm [$gate findITerm CLK]
    if {[$iterm getNet] ne $top_clock_net} {
        error "[$gate getName]: clock pin is not behind the top gate"
    }
    $iterm disconnect
    set sram_gate([$sram getName]) $gate
    lappend sram_gate_names [$gate getName]
}

# FINE CLOCK GATES
# The gates that synthesis put in below the top gate. Each joins a leaf tree as a sink and gets a tree of
# its own behind it.
set fine_gates {}
foreach iterm [$top_clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend fine_gates $inst
    }
}
puts "fine gates: [llength $fine_gates] behind the top gate"

# Net that an enable comes from, through buffers
proc enable_source {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Cuts a list of {x y iterm} into count parts of near-equal size, along the longer side each time.
proc bisect {points count} {
    if {$count <= 1} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set low [expr {$count / 2}]
    set cut [expr {round(double([llength $points]) * $low / $count)}]
    return [concat [bisect [lrange $points 0 [expr {$cut - 1}]] $low] \
                   [bisect [lrange $points $cut end] [expr {$count - $low}]]]
}

# REGROUPING
# Synthesis splits the registers of one enable over its gates by bit, so a gate's registers can lie
# 300 um apart (the centre registers of u_align_ctrl along the south edge), and the routed tree behind
# such a gate came out up to 45 ps later than its estimate. Gates whose enables come from the same net,
# with the same test enable, are interchangeable: their registers are cut into compact groups of the same
# sizes, each gate takes one and stands at its centre.
set classes {}
foreach gate $fine_gates {
    set key [list [[enable_source [[$gate findITerm ENA] getNet]] getName] [[[$gate findITerm SE] getNet] getName] \
        [[$gate getMaster] getName]]
    dict lappend classes $key $gate
}
set regrouped 0
dict for {key gates} $classes {
    if {[llength $gates] < 2} continue
    set points {}
    foreach gate $gates {
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend points [list [microns $x] [microns $y] $iterm]
        }
    }
    set parts [bisect $points [llength $gates]]
    set free $gates
    foreach part $parts {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $part {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set centre_x [expr {$sum_x / [llength $part]}]
        set centre_y [expr {$sum_y / [llength $part]}]
        set best ""
        foreach gate $free {
            lassign [$gate getLocation] x y
            set distance [expr {abs([microns $x] - $centre_x) + abs([microns $y] - $centre_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $gate
                set best_distance $distance
            }
        }
        set free [lsearch -all -inline -not -exact $free $best]
        set net [[$best findITerm GCLK] getNet]
        foreach point $part {
            set iterm [lindex $point 2]
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
                incr regrouped
            }
        }
        place_near $best $centre_x $centre_y
    }
    puts [format "regrouping: %d gates on the enable %s" [llength $gates] [lindex $key 0]]
}
puts "regrouping: $regrouped register clock pins moved to another gate of their enable"

# The placer does not weigh clock nets, so it puts each gate by its enable logic, up to 180 um from its
# registers. Each gate moves to the centre of its registers, so that its tree is short. Legalisation
# follows with the tree.
set moved 0
foreach gate $fine_gates {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + [microns $x]}]
        set sum_y [expr {$sum_y + [microns $y]}]
        incr count
    }
    if {$count == 0} {
        error "fine gate [$gate getName] clocks nothing"
    }
    lassign [$gate getLocation] x y
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    if {abs([microns $x] - $centre_x) + abs([microns $y] - $centre_y) > 5.0} {
        incr moved
    }
    place_near $gate $centre_x $centre_y
}
puts "fine gates: $moved of [llength $fine_gates] moved more than 5 um, to the centre of their registers"

# CORE_CLK TRUNK
# The west and east branch points sit halfway between their two partition pins and the centre point
# halfway between those, so that the wire from the centre to each partition tap is the same.
set west_x [expr {($pin_x(0) + $pin_x(1)) / 2}]
set east_x [expr {($pin_x(2) + $pin_x(3)) / 2}]
set middle_x [expr {($west_x + $east_x) / 2}]
foreach {name length} [list west [expr {abs($middle_x - $west_x) + abs($pin_x(1) - $west_x)}] \
                            east [expr {abs($east_x - $middle_x) + abs($pin_x(2) - $east_x)}]] {
    puts [format "trunk: %s partition taps at %.3f um of wire from the centre point" $name $length]
}

set root_net [make_net trunk_root_clock]
set centre_net [make_net trunk_centre_clock]
set west_net [make_net trunk_west_clock]
set east_net [make_net trunk_east_clock]

set port_loads [$core_port_net getITerms]
foreach iterm $port_loads {
    $iterm disconnect
}

clock_buffer clock_trunk_entry $trunk_buffer $centre [expr {$core_margin + 2 * $row_height}] $core_port_net $root_net
clock_buffer clock_trunk_middle $trunk_buffer $middle_x $trunk_y $root_net $centre_net
clock_buffer clock_trunk_west $trunk_buffer $west_x $trunk_y $centre_net $west_net
clock_buffer clock_trunk_east $trunk_buffer $east_x $trunk_y $centre_net $east_net

set trunk_nets [list $root_net $centre_net $west_net $east_net]
for {set k 0} {$k < 4} {incr k} {
    set tap_net [make_net tap_site${k}_clock]
    set branch [expr {$k < 2 ? $west_net : $east_net}]
    clock_buffer clock_tap_site$k $tap_buffer $pin_x($k) $trunk_y $branch $tap_net
    [[lindex $partitions $k] findITerm core_clk] connect $tap_net
    set enable_gate [find_icg u_enable_gate_site$k]
    [$enable_gate findITerm CLK] connect $tap_net
    place_near $enable_gate [expr {$pin_x($k) + 24 * $site_width}] $trunk_y
}

set centre_tap_net [make_net tap_centre_clock]
clock_buffer clock_tap_centre $tap_buffer $middle_x [expr {$trunk_y + $row_height}] $centre_net $centre_tap_net
foreach prefix {u_top_gate u_enable_gate_top u_master_gate} offset {0 1.5 3.0} {
    set gate [find_icg $prefix]
    [$gate findITerm CLK] connect $centre_tap_net
    place_near $gate [expr {$middle_x + $offset}] [expr {$trunk_y + 2 * $row_height}]
}
foreach iterm $port_loads {
    if {[$iterm getNet] eq "NULL"} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] lost its clock"
    }
}

# ENABLE REGISTERS
# Each gate enable register stands beside its gate, and so beside the partition's clock pin.
foreach prefix {u_enable_gate_site0 u_enable_gate_site1 u_enable_gate_site2 u_enable_gate_site3 u_enable_gate_top} {
    set gate [find_icg $prefix]
    set net [[$gate findITerm GCLK] getNet]
    lassign [$gate getLocation] x y
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            place_near [$iterm getInst] [expr {[microns $x] + 2.0}] [microns $y]
        }
    }
    dict set enable_nets $prefix $net
}

# SECOND TRUNK
# The top gate's output feeds a tap at each SRAM group and one at the centre. Each register behind the gate
# goes to the nearest tap, and each tap stands at the centre of its registers.
set band_y [expr {$core_margin + ($sram_top - $core_margin) / 2}]
set seeds {}
for {set k 0} {$k < 4} {incr k} {
    set group_x {}
    foreach sram $srams {
        set box [$sram getBBox]
        set middle [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set box_partition [[lindex $partitions $k] getBBox]
        if {$middle >= [microns [$box_partition xMin]] && $middle <= [microns [$box_partition xMax]]} {
            lappend group_x [microns [expr {$k < 2 ? [$box xMax] : [$box xMin]}]]
        }
    }
    set edge [expr {$k < 2 ? [tcl::mathfunc::max {*}$group_x] : [tcl::mathfunc::min {*}$group_x]}]
    lappend seeds group$k $edge
}
lappend seeds centre $middle_x

set gated {}
foreach iterm [$top_clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend gated $iterm
    }
}
set gated_names [lmap iterm $gated { [$iterm getInst] getName }]
foreach {name x} $seeds {
    set members($name) {}
}
foreach iterm $gated {
    lassign [[$iterm getInst] getLocation] x y
    set x [microns $x]
    set y [microns $y]
    set best ""
    foreach {name seed_x} $seeds {
        set distance [expr {abs($x - $seed_x) + abs($y - $band_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    lappend members($best) $iterm
}

set second_root [make_net second_root_clock]
set second_west [make_net second_west_clock]
set second_east [make_net second_east_clock]
set second_centre [make_net second_centre_clock]
foreach iterm [$top_clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
    }
}
clock_buffer clock_second_root $trunk_buffer $middle_x $second_y $top_clock_net $second_root

foreach {name x} $seeds {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members($name) {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + [microns $x]}]
        set sum_y [expr {$sum_y + [microns $y]}]
    }
    set count [llength $members($name)]
    if {$count == 0} {
        error "no register behind the top gate is nearest to tap $name"
    }
    set tap_x($name) [expr {$sum_x / $count}]
    set tap_y($name) [expr {$sum_y / $count}]
    puts [format "second trunk: tap %s at (%.1f, %.1f) um for %d registers" $name $tap_x($name) $tap_y($name) $count]
}

set west_branch_x [expr {($tap_x(group0) + $tap_x(group1)) / 2}]
set east_branch_x [expr {($tap_x(group2) + $tap_x(group3)) / 2}]
clock_buffer clock_second_west $trunk_buffer $west_branch_x $second_y $second_root $second_west
clock_buffer clock_second_east $trunk_buffer $east_branch_x $second_y $second_root $second_east
clock_buffer clock_second_centre $trunk_buffer $middle_x [expr {$second_y - $row_height}] $second_root $second_centre
lappend trunk_nets $second_root $second_west $second_east $second_centre

set leaf_nets {}
foreach {name x} $seeds {
    switch -glob $name {
        group0 - group1 { set branch $second_west }
        group2 - group3 { set branch $second_east }
        default { set branch $second_centre }
    }
    set net [make_net leaf_${name}_clock]
    clock_buffer clock_leaf_$name $tap_buffer $tap_x($name) $tap_y($name) $branch $net
    foreach iterm $members($name) {
        $iterm connect $net
    }
    lappend leaf_nets $net
}

# The ring master's always-enabled registers get a tree of their own behind their gate, and ring_clk and
# the fronthaul clocks get theirs from the ports.
set master_net [[[find_icg u_master_gate] findITerm GCLK] getNet]
set master_registers {}
foreach iterm [$master_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend master_registers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
set fine_nets [lmap gate $fine_gates { [$gate findITerm GCLK] getNet }]
foreach net $fine_nets {
    $net setSigType CLOCK
}
set tree_nets [concat $leaf_nets [list $master_net]]
foreach port {ring_clk fh_clk0 fh_clk1 fh_clk2 fh_clk3} {
    lappend tree_nets [[$block findBTerm $port] getNet]
}

# TRUNK RULE
# The kit allows only 0.032, 0.16, 0.288 um and wider on M6 and M7, and the router tapers a wire of any
# other width back to 0.032. The trunk therefore takes 0.16 um, the next width above double, at double
# spacing. The layer range for clock nets that reach no register keeps it on M6 and M7.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# LOCAL TREES
# The trees take no spacing rule of their own. With it, the fronthaul clock's root net overflowed the
# gcell at its partition pin, among the fronthaul data pins.
#
# The trees behind the fine gates are built first. The leaf trees then count the time behind each gate
# when they balance their sinks, and leave the gated trees as they stand. Without -no_tree_balance the
# builder held every leaf tree back to the latest gated one (88 ps, CTS-0957), which put the top's
# registers 105 ps after the partitions' that the trunk can reach. The hold misses that it would spare
# are left to hold repair.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none \
    -clk_nets [lmap net $fine_nets { $net getName }]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none \
    -clk_nets [lmap net $tree_nets { $net getName }] -no_tree_balance

# BALANCE
# The trees below the taps are built apart, so the branches are evened out afterwards by delay buffers at
# their inputs, one at a time, at the slow corner. The partitions' registers count with the clock tree
# delay that their Liberty view gives at the pin's slew.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# Register clock pins at the end of a net, through the tree's buffers and the fine gates
proc register_pins {net limit {through_gates 1}} {
    set pins {}
    set frontier [list $net]
    while {[llength $frontier] > 0 && [llength $pins] < $limit} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master_name [[$inst getMaster] getName]
                if {[string match SDFH* $master_name] || [string match DFF* $master_name]} {
                    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
                } elseif {[regexp [expr {$through_gates ? {^(BUF|ICG)} : {^BUF}}] $master_name] \
                          && [[$iterm getMTerm] getName] in {A CLK}} {
                    lappend next [[$inst findITerm [expr {[string match ICG* $master_name] ? "GCLK" : "Y"}]] getNet]
                }
            }
        }
        set frontier $next
    }
    return [lrange $pins 0 [expr {$limit - 1}]]
}

proc mean_arrival {pins offset} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [arrival $pin]}]
    }
    return [expr {$total / [llength $pins] + $offset}]
}

proc tree_path_table {lib_file type} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set start [string first {pin("core_clk")} $text]
    set start [string first "timing_type : $type" $text $start]
    if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} $text -> template values]} {
        error "$lib_file: no $type on core_clk"
    }
    if {![regexp [format {lu_table_template\(%s\)[^\}]*index_1\("([^"]*)"} $template] $text -> index]} {
        error "$lib_file: no template $template"
    }
    return [list [split $index ,] [split $values ,]]
}

proc interpolate {table x} {
    lassign $table index values
    for {set i 1} {$i < [llength $index] - 1 && $x > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc partition_tree_delay {k} {
    set slew [get_property [get_pins u_site$k/core_clk] slew_max_rise]
    set early [interpolate [tree_path_table $::partition_lib min_clock_tree_path] $slew]
    set late [interpolate [tree_path_table $::partition_lib max_clock_tree_path] $slew]
    return [expr {($early + $late) / 2}]
}

# Delays the branch into load_pin until the registers measured there arrive within half a step of target.
# No buffer goes in once limit_pin, if given, would pass limit.
proc delay_branch {load_pin measure offset target {limit_pin ""} {limit 0} {count ""}} {
    if {$count eq ""} {
        set count $::balance_limit
    }
    set inst [[ord::get_db_block] findInst [file dirname $load_pin]]
    lassign [$inst getLocation] x y
    regsub -all {[^A-Za-z0-9_]} $load_pin _ name
    set added 0
    while {[mean_arrival $measure $offset] < $target - $::balance_step / 2 && $added < $count} {
        if {$limit_pin ne "" && [arrival $limit_pin] + $::balance_step > $limit} break
        insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [list $load_pin] \
            -location [list [microns $x] [microns $y]] -buffer_name ${name}_delay -net_name ${name}_delay
        estimate_parasitics -placement
        incr added
    }
    puts [format "balance: %s at %.1f ps against %.1f after %d buffers" $load_pin [mean_arrival $measure $offset] $target $added]
}

# FINE GATE REPORT
# Each gate's registers against the plain registers of its leaf tree, for the clock stage's record
set leaf_names [lmap net $leaf_nets { $net getName }]
foreach net $leaf_nets {
    set plain [register_pins $net $balance_sample 0]
    if {[llength $plain] == 0} {
        error "leaf net [$net getName] reaches no plain register"
    }
    set plain_mean([$net getName]) [mean_arrival $plain 0]
}
foreach gate $fine_gates {
    set gate_name [$gate getName]
    set registers [register_pins [[$gate findITerm GCLK] getNet] 100000]
    if {[llength $registers] == 0} {
        error "fine gate $gate_name clocks no register"
    }
    set feed [[$gate findITerm CLK] getNet]
    set depth 0
    while {[$feed getName] ni $leaf_names} {
        set driver [driver_of $feed]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "fine gate $gate_name: its feed [$feed getName] is not below a leaf buffer"
        }
        set feed [[[$driver getInst] findITerm A] getNet]
        incr depth
    }
    set mean [mean_arrival $registers 0]
    puts [format "fine gate %s: %d registers at %.1f ps, %.1f ps behind the gate, %d levels below %s, whose plain registers are at %.1f ps" \
        $gate_name [llength $registers] $mean [expr {$mean - [arrival $gate_name/CLK]}] $depth [$feed getName] $plain_mean([$feed getName])]
}

# SRAM CLOCKS
# Each SRAM's gate takes the place of a leaf buffer of its own beside the clock pin, fed from the net that
# feeds the leaf buffer of its nearest register. It is sized like that buffer by its delay and slew at
# the pin, so the SRAM is clocked no later than a buffer would clock it. The gates go in ahead of the
# balance, which then counts their load on the leaf trees.
set leaf_points {}
foreach name $gated_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend leaf_points [list $x $y [[$inst findITerm CLK] getNet]]
}
foreach sram $srams {
    set clock_pin [$sram findITerm clk]
    set pin [$clock_pin getBBox]
    set best ""
    foreach point $leaf_points {
        lassign $point x y net
        set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_buffer ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    if {$leaf_buffer eq "" || [$leaf_buffer findITerm A] eq "NULL"} {
        error "[$sram getName]: the leaf net [$best getName] has no buffer driving it"
    }
    set gate $sram_gate([$sram getName])
    set box [$sram getBBox]
    set side [expr {[$pin xMin] > ([$box xMin] + [$box xMax]) / 2 ? 1.0 : -1.0}]
    place_near $gate [expr {[microns [$pin xMin]] + $side}] [microns [$pin yMin]]
    [$gate findITerm CLK] connect [[$leaf_buffer findITerm A] getNet]
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    set sram_leaf([$sram getName]) $leaf_buffer
    puts [format "%s: gate beside the clock pin, fed as %s, its register %.1f um away" [$sram getName] \
        [$leaf_buffer getName] [microns $best_distance]]
}

# Gate sizes, smallest first. A gate is slower than a buffer of its drive, so each gate may also be fed one
# or two tree levels higher. It takes the first feed and size that clock its SRAM no later than its leaf buffer
# clocks the latest of its registers, with a sharp edge.
estimate_parasitics -placement
foreach sram $srams {
    set gate $sram_gate([$sram getName])
    set leaf_buffer $sram_leaf([$sram getName])
    set leaf_pins [register_pins [[$leaf_buffer findITerm Y] getNet] 100000]
    if {[llength $leaf_pins] == 0} {
        error "[$sram getName]: the leaf net of [$leaf_buffer getName] clocks no register"
    }
    set target [tcl::mathfunc::max {*}[lmap pin $leaf_pins { arrival $pin }]]
    set feeds [list [[$leaf_buffer findITerm A] getNet]]
    while {[llength $feeds] < $sram_gate_feed_levels} {
        set higher ""
        foreach iterm [[lindex $feeds end] getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set higher [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$higher eq ""} break
        lappend feeds $higher
    }
    set sram_pin [$sram getName]/clk
    set chosen ""
    foreach feed $feeds {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $feed
        foreach master $sram_gate_cells {
            $gate swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set late [expr {[arrival $sram_pin] - $target}]
            set slew [get_property [get_pins $sram_pin] slew_max_rise]
            if {$late <= $sram_gate_late && $slew <= $sram_gate_slew} {
                set chosen $master
                break
            }
        }
        if {$chosen ne ""} break
    }
    if {$chosen eq ""} {
        error [format "%s: no gate size clocks it within %.1f ps of its leaf (%.1f ps late, %.1f ps slew)" \
            [$sram getName] $sram_gate_late $late $slew]
    }
    puts [format "%s: %s fed from %s, %.1f ps after the latest register of its leaf, %.1f ps slew" [$sram getName] \
        $chosen [[[$gate findITerm CLK] getNet] getName] $late $slew]
}

# The trunk plan report reads which leaf buffer each SRAM gate replaced from this record.
set record [open $build/sram_leaves.txt w]
puts $record "# SRAM, its clock gate and the leaf buffer whose place the gate took, written by the top's clock stage"
foreach sram $srams {
    puts $record "[$sram getName] [$sram_gate([$sram getName]) getName] [$sram_leaf([$sram getName]) getName]"
}
close $record

# Registers behind the top gate, by tap
set latest 0.0
foreach {name x} $seeds {
    set sample($name) [register_pins [$block findNet leaf_${name}_clock] $balance_sample]
    if {[llength $sample($name)] == 0} {
        error "no register behind tap $name"
    }
    set latest [expr {max($latest, [mean_arrival $sample($name) 0])}]
}
foreach {name x} $seeds {
    delay_branch clock_leaf_$name/A $sample($name) 0 $latest
}
set all_sample [concat {*}[lmap {name x} $seeds { set sample($name) }]]
set top_mean [mean_arrival $all_sample 0]
puts [format "balance: registers behind the top gate at %.1f ps" $top_mean]

# Partitions, within the trunk's budget
for {set k 0} {$k < 4} {incr k} {
    delay_branch clock_tap_site$k/A [list u_site$k/core_clk] [partition_tree_delay $k] $top_mean \
        u_site$k/core_clk $trunk_limit
}

# The ring master's registers sit one gate from the centre tap and talk to the registers behind the top
# gate, so their gate's clock is delayed to match.
delay_branch [[find_icg u_master_gate] getName]/CLK [lrange $master_registers 0 $balance_sample] 0 $top_mean

# Each gate enable register is brought to the registers behind the top gate, which launch the long paths
# into it.
dict for {prefix net} $enable_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set register [[$iterm getInst] getName]/CLK
        }
    }
    delay_branch $register [list $register] 0 $top_mean "" 0 $enable_balance_limit
}

detailed_placement
check_placement -verbose

# Port budgets follow the built tree, so the constraints are read again.
set_propagated_clock [all_clocks]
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

# Cells added since the floorplan, the SRAM leaf buffers among them, join the supply nets here.
global_connect

estimate_parasitics -placement
report_stage clock
report_cell_usage
save_stage clock
