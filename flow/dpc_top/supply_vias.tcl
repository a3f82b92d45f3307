# SRAM SUPPLY VIAS
# Sourced by the floorplan stage and by its fail demonstration.
# Each M5 strap over an SRAM must cross its M4 supply pins whole and take a via at every pin of its net.
# A strap that ends over a pin or only grazes its end gets none there, as pdngen warns with PDN-0110.
proc supply_vias {sram} {
    set master [$sram getMaster]
    set box [$sram getBBox]
    set orient [$sram getOrient]
    if {$orient ni {R0 MY}} {
        error "[$sram getName]: orientation $orient is not R0 or MY"
    }
    set counts {}
    foreach net_name {VDD VSS} {
        set pins {}
        foreach mpin [[$master findMTerm $net_name] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M4"} continue
                if {$orient eq "R0"} {
                    set x0 [expr {[$box xMin] + [$shape xMin]}]
                    set x1 [expr {[$box xMin] + [$shape xMax]}]
                } else {
                    set x0 [expr {[$box xMax] - [$shape xMax]}]
                    set x1 [expr {[$box xMax] - [$shape xMin]}]
                }
                lappend pins [list $x0 [expr {[$box yMin] + [$shape yMin]}] $x1 [expr {[$box yMin] + [$shape yMax]}]]
            }
        }
        set expected 0
        set grazed 0
        set vias 0
        foreach swire [[$::block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox xMax] <= [$box xMin] || [$sbox xMin] >= [$box xMax] || [$sbox yMax] <= [$box yMin] || [$sbox yMin] >= [$box yMax]} continue
                if {[$sbox isVia]} {
                    set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                    if {[[$via getBottomLayer] getName] eq "M4" && [[$via getTopLayer] getName] eq "M5"} {
                        incr vias
                    }
                    continue
                }
                if {[[$sbox getTechLayer] getName] ne "M5"} continue
                foreach pin $pins {
                    lassign $pin x0 y0 x1 y1
                    if {[$sbox xMax] <= $x0 || [$sbox xMin] >= $x1 || [$sbox yMax] <= $y0 || [$sbox yMin] >= $y1} continue
                    if {[$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 && [$sbox yMin] <= $y0 && [$sbox yMax] >= $y1} {
                        incr expected
                    } else {
                        incr grazed
                    }
                }
            }
        }
        lappend counts $net_name $expected $grazed $vias
    }
    return $counts
}

# Prints each SRAM's via count a net and returns the number of nets that are short of vias or have a
# strap over a pin's end.
proc check_supply_vias {srams} {
    set failures 0
    foreach sram $srams {
        set line [$sram getName]:
        foreach {net_name expected grazed vias} [supply_vias $sram] {
            append line [format " %s %d vias of %d crossings" $net_name $vias [expr {$expected + $grazed}]]
            if {$grazed} {
                append line " ($grazed at a pin's end)"
            }
            if {$vias < $expected + $grazed || $expected == 0} {
                append line " (short)"
            }
            if {$grazed || $vias < $expected + $grazed || $expected == 0} {
                incr failures
            }
        }
        puts "supply vias: $line"
    }
    puts "supply vias: $failures SRAM supply nets short of vias or with a strap over a pin's end"
    return $failures
}
