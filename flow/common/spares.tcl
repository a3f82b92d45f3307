# SPARE CELLS
# Clusters of unused gates and a scan flop for metal-only fixes: one on a grid over the standard-cell area
# and denser ones beside the control logic. Gate inputs go to the cluster's tie cells and outputs stay
# open. The flop hangs on the clock branch of the logic beside it and joins a scan chain when the chains
# are stitched, so it needs no tie on its scan pins.

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare cells: no master $name"
    }
    return $master
}

# NAND, AND and AO types rest with their inputs low, NOR, OR and OA types with their inputs high.
proc spare_tie_level {master_name} {
    if {[regexp {^(NOR|OR|OA)} $master_name]} {
        return hi
    }
    return lo
}

proc spare_branch_net {block icg} {
    set inst [$block findInst $icg]
    if {$inst eq "NULL"} {
        error "spare cells: no clock gate $icg"
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        error "spare cells: clock gate $icg drives no net"
    }
    return $net
}

# Rows by their bottom edge
proc spare_rows {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $rows
}

proc spare_row_span {rows y x0 x1} {
    if {![dict exists $rows $y]} {
        return ""
    }
    foreach span [dict get $rows $y] {
        lassign $span low high orient
        if {$low <= $x0 && $x1 <= $high} {
            return $orient
        }
    }
    return ""
}

# Lays the cells out in rows of about the given width around (x, y), snapped to rows and sites. Returns
# the places, or an empty list where the rows do not hold the cluster whole.
proc spare_layout {block rows masters x y width} {
    set dbu [$block getDefUnits]
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set width [expr {round($width * $dbu)}]

    set lines {}
    set line {}
    set used 0
    foreach master $masters {
        set cell_width [$master getWidth]
        if {$used > 0 && $used + $cell_width > $width} {
            lappend lines [list $used $line]
            set line {}
            set used 0
        }
        lappend line $master
        incr used $cell_width
    }
    lappend lines [list $used $line]

    # Clusters keep clear of the die's edges, where the pins and their buffers stand.
    set die [$block getDieArea]
    set keepout [expr {round($::spare_edge_keepout * $dbu)}]

    set count [llength $lines]
    set first_row [expr {round(double($y) / $row_height - $count / 2.0)}]
    set places {}
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $lines $index] used line
        set row_y [expr {($first_row + $index) * $row_height}]
        set start [expr {($x - $used / 2) / $site_width * $site_width}]
        set orient [spare_row_span $rows $row_y $start [expr {$start + $used}]]
        if {$orient eq ""} {
            return {}
        }
        if {$start < [$die xMin] + $keepout || $start + $used > [$die xMax] - $keepout
            || $row_y < [$die yMin] + $keepout || $row_y + $row_height > [$die yMax] - $keepout} {
            return {}
        }
        set cell_x $start
        foreach master $line {
            lappend places [list $master $cell_x $row_y $orient]
            incr cell_x [$master getWidth]
        }
    }
    return $places
}

proc spare_cluster {block name places branch_net} {
    set lo [odb::dbNet_create $block "${name}_lo"]
    set hi [odb::dbNet_create $block "${name}_hi"]
    foreach net [list $lo $hi] {
        $net setSigType SIGNAL
    }

    set index 0
    set added {}
    foreach place $places {
        lassign $place master x y orient
        set master_name [$master getName]
        switch -glob $master_name {
            TIELO* { set inst_name "${name}_tie_lo" }
            TIEHI* { set inst_name "${name}_tie_hi" }
            SDFH*  { set inst_name "${name}_flop" }
            default {
                set inst_name "${name}_[incr index]"
            }
        }
        set inst [odb::dbInst_create $block $master $inst_name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend added $inst

        switch -glob $master_name {
            TIELO* {
                [$inst findITerm L] connect $lo
                $inst setDoNotTouch 1
            }
            TIEHI* {
                [$inst findITerm H] connect $hi
                $inst setDoNotTouch 1
            }
            SDFH* {
                [$inst findITerm D] connect $lo
                [$inst findITerm CLK] connect $branch_net
            }
            default {
                set tie [expr {[spare_tie_level $master_name] eq "hi" ? $hi : $lo}]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie
                    }
                }
                $inst setDoNotTouch 1
            }
        }
    }
    $lo setDoNotTouch 1
    $hi setDoNotTouch 1
    return $added
}

