# Fail demonstration of the SRAM supply via count of the top's floorplan stage. It reads a floorplan
# database, counts, takes one M4 to M5 via out over the first SRAM and counts again: the first count must
# find every net whole and the second must find one net short.
source flow/dpc_top/setup.tcl
read_db $::env(DEMO_FLOORPLAN)
set block [ord::get_db_block]
source flow/dpc_top/supply_vias.tcl

set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? $inst : [continue]} }]]
if {[llength $srams] != 12} {
    puts "SUPPLY VIA DEMO FAIL: [llength $srams] SRAMs, not 12"
    exit 1
}
set before [check_supply_vias $srams]

set sram [lindex $srams 0]
set box [$sram getBBox]
set removed ""
foreach swire [[$block findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax]} continue
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "M4"} {
            set removed [format "(%.3f, %.3f)" [expr {[$sbox xMin] / 1000.0}] [expr {[$sbox yMin] / 1000.0}]]
            odb::dbSBox_destroy $sbox
            break
        }
    }
    if {$removed ne ""} break
}
puts "removed the VDD via at $removed over [$sram getName]"
set after [check_supply_vias $srams]

if {$before == 0 && $after == 1 && $removed ne ""} {
    puts "SUPPLY VIA DEMO PASS: whole grid passed, one via short was found"
    exit 0
}
puts "SUPPLY VIA DEMO FAIL: $before nets short on the whole grid, $after with one via taken out"
exit 1