proc spare_masters {mix flop} {
    set masters [list [spare_master TIELOx1_ASAP7_75t_R] [spare_master TIEHIx1_ASAP7_75t_R] [spare_master $flop]]
    foreach {name count} $mix {
        set master [spare_master $name]
        for {set i 0} {$i < $count} {incr i} {
            lappend masters $master
        }
    }
    return $masters
}

# Centre of the placed instances whose names, without escapes, match a pattern
proc spare_anchor {block pattern} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp $pattern [string map {\\ ""} [$inst getName]]]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        error "spare cells: no instance matches $pattern"
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $count]
}

# Tries the place and then points on widening rings around it until the cluster fits the rows.
proc spare_fit {block rows masters x y width taken} {
    set dbu [$block getDefUnits]
    set step [expr {round(2.0 * $dbu)}]
    for {set ring 0} {$ring <= 6} {incr ring} {
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            for {set dy -$ring} {$dy <= $ring} {incr dy} {
                if {max(abs($dx), abs($dy)) != $ring} continue
                set places [spare_layout $block $rows $masters [expr {$x + $dx * $step}] [expr {$y + $dy * $step}] $width]
                if {$places eq ""} continue
                set clash 0
                foreach place $places {
                    lassign $place master px py
                    set key "$py:[expr {$px / $step}]"
                    if {[dict exists $taken $key]} {
                        set clash 1
                        break
                    }
                }
                if {!$clash} {
                    return $places
                }
            }
        }
    }
    return {}
}

proc spare_mark {taken places step} {
    foreach place $places {
        lassign $place master px py
        set left [expr {$px / $step - 1}]
        set right [expr {($px + [$master getWidth]) / $step + 1}]
        for {set cell $left} {$cell <= $right} {incr cell} {
            dict set taken "$py:$cell" 1
        }
    }
    return $taken
}

proc insert_spare_cells {block} {
    set dbu [$block getDefUnits]
    set rows [spare_rows $block]
    set width $::spare_cluster_width
    set step [expr {round(2.0 * $dbu)}]
    set taken {}
    set clusters {}

    # Dense clusters beside the control logic
    foreach {label pattern count branch mix} $::spare_anchors {
        lassign [spare_anchor $block $pattern] x y members
        set branch_net [spare_branch_net $block [dict get $::spare_branches $branch]]
        set masters [spare_masters [dict get $::spare_mixes $mix] $::spare_flop]
        set offset [expr {round($::spare_dense_offset * $dbu)}]
        for {set k 0} {$k < $count} {incr k} {
            set angle [expr {2 * 3.14159265 * $k / $count}]
            set cx [expr {$x + round($offset * cos($angle))}]
            set cy [expr {$y + round($offset * sin($angle))}]
            set places [spare_fit $block $rows $masters $cx $cy $width $taken]
            if {$places eq ""} {
                error "spare cells: no room for ${label} cluster $k near ([expr {$cx / double($dbu)}], [expr {$cy / double($dbu)}])"
            }
            set taken [spare_mark $taken $places $step]
            set name "spare_${label}_$k"
            spare_cluster $block $name $places $branch_net
            lappend clusters [list $name $branch [lindex $places 0 1] [lindex $places 0 2] [llength $places]]
        }
    }

    # Grid over the standard-cell area
    set die [$block getDieArea]
    set pitch [expr {round($::spare_pitch * $dbu)}]
    set branch_net [spare_branch_net $block [dict get $::spare_branches $::spare_grid_branch]]
    set masters [spare_masters [dict get $::spare_mixes grid] $::spare_flop]
    set column 0
    for {set x [expr {[$die xMin] + $pitch / 2}]} {$x < [$die xMax]} {incr x $pitch} {
        set line 0
        for {set y [expr {[$die yMin] + $pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
            set places [spare_fit $block $rows $masters $x $y $width $taken]
            if {$places ne ""} {
                set taken [spare_mark $taken $places $step]
                set name "spare_grid_${column}_$line"
                spare_cluster $block $name $places $branch_net
                lappend clusters [list $name $::spare_grid_branch [lindex $places 0 1] [lindex $places 0 2] [llength $places]]
            } else {
                puts "spare cells: grid point ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) has no rows"
            }
            incr line
        }
        incr column
    }

    global_connect
    set total 0
    foreach cluster $clusters {
        lassign $cluster name branch x y cells
        puts [format "spare cluster %-22s %-8s at (%.2f, %.2f) %d cells" $name $branch [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $cells]
        incr total $cells
    }
    puts "spare cells: [llength $clusters] clusters, $total cells"
    return $clusters
}

# The clusters stay put while the placer runs again, and the detailed placer then legalizes them with
# the rest.
proc release_spare_cells {block} {
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
}
